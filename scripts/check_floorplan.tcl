# Floorplan and scan check of a placed layout against the flow's settings

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings"}]
source $settings/floorplan.tcl
source $settings/scan.tcl
if {[info exists ::env(CHECK_OVERRIDES)]} {
  foreach file $::env(CHECK_OVERRIDES) {
    source $file
  }
}
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "utilization keepouts pins macros bands scan layers"}]

set failures 0
proc verdict {item ok text} {
  puts [format "%-12s %-4s %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc checked {item} {
  return [expr {$item in $::items}]
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [expr {[$die $side] / $dbu}]
  set core_$side [expr {[$core $side] / $dbu}]
}
set core_area [expr {($core_xMax - $core_xMin) * ($core_yMax - $core_yMin)}]
set halo $floorplan(halo)

proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

# Instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro columns: stream, place and orientation from the settings
set macro_ok [expr {[llength $macros] == 8}]
set macros_found $macro_ok
foreach inst $macros {
  set name [$inst getName]
  if {![string match $floorplan(macro_pattern) $name] || [[$inst getMaster] getName] ne $floorplan(macro_cell)
      || ![regexp {^[^0-9]*([0-9]+)} $name -> stream]} {
    verdict macros 0 "$name is not one of the stream SRAMs"
    set macro_ok 0
    continue
  }
  set macro_box($stream) [box_um [$inst getBBox]]
  set macro_orient($stream) [$inst getOrient]
  set macro_inst($stream) $inst
}
set column_lx {}
foreach column $floorplan(columns) {
  set previous_y ""
  set lx ""
  foreach stream $column orientation $floorplan(orientations) {
    if {![info exists macro_box($stream)]} {
      verdict macros 0 "no SRAM for stream $stream"
      set macro_ok 0
      set macros_found 0
      continue
    }
    lassign $macro_box($stream) x0 y0 x1 y1
    if {$macro_orient($stream) ne $orientation} {
      set macro_ok 0
      verdict macros 0 "stream $stream SRAM is $macro_orient($stream), not $orientation"
    }
    if {$lx eq ""} {
      set lx $x0
    } elseif {abs($x0 - $lx) > 0.01} {
      set macro_ok 0
      verdict macros 0 "stream $stream SRAM leaves its column (x $x0, column at $lx)"
    }
    if {$previous_y ne "" && $y1 > $previous_y} {
      set macro_ok 0
      verdict macros 0 "stream $stream SRAM is not below the one before it in its column"
    }
    set previous_y $y0
  }
  lappend column_lx $lx
}
if {$macro_ok && [lindex $column_lx 0] >= [lindex $column_lx 1]} {
  set macro_ok 0
  verdict macros 0 "the first column is not west of the second"
}
if {[checked macros]} {
  verdict macros $macro_ok "[llength $macros] SRAMs in two columns, orientations $floorplan(orientations) from the top"
}
if {!$macros_found} {
  puts "The remaining checks need every stream's SRAM."
  puts "Floorplan check failed: $failures item(s)"
  exit 1
}

# Geometry derived from the macros
set macro_width [expr {[lindex $macro_box(0) 2] - [lindex $macro_box(0) 0]}]
set column_ux [list [expr {[lindex $column_lx 0] + $macro_width}] [expr {[lindex $column_lx 1] + $macro_width}]]
set north_ly 0.0
foreach stream [array names macro_box] {
  set north_ly [expr {max($north_ly, [lindex $macro_box($stream) 3] + $halo)}]
}
set band(west) [list $core_xMin $core_yMin [expr {[lindex $column_lx 0] - $halo}] $north_ly]
set band(middle) [list [expr {[lindex $column_ux 0] + $halo}] $core_yMin [expr {[lindex $column_lx 1] - $halo}] $north_ly]
set band(east) [list [expr {[lindex $column_ux 1] + $halo}] $core_yMin $core_xMax $north_ly]
set band(north) [list $core_xMin $north_ly $core_xMax $core_yMax]

# Channels: between the pin edges of each pair, index 0 upper and 1 lower
set channels {}
foreach column $floorplan(columns) lx $column_lx ux $column_ux {
  foreach {upper lower} $column {
    set ly [expr {[lindex $macro_box($lower) 3] + $halo}]
    set uy [expr {[lindex $macro_box($upper) 1] - $halo}]
    lappend channels [list $lx $ly $ux $uy]
  }
}
foreach index {0 1} {
  lassign [lindex $channels $index] x0 y0 x1 y1
  set channel_span($index) [list $y0 $y1]
}

# Utilization, at the floorplan and as placed
if {[checked utilization]} {
  set swapped_area 0.0
  set stream [open $::env(CHECK_FLOORPLAN_DEF)]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
      set master [$db findMaster $cell]
      set swapped_area [expr {$swapped_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  close $stream
  set start [expr {$swapped_area / $core_area}]
  set placed [expr {($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($start - $floorplan(utilization)) <= 0.01}] \
    [format "%.1f %% at the floorplan with scan flip-flops (target %.0f %%), %.1f %% placed, core %.1f x %.1f um" \
      [expr {100 * $start}] [expr {100 * $floorplan(utilization)}] [expr {100 * $placed}] \
      [expr {$core_xMax - $core_xMin}] [expr {$core_yMax - $core_yMin}]]
}

# Keep-outs: halos, soft blockages over the channel mouths, no cell inside a halo
if {[checked keepouts]} {
  foreach stream [lsort -integer [array names macro_inst]] {
    set box [$macro_inst($stream) getHalo]
    set ok [expr {$box ne "NULL"}]
    if {$ok} {
      foreach side {xMin yMin xMax yMax} {
        if {[$box $side] / $dbu < $halo - 0.001} {
          set ok 0
        }
      }
    }
    verdict keepouts $ok "stream $stream SRAM halo of $halo um"
  }
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_um [$blockage getBBox]]
    }
  }
  foreach channel $channels {
    lassign $channel lx ly ux uy
    foreach mouth [list [list [expr {$lx - $halo}] $ly [expr {$lx + $floorplan(mouth)}] $uy] \
                       [list [expr {$ux - $floorplan(mouth)}] $ly [expr {$ux + $halo}] $uy]] {
      set found 0
      foreach box $soft {
        if {[covers $box $mouth]} {
          set found 1
        }
      }
      verdict keepouts $found [format "soft blockage over the channel mouth at x %.1f, y %.1f to %.1f" \
        [lindex $mouth 0] $ly $uy]
    }
  }
  set intruders 0
  foreach stream [array names macro_box] {
    lassign $macro_box($stream) x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach inst $cells {
      if {[$inst isPlaced] && [overlap $keepout [box_um [$inst getBBox]]] > 0.0} {
        incr intruders
      }
    }
  }
  verdict keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo"
}

# Pin sides
if {[checked pins]} {
  set sides {}
  foreach edge {west east north south} {
    foreach pattern $floorplan(${edge}_ports) {
      lappend sides $pattern $edge
    }
  }
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set wanted ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if {$wanted eq "" || [llength $pins] == 0} {
      lappend bad "$name (no edge or no pin)"
      continue
    }
    lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set edge ""
    if {abs($x0 - $die_xMin) < 0.01} {
      set edge west
    } elseif {abs($x1 - $die_xMax) < 0.01} {
      set edge east
    } elseif {abs($y1 - $die_yMax) < 0.01} {
      set edge north
    } elseif {abs($y0 - $die_yMin) < 0.01} {
      set edge south
    }
    set ok [expr {$edge eq $wanted}]

    # Receive streams at the height of their channel, drain at mid-height, test ports beside the columns
    if {$ok && [regexp {^rx_(data|valid|start|error)\[([0-9]+)\]$} $name -> kind bit]} {
      set stream_number [expr {$kind eq "data" ? $bit / 8 : $bit}]
      foreach index {0 1} {
        if {$stream_number in [lindex $floorplan(channel_streams) $index]} {
          lassign $channel_span($index) ly uy
          set ok [expr {$y >= $ly && $y <= $uy}]
        }
      }
    }
    if {$ok && $wanted eq "east"} {
      set middle [expr {($core_yMin + $core_yMax) / 2}]
      set ok [expr {abs($y - $middle) <= $floorplan(drain_span) / 2.0 + 0.01}]
    }
    if {$ok && $wanted eq "south"} {
      set ok [expr {$x >= [lindex $band(middle) 0] && $x <= [lindex $band(middle) 2]}]
    }
    if {!$ok} {
      lappend bad "$name ([expr {$edge eq "" ? "off the edges" : $edge}] at $x $y, wants $wanted)"
    }
    incr count
  }
  verdict pins [expr {[llength $bad] == 0}] "$count ports, [llength $bad] misplaced [lrange $bad 0 4]"
}

