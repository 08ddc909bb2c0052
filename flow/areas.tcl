# Bands and channels of the floorplan, from the SRAM places, in database units
# Channels are named channel<column><lower|upper> and run from one SRAM's pin edge to the other's; the bands and
# the north band keep clear of the SRAM halos.
proc layout_areas {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $macro_boxes] != 8} {
    error "expected 8 SRAMs, found [llength $macro_boxes]"
  }
  set column_lx [lsort -integer -unique [lmap box $macro_boxes {lindex $box 0}]]
  set column_ux [lsort -integer -unique [lmap box $macro_boxes {lindex $box 2}]]
  if {[llength $column_lx] != 2 || [llength $column_ux] != 2} {
    error "the SRAMs do not stand in two columns"
  }
  set north_ly [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]] + $halo}]

  set areas [dict create]
  dict set areas west [list [$core xMin] [$core yMin] [expr {[lindex $column_lx 0] - $halo}] $north_ly]
  dict set areas middle [list [expr {[lindex $column_ux 0] + $halo}] [$core yMin] [expr {[lindex $column_lx 1] - $halo}] \
    $north_ly]
  dict set areas east [list [expr {[lindex $column_ux 1] + $halo}] [$core yMin] [$core xMax] $north_ly]
  dict set areas north [list [$core xMin] $north_ly [$core xMax] [$core yMax]]
  foreach lx $column_lx ux $column_ux column {0 1} {
    set boxes {}
    foreach box $macro_boxes {
      if {[lindex $box 0] == $lx} {
        lappend boxes $box
      }
    }
    set index 0
    foreach {lower upper} [lsort -integer -index 1 $boxes] {
      dict set areas channel$column[lindex {lower upper} $index] [list $lx [lindex $lower 3] $ux [lindex $upper 1]]
      incr index
    }
  }
  return $areas
}
