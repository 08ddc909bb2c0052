# ECO stage 4: fill, supplies, the final views and timing on extracted wires

source flow/load.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source flow/settings/finish.tcl
source eco/settings.tcl
source eco/common.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/3_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $floorplan(signal_layers) -]

filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

set start [eco_read_snapshot $::env(RESULTS_DIR)/start_cells.txt]
eco_write_changes $start [report_file 4_final_changes.txt]

save_stage 4_final
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $finish(fill_cells) $::env(RESULTS_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
eco_timing 4_final_timing.txt
# Each clock's mean arrival at its registers, SRAMs aside, at both corners on the same extraction; sign-off's
# figures on its own extraction differ from these by some picoseconds
set stream [open [report_file 4_final_clocks.txt] w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set pins [register_clock_pins $clock]
  foreach scene {slow fast} {
    lassign [arrival_figures $pins $scene] count low mean high
    puts $stream [format "%-5s %-9s %5d registers  min %.3f  mean %.3f  max %.3f ns" $scene $clock $count $low $mean $high]
  }
}
close $stream
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > [report_file 4_final_limits.txt]
report_design_area
