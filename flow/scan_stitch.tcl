source flow/load.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl

load_design $::env(RESULTS_DIR)/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Capture flip-flops at the SRAM pins
# Each A_DOUT drives one flip-flop, placed in the first two rows past the halo, under its pin and in the row of
# its bit's parity, so that the read path has a short wire and no buffer. They stay fixed from here on.
set captures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_on_top [expr {[$inst getOrient] eq "MX"}]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_on_top ? [$rbox yMin] >= [$box yMax] : [$rbox yMax] <= [$box yMin]} {
      lappend rows [list [$rbox yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]
  set rows [expr {$pins_on_top ? [lrange $rows 0 1] : [lrange [lreverse $rows] 0 1]}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      error "A_DOUT\[$bit\] of [$inst getName] drives more than its capture flip-flop"
    }
    lassign [lindex $rows [expr {$bit % 2}]] y row
    lassign [$iterm getAvgXY] found x
    set site [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin] - [[$flop getMaster] getWidth] / 2) / $site * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    [$iterm getNet] setDoNotTouch 1
    incr captures
  }
}
puts "Placement: $captures capture flip-flops fixed at their SRAM pins"

# First placement, which only orders the chains
global_placement -density $place(density) -random_seed $place(seed)

# Clock port behind each register, through buffers and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell in $::scan(clock_gates)} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# First synchronizer stages: by name, and reset synchronizers by their D tied high
proc first_stage {inst} {
  foreach pattern $::scan(first_stages) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tiehi [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers by clock
set scan_cells [dict values $scan(twins)]
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan(chains) $root]} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend registers($root) $inst
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] registers on no chain clock, such as [lrange $unclocked 0 4]"
}

# Chains by location: strips across the core, taken in a serpentine, then cut evenly
set core [$block getCoreArea]
set strip [expr {round($scan(strip_height) * $dbu)}]
set chain 0
set chains {}
foreach {clock count} $scan(chains) {
  set keyed {}
  foreach inst $registers($clock) {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  # lsort is stable, so sorting by place in the strip and then by strip keeps the serpentine
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a first synchronizer stage, whose output would then reach a port
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only first synchronizer stages"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    lappend chains [list $chain $clock $members]
    incr chain
  }
}

# Stitching: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set created 0
foreach item $chains {
  lassign $item chain clock members
  set previous [[$block findBTerm "$scan(input)\[$chain\]"] getNet]
  foreach inst $members {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_net_$created"]
      $output connect $previous
      incr created
    }
  }

  # The RTL ties scan_out low: the port leaves its tie cell for the chain's last Q
  set port [$block findBTerm "$scan(output)\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
}

# Scan enable tree
# The enable reaches every flip-flop and clock gate. Built level by level from the leaves, each buffer drives
# the loads of one patch of the placement, so the tree has the fewest buffers that the fanout limit allows.
# Placement and repair would otherwise grow it as a long chain of small nets.
proc patches {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {$count / 2}]
  set split [expr {round([llength $items] * double($half) / $count)}]
  return [concat [patches [lrange $sorted 0 [expr {$split - 1}]] $half] \
    [patches [lrange $sorted $split end] [expr {$count - $half}]]]
}
set enable [[$block findBTerm $scan(enable)] getNet]
set level 0
set tree {}
while {1} {
  set loads {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $scan(tree_fanout)} {
    break
  }
  set cell [lindex $scan(tree_cells) [expr {min($level, [llength $scan(tree_cells)] - 1)}]]
  set count [expr {([llength $loads] + $scan(tree_fanout) - 1) / $scan(tree_fanout)}]
  foreach patch [patches $loads $count] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $patch {lindex $item 0}]] / [llength $patch] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $patch {lindex $item 1}]] / [llength $patch] / double($dbu)}]
    lappend tree [insert_buffer -buffer_cell $cell -load_pins [lmap item $patch {lindex $item 2}] \
      -location [list $x $y] -buffer_name scan_enable_tree -net_name scan_enable_tree]
  }
  incr level
}

# One buffer at the port drives the top of the tree
set port [$block findBTerm $scan(enable)]
set box [[lindex [$port getBPins] 0] getBBox]
set root [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set loads {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lappend tree [insert_buffer -buffer_cell [lindex $scan(tree_cells) end] -load_pins $loads -location $root \
  -buffer_name scan_enable_tree -net_name scan_enable_tree]

# Repairs keep the tree's cells and nets as they are
set_dont_touch $tree
foreach buffer $tree {
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
$enable setDoNotTouch 1
puts "Scan: enable tree of [llength $tree] buffers in [expr {$level + 1}] levels"

# Chain list
set stream [open $::env(RESULTS_DIR)/chains.txt w]
puts $stream "# chain clock scan_in scan_out length, then the registers from scan_in on, named as in the netlist"
foreach item $chains {
  lassign $item chain clock members
  puts $stream "chain $chain $clock $scan(input)\[$chain\] $scan(output)\[$chain\] [llength $members]"
  foreach inst $members {
    puts $stream [string map {\\ ""} [$inst getName]]
  }
}
close $stream

foreach item $chains {
  lassign $item chain clock members
  puts [format "Scan: chain %2d on %-8s %5d registers" $chain $clock [llength $members]]
}

save_stage 4_scan_stitch
