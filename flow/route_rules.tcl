source flow/load.tcl
source flow/settings/floorplan.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_spares.odb
source flow/areas.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunks: clock nets from each port through the tree's buffers and inverters whose loads are all tree cells or
# clock gates; a net with any register or SRAM clock pin on it is a leaf and keeps the default rule
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

set trunks {}
foreach clock {core_clk rx_clk axi_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        lappend loads $inst
      } elseif {![string match *lgcp* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      continue
    }
    lappend trunks [list $clock $net]
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
}
if {[llength $trunks] == 0} {
  error "no clock trunk found"
}

# Rule and its nets
create_ndr -name $clock_rules(name) -spacing $clock_rules(spacing) -width $clock_rules(width)
foreach item $trunks {
  assign_ndr -ndr $clock_rules(name) -net [[lindex $item 1] getName]
}

# Report
set stream [open [report_file 6_route_rules.txt] w]
set rule [$block findNonDefaultRule $clock_rules(name)]
puts $stream "Rule $clock_rules(name): spacing $clock_rules(spacing), width $clock_rules(width) of each layer's own"
foreach layer [$rule getLayerRules] {
  puts $stream [format "  %-9s width %.3f um, spacing %.3f um" [[$layer getLayer] getName] \
    [expr {double([$layer getWidth]) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]]
}
puts $stream ""
puts $stream [format "%-9s %-40s %-16s %5s %9s" clock net driver loads "span um"]
foreach item $trunks {
  lassign $item clock net
  set driver "port"
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $clock_rules(name)} {
    error "[$net getName] did not take the rule $clock_rules(name)"
  }
  puts $stream [format "%-9s %-40s %-16s %5d %9.1f" $clock [$net getName] $driver $loads $span]
}
close $stream
puts "Clock rules: [llength $trunks] trunk nets take $clock_rules(name)"

# Supply vias out of the channel mouths
# Every wire between a band and a channel passes the channel's mouth, and where a TopMetal1 strap crosses it, the
# stacked vias down to each Metal1 rail take tracks of Metal2 to Metal5 in every row. The vias of the straps over a
# mouth, its halo and a margin into the channel go, and so do their fill shapes. The rails there are fed by the
# straps on either side, 37.8 um apart, and the straps stay whole.
set halo [expr {round($floorplan(halo) * $dbu)}]
set reach [expr {round(($floorplan(mouth) + $pdn(mouth_margin)) * $dbu)}]
set mouths {}
dict for {name box} [layout_areas $halo] {
  if {[string match channel* $name]} {
    lassign $box x0 y0 x1 y1
    lappend mouths [list [expr {$x0 - $halo}] $y0 [expr {$x0 + $reach}] $y1] [list [expr {$x1 - $reach}] $y0 [expr {$x1 + $halo}] $y1]
  }
}
set removed [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set kind [expr {[$box isVia] ? "via" : [$box getWireShapeType]}]
      if {$kind ni {via DRCFILL}} {
        continue
      }
      if {$kind eq "via"} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via eq "NULL" || ![regexp $pdn(mouth_vias) [$via getName]]} {
          continue
        }
        set kind [$via getName]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach mouth $mouths {
        lassign $mouth x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict incr removed "$name $kind"
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
if {[dict size $removed] == 0} {
  error "no supply via lies in a channel mouth"
}
set stream [open [report_file 6_route_rules.txt] a]
puts $stream ""
puts $stream "Supply shapes taken out of the [llength $mouths] channel mouths"
dict for {kind count} $removed {
  puts $stream [format "  %-40s %5d" $kind $count]
}
close $stream

save_stage 6_route_rules
