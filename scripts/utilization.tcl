# Utilization of a layout: standard cells, taps and macros over the core

source flow/settings/floorplan.tcl

foreach lef $::env(UTILIZATION_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(UTILIZATION_DEF)} message]} {
  puts "utilization FAIL: cannot read $::env(UTILIZATION_DEF): $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Core from the rows
# Without rows the database reports the die as the core, so the rows are measured here and their absence fails.
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "utilization FAIL: $::env(UTILIZATION_DEF) has no rows, so no core area"
  exit 1
}
set box [[lindex $rows 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach row $rows {
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set core_width [expr {($x1 - $x0) / $dbu}]
set core_height [expr {($y1 - $y0) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Instances by kind
foreach kind {cells taps macros fill decap} {
  set count($kind) 0
  set area($kind) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[string match BLOCK* $type]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match *decap* $name] ? "decap" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind taps
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    lappend unknown "[$inst getName] ($name, $type)"
    continue
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown] > 0} {
  puts "utilization FAIL: [llength $unknown] instances of no known kind, such as [lrange $unknown 0 2]"
  exit 1
}
if {$count(cells) == 0} {
  puts "utilization FAIL: $::env(UTILIZATION_DEF) holds no standard cells"
  exit 1
}

# Report
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
puts "def             $::env(UTILIZATION_DEF)"
puts [format "core            %.1f x %.1f um, %.0f um2, %d rows" $core_width $core_height $core_area [llength $rows]]
foreach kind {cells taps macros} {
  puts [format "%-15s %6d instances %11.1f um2 %6.2f %%" $kind $count($kind) $area($kind) \
    [expr {100 * $area($kind) / $core_area}]]
}
foreach kind {fill decap} {
  puts [format "%-15s %6d instances %11.1f um2 (not counted)" $kind $count($kind) $area($kind)]
}
puts [format "start_pct       %.1f" [expr {100 * $floorplan(utilization)}]]
puts [format "utilization_pct %.2f" [expr {100 * $used / $core_area}]]
