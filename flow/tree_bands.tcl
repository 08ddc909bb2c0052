# Clock buffers placed by their loads, with the SRAM columns in mind
# Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east-west, so a clock net from one channel to the
# other channel of its column, or from the north band into a channel, runs through a band, and the tree builder's
# straight-line estimate misses that detour: on the 2.0 floorplan at 8.0 ns one such net took 2.4 mm and 0.8 ns more
# than the tree was built for, and 37,800 um2 of hold buffers followed in that channel (speed_before). A buffer
# whose loads stand on both sides of an SRAM goes into the band beside that column, at the mean height of its
# loads. A leaf buffer with its loads on one side moves among them, as in the earlier releases.
source flow/areas.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [layout_areas [expr {round($floorplan(halo) * $dbu)}]]

proc area_of {x y} {
  dict for {name box} $::areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return column
}

# Band beside a column, nearer to x: the band's box and the edge that faces the column
proc band_beside {column x} {
  set sides [dict get {0 {west middle} 1 {middle east}} $column]
  lassign [dict get $::areas channel${column}upper] cx0 cy0 cx1 cy1
  set side [expr {$x - $cx0 < $cx1 - $x ? [lindex $sides 0] : [lindex $sides 1]}]
  lassign [dict get $::areas $side] bx0 by0 bx1 by1
  set margin [expr {round(10 * $::dbu)}]
  return [list [expr {$side eq [lindex $sides 0] ? $bx1 - $margin : $bx0 + $margin}] $by0 $by1]
}

# Two passes, so that each buffer stands by its loads' new places
for {set pass 0} {$pass < 2} {incr pass} {
  set leaf_moves 0
  set band_moves 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set names {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
        lappend names [area_of $x $y]
      }
    }
    if {![llength $xs]} {
      continue
    }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set names [lsort -unique $names]
    set columns {}
    foreach name $names {
      if {[regexp {^channel([01])} $name -> column]} {
        lappend columns $column
      }
    }
    set columns [lsort -unique $columns]
    set split 0
    foreach column $columns {
      if {[lsearch $names channel${column}upper] >= 0 && [lsearch $names channel${column}lower] >= 0} {
        set split 1
      }
    }
    if {[llength $columns] && [lsearch $names north] >= 0} {
      set split 1
    }
    if {$split} {
      set column [expr {[llength $columns] == 1 ? [lindex $columns 0] : ""}]
      if {$column eq ""} {
        lassign [dict get $areas middle] bx0 by0 bx1 by1
        set target [list [expr {($bx0 + $bx1) / 2}] $by0 $by1]
      } else {
        set target [band_beside $column $mean_x]
      }
      lassign $target x y0 y1
      $inst setLocation $x [expr {min(max($mean_y, $y0), $y1)}]
      incr band_moves
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
      $inst setLocation $mean_x $mean_y
      incr leaf_moves
    }
  }
}
puts "Clock tree: $band_moves buffers with loads on both sides of an SRAM moved into a band, $leaf_moves leaf buffers among their registers"
