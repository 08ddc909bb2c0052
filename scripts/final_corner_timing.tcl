# Timing of a final layout on the parasitics of sign-off's corners: worst setup and hold per mode and corner
#   In openroad, one mode at one corner: FINAL_TIMING_DEF FINAL_TIMING_MODE FINAL_TIMING_CORNER FINAL_TIMING_SDC
#   FINAL_TIMING_LIBS FINAL_TIMING_LEFS FINAL_TIMING_SPEF FINAL_TIMING_RAW. Its rows are: mode corner check slack
#   failing startpoint endpoint.
#   In tclsh, the report: final_corner_timing.tcl OUT.txt MODE_CORNER.tsv ... [-signoff report.json]

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set checks {setup hold}

proc fail {message} {
  puts stderr "final-corner-timing FAIL: $message"
  exit 1
}

# The report from the sessions' rows, beside sign-off's figures where a run is given
if {[info commands read_liberty] eq ""} {
  set out [lindex $argv 0]
  set raws {}
  set signoff ""
  for {set i 1} {$i < [llength $argv]} {incr i} {
    if {[lindex $argv $i] eq "-signoff"} {
      set signoff [lindex $argv [incr i]]
    } else {
      lappend raws [lindex $argv $i]
    }
  }
  if {$out eq "" || [llength $raws] == 0} {
    puts stderr "usage: final_corner_timing.tcl OUT.txt MODE.tsv ... \[-signoff report.json\]"
    exit 2
  }
  set rows [dict create]
  set modes {}
  set header {}
  foreach raw $raws {
    if {![file readable $raw] || [file size $raw] == 0} {
      fail "cannot read $raw, or it is empty"
    }
    set stream [open $raw]
    set number 0
    set session ""
    while {[gets $stream line] >= 0} {
      incr number
      if {[regexp {^# session (\S+) (\S+)$} $line -> mode corner]} {
        if {$corner ni $corners} {
          fail "$raw:$number: unknown corner $corner"
        }
        if {$mode ni $modes} {
          lappend modes $mode
        }
        set session [list $mode $corner]
        continue
      }
      if {[regexp {^# (def|sdc|corner) } $line]} {
        lappend header [string range $line 2 end]
        continue
      }
      set fields [split $line \t]
      if {$session eq "" || [llength $fields] != 7 || [lrange $fields 0 1] ne $session || [lindex $fields 2] ni $checks
          || ![string is double -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 4]]
          || [lindex $fields 5] eq "" || [lindex $fields 6] eq ""} {
        fail "$raw:$number: cannot parse: $line"
      }
      lassign $fields mode corner check slack failing start end
      if {[dict exists $rows $mode $corner $check]} {
        fail "$raw:$number: $check of $mode at $corner comes twice"
      }
      dict set rows $mode $corner $check [list $slack $failing $start $end]
    }
    close $stream
    if {$session eq ""} {
      fail "$raw names no mode and corner"
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      foreach check $checks {
        if {![dict exists $rows $mode $corner $check]} {
          fail "no $check of $mode at $corner"
        }
      }
    }
  }

  # Sign-off's worst slack of each mode, corner and check
  set figures [dict create]
  if {$signoff ne ""} {
    package require json
    if {![file readable $signoff]} {
      fail "cannot read $signoff"
    }
    set channel [open $signoff]
    set report [json::json2dict [read $channel]]
    close $channel
    foreach mode $modes {
      foreach corner $corners {
        foreach check $checks {
          set key ${check}_slack_${mode}_${corner}_ns
          if {![dict exists $report figures $key]} {
            fail "$signoff has no figure $key"
          }
          dict set figures $mode $corner $check [dict get $report figures $key]
        }
      }
    }
  }

  set stream [open $out w]
  foreach kind {def sdc corner} {
    set written {}
    foreach line $header {
      if {[string match "$kind *" $line] && $line ni $written} {
        puts $stream $line
        lappend written $line
      }
    }
  }
  if {$signoff ne ""} {
    puts $stream "sign-off    $signoff"
  }
  puts $stream ""
  puts $stream "Worst slack in ns of every path group, setup with recovery and hold with removal; failing endpoints below 0."
  set columns [format "%-6s %-16s %-5s %9s %7s" mode corner check slack failing]
  if {$signoff ne ""} {
    append columns [format " %9s %7s" sign-off "diff ps"]
  }
  puts $stream "$columns  startpoint -> endpoint"
  set count 0
  foreach mode $modes {
    foreach corner $corners {
      foreach check $checks {
        lassign [dict get $rows $mode $corner $check] slack failing start end
        set line [format "%-6s %-16s %-5s %+9.3f %7d" $mode $corner $check $slack $failing]
        if {$signoff ne ""} {
          set figure [dict get $figures $mode $corner $check]
          append line [format " %+9.3f %+7.1f" $figure [expr {1000 * ($slack - $figure)}]]
        }
        puts $stream "$line  $start -> $end"
        incr count
      }
    }
  }
  puts $stream ""
  puts $stream "final-corner-timing READ: $count figures, [llength $modes] modes ([join $modes {, }]) at [llength $corners] corners"
  close $stream
  puts [exec cat $out]
  exit 0
}

# One mode at one corner
foreach name {FINAL_TIMING_DEF FINAL_TIMING_MODE FINAL_TIMING_CORNER FINAL_TIMING_SDC FINAL_TIMING_LIBS FINAL_TIMING_LEFS
    FINAL_TIMING_SPEF FINAL_TIMING_RAW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FINAL_TIMING_MODE)
set corner $::env(FINAL_TIMING_CORNER)
set spef $::env(FINAL_TIMING_SPEF)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
foreach file [list $::env(FINAL_TIMING_DEF) $::env(FINAL_TIMING_SDC) {*}$::env(FINAL_TIMING_LIBS) \
    {*}$::env(FINAL_TIMING_LEFS) $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

foreach lib $::env(FINAL_TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FINAL_TIMING_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(FINAL_TIMING_DEF)} message]} {
  fail "cannot read $::env(FINAL_TIMING_DEF): $message"
}

# Parasitics, constraints, and the parasitics again
# As in sign-off, the constraints are read on the parasitics, so that the port budgets take their reference
# registers on the loaded tree. A load that the constraints set after a SPEF is timed wrongly until the SPEF is read
# again, hence the second read.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FINAL_TIMING_SDC)
set_propagated_clock [all_clocks]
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
if {$section eq ""} {
  fail "no parasitic annotation report of $spef"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers lack parasitics in $spef, such as [lrange $missing 0 4]"
}

# Worst path and failing endpoints of each check
set stream [open $::env(FINAL_TIMING_RAW).part w]
puts $stream "# session $mode $corner"
puts $stream "# def         $::env(FINAL_TIMING_DEF)"
puts $stream "# sdc         $mode $::env(FINAL_TIMING_SDC), propagated clocks"
puts $stream "# corner      $corner [join [lmap lib $::env(FINAL_TIMING_LIBS) {file tail $lib}] { }], SPEF $spef"
# A search frees the paths of the one before it, so the worst path is read out before the failing ones are counted.
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "no $check path of $mode at $corner"
  }
  set row [list $mode $corner $check [format %.6f [get_property $worst slack]]]
  set ends [list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts $stream [join [concat $row $failing $ends] \t]
}
close $stream
file rename -force $::env(FINAL_TIMING_RAW).part $::env(FINAL_TIMING_RAW)
puts [exec cat $::env(FINAL_TIMING_RAW)]
