# Spare flip-flops of release 2.0, one for each spare group, placed once the cells are legal
# Each is the flow's scan flip-flop on the ungated net of its area's clock, so the tree builder gives it a leaf
# near it and balances it with the rest, and it sits in a chain of its clock until the restitch orders the chains
# anew. Its D is tied low and its reset is the domain's synchronized reset.

source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($floorplan(halo) * $dbu)}]

# Bands and channels, the channels within their halos
source flow/areas.tcl
set areas [layout_areas $halo]
dict for {name box} $areas {
  if {[string match channel* $name]} {
    lassign $box x0 y0 x1 y1
    dict set areas $name [list $x0 [expr {$y0 + $halo}] $x1 [expr {$y1 - $halo}]]
  }
}

proc area_of {x y} {
  dict for {name box} $::areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# Group count: the logic cells of all groups, flip-flops among them, make the share of the placed instances
set placed 0
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr placed
  lassign [$inst getLocation] x y
  set name [area_of $x $y]
  if {$name ne ""} {
    dict incr members $name
  }
}
set logic_per_group [expr {[llength $spares(group_cells)] + 1}]
set total [expr {max(1, round($spares(share) * $placed / $logic_per_group))}]

# Largest remainders, and at least one group in every band and channel
set banded [tcl::mathop::+ {*}[dict values $members]]
set counts [dict create]
set remainders {}
dict for {name box} $areas {
  set count [expr {[dict exists $members $name] ? [dict get $members $name] : 0}]
  set exact [expr {double($total) * $count / $banded}]
  dict set counts $name [expr {max(1, int($exact))}]
  lappend remainders [list $name [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}[dict values $counts]] >= $total} {
    break
  }
  dict incr counts [lindex $item 0]
}

proc spread {box count} {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set rows [expr {($count + $columns - 1) / $columns}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {$index * $columns * $rows / $count}]
    lappend points [list [expr {round($x0 + ($cell % $columns + 0.5) * $width / $columns)}] \
      [expr {round($y0 + ($cell / $columns + 0.5) * $height / $rows)}]]
  }
  return $points
}

# Registers by clock port, with their reset source
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a register's clock pin, through a clock gate
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    return [clock_port [[[$driver getInst] findITerm CLK] getNet]]
  }
  return ""
}

# Synchronized reset nets of each domain: forward from its synchronizer's last stage through the test mode
# multiplexer, buffers and pairs of inverters
proc reset_nets {unit} {
  set block [ord::get_db_block]
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match "${unit}.stage2_q*" [$inst getName]]} {
      set stage $inst
      break
    }
  }
  if {$stage eq ""} {
    error "spare flip-flops: no last stage of $unit"
  }
  set found [dict create]
  set queue [list [list [[$stage findITerm Q] getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {!$inverted} {
      dict set found [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_[0-9]+$} $cell] || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})} {
        set flip $inverted
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

set domain_resets [dict create]
foreach {clock unit} $spares(flop_resets) {
  dict set domain_resets $clock [reset_nets $unit]
}

set scan_cells [dict values $scan(twins)]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lappend registers [list $x $y $inst $clock]
}

set by_clock [dict create]
foreach clock $spares(flop_domains) {
  dict set by_clock $clock {}
}
foreach item $registers {
  set clock [lindex $item 3]
  if {[dict exists $by_clock $clock]} {
    dict lappend by_clock $clock $item
  }
}

proc nearest {x y items count} {
  set keyed [lmap item $items {list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] $item}]
  return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Flip-flops
