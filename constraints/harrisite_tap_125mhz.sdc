# Constraints of the 125 MHz grade for placement and routing
set core_period 8.0
set core_uncertainty 0.24
set axi_uncertainty 0.48
set settings_waiting 1
source [file join [file dirname [info script]] harrisite_tap.sdc]
