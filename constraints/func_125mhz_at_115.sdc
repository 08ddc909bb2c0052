# Functional mode of release 2.1's layout at 115 MHz for sign-off: release 2.0's periods with 2.1's settings crossing
set settings_waiting 1
source [file join [file dirname [info script]] func.sdc]
