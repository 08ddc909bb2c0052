source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_design [stage_input 6_cts]
set_propagated_clock [all_clocks]

# Layers and capacity
set_routing_layers -signal [join $floorplan(signal_layers) -]
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file [report_file 7_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
set stream [open [report_file 7_grt_timing_before.txt] w]
timing_summary $stream
close $stream

# Repair on the global routes, then the routes of the nets that it changed
global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 7_grt_congestion.rpt]

# Antenna repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 7_grt_congestion.rpt]

# Reports
estimate_parasitics -global_routing
set stream [open [report_file 7_grt_timing.txt] w]
timing_summary $stream
close $stream
set stream [open [report_file 7_grt_tree.txt] w]
clock_summary $stream
sram_lead $stream $floorplan(macro_cell) $cts(sram_pin)
close $stream
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > [report_file 7_grt_limits.txt]
report_design_area

save_stage 7_grt
