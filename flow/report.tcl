# Timing reports shared by the stages after placement

proc timing_summary {stream} {
  foreach {scene delay} {slow max slow min fast min} {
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
}

# Late arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Clock pins of the flip-flops of a clock, the SRAMs left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $::floorplan(macro_cell)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_figures {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc clock_summary {stream} {
  foreach scene {slow fast} {
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
      lassign [arrival_figures [register_clock_pins $clock] $scene] count first mean last
      puts $stream [format "%-5s %-9s %5d registers  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
        $scene $clock $count $first $mean $last [expr {$last - $first}]]
    }
  }
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set worst 0.0
    foreach pin [register_clock_pins $clock] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $stream [format "worst %-9s slew at a register clock pin %.3f ns" $clock $worst]
  }
}

# Lead of each SRAM's clock over the registers that launch its inputs
proc sram_lead {stream macro_cell clock_pin} {
  foreach inst [get_cells -hierarchical -filter "ref_name == $macro_cell"] {
    set name [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set launchers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]
          && [get_property [get_property $start instance] ref_name] ne $macro_cell} {
        lappend launchers [get_full_name $start]
      }
    }
    set launchers [get_pins [lsort -unique $launchers]]
    foreach scene {slow fast} {
      set own [clock_arrival [get_pins $name/$clock_pin] $scene]
      lassign [arrival_figures $launchers $scene] count first mean last
      puts $stream [format "%-5s %-44s clock %.3f ns  %4d launching registers at %.3f to %.3f, mean %.3f ns  lead %.3f ns" \
        $scene $name $own $count $first $last $mean [expr {$mean - $own}]]
    }
  }
}
