# Functional mode for sign-off

# Test controls
# Both are 0 in functional operation. The flow leaves them free instead, so that repair also sees the shift paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]
