# Procedures shared by the ECO stages

# Every placed instance of the block with its master, origin and orientation, fill and macros included
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc eco_is_fill {master} {
  return [expr {[lsearch -exact $::finish(fill_cells) $master] >= 0}]
}

# The instances that differ from a snapshot: added, resized or moved, fill aside
proc eco_changes {start} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[eco_is_fill $master]} {
      continue
    }
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $start $name] old_master x y orient
    if {$old_master ne $master} {
      lappend resized $name
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  set block [ord::get_db_block]
  dict for {name item} $start {
    if {![eco_is_fill [lindex $item 0]] && [$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# New cells take the ECO's prefix, so that the frozen check can name them as one group
proc eco_rename_added {start prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && ![eco_is_fill [[$inst getMaster] getName]]
        && ![string match "${prefix}*" $name]} {
      if {![$inst rename "${prefix}${name}"]} {
        error "cannot rename $name"
      }
      incr count
    }
  }
  return $count
}

# Legalize the new and resized cells with every other cell locked where it stands
proc eco_legalize {start} {
  set changes [eco_changes $start]
  set free [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized]] {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [dict exists $free [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [dict size $free] cells free to move, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets on the pins of the changed cells, whose wires are routed again
proc eco_touched_nets {start} {
  set changes [eco_changes $start]
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Lists of the changes, one name a line under a heading for each kind
proc eco_write_changes {start file} {
  set changes [eco_changes $start]
  set stream [open $file w]
  foreach kind {added resized moved removed} {
    set names [lsort [dict get $changes $kind]]
    puts $stream "# $kind [llength $names]"
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      set master [expr {$inst eq "NULL" ? [lindex [dict get $start $name] 0] : [[$inst getMaster] getName]}]
      if {$kind eq "resized"} {
        set master "[lindex [dict get $start $name] 0] -> $master"
      }
      puts $stream "$name\t$master"
    }
  }
  close $stream
}

# Worst slack, total negative slack and failing ends of each clock, as the flow's stages report them
proc eco_timing {name} {
  set stream [open [report_file $name] w]
  timing_summary $stream
  close $stream
}

# Sign-off's parasitics of the 1.0 layout, one file a corner
proc eco_read_parasitics {} {
  foreach {corner name} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "no parasitics for the $corner corner: $name"
    }
    read_spef -corner $corner $::env($name)
  }
}

proc eco_save_snapshot {cells file} {
  set stream [open $file w]
  puts $stream $cells
  close $stream
}

proc eco_read_snapshot {file} {
  set stream [open $file]
  set cells [read $stream]
  close $stream
  if {[dict size $cells] == 0} {
    error "no cells in $file"
  }
  return $cells
}

# Hold buffers on late paths that hold no longer needs
# Takes out, one at a time, a hold buffer (plain buffer named hold*) on the worst late path at the slow corner,
# where the worst early path through its output at the fast corner keeps at least KEEP ns of hold slack without
# the buffer's own delay. Late ends whose path has no such buffer are passed over; it ends when every end meets
# TARGET or has been passed over, or LIMIT buffers are out. Returns the names of
# the buffers taken out; the nets on their pins go in the array named by NETS_VAR.
proc eco_point_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc eco_unbuffer_late {target keep limit nets_var} {
  upvar $nets_var nets
  set block [ord::get_db_block]
  set removed {}
  set refused [dict create]
  set done [dict create]
  while {[llength $removed] < $limit} {
    set worst ""
    foreach end [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $target] {
      if {![dict exists $done [get_full_name [get_property $end endpoint]]]} {
        set worst $end
        break
      }
    }
    if {$worst eq ""} {
      break
    }
    set chosen ""
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      if {![string match hold* $name] || ![string match *buf* [get_property $inst ref_name]]
          || [dict exists $refused $name]} {
        continue
      }
      set early [lindex [find_timing_paths -scenes fast -path_delay min -through $pin -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$early eq ""} {
        dict set refused $name "no early path"
        continue
      }
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      set in_time [eco_point_arrival $early [get_full_name $input]]
      set out_time [eco_point_arrival $early [get_full_name $pin]]
      if {$in_time eq "" || $out_time eq ""} {
        dict set refused $name "delay not found"
        continue
      }
      set left [expr {[get_property $early slack] - ($out_time - $in_time)}]
      if {$left < $keep} {
        dict set refused $name [format "hold would keep %.3f ns" $left]
        continue
      }
      set chosen $name
      break
    }
    if {$chosen eq ""} {
      puts [format "ECO unbuffer: late end %s at %.3f ns has no hold buffer to spare" \
        [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
      dict set done [get_full_name [get_property $worst endpoint]] 1
      continue
    }
    foreach iterm [[$block findInst $chosen] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    if {[llength $chosen] != 1 || [get_cells $chosen] eq ""} {
      error "unbuffer: no single buffer named '$chosen'"
    }
    remove_buffers [get_cells $chosen]
    if {[$block findInst $chosen] ne "NULL"} {
      error "unbuffer: $chosen is still there"
    }
    lappend removed $chosen
    puts [format "ECO unbuffer: took out %s on the path to %s (%.3f ns)" $chosen \
      [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
  }
  return $removed
}
