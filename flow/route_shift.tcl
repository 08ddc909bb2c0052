source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/report.tcl

# Hold in scan shift, under the shift constraints alone
# In shift all three clocks run in step, so the crossings between rx_clk and core_clk, which have no hold check
# in the functional constraints, are timed for hold. Their exceptions would stay in a session that had read the
# functional constraints, so this stage reads the shift mode's instead.
set ::clock_tree_built 1
set ::env(SDC_FILE) $route(shift_sdc)
load_design $::env(RESULTS_DIR)/8_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stream [open [report_file 8_shift_timing_before.txt] w]
timing_summary $stream
close $stream

# Repair, then the routes of the nets that it changed
global_route -start_incremental
repair_timing -hold -hold_margin $route(shift_hold_margin)
join_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc [report_file 8_shift_drc.rpt] -droute_time_limit $route(repair_time_limit)

detailed_route -check_only -output_drc [report_file 8_shift_drc.rpt]
set stream [open [report_file 8_shift_drc.rpt]]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "Route: $markers markers left"

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stream [open [report_file 8_shift_timing.txt] w]
timing_summary $stream
close $stream

save_stage 8_shift
