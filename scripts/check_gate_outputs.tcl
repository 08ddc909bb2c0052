# Clock gate outputs: fanout of every net from GCLK down to the register clock pins, and the clock slew at those pins
# at typical and at slow
#   GATE_DEF GATE_SDC GATE_LIBS GATE_SLOW_LIBS GATE_LEFS GATE_OUT, and GATE_SPEF with GATE_SLOW_SPEF (else the
#   placement estimate)

proc fail {message} {
  puts stderr "check-gate-outputs FAIL: $message"
  exit 1
}

foreach name {GATE_DEF GATE_SDC GATE_LIBS GATE_SLOW_LIBS GATE_LEFS GATE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corners {typ_1p20V_25C slow_1p08V_125C}
set libs [dict create typ_1p20V_25C $::env(GATE_LIBS) slow_1p08V_125C $::env(GATE_SLOW_LIBS)]
set spefs [dict create]
foreach {corner name} {typ_1p20V_25C GATE_SPEF slow_1p08V_125C GATE_SLOW_SPEF} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    dict set spefs $corner [string trim $::env($name)]
  }
}
if {[dict size $spefs] == 1} {
  fail "GATE_SPEF and GATE_SLOW_SPEF go together, and only one is set"
}
set setrc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set inputs [list $::env(GATE_DEF) $::env(GATE_SDC) {*}$::env(GATE_LIBS) {*}$::env(GATE_SLOW_LIBS) {*}$::env(GATE_LEFS)]
if {[dict size $spefs] > 0} {
  lappend inputs {*}[dict values $spefs]
} else {
  lappend inputs $setrc
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Limits
# The fanout limit is the kit's default_max_fanout, read from the standard-cell Liberty so that it follows the kit.
set fanout_limit ""
foreach lib $::env(GATE_LIBS) {
  set stream [open $lib]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*default_max_fanout\s*:\s*([\d.]+)} $line -> value]} {
      set fanout_limit [expr {int($value)}]
      break
    }
  }
  close $stream
  if {$fanout_limit ne ""} {
    break
  }
}
if {$fanout_limit eq ""} {
  fail "no default_max_fanout in [join $::env(GATE_LIBS) {, }]"
}

# Clock-pin slew limits in ns
# Sign-off bars 150 ps at typical only (its default clock_slew_ps; neither limits file sets another) and holds clock
# pins at slow to Liberty's max_transition alone, 2.5074 ns on the flip-flops and 0.5952 ns on the SRAM. The slow
# limit carries the typical bar over by 1.5, about the ratio of slow to typical slew at the clock pins behind 1.2's
# gates.
set slew_limits [dict create typ_1p20V_25C 0.150 slow_1p08V_125C 0.225]
set slew_sources [dict create typ_1p20V_25C "sign-off's clock_slew_ps" slow_1p08V_125C "1.5 times the typical limit"]

# Design and timing
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libs $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(GATE_DEF)} message]} {
  fail "cannot read $::env(GATE_DEF): $message"
}
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
if {[dict size $spefs] > 0} {
  set spef [dict get $spefs typ_1p20V_25C]
  read_spef -corner typ_1p20V_25C $spef

  # Every driver with loads carries the typical SPEF's parasitics
  # Inputs that drive nothing, such as unused address bits, have no net in the SPEF and are let pass.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$section eq "" || $pin eq "NULL" || $pin eq ""} {
      fail "cannot read the parasitic annotation report of $spef: $line"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$section eq "partial" || $loads > 0} {
      lappend missing $name
    }
  }
  if {$section eq ""} {
    fail "no parasitic annotation report of $spef"
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] drivers lack parasitics in $spef, such as [lrange $missing 0 4]"
  }

  # Every net with wires at typical has wires at slow
  # The timer's annotation report on a second SPEF in one session misses its absent nets, so the slow SPEF is
  # judged by the wire capacitance that the timer holds for each net at each corner.
  set slow_spef [dict get $spefs slow_1p08V_125C]
  read_spef -corner slow_1p08V_125C $slow_spef
  set typical [sta::find_scene typ_1p20V_25C]
  set slow [sta::find_scene slow_1p08V_125C]
  set bare {}
  set wired 0
  foreach net [get_nets *] {
    if {[$net wire_capacitance $typical max] > 0} {
      incr wired
      if {[$net wire_capacitance $slow max] <= 0} {
        lappend bare [get_full_name $net]
      }
    }
  }
  if {$wired == 0} {
    fail "no net has wires in $spef"
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] nets have no parasitics in $slow_spef, such as [lrange $bare 0 4]"
  }
  set parasitics "typ_1p20V_25C SPEF $spef, slow_1p08V_125C SPEF $slow_spef"
} else {
  if {$unplaced > 0} {
    fail "$unplaced instances of $::env(GATE_DEF) are not placed, and no SPEF was given"
  }
  source $setrc
  estimate_parasitics -placement
  set parasitics "placement estimate at both corners"
}