set flop_master [$db findMaster $spares(flop_cell)]
set tie_master [$db findMaster $spares(tie_cell)]
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
  error "spare flip-flops: no cell $spares(flop_cell) or $spares(tie_cell)"
}
set fences [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set fences [$region getName] [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}

set created {}
set rows {}
dict for {name box} $areas {
  set number 0
  foreach point [spread $box [dict get $counts $name]] {
    lassign $point x y
    set prefix spare_${name}_$number

    # Domain: rx_clk among the ingress units, core_clk elsewhere
    set near [nearest $x $y $registers 20]
    set ingress 0
    foreach item $near {
      if {[string match {gen_stream*u_ingress*} [[lindex $item 2] getName]]} {
        incr ingress
      }
    }
    set domain [expr {2 * $ingress > [llength $near] ? "rx_clk" : "core_clk"}]
    set resets [dict get $domain_resets $domain]

    # Neighbours of the domain: the nearest on the domain's synchronized reset, and the nearest that the chain
    # can pass through
    set same [dict get $by_clock $domain]
    set reset_from ""
    set chain_next ""
    foreach item [nearest $x $y $same [llength $same]] {
      set inst [lindex $item 2]
      set net [[$inst findITerm RESET_B] getNet]
      if {$reset_from eq "" && $net ne "NULL" && [dict exists $resets [$net getName]]} {
        set reset_from $inst
      }
      if {$chain_next eq "" && [[$inst findITerm SCD] getNet] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"
          && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
        set chain_next $inst
      }
      if {$reset_from ne "" && $chain_next ne ""} {
        break
      }
    }
    foreach {value what} [list $reset_from "synchronized reset" $chain_next "chain and scan enable"] {
      if {$value eq ""} {
        error "spare flip-flops: no $domain register near $prefix gives it a $what"
      }
    }

    set tie [odb::dbInst_create $block $tie_master ${prefix}_flop_tielo]
    set low [odb::dbNet_create $block ${prefix}_flop_low]
    [$tie findITerm L_LO] connect $low
    set flop [odb::dbInst_create $block $flop_master ${prefix}_[string map {sg13g2_ ""} $spares(flop_cell)]]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
    set new_cells [list $tie $flop]

    # Reset and scan enable from the neighbours' nets
    # The leaves of both trees drive eight pins, the kit's fanout limit, so where a leaf is full a buffer beside
    # the spare drives it and the neighbour, in the neighbour's place on the leaf.
    set joined {}
    foreach {pin neighbour} [list RESET_B $reset_from SCE $chain_next] {
      set net [[$neighbour findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$flop findITerm $pin] connect $net
      if {[load_count $net] > $spares(fanout)} {
        set names [list [$flop getName]/$pin [$neighbour getName]/$pin]
        set inserted [insert_buffer -buffer_cell $spares(net_buffer) -load_pins [get_pins $names] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${prefix}_[string tolower $pin]_buffer -net_name ${prefix}_[string tolower $pin]]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} {
          error "spare flip-flops: no buffer ${prefix}_[string tolower $pin]_buffer after its insertion"
        }
        lappend new_cells $buffer
        lappend joined "[$net getName]+buffer"
        [[$buffer findITerm X] getNet] setDoNotTouch $kept
      } else {
        lappend joined [$net getName]
      }
      $net setDoNotTouch $kept
    }
    lassign $joined reset_name enable_name

    # Into the chain ahead of its neighbour
    set data [$chain_next findITerm SCD]
    set scan_net [$data getNet]
    $data disconnect
    [$flop findITerm SCD] connect $scan_net
    set output [odb::dbNet_create $block ${prefix}_q]
    [$flop findITerm Q] connect $output
    $data connect $output

    set fence ""
    set x [expr {$x - ([$flop_master getWidth] + [$tie_master getWidth]) / 2}]
    foreach inst $new_cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict for {fence_name item} $fences {
        lassign $item group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $group addInst $inst
          set fence $fence_name
        }
      }
      incr x [[$inst getMaster] getWidth]
      lappend created $inst
    }
    $low setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend rows [list $prefix $name [expr {$fence eq "" ? "-" : $fence}] $domain $reset_name $enable_name \
      [$chain_next getName] [lindex $point 0] [lindex $point 1]]
    incr number
  }
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $created} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {name location} $start {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "spare flip-flops: $moved existing cells moved in their legalization"
}
global_connect

# Report
set stream [open [report_file 5_place_spare_flops.txt] w]
puts $stream [format "Spare flip-flops: %d groups of %d logic cells for %d placed instances (%.2f%% in logic cells)" \
  $total $logic_per_group $placed [expr {100.0 * $total * $logic_per_group / $placed}]]
puts $stream ""
puts $stream [format "%-22s %-11s %-7s %-9s %8s %8s  %-s" group area fence clock x y "reset / scan enable / chain neighbour"]
foreach row $rows {
  lassign $row prefix name fence domain reset enable next x y
  set flop [$block findInst ${prefix}_[string map {sg13g2_ ""} $spares(flop_cell)]]
  lassign [$flop getLocation] fx fy
  puts $stream [format "%-22s %-11s %-7s %-9s %8.1f %8.1f  %s / %s / %s" $prefix $name $fence $domain \
    [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] $reset $enable $next]
}
close $stream
puts "Spare flip-flops: $total in [dict size $areas] bands and channels, $placed instances placed"
