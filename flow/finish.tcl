source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/8_shift.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]

# Antennas left by routing
# Diodes need a route of their nets again, which detailed routing gives incrementally.
set violations [check_antennas -report_file [report_file 9_final_antennas.txt]]
if {$violations > 0} {
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  detailed_placement
  detailed_route -output_drc [report_file 9_final_drc.rpt] -droute_time_limit $route(repair_time_limit)
  check_antennas -report_file [report_file 9_final_antennas.txt]
}

# Fill and supplies
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# Final views
save_stage 9_final
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $finish(fill_cells) $::env(RESULTS_DIR)/final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set stream [open [report_file 9_final_timing.txt] w]
timing_summary $stream
close $stream
set stream [open [report_file 9_final_tree.txt] w]
clock_summary $stream
sram_lead $stream $floorplan(macro_cell) A_CLK
close $stream
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > [report_file 9_final_limits.txt]
report_design_area
report_cell_usage > [report_file 9_final_cells_used.txt]
