# Clock gate outputs: fanout of every net from GCLK down to the register clock pins, and the clock slew at those pins
#   GATE_DEF GATE_SDC GATE_LIBS GATE_LEFS GATE_OUT, and GATE_SPEF (else the placement estimate)

proc fail {message} {
  puts stderr "check-gate-outputs FAIL: $message"
  exit 1
}

foreach name {GATE_DEF GATE_SDC GATE_LIBS GATE_LEFS GATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : ""}]
set setrc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set inputs [list $::env(GATE_DEF) $::env(GATE_SDC) {*}$::env(GATE_LIBS) {*}$::env(GATE_LEFS)]
if {$spef ne ""} {
  lappend inputs $spef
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
# Sign-off's bar on clock-pin slew at typical, in ns
set slew_limit 0.150

# Design and timing
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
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
if {$spef ne ""} {
  read_spef $spef

  # Every driver with loads carries the SPEF's parasitics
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
      fail "cannot read the parasitic annotation report: $line"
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
  if {[llength $missing] > 0} {
    fail "[llength $missing] drivers lack parasitics in $spef, such as [lrange $missing 0 4]"
  }
  set parasitics "SPEF $spef"
} else {
  if {$unplaced > 0} {
    fail "$unplaced instances of $::env(GATE_DEF) are not placed, and no SPEF was given"
  }
  source $setrc
  estimate_parasitics -placement
  set parasitics "placement estimate"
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
set worst_slew 0.0
set worst_slew_pin "-"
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
    lappend rows [list $name $kind 0 0 0 0 0 0 0.0 -]
    continue
  }
  lassign [loads_of $head] loads ports
  set direct [expr {[llength $loads] + [llength $ports]}]
  set buffers 0
  set registers 0
  set macros 0
  set nested 0
  set gate_fanout 0
  set gate_slew 0.0
  set gate_slew_pin "-"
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
      set lib_cell [get_lib_cells -quiet */$master]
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
        set slew [get_property $pin slew_max]
        if {$slew > $gate_slew || $gate_slew_pin eq "-"} {
          set gate_slew $slew
          set gate_slew_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
          lappend violations [format "%s: clock slew %.1f ps at %s (limit %.0f)" $name [expr {$slew * 1000}] \
            [get_full_name $pin] [expr {$slew_limit * 1000}]]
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
  if {$gate_slew > $worst_slew || $worst_slew_pin eq "-"} {
    set worst_slew $gate_slew
    set worst_slew_pin $gate_slew_pin
  }
  lappend rows [list $name $kind $direct $buffers $registers $macros $nested $gate_fanout $gate_slew $gate_slew_pin]
}

# Report
set stream [open $::env(GATE_OUT) w]
puts $stream "def         $::env(GATE_DEF)"
puts $stream "sdc         $::env(GATE_SDC)"
puts $stream "libs        [join [lmap lib $::env(GATE_LIBS) {file tail $lib}] { }]"
puts $stream "parasitics  $parasitics"
puts $stream "limits      fanout $fanout_limit (Liberty), clock slew [expr {round($slew_limit * 1000)}] ps"
puts $stream "gates       [llength $gates]: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
puts $stream ""
puts $stream [format "%-48s %-8s %6s %7s %9s %6s %5s %10s %9s" gate kind direct buffers registers macros gates \
  "max fanout" "slew ps"]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name kind direct buffers registers macros nested fanout slew pin
  puts $stream [format "%-48s %-8s %6d %7d %9d %6d %5d %10d %9.1f" $name $kind $direct $buffers $registers $macros $nested \
    $fanout [expr {$slew * 1000}]]
}
puts $stream ""

# Summary by kind of gate
puts $stream [format "%-8s %6s %12s %10s %10s %10s" kind gates registers "max direct" "max fanout" "slew ps"]
foreach kind [dict keys $kinds] {
  set members [lsearch -all -inline -exact -index 1 $rows $kind]
  set behind [lmap row $members {lindex $row 4}]
  puts $stream [format "%-8s %6d %4d to %-4d %10d %10d %10.1f" $kind [llength $members] \
    [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind] \
    [tcl::mathfunc::max {*}[lmap row $members {lindex $row 2}]] [tcl::mathfunc::max {*}[lmap row $members {lindex $row 7}]] \
    [expr {1000 * [tcl::mathfunc::max {*}[lmap row $members {lindex $row 8}]]}]]
}
puts $stream ""
puts $stream [format "worst fanout %d on %s" $worst_fanout $worst_fanout_net]
puts $stream [format "worst slew %.1f ps at %s" [expr {$worst_slew * 1000}] $worst_slew_pin]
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
