# Setup at slow and hold at fast of every new path, on the new wiring as route.tcl's session routes it
#   METAL_PRUNED METAL_PATCH METAL_TAPS METAL_BRIDGES METAL_RC_RULES METAL_RC_SCALE (corner factor ...) METAL_WORK
#   METAL_OUT, and TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES

foreach name {METAL_PRUNED METAL_PATCH METAL_TAPS METAL_BRIDGES METAL_RC_RULES METAL_RC_SCALE METAL_WORK METAL_OUT
    TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grt_check: $name is not set"
  }
}
source eco/metal/settings.tcl
set corners {slow fast}
foreach corner $corners {
  if {[catch {dict get $::env(METAL_RC_SCALE) $corner} factor] || ![string is double -strict $factor]} {
    error "grt_check: METAL_RC_SCALE has no factor for $corner: $::env(METAL_RC_SCALE)"
  }
}
set work $::env(METAL_WORK)
file mkdir $work

# The libraries are read after the routing: with timing at hand the router takes other ways than in route.tcl's
# session, which has none
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_PRUNED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "grt_check: no net $name"
  }
  return $net
}

proc find_iterm {label} {
  set slash [string last "/" $label]
  set inst [$::block findInst [string range $label 0 $slash-1]]
  if {$inst eq "NULL"} {
    error "grt_check: no instance for $label"
  }
  set iterm [$inst findITerm [string range $label $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "grt_check: no pin $label"
  }
  return $iterm
}

proc add_pin {net name layer x1 y1 x2 y2} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# New nets and spare cells
set new_nets {}
set moved {}
set stream [open $::env(METAL_PATCH)]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "net"} {
    lappend new_nets [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "move"} {
    lappend moved [lindex $fields 1]
  }
}
close $stream
set cells [lsort -unique [lsearch -all -inline -glob $moved "spare_*"]]
if {[llength $new_nets] == 0 || [llength $cells] == 0} {
  error "grt_check: the patch has no new net or uses no spare cell"
}
set routed $new_nets
set joined {}

# Branches from the taps, as route.tcl makes them
set branches 0
set stream [open $::env(METAL_TAPS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] kind name layer x1 y1 x2 y2 pins
  set net [find_net $name]
  if {$kind eq "pin"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend routed $name
    continue
  }
  set branch [odb::dbNet_create $block "eco13_branch_$branches"]
  foreach label [split $pins " "] {
    set iterm [find_iterm $label]
    $iterm disconnect
    $iterm connect $branch
  }
  add_pin $branch "eco13_tap_$branches" $layer $x1 $y1 $x2 $y2
  lappend routed [$branch getName]
  lappend joined [list $net $branch]
  incr branches
}
close $stream

# Bridges round lifted pins
set stream [open $::env(METAL_BRIDGES)]
array set ends {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x y
  lappend ends($name) [list $layer $x $y]
}
close $stream
foreach name [array names ends] {
  set branch [odb::dbNet_create $block "eco13_branch_$branches"]
  set number 0
  foreach end $ends($name) {
    lassign $end layer x y
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    add_pin $branch "eco13_bridge_${branches}_$number" $layer [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr number
  }
  lappend routed [$branch getName]
  lappend joined [list [find_net $name] $branch]
  incr branches
}

# Tie nets of the spare groups that the patch touches
set taken [lmap entry $joined {[lindex $entry 0] getName}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match "spare_*_low_*" $name] || $name in $routed || $name in $taken} {
    continue
  }
  set group [string range $name 0 [string last "_low_" $name]-1]
  if {[lsearch -glob $moved "${group}_*"] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend routed $name
  }
}

# Every other net held
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $routed} {
    $net setSpecial
    lappend held $net
  }
}

# Routing as in route.tcl
set_routing_layers -signal $metal(access_layers)
set_net_routing -layers $metal(route_layers) [get_nets $routed]
global_route
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter $metal(route_iterations) -bridge_antennas
repair_antennas -jumper_only -ratio_margin $metal(antenna_margin)
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter $metal(route_iterations) -bridge_antennas

# Splice in the session: each branch's wire joins its net, and its pins go back
foreach entry $joined {
  lassign $entry net branch
  if {[$branch getWire] eq "NULL"} {
    error "grt_check: no wire for [$branch getName] of [$net getName]"
  }
  [$net getWire] append [$branch getWire]
  foreach iterm [$branch getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $branch
}
foreach net $held {
  $net clearSpecial
}

# Extraction at sign-off's corners
# The router has no adjust_rc, so each corner gets a copy of the rules with its factor on every capacitance and the
# resistance kept. The session has the technology LEF's via resistance, as sign-off.
proc scale_rules {in out factor} {
  set source [open $in]
  set sink [open $out w]
  set table ""
  set scaled 0
  while {[gets $source line] >= 0} {
    set values [regexp -all -inline {\S+} $line]
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
    } elseif {$table ne "RESOVER" && [llength $values] == 4 && [string is double -strict [lindex $values 0]]} {
      lassign $values distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled
    }
    puts $sink $line
  }
  close $source
  close $sink
  if {$scaled == 0} {
    error "grt_check: no capacitance in $in"
  }
}
foreach corner $corners {
  scale_rules $::env(METAL_RC_RULES) $work/rules_$corner.rules [dict get $::env(METAL_RC_SCALE) $corner]
  extract_parasitics -ext_model_file $work/rules_$corner.rules
  write_spef $work/$corner.spef
}

# Timing as in sign-off: the constraints are read on the parasitics, and the parasitics again
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::work/$corner.spef
  }
}
read_parasitics
set ::env(SDC_FILE) constraints/func.sdc
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics may only be those without loads
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "grt_check: no pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    error "grt_check: $name drives loads without parasitics"
  }
  incr bare
}

# Worst paths through each spare cell used
set rows {}
foreach cell $cells {
  set pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
  set setup [lindex [find_timing_paths -through $pin -scenes slow -path_delay max -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -through $pin -scenes fast -path_delay min -sort_by_slack] 0]
  if {$setup eq "" || $hold eq ""} {
    error "grt_check: no timed path through $cell"
  }
  lappend rows [list [get_property $setup slack] $cell [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}
set rows [lsort -real -index 0 $rows]

set short 0
set stream [open $::env(METAL_OUT) w]
puts $stream "# Generated by eco/metal/grt_check.tcl: worst setup at slow and hold at fast through each spare cell used, with"
puts $stream "# the new wiring routed as in route.tcl and the layout extracted at capacitance x\
  [join [lmap corner $corners {format "%s at %s" [dict get $::env(METAL_RC_SCALE) $corner] $corner}] ", "];\
  goal $metal(setup_goal) ns at slow"
puts $stream "# [llength $routed] nets routed, [llength $joined] branches spliced, $bare drivers without loads or parasitics"
foreach row $rows {
  lassign $row slack cell hold start end
  puts $stream [format "%-28s setup %7.3f  hold %7.3f  %s -> %s" $cell $slack $hold $start $end]
  if {$slack < $metal(setup_goal)} {
    incr short
  }
}
set summary [format "grt_check: %d cells, worst setup %.3f ns, %d under the goal" [llength $cells] [lindex $rows 0 0] $short]
puts $stream $summary
close $stream
puts $summary
