# Constraints for the synthesis of release 1.2, which gates register clocks
# Synthesis takes a register whose reset has a source under a timing exception to have an untimed reset, and then
# gates none of the registers that this reset clears. These constraints are therefore the functional ones without
# the bounds on the reset ports and on the bridged core reset (reset_bridge_bound 0), with the reset ports and the
# test controls timed as inputs of core_clk. Layout and sign-off keep the constraints of every mode as they are.
set reset_bridge_bound 0
source [file join [file dirname [info script]] functional.sdc]
set_input_delay 0.0 -clock core_clk [get_ports {test_mode scan_en}]
