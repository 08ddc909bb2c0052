# ECO stage 2: hold repair at both corners, so that setup at slow is kept, with plain buffers only (the cell list
# bars the delay cells). Unchanged nets keep sign-off's parasitics of the 1.0 layout; those that stage 1 changed
# are estimated from their global routes.

source flow/load.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source flow/settings/finish.tcl
source eco/settings.tcl
source eco/common.tcl

# Where a release adds it (ECO_HOLD_MODE=shift), a second hold stage follows, in scan shift under the shift
# constraints alone: stage 1 may move the clock trees' arrivals at their ports, and in shift all three clocks run in
# step, so the crossings between rx_clk and core_clk, which have no hold check in the functional constraints, are
# timed for hold there. As in the routing flow's shift stage, that session reads the shift mode's constraints alone,
# since the functional exceptions would stay in a session that had read them.
if {[info exists ::env(ECO_HOLD_MODE)] && $::env(ECO_HOLD_MODE) eq "shift"} {
  source flow/settings/route.tcl
  set ::env(SDC_FILE) $route(shift_sdc)
  set stage 2_shift
  set input 2_hold
} else {
  set stage 2_hold
  set input 1_setup
}

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/$input.odb
# The release's settings, read with the design
set margin [expr {$stage eq "2_shift" ? $eco(shift_hold_margin) : $eco(hold_margin)}]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]
eco_read_parasitics
eco_timing ${stage}_timing_before.txt

set ::eco_setup_args {}
set ::eco_hold_args {}
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
  source $::env(ECO_REPAIR_TCL)
}

# Changes count from the 1.0 database
set start [eco_read_snapshot $::env(RESULTS_DIR)/start_cells.txt]
set before [eco_snapshot]

global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}$::eco_hold_args
puts "ECO: [eco_rename_added $start $eco(prefix)] new cells renamed"
eco_legalize $before
set nets [eco_touched_nets $before]
puts "ECO: [dict size $nets] nets touched, [eco_destroy_wires $nets] wires taken off"
global_route -end_incremental

eco_write_changes $start [report_file ${stage}_changes.txt]
eco_timing ${stage}_timing.txt
save_stage $stage