# Worst slew of a pin at one corner, rise or fall
proc pin_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $scenes max 0 6]
      if {![string is double -strict $value]} {
        fail "cannot read the slew of [get_full_name $pin] at $corner: $value"
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    fail "no slew at [get_full_name $pin] at $corner"
  }
  return $worst
}

# Clock gates
set gates {}
foreach master {sg13g2_slgcp_1 sg13g2_lgcp_1} {
  lappend gates {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
if {[llength $gates] == 0} {
  fail "no clock gates (sg13g2_slgcp_1, sg13g2_lgcp_1) in $::env(GATE_DEF)"
}

proc gate_kind {name} {
  if {[string match *u_cell $name]} {
    return RTL
  }
  if {[regexp {clockgate\$_\d+$} $name]} {
    return inferred
  }
  return other
}

proc loads_of {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  list $loads $ports
}

# Walk from each gate's output through buffers and inverters to the clock pins behind it
set violations {}
set rows {}
set worst_slew [dict create]
foreach corner $corners {
  dict set worst_slew $corner {0.0 -}
}
set worst_fanout 0
set worst_fanout_net "-"
set kinds {}
foreach gate $gates {
  set name [get_full_name $gate]
  set kind [gate_kind $name]
  dict incr kinds $kind
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set head [get_nets -quiet -of_objects $output]
  if {$head eq ""} {
    lappend violations "$name: GCLK drives no net"
    lappend rows [list $name $kind 0 0 0 0 0 0 [lmap corner $corners {list 0.0 -}]]
    continue
  }
  lassign [loads_of $head] loads ports
  set direct [expr {[llength $loads] + [llength $ports]}]
  set buffers 0
  set registers 0
  set macros 0
  set nested 0
  set gate_fanout 0
  set gate_slew [dict create]
  foreach corner $corners {
    dict set gate_slew $corner {0.0 -}
  }
  set queue [list $head]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [loads_of $net] loads ports
    set fanout [expr {[llength $loads] + [llength $ports]}]
    set gate_fanout [expr {max($gate_fanout, $fanout)}]
    if {$fanout > $worst_fanout} {
      set worst_fanout $fanout
      set worst_fanout_net [get_full_name $net]
    }
    set tree_loads 0
    foreach pin $loads {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        # A gate behind a gate is checked from its own output
        incr nested
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        incr buffers
        incr tree_loads
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_register_clock] || [[[ord::get_db] findMaster $master] isBlock]} {
        if {[[[ord::get_db] findMaster $master] isBlock]} {
          incr macros
        } else {
          incr registers
        }
        foreach corner $corners {
          set slew [pin_slew $pin $corner]
          lassign [dict get $gate_slew $corner] before before_pin
          if {$slew > $before || $before_pin eq "-"} {
            dict set gate_slew $corner [list $slew [get_full_name $pin]]
          }
          set limit [dict get $slew_limits $corner]
          if {$slew > $limit} {
            lappend violations [format "%s: clock slew %.1f ps at %s at %s (limit %.0f)" $name [expr {$slew * 1000}] \
              [get_full_name $pin] $corner [expr {$limit * 1000}]]
          }
        }
      } else {
        lappend violations "$name: its clock reaches [get_full_name $pin] of $master, neither a buffer nor a clock pin"
      }
    }
    foreach port $ports {
      lappend violations "$name: its clock reaches the output port [get_full_name $port]"
    }
    if {$fanout > $fanout_limit} {
      if {$net eq $head && $tree_loads == 0} {
        lappend violations "$name: GCLK net [get_full_name $net] has $fanout loads and no buffer tree (limit $fanout_limit)"
      } else {
        lappend violations "$name: net [get_full_name $net] has $fanout loads (limit $fanout_limit)"
      }
    }
  }
  if {$registers + $macros + $nested == 0} {
    lappend violations "$name: no register clock pin behind the gate"
  }
  foreach corner $corners {
    lassign [dict get $gate_slew $corner] slew pin
    lassign [dict get $worst_slew $corner] worst worst_pin
    if {$pin ne "-" && ($slew > $worst || $worst_pin eq "-")} {
      dict set worst_slew $corner [list $slew $pin]
    }
  }
  lappend rows [list $name $kind $direct $buffers $registers $macros $nested $gate_fanout [dict values $gate_slew]]
}

