# Capture window of each stream's start-of-frame synchronizer, and the stamp error that it allows at each grade
#   In openroad, one corner: CAPTURE_DEF CAPTURE_CORNER CAPTURE_SDC CAPTURE_LIBS CAPTURE_LEFS CAPTURE_SPEF CAPTURE_RAW.
#   Its rows are: corner stream bit late early rx_late data_late core_early setup rx_early data_early core_late hold
#   (ns, the window's late and early edge first).
#   In tclsh, the report: capture_window.tcl OUT.txt OFFSET_NS GRADES CORNER.tsv ..., where GRADES is a list of
#   name, core period and increment in ns.

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set streams 8
set rx_period 8.0
set rx_cycles 2

proc fail {message} {
  puts stderr "capture-window FAIL: $message"
  exit 1
}

# The report from the corners' rows
if {[info commands read_liberty] eq ""} {
  lassign $argv out offset grades
  set raws [lrange $argv 3 end]
  if {$out eq "" || ![string is double -strict $offset] || [llength $grades] == 0 || [llength $grades] % 3 != 0
      || [llength $raws] == 0} {
    puts stderr "usage: capture_window.tcl OUT.txt OFFSET_NS {NAME PERIOD INCREMENT ...} CORNER.tsv ..."
    exit 2
  }
  set rows [dict create]
  set header {}
  set seen {}
  foreach raw $raws {
    if {![file readable $raw] || [file size $raw] == 0} {
      fail "cannot read $raw, or it is empty"
    }
    set stream [open $raw]
    set number 0
    while {[gets $stream line] >= 0} {
      incr number
      if {[string match "# *" $line]} {
        if {[string range $line 2 end] ni $header} {
          lappend header [string range $line 2 end]
        }
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 13 || [lindex $fields 0] ni $corners || ![string is integer -strict [lindex $fields 1]]
          || [lindex $fields 2] ni {0 1}} {
        fail "$raw:$number: cannot parse: $line"
      }
      foreach value [lrange $fields 3 end] {
        if {![string is double -strict $value]} {
          fail "$raw:$number: cannot parse: $line"
        }
      }
      set corner [lindex $fields 0]
      if {[dict exists $rows $corner [lindex $fields 1] [lindex $fields 2]]} {
        fail "$raw:$number: stream [lindex $fields 1] bit [lindex $fields 2] comes twice at $corner"
      }
      dict set rows $corner [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      if {$corner ni $seen} {
        lappend seen $corner
      }
    }
    close $stream
  }
  foreach corner $seen {
    for {set s 0} {$s < $streams} {incr s} {
      foreach bit {0 1} {
        if {![dict exists $rows $corner $s $bit]} {
          fail "no row of stream $s bit $bit at $corner"
        }
      }
    }
  }

  set channel [open $out w]
  foreach line $header {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Window of stage1 of u_frame_sync against the core_clk pin edge, for a change of frame_gray_q launched"
  puts $channel "by an rx_clk pin edge: late edge = rx insertion + clock to Q and wire - core insertion + setup, with"
  puts $channel "the late delays and the early core insertion; early edge = the same with the early delays and the late"
  puts $channel "core insertion, less hold (ns, derated 0.95 early and 1.05 late)."
  puts $channel [format "%-16s %6s %3s %7s %7s   %29s   %29s" "" "" "" window "" "late edge" "early edge"]
  puts $channel [format "%-16s %6s %3s %7s %7s   %7s %7s %7s %6s   %7s %7s %7s %6s" corner stream bit late early \
    rx data core setup rx data core hold]
  set late -1.0e9
  set early 1.0e9
  foreach corner $seen {
    for {set s 0} {$s < $streams} {incr s} {
      foreach bit {0 1} {
        set values [dict get $rows $corner $s $bit]
        puts $channel [format "%-16s %6d %3d %+7.3f %+7.3f   %7.3f %7.3f %7.3f %+6.3f   %7.3f %7.3f %7.3f %+6.3f" \
          $corner $s $bit {*}$values]
        if {[lindex $values 0] > $late} {
          set late [lindex $values 0]
          set late_where "stream $s bit $bit at $corner"
        }
        if {[lindex $values 1] < $early} {
          set early [lindex $values 1]
          set early_where "stream $s bit $bit at $corner"
        }
      }
    }
  }
  puts $channel ""
  puts $channel [format "Window over every stream and corner: early edge %+.3f ns (%s), late edge %+.3f ns (%s)" \
    $early $early_where $late $late_where]

  # A start sampled at an rx pin edge launches the frame number rx_cycles periods later. The stamp is the local time
  # after the core edge before the one that takes it, less the offset. Over every phase, the first stage takes it at
  # the earliest on the first core edge that follows that launch by more than the early edge, and at the latest on
  # the first one that follows it by the late edge, counted from the last core edge before the pin edge. The stamp
  # holds whole nanoseconds, so where the increment has a fraction the local time's fraction takes up to 1 ns more
  # off. The limits are the earliest early edge and the latest late edge that keep the error within 9 ns.
  set path [expr {$rx_cycles * $rx_period}]
  puts $channel ""
  puts $channel "Stamp error = stamp - local time after the last core edge before the rx pin edge, offset $offset ns."
  puts $channel "Capture edge: counted from the last core edge before the rx pin edge."
  puts $channel [format "%-6s %9s %11s %13s %20s   %s" grade period increment "capture edge" "error (ns)" \
    "window limits for 9 ns (ns)"]
  set verdict PASS
  foreach {name period increment} $grades {
    set first [expr {int(floor(($path + $early) / $period)) + 1}]
    set last [expr {int(ceil(($path + $period + $late) / $period))}]
    set truncation [expr {$increment == floor($increment) ? 0.0 : 1.0}]
    set low [expr {($first - 1) * $increment - $offset - $truncation}]
    set high [expr {($last - 1) * $increment - $offset}]
    set early_limit [expr {(int(ceil(($offset + $truncation - 9.0) / $increment))) * $period - $path}]
    set late_limit [expr {(int(floor((9.0 + $offset) / $increment))) * $period - $path}]
    set within [expr {$low >= -9.0 && $high <= 9.0}]
    if {!$within} {
      set verdict FAIL
    }
    puts $channel [format "%-6s %6.3f ns %8.6f ns %6d to %2d %+8.3f to %+8.3f   early %+.3f or later, late %+.3f or earlier%s" \
      $name $period $increment $first $last $low $high $early_limit $late_limit \
      [expr {$within ? "" : ", beyond 9 ns"}]]
  }
  puts $channel ""
  puts $channel "capture-window $verdict: [llength $seen] corners ([join $seen {, }]), $streams streams"
  close $channel
  puts [exec cat $out]
  exit [expr {$verdict eq "PASS" ? 0 : 3}]
}

# One corner
foreach name {CAPTURE_DEF CAPTURE_CORNER CAPTURE_SDC CAPTURE_LIBS CAPTURE_LEFS CAPTURE_SPEF CAPTURE_RAW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CAPTURE_CORNER)
set spef $::env(CAPTURE_SPEF)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
foreach file [list $::env(CAPTURE_DEF) $::env(CAPTURE_SDC) {*}$::env(CAPTURE_LIBS) {*}$::env(CAPTURE_LEFS) $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CAPTURE_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(CAPTURE_DEF)} message]} {
  fail "cannot read $::env(CAPTURE_DEF): $message"
}

