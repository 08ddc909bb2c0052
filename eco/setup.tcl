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

# Where eco(direct_sinks) names input pins, each takes its driver's net ahead of any chain of plain buffers, and a
# buffer then left without a load comes out. Hold buffers on a net that also feeds a scan input delay the
# functional branch, which has no hold check.
if {[info exists eco(direct_sinks)]} {
  set block [ord::get_db_block]
  set rewired 0
  set dropped 0
  foreach pattern $eco(direct_sinks) {
    foreach pin [get_pins $pattern] {
      set iterm [$block findITerm [get_full_name $pin]]
      set net [$iterm getNet]
      set source $net
      while {$source ne "NULL"} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set source [[[$driver getInst] findITerm A] getNet]
      }
      if {$source eq "NULL" || $source eq $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $source
      lappend unbuffered_nets [$source getName] [$net getName]
      incr rewired
      while {$net ne $source} {
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
          break
        }
        set buffer [[$net getFirstOutput] getInst]
        set next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr dropped
        set net $next
      }
    }
  }
  puts "ECO: $rewired pins take their driver's net ahead of its buffers, $dropped buffers left without a load taken out"
}

# Where eco(insertion_reference) gives a clock's mean arrival at slow, as sign-off reads it, the buffers at that
# clock's port take the size that brings sign-off's figure nearest to it; a single buffer there may also come out.
# Sizing leaves the nets as they are, so the arrival is timed on sign-off's parasitics, and the offset between this
# timing and sign-off's figure of the before-run is taken off.
proc eco_port_buffer_bypass {buffer on} {
  # The loads of the buffer's output move to its input net (on) or back (off); the buffer stays until it is dropped
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if {$on} {
    set ::eco_bypass_loads($buffer) {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ::eco_bypass_loads($buffer) $iterm
        $iterm disconnect
        $iterm connect $in
      }
    }
  } else {
    foreach iterm $::eco_bypass_loads($buffer) {
      $iterm disconnect
      $iterm connect $out
    }
  }
  return [list [$in getName] [$out getName]]
}

if {[info exists eco(insertion_reference)]} {
  set stream [open [file join [file dirname [file dirname $::env(ECO_SPEF_SLOW)]] report.json]]
  set report [read $stream]
  close $stream
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed_at [dict create]
  set removed_clock_nets {}
  foreach {clock reference} $eco(insertion_reference) {
    set key clock_arrival_${clock}_func_slow_1p08V_125C_ns
    if {![regexp "\"$key\": (\[-0-9.eE\]+)\[,\}\]" $report -> signoff]} {
      error "the before-run gives no figure $key"
    }
    set pins [register_clock_pins $clock]
    set offset [expr {$signoff - [lindex [arrival_figures $pins slow] 2]}]
    set buffers [get_cells -quiet ${clock}_insertion*]
    if {![llength $buffers]} {
      if {$signoff > $reference - $eco(insertion_tolerance)} {
        puts [format "ECO: %s at %.3f ns against %.3f, no buffer at its port" $clock $signoff $reference]
        continue
      }
      # A tree that came out short gets a buffer at the root, beside the cells that the port's net feeds, so that
      # the port's own wire stays as it was timed and the new net stays short
      set x 0.0
      set y 0.0
      set loads 0
      set group NULL
      foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {$group eq "NULL"} {
          set group [[$iterm getInst] getGroup]
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr loads
      }
      set location [list [expr {$x / $loads}] [expr {$y / $loads}]]
      set buffers [list [insert_buffer -buffer_cell [lindex $eco(insertion_sizes) end] -net $clock -location $location \
        -buffer_name ${clock}_insertion_eco -net_name ${clock}_insertion_eco]]
      set inst [$block findInst [get_full_name [lindex $buffers 0]]]
      dict set placed_at $inst $location
      # It joins the root's fence, which keeps out the cells of others when it is legalized
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      puts [format "ECO: %s at %.3f ns against %.3f, a buffer added at its root, at %.1f %.1f um" $clock $signoff \
        $reference {*}$location]
    }
    set best ""
    foreach size $eco(insertion_sizes) {
      foreach buffer $buffers {
        replace_cell $buffer $size
      }
      set mean [expr {[lindex [arrival_figures $pins slow] 2] + $offset}]
      puts [format "ECO: %s with %s at its port: %.3f ns against %.3f" $clock $size $mean $reference]
      if {$best eq "" || abs($mean - $reference) < abs([lindex $best 1] - $reference)} {
        set best [list $size $mean]
      }
    }
    foreach buffer $buffers {
      replace_cell $buffer [lindex $best 0]
    }
    # A single buffer that CTS put at the port may come out; its loads then take the port's net
    if {[llength $buffers] == 1 && ![dict exists $placed_at [$block findInst [get_full_name [lindex $buffers 0]]]]} {
      set buffer [lindex $buffers 0]
      lassign [eco_port_buffer_bypass $buffer 1] in out
      set mean [expr {[lindex [arrival_figures $pins slow] 2] + $offset}]
      puts [format "ECO: %s without the buffer at its port: %.3f ns against %.3f" $clock $mean $reference]
      if {abs($mean - $reference) < abs([lindex $best 1] - $reference)} {
        set inst [$block findInst [get_full_name $buffer]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [$block findNet $out]
        lappend unbuffered_nets $in
        lappend removed_clock_nets $out
        puts [format "ECO: %s takes its port's buffer out, %.3f ns against %.3f" $clock $mean $reference]
        continue
      }
      eco_port_buffer_bypass $buffer 0
    }
    puts [format "ECO: %s takes %s at its port, %.3f ns against %.3f" $clock {*}$best $reference]
  }
  # The clock nets taken out with their port's buffer, for the check of the trunks' rule
  set stream [open [report_file 1_setup_removed_clock_nets.txt] w]
  puts $stream "# Clock nets that ECO stage 1 took out with the buffer at their port, one a line"
  foreach name $removed_clock_nets {
    puts $stream $name
  }
  close $stream
}
puts "ECO: [eco_rename_added $start $eco(prefix)] new cells renamed"
eco_legalize $start
# A buffer added at a root must stay there: legalizing it far off puts a long wire on the clock that the sizing above
# did not time (speed_1's rx_clk buffer was legalized about 530 um from the pin, and its nets went there and back)
if {[info exists placed_at]} {
  dict for {inst location} $placed_at {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moved [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - [lindex $location 0]) +
      abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - [lindex $location 1])}]
    puts [format "ECO: %s legalized %.1f um from its root" [$inst getName] $moved]
    if {$moved > $eco(insertion_max_move)} {
      error [format "%s was legalized %.1f um from its root, more than %.1f um" [$inst getName] $moved \
        $eco(insertion_max_move)]
    }
  }
}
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