# Band density: placed cell area inside each band
if {[checked bands]} {
  set rects {}
  foreach inst $cells {
    if {[$inst isPlaced]} {
      lappend rects [box_um [$inst getBBox]]
    }
  }
  verdict bands [expr {[llength $rects] > 0}] "[llength $rects] placed cells"
  foreach name {west middle east north} {
    set area 0.0
    foreach rect $rects {
      set area [expr {$area + [overlap $band($name) $rect]}]
    }
    lassign $band($name) x0 y0 x1 y1
    set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    set limit [expr {[info exists floorplan(band_density,$name)] ? $floorplan(band_density,$name) : $floorplan(band_density)}]
    verdict bands [expr {$density <= $limit}] \
      [format "%-6s %6.1f x %6.1f um, %5.1f %% (limit %.0f %%)" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        [expr {100 * $density}] [expr {100 * $limit}]]
  }
  set index 0
  foreach channel $channels {
    set area 0.0
    foreach rect $rects {
      set area [expr {$area + [overlap $channel $rect]}]
    }
    lassign $channel x0 y0 x1 y1
    set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    if {[info exists floorplan(channel_density)]} {
      verdict bands [expr {$density <= $floorplan(channel_density)}] \
        [format "channel %d: %6.1f x %6.1f um, %5.1f %% (limit %.0f %%)" $index [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
          [expr {100 * $density}] [expr {100 * $floorplan(channel_density)}]]
    } else {
      puts [format "%-12s info channel %d: %6.1f x %6.1f um, %5.1f %%" bands $index [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        [expr {100 * $density}]]
    }
    incr index
  }
}

# Scan chains, from the chain list and the netlist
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

# Driver of a net behind buffers and inverter pairs: an instance pin, a port name, or NULL
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "NULL" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_buf_[0-9]+$} $cell]} {
      return [expr {$inverted ? "NULL" : $driver}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

if {[checked scan]} {
  set scan_cells [dict values $scan(twins)]
  set registers {}
  set plain 0
  foreach inst $cells {
    set cell [[$inst getMaster] getName]
    if {$cell in $scan_cells} {
      dict set registers [$inst getName] 0
    } elseif {[string match sg13g2_df* $cell] || [string match sg13g2_dl* $cell]} {
      incr plain
    }
  }
  verdict scan [expr {$plain == 0}] "$plain registers without scan, [dict size $registers] scan flip-flops"

  set chains {}
  set stream [open $::env(CHECK_CHAINS)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) (\S+) (\S+) ([0-9]+)$} $line -> chain clock input output length]} {
      lappend chains [list $chain $clock $input $output $length]
      set members($chain) {}
    } elseif {[info exists chain]} {
      lappend members($chain) [string trim $line]
    } else {
      verdict scan 0 "unread line in the chain list: $line"
    }
  }
  close $stream

  set expected {}
  foreach {clock count} $scan(chains) {
    for {set i 0} {$i < $count} {incr i} {
      lappend expected $clock
    }
  }
  verdict scan [expr {[llength $chains] == [llength $expected]}] "[llength $chains] chains, [llength $expected] wanted"

  set lengths {}
  foreach item $chains {
    lassign $item chain clock input output length
    set problems {}
    if {$clock ne [lindex $expected $chain]} {
      lappend problems "clock $clock, wanted [lindex $expected $chain]"
    }
    if {[llength $members($chain)] != $length} {
      lappend problems "[llength $members($chain)] registers listed, header says $length"
    }
    set previous $input
    foreach name $members($chain) {
      # The list names registers as the netlist does, the database with its brackets escaped
      set name [regsub -all {[][]} $name {\\&}]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $registers $name]} {
        lappend problems "$name is no scan flip-flop"
        continue
      }
      if {[dict get $registers $name]} {
        lappend problems "$name is on two chains"
      }
      dict set registers $name 1
      if {[source_of [[$inst findITerm SCD] getNet]] ne $previous} {
        lappend problems "$name SCD is not driven by the previous stage"
      }
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne $clock} {
        lappend problems "$name is clocked by '$root'"
      }
      set previous [$inst findITerm Q]
    }
    if {[source_of [[$block findBTerm $output] getNet]] ne $previous} {
      lappend problems "$output is not on the last Q"
    }
    set last [$block findInst [regsub -all {[][]} [lindex $members($chain) end] {\\&}]]
    if {$last ne "NULL"} {
      foreach pattern $scan(first_stages) {
        if {[string match $pattern [$last getName]]} {
          lappend problems "ends on the first synchronizer stage [$last getName]"
        }
      }
      set data [[$last findITerm D] getNet]
      if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            lappend problems "ends on a reset synchronizer's first stage [$last getName]"
          }
        }
      }
    }
    dict lappend lengths $clock [llength $members($chain)]
    verdict scan [expr {[llength $problems] == 0}] "chain $chain on $clock, $length registers [lrange $problems 0 2]"
  }
  set missing 0
  dict for {name seen} $registers {
    if {!$seen} {
      incr missing
    }
  }
  verdict scan [expr {$missing == 0}] "$missing scan flip-flops on no chain"
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    verdict scan [expr {$spread <= 1}] "chains on $clock differ in length by $spread"
  }
}

