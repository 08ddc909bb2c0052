source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/report.tcl

load_design $::env(RESULTS_DIR)/5_place.odb
set_routing_layers -signal [join $floorplan(signal_layers) -]
if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
  source $::env(PRE_CTS_TCL)
}

# SRAM clock pins off the tree
# The SRAMs need their clock well ahead of the registers that launch their inputs, for the hold time of their
# data and mask pins, so they get a short branch of their own once the register tree stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro_cell)} {
    set iterm [$inst findITerm $cts(sram_pin)]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Register tree
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew) -max_slew $cts(max_slew) \
  -root_buf $cts(root_buffer) -buf_list $cts(buffers) {*}[expr {[info exists cts(options)] ? $cts(options) : {}}]
repair_clock_tree -max_skew $cts(max_skew) -max_slew $cts(max_slew)
if {[info exists ::env(POST_TREE_TCL)] && $::env(POST_TREE_TCL) ne ""} {
  source $::env(POST_TREE_TCL)
}

# SRAM branch
set clock_net [$block findNet $cts(sram_clock)]
foreach iterm $sram_pins {
  $iterm connect $clock_net
}
set port [$block findBTerm $cts(sram_clock)]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$box yMin] / double($dbu) - 10.0}]
set sram_pin_names [lmap iterm $sram_pins {string cat [[$iterm getInst] getName] / $cts(sram_pin)}]
insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins $sram_pin_names] \
  -location [list $port_x $port_y] -buffer_name sram_clock_root -net_name sram_clock
set column_pins [dict create]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend column_pins [expr {round($x / $dbu)}] $iterm
}
set channel 0
dict for {x iterms} $column_pins {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $iterms]
  foreach {lower upper} $sorted {
    set y [expr {([lindex [$lower getAvgXY] 2] + [lindex [$upper getAvgXY] 2]) / 2.0 / $dbu}]
    set names [lmap iterm [list $lower $upper] {string cat [[$iterm getInst] getName] / $cts(sram_pin)}]
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name sram_clock_channel$channel -net_name sram_clock_channel$channel
    incr channel
  }
}

# Where cts(sram_column_buffers) is set, the port buffer drives one buffer for each column, in the middle band beside
# it, and that buffer the column's two channel buffers, so that no one net runs from the port into all four channels
if {[info exists cts(sram_column_buffers)] && $cts(sram_column_buffers)} {
  set centre_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set column 0
  dict for {x iterms} $column_pins {
    set box [[[lindex $iterms 0] getInst] getBBox]
    if {[$box xMax] < $centre_x} {
      set band_x [expr {[$box xMax] / double($dbu) + $floorplan(halo) + 10.0}]
    } else {
      set band_x [expr {[$box xMin] / double($dbu) - $floorplan(halo) - 10.0}]
    }
    set names {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match sram_clock_channel* [$inst getName]]} {
        lassign [$inst getLocation] bx by
        if {$bx >= [$box xMin] && $bx <= [$box xMax]} {
          lappend names [$inst getName]/A
          lappend ys [expr {$by / double($dbu)}]
        }
      }
    }
    if {[llength $names] != 2} {
      error "the SRAM column at x [expr {$x}] um has [llength $names] channel buffers, not 2"
    }
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins $names] \
      -location [list $band_x [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]] \
      -buffer_name sram_clock_column$column -net_name sram_clock_column$column
    incr column
  }
}

# Delay ahead of the axi_clk tree
# The timer sees no way from core_clk to the axi_clk port, so the tree builder balances the two trees apart and
# axi_clk's tree, of about a hundred registers, comes out far shorter. Buffers at its port bring its registers to
# the mean arrival of core_clk's, since paths between the two clocks are timed as synchronous.
estimate_parasitics -placement
set core_mean [lindex [arrival_figures [register_clock_pins core_clk] slow] 2]
set axi_pins [register_clock_pins $cts(delayed_clock)]
set box [[$block findBTerm $cts(delayed_clock)] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 10.0}]]
set delay_count 0
while {$core_mean - [lindex [arrival_figures $axi_pins slow] 2] > $cts(delay_tolerance) && $delay_count < 20} {
  insert_buffer -buffer_cell $cts(delay_buffer) -net $cts(delayed_clock) -location $location \
    -buffer_name axi_clock_delay$delay_count -net_name axi_clock_delay$delay_count
  estimate_parasitics -placement
  incr delay_count
}
puts "Clock delay: $delay_count buffers ahead of the $cts(delayed_clock) tree"

# Leaf buffers among their registers
# The tree builder places its buffers clear of the fences, which keep out all cells but their own, so the leaf
# buffer of registers in a band can stand in a channel beyond an SRAM. Each leaf buffer moves to the middle of
# its registers and takes the fence that it then stands in.
set moved 0
foreach inst [$block getInsts] {
  if {![string match [expr {[info exists cts(leaf_buffers)] ? $cts(leaf_buffers) : "clkbuf_leaf_*"}] [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
}
puts "Clock tree: $moved leaf buffers moved among their registers"

join_fences
detailed_placement

# Constraints again, for port budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stream [open [report_file 6_cts_tree.txt] w]
clock_summary $stream
sram_lead $stream $floorplan(macro_cell) $cts(sram_pin)
close $stream
report_clock_skew > [report_file 6_cts_skew.txt]
report_cts -out_file [report_file 6_cts_cts.txt]
set stream [open [report_file 6_cts_timing_before.txt] w]
timing_summary $stream
close $stream

# Setup, then hold with plain buffers
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin)
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $cts(hold_margin)
puts "Hold repair: [expr {[llength [get_cells *]] - $cells_before}] cells added"
join_fences
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set stream [open [report_file 6_cts_timing.txt] w]
timing_summary $stream
close $stream
set stream [open [report_file 6_cts_tree.txt] a]
puts $stream "after repair"
clock_summary $stream
sram_lead $stream $floorplan(macro_cell) $cts(sram_pin)
close $stream
set paths [report_file 6_cts_paths.txt]
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 3 > $paths
report_checks -scenes slow -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 3 >> $paths
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 3 >> $paths
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > [report_file 6_cts_limits.txt]
report_design_area
report_cell_usage > [report_file 6_cts_cells_used.txt]

save_stage 6_cts
