# Signal pins at the places, layers and shapes that a given DEF has for them
# The pin placer follows the netlist, so a netlist of another release gets other places; a drop-in keeps those
# of the layout that it replaces.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stream [open $::env(FLOOR_PINS_DEF)]
set text [read $stream]
close $stream
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "$::env(FLOOR_PINS_DEF) has no PINS section"
}

set placed 0
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] || [string match "*USE SIGNAL*" $entry] == 0} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)} \
        $entry -> layer x0 y0 x1 y1 px py orient]} {
    error "pin $name of $::env(FLOOR_PINS_DEF): unparsed shape"
  }
  switch -- $orient {
    N {set corners [list $x0 $y0 $x1 $y1]}
    S {set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    E {set corners [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
    W {set corners [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
    default {error "pin $name: orientation $orient"}
  }
  lassign $corners ax0 ay0 ax1 ay1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $::env(FLOOR_PINS_DEF) is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$px + min($ax0, $ax1)}] [expr {$py + min($ay0, $ay1)}] \
    [expr {$px + max($ax0, $ax1)}] [expr {$py + max($ay0, $ay1)}]
  $bpin setPlacementStatus PLACED
  incr placed
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "$::env(FLOOR_PINS_DEF) places $placed of the design's $signals signal pins"
}
puts "Pins: $placed placed as in $::env(FLOOR_PINS_DEF)"
