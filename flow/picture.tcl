# Layout pictures from a DEF, drawn by the GUI in offscreen mode

if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
} else {
  # Placement, units in colour
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Layers/Metal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Nets/Signal" visible false
  source flow/settings/floorplan.tcl
  set group 0
  foreach band {west middle east writers north} {
    foreach pattern $floorplan(band_units,$band) {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    add_label -position [list $x $y] -anchor center -color white -size 20 [$region getName]
  }
  save_image -resolution $floorplan(picture_resolution) $::env(PICTURE_PNG)
  gui::clear_highlights -1

  # Power grid
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $floorplan(picture_resolution) [file rootname $::env(PICTURE_PNG)]_grid.png
}