# Routing layers: signals up to the top signal layer, nothing on the chip's layers
if {[checked layers]} {
  set tech [$db getTech]
  set top_signal [[$tech findLayer [lindex $floorplan(signal_layers) end]] getRoutingLevel]
  set bad_pins 0
  set bad_supply 0
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ni $floorplan(supply_layers)} {
          incr bad_supply
        } elseif {!$supply && [$layer getRoutingLevel] > $top_signal} {
          incr bad_pins
        }
      }
    }
  }
  verdict layers [expr {$bad_pins == 0}] "$bad_pins signal port shapes above [lindex $floorplan(signal_layers) end]"
  verdict layers [expr {$bad_supply == 0}] "$bad_supply supply port shapes off $floorplan(supply_layers)"

  set stream [open $::env(CHECK_DEF)]
  set section ""
  set signal_high 0
  set supply_chip 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS) } $line -> section]} {
      continue
    }
    if {[string match "END *NETS*" $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    foreach {whole layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+)} $line] {
      set object [$tech findLayer $layer]
      if {$object eq "NULL"} {
        continue
      }
      if {$layer in $floorplan(chip_layers)} {
        incr supply_chip
      } elseif {$section eq "NETS" && [$object getRoutingLevel] > $top_signal} {
        incr signal_high
      }
    }
    foreach {whole name} [regexp -all -inline {\) ([A-Za-z_]\S*)} $line] {
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [$tech findVia $name]
      }
      if {$via eq "NULL"} {
        continue
      }
      set top [$via getTopLayer]
      if {[$top getName] in $floorplan(chip_layers)} {
        incr supply_chip
      } elseif {$section eq "NETS" && [$top getRoutingLevel] > $top_signal} {
        incr signal_high
      }
    }
  }
  close $stream
  verdict layers [expr {$signal_high == 0}] "$signal_high signal wires above [lindex $floorplan(signal_layers) end]"
  verdict layers [expr {$supply_chip == 0}] "$supply_chip shapes on $floorplan(chip_layers)"
}

if {$failures > 0} {
  puts "Floorplan check failed: $failures item(s)"
  exit 1
}
puts "Floorplan check passed"
