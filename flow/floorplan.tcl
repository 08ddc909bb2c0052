source flow/load.tcl
source flow/settings/floorplan.tcl

load_design $::env(NETLIST)

# Synthesis buffers go, since placement and repair buffer by distance
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}

# Netlist area
# Flip-flops are counted at the size of their scan twins, which the next stage swaps in.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# Outline
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $floorplan(core) core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001} {
  error "the core box $floorplan(core) is not a whole number of rows and sites"
}
initialize_floorplan -site CoreSite -die_area $floorplan(die) -core_area $floorplan(core)

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Bands beside the SRAM columns, and the areas of the units that they hold
set macro_master [$db findMaster $floorplan(macro_cell)]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo $floorplan(halo)
set spare_width [expr {$core_width - 2 * $macro_width - 4 * $halo}]
foreach band $floorplan(band_names) {
  set unit_area($band) 0.0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach band $floorplan(band_names) {
    foreach pattern $floorplan(band_units,$band) {
      if {[string match $pattern $name]} {
        set master [$inst getMaster]
        set unit_area($band) [expr {$unit_area($band) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
}
lassign $floorplan(band_widths) west_width middle_width east_width
if {abs($west_width + $middle_width + $east_width - $spare_width) > 0.001} {
  error [format "the bands %s do not fill the %.2f um left beside the SRAM columns" $floorplan(band_widths) $spare_width]
}
foreach band $floorplan(band_names) width [list $west_width $middle_width $east_width] {
  if {$width < $floorplan(band_minimum)} {
    error [format "the %s band is %.1f um wide, under %.0f um" $band $width $floorplan(band_minimum)]
  }
}

# Column places
set column_lx [list \
  [expr {$core_lx + $west_width + $halo}] \
  [expr {$core_lx + $west_width + $macro_width + 3 * $halo + $middle_width}]]

# Rows from the bottom edge: lower pair, gap, upper pair, north band.
# The pairs stand apart by their halos alone, or by floorplan(pair_gap) where it is set, since nothing belongs
# between their plain edges, and the two channels share the height that is left.
set free_height [expr {$core_height - $floorplan(north_height) - 4 * $macro_height - $halo}]
set gap [expr {[info exists floorplan(pair_gap)] ? $floorplan(pair_gap) : 2 * $halo}]
set channel [expr {floor(($free_height - $gap) / 2.0 / $row_height) * $row_height}]
set gap [expr {$free_height - 2 * $channel}]
set macro_ly [list \
  [expr {$core_ly + 3 * $macro_height + 2 * $channel + $gap}] \
  [expr {$core_ly + 2 * $macro_height + $channel + $gap}] \
  [expr {$core_ly + $macro_height + $channel}] \
  $core_ly]
set north_ly [expr {[lindex $macro_ly 0] + $macro_height + $halo}]

# Macros, each known by the stream number in its name
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}
foreach inst $macros {
  if {![string match $floorplan(macro_pattern) [$inst getName]] || ![regexp {^[^0-9]*([0-9]+)} [$inst getName] -> stream]} {
    error "[$inst getName] is not one of the stream SRAMs"
  }
  set stream_macro($stream) $inst
}
foreach column $floorplan(columns) lx $column_lx {
  foreach stream $column ly $macro_ly orientation $floorplan(orientations) {
    set inst $stream_macro($stream)
    place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $orientation -exact
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channel mouths
set mouth $floorplan(mouth)
set channel_ly [list \
  [expr {[lindex $macro_ly 1] + $macro_height + $halo}] \
  [expr {[lindex $macro_ly 3] + $macro_height + $halo}]]
set channel_uy [list \
  [expr {[lindex $macro_ly 0] - $halo}] \
  [expr {[lindex $macro_ly 2] - $halo}]]
foreach lx $column_lx {
  set ux [expr {$lx + $macro_width}]
  foreach ly $channel_ly uy $channel_uy {
    create_blockage -soft -region [list [expr {$lx - $halo}] $ly [expr {$lx + $mouth}] $uy]
    create_blockage -soft -region [list [expr {$ux - $mouth}] $ly [expr {$ux + $halo}] $uy]
  }
}

# Fences: bands, and their parts beside the upper pair, between the pairs and beside the lower pair
set band_x(west) [list $core_lx [expr {[lindex $column_lx 0] - $halo}]]
set band_x(middle) [list [expr {[lindex $column_lx 0] + $macro_width + $halo}] [expr {[lindex $column_lx 1] - $halo}]]
set band_x(east) [list [expr {[lindex $column_lx 1] + $macro_width + $halo}] $core_ux]
set band_x(north) [list $core_lx $core_ux]
set zone_y() [list $core_ly $north_ly]
set zone_y(north) [list $north_ly $core_uy]
set zone_y(upper) [list [expr {[lindex $macro_ly 1] + $macro_height}] $north_ly]
set zone_y(middle) [list [lindex $macro_ly 2] [expr {[lindex $macro_ly 1] + $macro_height}]]
set zone_y(lower) [list $core_ly [lindex $macro_ly 2]]
set fenced 0
foreach name $floorplan(fence_order) {
  lassign [split $name _] band zone
  if {$band eq "north"} {
    set zone north
  }
  set box [list [lindex $band_x($band) 0] [lindex $zone_y($zone) 0] [lindex $band_x($band) 1] [lindex $zone_y($zone) 1]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set fence($name) [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach part $floorplan(fence_order) {
    if {[$inst getGroup] ne "NULL"} {
      break
    }
    foreach pattern $floorplan(fence,$part) {
      if {[regexp $pattern $name]} {
        $fence($part) addInst $inst
        incr fenced
        break
      }
    }
  }
}

# Logic left out joins the fence of most of its loads, pass by pass back through its cone. Registers stay free.
set joined 0
for {set pass 0} {$pass < $floorplan(fence_passes)} {incr pass} {
  set changes 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock]
        || [regexp {^sg13g2_(s?df|tie)} [[$inst getMaster] getName]]} {
      continue
    }
    array unset votes
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            incr votes([$group getName])
          }
        }
      }
    }
    foreach {part count} [array get votes] {
      if {2 * $count > $loads} {
        $fence($part) addInst $inst
        incr changes
        break
      }
    }
  }
  incr joined $changes
  if {$changes == 0} {
    break
  }
}
puts "Floorplan: $fenced cells fenced by name, $joined more by their loads"

# Where floorplan(cone_fences) is set, for each entry the registers that its pattern names and the logic of their
# unit that feeds them, that many levels back, stand in a fence of their own: the part of a channel between two
# shares of its width, clear of the SRAM halos by floorplan(window_margin), where the capture registers stand along
# the pin edges
foreach window_fence [expr {[info exists floorplan(cone_fences)] ? $floorplan(cone_fences) : {}}] {
  lassign $window_fence window_name window_pattern window_unit window_levels window_channel window_from window_to
  source flow/areas.tcl
  set channel_box [dict get [layout_areas [expr {round($halo * $dbu)}]] $window_channel]
  lassign $channel_box window_x0 window_y0 window_x1 window_y1
  set window_margin [expr {round(($halo + $floorplan(window_margin)) * $dbu)}]
  set window_region [odb::dbRegion_create $block $window_name]
  $window_region setRegionType INCLUSIVE
  odb::dbBox_create $window_region [expr {round($window_x0 + $window_from * ($window_x1 - $window_x0))}] \
    [expr {$window_y0 + $window_margin}] [expr {round($window_x0 + $window_to * ($window_x1 - $window_x0))}] \
    [expr {$window_y1 - $window_margin}]
  set fence($window_name) [odb::dbGroup_create $window_region $window_name]
  set window_members {}
  foreach inst [$block getInsts] {
    if {[regexp $window_pattern [$inst getName]]} {
      lappend window_members $inst
    }
  }
  set cone $window_members
  for {set level 0} {$level < $window_levels} {incr level} {
    set next {}
    foreach inst $cone {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [regexp $window_unit [$driver getName]]
              && ![regexp {^sg13g2_(s?df|tie|slgcp)} [[$driver getMaster] getName]] && [lsearch -exact $window_members $driver] < 0} {
            lappend next $driver
            lappend window_members $driver
          }
        }
      }
    }
    set cone $next
  }
  foreach inst $window_members {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $fence($window_name) addInst $inst
  }
  puts "Floorplan: [llength $window_members] cells in the fence $window_name"
}

