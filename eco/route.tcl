# ECO stage 3: detailed routes of the touched nets, and antenna repair on them

source flow/load.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source eco/settings.tcl
source eco/common.tcl

set ::clock_tree_built 1
# The stage before: hold (2_hold), or where a release adds it, hold in scan shift (ECO_ROUTE_INPUT=2_shift)
if {[info exists ::env(ECO_ROUTE_INPUT)] && $::env(ECO_ROUTE_INPUT) ne ""} {
  load_design $::env(RESULTS_DIR)/$::env(ECO_ROUTE_INPUT).odb
} else {
  load_design $::env(RESULTS_DIR)/2_hold.odb
}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]

proc route_markers {file} {
  detailed_route -check_only -output_drc $file
  set stream [open $file]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $markers
}

detailed_route -output_drc [report_file 3_route_drc.rpt] -verbose 1 -droute_time_limit $eco(route_time_limit) \
  -bottom_routing_layer [lindex $floorplan(signal_layers) 0] -top_routing_layer [lindex $floorplan(signal_layers) end]
puts "ECO route: [route_markers [report_file 3_route_drc.rpt]] markers left"

# Rerouted nets can break the antenna rule again: diodes, then their routes, up to three rounds
source flow/settings/route.tcl
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file [report_file 3_route_antennas_$round.txt]]
  puts "ECO antennas, round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  detailed_placement
  detailed_route -output_drc [report_file 3_route_drc.rpt] -droute_time_limit $eco(repair_time_limit)
}
set markers [route_markers [report_file 3_route_drc.rpt]]
set violations [check_antennas -report_file [report_file 3_route_antennas.txt]]
puts "ECO route: $markers markers and $violations antenna violations left"
save_stage 3_route
if {$markers > 0 || $violations > 0} {
  error "the ECO's routes are not clean: $markers markers, $violations antenna violations"
}
