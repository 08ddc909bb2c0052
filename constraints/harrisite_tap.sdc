# Constraints for synthesis, placement and routing

# The functional constraints with test_mode and scan_en left free, so that the scan shift paths are timed in the
# functional clocks too and get their hold repair. Sign-off holds both by case analysis in each mode.
source [file join [file dirname [info script]] functional.sdc]

# Test controls
# Both are static in every mode. Their delay is bounded at a shift period less the tester's 20 ns, the time that
# they have to settle before the next shift edge, and they have no hold check.
set test_controls [get_ports {test_mode scan_en}]
set_max_delay 30.0 -from $test_controls
set_false_path -hold -from $test_controls