# Where floorplan(fence_by_drivers) is set, free logic whose inputs all come from one fence joins it too, for that
# many passes forward through its cone, so that a unit's read port stands by the registers that it reads
if {[info exists floorplan(fence_by_drivers)] && $floorplan(fence_by_drivers) > 0} {
  set joined 0
  for {set pass 0} {$pass < $floorplan(fence_by_drivers)} {incr pass} {
    set changes 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isBlock]
          || [regexp {^sg13g2_(s?df|tie|slgcp)} [[$inst getMaster] getName]]} {
        continue
      }
      set groups {}
      set inputs 0
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        incr inputs
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getGroup]
          }
        }
        if {$driver eq "" || $driver eq "NULL"} {
          incr free
        } else {
          lappend groups [$driver getName]
        }
      }
      set groups [lsort -unique $groups]
      if {$inputs > 0 && $free == 0 && [llength $groups] == 1} {
        $fence([lindex $groups 0]) addInst $inst
        incr changes
      }
    }
    incr joined $changes
    if {$changes == 0} {
      break
    }
  }
  puts "Floorplan: $joined more cells fenced by their drivers"
}

# West pins, each stream at the height of its channel
proc port_list {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
foreach streams $floorplan(channel_streams) ly $channel_ly uy $channel_uy {
  set slot [expr {($uy - $ly) / [llength $streams]}]
  set top $uy
  foreach stream $streams {
    set low [expr {8 * $stream}]
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "rx_data\[[expr {$low + $bit}]\]"
    }
    foreach port {rx_valid rx_start rx_error} {
      lappend names "$port\[$stream\]"
    }
    set_io_pin_constraint -pin_names $names -region left:[expr {$top - $slot}]-$top
    set_io_pin_constraint -pin_names $names -group -order
    set top [expr {$top - $slot}]
  }
}
set gap_ly [expr {[lindex $macro_ly 2] + $macro_height}]
set gap_uy [lindex $macro_ly 1]
set_io_pin_constraint -pin_names {rx_clk rx_rst_n} -region left:$gap_ly-$gap_uy

