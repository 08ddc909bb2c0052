# Hold buffers of a layout by the endpoint that each chain delays and by the stage that inserted it
#   HOLD_REPORT_DEF HOLD_REPORT_LOGS (STAGE.log files in flow order) HOLD_REPORT_OUT HOLD_REPORT_LEFS HOLD_REPORT_LIBS,
#   and HOLD_REPORT_PREFIXES (default hold)

proc fail {message} {
  puts stderr "hold-report FAIL: $message"
  exit 1
}

foreach name {HOLD_REPORT_DEF HOLD_REPORT_LOGS HOLD_REPORT_OUT HOLD_REPORT_LEFS HOLD_REPORT_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set prefixes hold
if {[info exists ::env(HOLD_REPORT_PREFIXES)] && [string trim $::env(HOLD_REPORT_PREFIXES)] ne ""} {
  set prefixes $::env(HOLD_REPORT_PREFIXES)
}
set inputs [list $::env(HOLD_REPORT_DEF) {*}$::env(HOLD_REPORT_LOGS) {*}$::env(HOLD_REPORT_LEFS) {*}$::env(HOLD_REPORT_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Stages
# Each log STAGE.log lies in the logs folder beside the stage's own STAGE.def, as the flow and the ECO write them.
# A buffer belongs to the first stage whose DEF holds it, and the count that the log reports is printed beside it.
set stages {}
foreach log $::env(HOLD_REPORT_LOGS) {
  set stage [file rootname [file tail $log]]
  set def [file join [file dirname [file dirname $log]] $stage.def]
  if {![file readable $def]} {
    fail "no DEF $def for the stage of $log"
  }
  set logged 0
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $stream
  lappend stages [list $stage $def $logged]
}

proc is_hold {name} {
  foreach prefix $::prefixes {
    if {[string match $prefix* $name]} {
      return 1
    }
  }
  return 0
}

set first_stage [dict create]
foreach item $stages {
  lassign $item stage def
  set stream [open $def]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name] && [is_hold $name]} {
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
  }
  close $stream
  if {!$inside} {
    fail "$def has no COMPONENTS section"
  }
}

# Layout
foreach lib $::env(HOLD_REPORT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HOLD_REPORT_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(HOLD_REPORT_DEF)} message]} {
  fail "cannot read $::env(HOLD_REPORT_DEF): $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

set buffer_masters [dict create]
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    dict set ::buffer_masters $master [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  dict get $::buffer_masters $master
}

# Flip-flops, latches and clock gates, by their cells
set register_masters [dict create]
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Class of one endpoint pin of a register or an SRAM
proc pin_class {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return "SRAM input"
  }
  switch -- [[$iterm getMTerm] getName] {
    SCD {return "scan hop"}
    SCE {return "scan enable"}
    RESET_B - SET_B {return "reset"}
  }
  return "functional data/enable"
}

# Endpoint classes behind a buffer, forward through buffers of any name to the register and SRAM pins
# A chain that ends in logic is followed through the logic as well, since it delays whatever that logic feeds.
proc classes_behind {inst} {
  set classes {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set current [lindex $queue $i]
    foreach net [output_nets $current] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || [dict exists $::register_masters [[$load getMaster] getName]]} {
          dict set classes [pin_class $iterm] 1
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        dict set classes "output port" 1
      }
    }
  }
  if {[dict size $classes] == 0} {
    return "no load"
  }
  join [lsort [dict keys $classes]] " + "
}

# Buffers
set cells 0
set cell_area 0.0
set total 0
set total_area 0.0
set count [dict create]
set area [dict create]
set stage_names [lmap item $stages {lindex $item 0}]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match CORE* [$master getType]] || [string match *fill* $master_name] || [string match *decap* $master_name]} {
    continue
  }
  incr cells
  set size [area_of $master]
  set cell_area [expr {$cell_area + $size}]
  set name [$inst getName]
  if {![is_hold $name] || ![is_buffer $inst]} {
    continue
  }
  incr total
  set total_area [expr {$total_area + $size}]
  if {[dict exists $first_stage $name]} {
    set stage [dict get $first_stage $name]
  } else {
    # A buffer that no stage's DEF holds takes its stage from a prefix of its own, such as the ECO's
    set stage unknown
    foreach prefix [lrange $prefixes 1 end] {
      if {[string match $prefix* $name]} {
        set stage $prefix
      }
    }
    if {$stage eq "unknown"} {
      lappend unknown $name
    } elseif {$stage ni $stage_names} {
      lappend stage_names $stage
    }
  }
  set class [classes_behind $inst]
  foreach key [list "$class|$stage" "$class|all" "all|$stage" "all|all"] {
    dict incr count $key
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $size}]
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(HOLD_REPORT_DEF)"
}
if {[llength $unknown] > 0} {
  lappend stage_names unknown
}

# Table
proc cell {key} {
  set number [expr {[dict exists $::count $key] ? [dict get $::count $key] : 0}]
  set size [expr {[dict exists $::area $key] ? [dict get $::area $key] : 0.0}]
  format "%7d %8.0f" $number $size
}

set classes [lsort [lmap key [dict keys $count] {lindex [split $key |] 0}]]
set classes [lsearch -all -inline -not -exact [lsort -unique $classes] all]
set stream [open $::env(HOLD_REPORT_OUT) w]
puts $stream "def       $::env(HOLD_REPORT_DEF)"
puts $stream "prefixes  [join $prefixes {, }]"
puts $stream "logs      [join $::env(HOLD_REPORT_LOGS) { }]"
puts $stream ""
puts $stream "Hold buffers by endpoint class and stage: count and area in um2"
set header [format "%-34s" "endpoint class"]
set rule [format "%-34s" ""]
foreach stage [concat $stage_names all] {
  append header [format " %16s" $stage]
  append rule [format " %7s %8s" count um2]
}
puts $stream $header
puts $stream $rule
foreach class [concat $classes all] {
  set row [format "%-34s" $class]
  foreach stage [concat $stage_names all] {
    append row " [cell $class|$stage]"
  }
  puts $stream $row
}
puts $stream ""
puts $stream "Stages: buffers found first in the stage's DEF, and the count that its log reports"
puts $stream [format "%-12s %8s %8s" stage found logged]
foreach item $stages {
  lassign $item stage def logged
  set found [expr {[dict exists $count "all|$stage"] ? [dict get $count "all|$stage"] : 0}]
  puts $stream [format "%-12s %8d %8d" $stage $found $logged]
}
puts $stream ""
puts $stream [format "%d hold buffers, %.0f um2 of %.0f um2 in %d standard cells: %.2f %%" \
  $total $total_area $cell_area $cells [expr {100.0 * $total_area / $cell_area}]]
if {[llength $unknown] > 0} {
  puts $stream "hold-report FAIL: [llength $unknown] buffers in no stage's DEF, such as [lrange $unknown 0 4]"
} elseif {$total == 0} {
  puts $stream "hold-report: no hold buffers (prefix [join $prefixes {, }])"
}
close $stream
puts [exec cat $::env(HOLD_REPORT_OUT)]
if {[llength $unknown] > 0} {
  exit 1
}
