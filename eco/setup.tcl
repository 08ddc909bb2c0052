# ECO stage 1: setup on the routed 1.0 database, timed at both corners on sign-off's parasitics of that layout:
# hold buffers that late paths no longer need come out, then setup repair by sizing; new and resized cells are
# legalized with every unchanged cell locked, and the nets that changed get global routes

source flow/load.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source flow/settings/finish.tcl
source eco/settings.tcl
source eco/common.tcl

set ::clock_tree_built 1
load_design $::env(ECO_START)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]
eco_read_parasitics
eco_timing 1_setup_timing_before.txt

# Options of the router's own repair that keep the logic and the clock tree: set by the hook
set ::eco_setup_args {}
set ::eco_hold_args {}
if {[info exists ::env(ECO_REPAIR_TCL)] && $::env(ECO_REPAIR_TCL) ne ""} {
  source $::env(ECO_REPAIR_TCL)
}

set start [eco_snapshot]
eco_save_snapshot $start $::env(RESULTS_DIR)/start_cells.txt

remove_fillers
global_route -start_incremental
set unbuffered_nets {}
set removed [eco_unbuffer_late {*}$eco(unbuffer) unbuffered_nets]
puts "ECO: [llength $removed] hold buffers taken out"
repair_timing -setup -setup_margin $eco(setup_margin) {*}$eco(setup_options) {*}$::eco_setup_args
puts "ECO: [eco_rename_added $start $eco(prefix)] new cells renamed"
eco_legalize $start
set nets [eco_touched_nets $start]
set block [ord::get_db_block]
foreach name $unbuffered_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
puts "ECO: [dict size $nets] nets touched, [eco_destroy_wires $nets] wires taken off"
global_route -end_incremental

eco_write_changes $start [report_file 1_setup_changes.txt]
eco_timing 1_setup_timing.txt
save_stage 1_setup