# East, north and south pins
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set_io_pin_constraint -pin_names [port_list $floorplan(east_ports)] \
  -region right:[expr {$middle_y - $floorplan(drain_span) / 2.0}]-[expr {$middle_y + $floorplan(drain_span) / 2.0}]
set_io_pin_constraint -pin_names [port_list $floorplan(north_ports)] -region top:*
set middle_lx [expr {[lindex $column_lx 0] + $macro_width + $halo}]
set_io_pin_constraint -pin_names [port_list $floorplan(south_ports)] \
  -region bottom:$middle_lx-[expr {$middle_lx + $middle_width}]
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
  -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
if {[info exists ::env(FLOOR_PINS_DEF)] && $::env(FLOOR_PINS_DEF) ne ""} {
  source flow/pins_from_def.tcl
}

# Figures
set figures [open [report_file floorplan.txt] w]
puts $figures [format "die               %.2f x %.2f um" [lindex $floorplan(die) 2] [lindex $floorplan(die) 3]]
puts $figures [format "core              %.2f x %.2f um (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $figures [format "cell area         %.0f um2 (%d flip-flops at scan size)" $cell_area $flop_count]
puts $figures [format "macro area        %.0f um2" $macro_area]
puts $figures [format "utilization       %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $figures [format "bands             west %.2f, middle %.2f, east %.2f um" $west_width $middle_width $east_width]
puts $figures [format "band unit areas   west %.0f, middle %.0f, east %.0f um2" $unit_area(west) $unit_area(middle) $unit_area(east)]
puts $figures [format "north band        %.2f um" [expr {$core_uy - $north_ly}]]
puts $figures [format "channels          %.2f um between macros, gap %.2f um" $channel $gap]
close $figures
puts [exec cat [report_file floorplan.txt]]

save_stage 1_floorplan
