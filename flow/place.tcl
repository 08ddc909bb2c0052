source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

load_design $::env(RESULTS_DIR)/4_scan_stitch.odb

# Routing layers, for the placer's look at congestion
# The global route's layer adjustments are left to routing: the placer reads them too and then spreads the cells.
set_routing_layers -signal [join $floorplan(signal_layers) -]

# Timing-driven global placement, from the places of the first one
global_placement -timing_driven -skip_initial_place -density $place(density) -random_seed $place(seed)

# Port buffers and electrical repair
join_fences
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# Setup repair on the ideal clocks, for the drivers that placement left small on long wires
repair_timing -setup -setup_margin $place(setup_margin)
join_fences

# Legal places
detailed_placement
check_placement -verbose

# Reports: setup at the slow corner, hold at both
estimate_parasitics -placement
proc clock_summary {stream scene delay} {
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -path_group $clock] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]
    puts $stream [format "%-6s %-4s %-9s worst %8s ns  total %9.3f ns  %5d ends failing" \
      $scene $delay $clock $slack $total [llength $ends]]
  }
}
set summary [open [report_file 5_place_timing.txt] w]
clock_summary $summary slow max
clock_summary $summary slow min
clock_summary $summary fast min
close $summary

set paths [report_file 5_place_paths.txt]
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 3 > $paths
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 3 >> $paths
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > [report_file 5_place_limits.txt]
report_design_area
report_cell_usage > [report_file 5_place_cells_used.txt]

if {[info exists ::env(POST_PLACE_TCL)] && $::env(POST_PLACE_TCL) ne ""} {
  source $::env(POST_PLACE_TCL)
}

save_stage 5_place