# Report
set stream [open $::env(GATE_OUT) w]
puts $stream "def         $::env(GATE_DEF)"
puts $stream "sdc         $::env(GATE_SDC)"
foreach corner $corners {
  puts $stream [format "libs        %-16s %s" $corner [join [lmap lib [dict get $libs $corner] {file tail $lib}] { }]]
}
puts $stream "parasitics  $parasitics"
puts $stream "limits      fanout $fanout_limit (Liberty)"
foreach corner $corners {
  puts $stream [format "limits      clock slew %d ps at %s (%s)" [expr {round([dict get $slew_limits $corner] * 1000)}] \
    $corner [dict get $slew_sources $corner]]
}
puts $stream "gates       [llength $gates]: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
puts $stream ""
puts $stream [format "%-48s %-8s %6s %7s %9s %6s %5s %10s %12s %12s" gate kind direct buffers registers macros gates \
  "max fanout" "typ slew ps" "slow slew ps"]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name kind direct buffers registers macros nested fanout slews
  puts $stream [format "%-48s %-8s %6d %7d %9d %6d %5d %10d %12.1f %12.1f" $name $kind $direct $buffers $registers \
    $macros $nested $fanout {*}[lmap slew $slews {expr {[lindex $slew 0] * 1000}}]]
}
puts $stream ""

# Summary by kind of gate
puts $stream [format "%-8s %6s %12s %10s %10s %12s %12s" kind gates registers "max direct" "max fanout" "typ slew ps" \
  "slow slew ps"]
foreach kind [dict keys $kinds] {
  set members [lsearch -all -inline -exact -index 1 $rows $kind]
  set behind [lmap row $members {lindex $row 4}]
  set line [format "%-8s %6d %4d to %-4d %10d %10d" $kind [llength $members] \
    [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind] \
    [tcl::mathfunc::max {*}[lmap row $members {lindex $row 2}]] [tcl::mathfunc::max {*}[lmap row $members {lindex $row 7}]]]
  foreach index {0 1} {
    append line [format " %12.1f" [expr {1000 * [tcl::mathfunc::max {*}[lmap row $members {lindex $row 8 $index 0}]]}]]
  }
  puts $stream $line
}
puts $stream ""
puts $stream [format "worst fanout %d on %s" $worst_fanout $worst_fanout_net]
foreach corner $corners {
  lassign [dict get $worst_slew $corner] slew pin
  puts $stream [format "worst slew %.1f ps at %s at %s (limit %d)" [expr {$slew * 1000}] $corner $pin \
    [expr {round([dict get $slew_limits $corner] * 1000)}]]
}
foreach violation $violations {
  puts $stream "violation   $violation"
}
if {[llength $violations] > 0} {
  puts $stream "check-gate-outputs FAIL: [llength $violations] violations"
} else {
  puts $stream "check-gate-outputs PASS"
}
close $stream
puts [exec cat $::env(GATE_OUT)]
if {[llength $violations] > 0} {
  exit 1
}
