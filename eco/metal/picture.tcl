# Picture of release 1.3: the cells in grey, the spare cells that the change uses and its new nets marked
#   PICTURE_DEF PICTURE_PATCH PICTURE_PNG, and TECH_LEF SC_LEF ADDITIONAL_LEFS

if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
} else {
  source flow/settings/floorplan.tcl
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Used spare cells and the new nets
  set cells {}
  set nets {}
  set stream [open $::env(PICTURE_PATCH)]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "net"} {
      lappend nets [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "move" && [string match "spare_*" [lindex $fields 1]]} {
      lappend cells [lindex $fields 1]
    }
  }
  close $stream
  foreach name [lsort -unique $nets] {
    select -type Net -name $name -highlight 1
  }
  foreach name [lsort -unique $cells] {
    select -type Inst -name $name -highlight 0
  }
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    add_label -position [list $x $y] -anchor center -color white -size 20 [$region getName]
  }
  save_image -resolution [expr {1.5 * $floorplan(picture_resolution)}] $::env(PICTURE_PNG)
}
