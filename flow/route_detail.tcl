source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/7_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]

# Detailed route
detailed_route -output_drc [report_file 8_route_drc.rpt] -verbose 1 -droute_time_limit $route(time_limit) \
  -bottom_routing_layer [lindex $floorplan(signal_layers) 0] -top_routing_layer [lindex $floorplan(signal_layers) end]
if {[info exists ::env(POST_ROUTE_TCL)] && $::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
}
detailed_route -check_only -output_drc [report_file 8_route_drc.rpt]
set stream [open [report_file 8_route_drc.rpt]]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "Route: $markers markers left"

save_stage 8_route