# Parasitics, constraints, and the parasitics again, as sign-off reads them
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The window is measured from pin edges that meet, so both clocks must have one period
set period [get_property [get_clocks core_clk] period]
if {abs([get_property [get_clocks rx_clk] period] - $period) > 1e-6} {
  fail "$::env(CAPTURE_SDC) gives rx_clk and core_clk different periods"
}

# The crossing has no uncertainty of its own, and its exceptions are taken off path by path below
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0 -from [get_clocks rx_clk] -to [get_clocks core_clk]

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "[llength $cells] instances match $pattern"
  }
  return $cells
}

# Rising clock arrival at a register's clock pin in ns, late or early: its insertion from the clock's pin edge
proc insertion {cell side} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $cell] has [llength $pin] clock pins"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# One check from launch to capture in ns: data arrival from the launching edge, setup or hold time, slack
proc crossing {launch capture side} {
  set ends [find_timing_paths -from $launch -to $capture -path_delay $side]
  if {[llength $ends] != 1} {
    fail "no $side path from [get_full_name $launch] to [get_full_name $capture]"
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
    fail "the $side path from [get_full_name $launch] to [get_full_name $capture] is not a register check"
  }
  list [expr {1e9 * [$end data_arrival_time]}] [expr {1e9 * [$end margin]}] [get_property $end slack]
}

set stream [open $::env(CAPTURE_RAW).part w]
puts $stream "# def     $::env(CAPTURE_DEF)"
puts $stream "# sdc     $::env(CAPTURE_SDC), propagated clocks, no uncertainty from rx_clk to core_clk"
puts $stream "# corner  $corner [join [lmap lib $::env(CAPTURE_LIBS) {file tail $lib}] { }], SPEF $spef"
for {set s 0} {$s < $streams} {incr s} {
  foreach bit {0 1} {
    set launch [one_cell [format {gen_stream[%d].u_ingress.frame_gray_q[%d]*} $s $bit]]
    set capture [one_cell [format {gen_stream[%d].u_ingress.u_frame_sync.stage1_q[%d]*} $s $bit]]
    unset_path_exceptions -setup -from $launch -to $capture
    unset_path_exceptions -hold -from $launch -to $capture

    # Setup is checked against the next core edge, one period on, and hold against the same edge
    lassign [crossing $launch $capture max] arrival_late setup setup_slack
    lassign [crossing $launch $capture min] arrival_early hold hold_slack
    set rx_late [insertion $launch max]
    set rx_early [insertion $launch min]
    set core_early [insertion $capture min]
    set core_late [insertion $capture max]
    set data_late [expr {$arrival_late - $rx_late}]
    set data_early [expr {$arrival_early - $rx_early}]
    set late [expr {$arrival_late - $core_early + $setup}]
    set early [expr {$arrival_early - $core_late - $hold}]
    if {abs($late - ($period - $setup_slack)) > 0.002 || abs($early - $hold_slack) > 0.002} {
      fail "stream $s bit $bit: the window does not add up to the slacks ($late against [expr {$period - $setup_slack}],\
        $early against $hold_slack)"
    }
    puts $stream [join [concat $corner $s $bit [lmap value [list $late $early $rx_late $data_late $core_early $setup \
      $rx_early $data_early $core_late $hold] {format %.4f $value}]] \t]
  }
}
close $stream
file rename -force $::env(CAPTURE_RAW).part $::env(CAPTURE_RAW)
puts [exec cat $::env(CAPTURE_RAW)]
