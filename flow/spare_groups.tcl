source flow/load.tcl
source flow/settings/spares.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_restitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of a group, each from the approved list and of a combinational class
set classes [dict create]
set stream [open $spares(approved_list)]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] cell class
  dict set classes $cell $class
}
close $stream
foreach cell $spares(group_cells) {
  if {![dict exists $classes $cell] || [dict get $classes $cell] ni $spares(classes)} {
    error "$cell is no cell of the classes $spares(classes) in $spares(approved_list)"
  }
}
if {![dict exists $classes $spares(flop_cell)] || [dict get $classes $spares(tie_cell)] ne "tie"} {
  error "$spares(flop_cell) or $spares(tie_cell) is not in $spares(approved_list) as a flip-flop and a tie cell"
}

proc signal_inputs {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

set inputs 0
foreach cell $spares(group_cells) {
  incr inputs [llength [signal_inputs [$db findMaster $cell]]]
}
set ties [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]

# The groups, one at each spare flip-flop
set flop_suffix _[string map {sg13g2_ ""} $spares(flop_cell)]
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*$flop_suffix [$inst getName]] && [[$inst getMaster] getName] eq $spares(flop_cell)} {
    lappend flops $inst
  }
}
set flops [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $flops]
if {[llength $flops] == 0} {
  error "no spare flip-flops in the layout"
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}

set spare_insts {}
foreach flop $flops {
  set prefix [string range [$flop getName] 0 end-[string length $flop_suffix]]
  set members {}
  set nets {}
  for {set tie 0} {$tie < $ties} {incr tie} {
    set suffix [expr {$ties > 1 ? "_$tie" : ""}]
    set inst [odb::dbInst_create $block [$db findMaster $spares(tie_cell)] \
      ${prefix}_[string map {sg13g2_ ""} $spares(tie_cell)]$suffix]
    set net [odb::dbNet_create $block ${prefix}_low$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend members $inst
    lappend nets $net
  }
  set pin 0
  foreach cell $spares(group_cells) {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} $cell]]
    foreach input [signal_inputs $master] {
      [$inst findITerm $input] connect [lindex $nets [expr {$pin % $ties}]]
      incr pin
    }
    lappend members $inst
  }

  # In a line in the flip-flop's row, half on either side of it
  lassign [$flop getLocation] x y
  set half [expr {[llength $members] / 2}]
  set left [expr {$x - [tcl::mathop::+ {*}[lmap inst [lrange $members 0 $half-1] {[$inst getMaster] getWidth}]]}]
  set right [expr {$x + [[$flop getMaster] getWidth]}]
  set group [$flop getGroup]
  set index 0
  foreach inst $members {
    if {$index < $half} {
      $inst setLocation $left $y
      incr left [[$inst getMaster] getWidth]
    } else {
      $inst setLocation $right $y
      incr right [[$inst getMaster] getWidth]
    }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend spare_insts $inst
    incr index
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Legalize the spares alone
set new [dict create]
foreach inst $spare_insts {
  dict set new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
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
  error "$moved existing cells moved in the legalization of the spares"
}

set farthest 0
foreach inst $spare_insts {
  set prefix [join [lrange [split [$inst getName] _] 0 2] _]
  lassign [[$block findInst $prefix$flop_suffix] getLocation] x0 y0
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
}

global_connect
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Report: cells by band and channel, ties apart
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    incr placed
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set table [dict create]
set areas {}
set logic 0
set tie_count 0
set spare_area 0.0
foreach inst [concat $spare_insts $flops [lmap flop $flops {$block findInst [string range [$flop getName] 0 end-[string length $flop_suffix]]_flop_tielo}]] {
  if {$inst eq "NULL"} {
    error "a spare flip-flop has lost its tie cell"
  }
  set area [lindex [split [$inst getName] _] 1]
  if {$area ni $areas} {
    lappend areas $area
  }
  set master [$inst getMaster]
  dict incr table "$area [$master getName]"
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $spares(tie_cell)} {
    incr tie_count
  } else {
    incr logic
  }
}
set stream [open [report_file 6_spares.txt] w]
puts $stream [format "Spare cells: %d groups, %d logic cells (flip-flops included) and %d tie cells for %d instances" \
  [llength $flops] $logic $tie_count $placed]
puts $stream [format "Logic cells: %.2f%% of the instances" [expr {100.0 * $logic / $placed}]]
puts $stream ""
puts $stream [format "%-16s %s %6s" cell [join [lmap area $areas {format %9s $area}] " "] all]
foreach cell [concat [list $spares(flop_cell)] $spares(group_cells) [list $spares(tie_cell)]] {
  set row [lmap area $areas {expr {[dict exists $table "$area $cell"] ? [dict get $table "$area $cell"] : 0}}]
  puts $stream [format "%-16s %s %6d" $cell [join [lmap value $row {format %9d $value}] " "] [tcl::mathop::+ {*}$row]]
}
puts $stream ""
puts $stream [format "Area %.1f um2, %.2f%% of the standard cell area of %.0f um2" \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
puts $stream [format "Legalization: farthest spare %.1f um from its flip-flop, no existing cell moved" \
  [expr {double($farthest) / $dbu}]]
close $stream
puts [exec cat [report_file 6_spares.txt]]

save_stage 6_spares
