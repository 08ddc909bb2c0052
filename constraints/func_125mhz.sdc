# Functional mode of the 125 MHz grade for sign-off: core_clk 8.0 ns, axi_clk 16.0 ns, 3% setup uncertainty
set core_period 8.0
set core_uncertainty 0.24
set axi_uncertainty 0.48
set settings_waiting 1
source [file join [file dirname [info script]] func.sdc]
