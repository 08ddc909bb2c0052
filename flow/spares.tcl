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
if {[llength $spares(group_cells)] != [llength [lsort -unique $spares(group_cells)]]} {
  error "spares(group_cells) names a cell twice"
}
foreach cell $spares(group_cells) {
  if {![dict exists $classes $cell] || [dict get $classes $cell] ni $spares(classes)} {
    error "$cell is no cell of the classes $spares(classes) in $spares(approved_list)"
  }
}
if {![dict exists $classes $spares(tie_cell)] || [dict get $classes $spares(tie_cell)] ne "tie"} {
  error "$spares(tie_cell) is no tie cell of $spares(approved_list)"
}
foreach cell [concat $spares(group_cells) [list $spares(tie_cell)]] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "no cell $cell in the libraries"
  }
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
set group_size [expr {[llength $spares(group_cells)] + $ties}]

# Groups of each band, by the cells that stand in it
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
set total [expr {max(1, round($spares(share) * $placed / $group_size))}]
set bands {}
set banded 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members [llength [$group getInsts]]
  lappend bands [list [$region getName] $group $boxes $members]
  incr banded $members
}
if {[llength $bands] == 0 || $banded == 0} {
  error "the floorplan has no bands with cells"
}

# Largest remainders, and at least one group in every band
set counts [dict create]
set remainders {}
foreach band $bands {
  lassign $band name group boxes members
  set exact [expr {double($total) * $members / $banded}]
  dict set counts $name [expr {max(1, int($exact))}]
  lappend remainders [list $name [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}[dict values $counts]] >= $total} {
    break
  }
  dict incr counts [lindex $item 0]
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# Points spread over a box on a grid of about square cells, taken evenly in row order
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

# Start positions of the existing cells, to show that none moved
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}

# Groups: the tie cells and then the logic cells in a line about each point, every input on a tie
set spare_insts {}
set targets [dict create]
foreach band $bands {
  lassign $band name group boxes
  set count [dict get $counts $name]
  set areas [lmap box $boxes {expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}}]
  set points {}
  set left $count
  foreach box $boxes area $areas {
    set share [expr {$box eq [lindex $boxes end] ? $left : round($count * $area / [tcl::mathop::+ {*}$areas])}]
    lappend points {*}[spread $box $share]
    incr left -$share
  }
  set number 0
  foreach point $points {
    set prefix spare_${name}_$number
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

    lassign $point x y
    set width [tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]]
    set x [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      $group addInst $inst
      dict set targets [$inst getName] [list $x $y $name $boxes]
      incr x [[$inst getMaster] getWidth]
      lappend spare_insts $inst
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    incr number
  }
}

# Legalize the spares alone
# Every other placed cell is locked for the legalizer and then released, so that only the spares move to free
# sites.
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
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

# Each spare must stay in its band, near its point
set farthest 0
set travel 0
foreach inst $spare_insts {
  lassign [dict get $targets [$inst getName]] x0 y0 name boxes
  set outline [$inst getBBox]
  set inside 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[$outline xMin] >= $bx0 && [$outline xMax] <= $bx1 && [$outline yMin] >= $by0 && [$outline yMax] <= $by1} {
      set inside 1
    }
  }
  lassign [$inst getLocation] x y
  if {!$inside} {
    error "[$inst getName] left the $name band"
  }
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set farthest [expr {max($farthest, $distance)}]
  incr travel $distance
}

global_connect
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spare_area 0.0
set table [dict create]
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  dict incr table "[lindex [dict get $targets [$inst getName]] 2] [$master getName]"
}
set cells [concat $spares(group_cells) [list $spares(tie_cell)]]
set band_names [lmap band $bands {lindex $band 0}]

set stream [open [report_file 6_spares.txt] w]
puts $stream [format "Spare cells: %d groups of %d cells, %d cells for %d placed instances (%.2f%%)" \
  $total $group_size [llength $spare_insts] $placed [expr {100.0 * [llength $spare_insts] / $placed}]]
puts $stream ""
puts $stream [format "%-16s %s %8s" cell [join [lmap name $band_names {format %8s $name}] " "] all]
foreach cell $cells {
  set row [lmap name $band_names {expr {[dict exists $table "$name $cell"] ? [dict get $table "$name $cell"] : 0}}]
  puts $stream [format "%-16s %s %8d" $cell [join [lmap value $row {format %8d $value}] " "] [tcl::mathop::+ {*}$row]]
}
set row [lmap name $band_names {expr {[dict get $counts $name] * $group_size}}]
puts $stream [format "%-16s %s %8d" all [join [lmap value $row {format %8d $value}] " "] [tcl::mathop::+ {*}$row]]
set row [lmap name $band_names {dict get $counts $name}]
puts $stream [format "%-16s %s %8d" groups [join [lmap value $row {format %8d $value}] " "] [tcl::mathop::+ {*}$row]]
puts $stream ""
puts $stream [format "Area %.1f um2, %.2f%% of the standard cell area of %.0f um2" \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
puts $stream [format "Legalization: farthest spare %.1f um from its point, mean %.1f um, no existing cell moved" \
  [expr {double($farthest) / $dbu}] [expr {double($travel) / [llength $spare_insts] / $dbu}]]
close $stream
puts "Spares: [llength $spare_insts] cells in $total groups over [llength $bands] bands, $placed instances placed"
puts [format "Spares: area %.1f um2, %.2f%% of the standard cell area" [expr {$spare_area / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}]]

save_stage 6_spares
