# ECO stage 2: hold repair at both corners, so that setup at slow is kept, with plain buffers only (the cell list
# bars the delay cells). Unchanged nets keep sign-off's parasitics of the 1.0 layout; those that stage 1 changed
# are estimated from their global routes.

source flow/load.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source flow/settings/finish.tcl
source eco/settings.tcl
source eco/common.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/1_setup.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]
eco_read_parasitics
eco_timing 2_hold_timing_before.txt

set ::eco_setup_args {}
set ::eco_hold_args {}
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
  source $::env(ECO_REPAIR_TCL)
}

# Changes count from the 1.0 database
set start [eco_read_snapshot $::env(RESULTS_DIR)/start_cells.txt]
set before [eco_snapshot]

global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) {*}$::eco_hold_args
puts "ECO: [eco_rename_added $start $eco(prefix)] new cells renamed"
eco_legalize $before
set nets [eco_touched_nets $before]
puts "ECO: [dict size $nets] nets touched, [eco_destroy_wires $nets] wires taken off"
global_route -end_incremental

eco_write_changes $start [report_file 2_hold_changes.txt]
eco_timing 2_hold_timing.txt
save_stage 2_hold
