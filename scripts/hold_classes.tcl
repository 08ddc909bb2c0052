# Hold buffers of the final layout by the endpoint that they delay and by the stage that inserted them
#   HOLD_DEF (final), HOLD_STAGES (stage:DEF pairs in flow order), HOLD_OUT, and TECH_LEF SC_LEF ADDITIONAL_LEFS

foreach name {HOLD_DEF HOLD_STAGES HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  string match "hold*" [$inst getName]
}

# Class of an endpoint pin
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string match "A_DIN*" $pin]} {
      return "SRAM data input"
    }
    if {[string match "A_BM*" $pin]} {
      return "SRAM mask input"
    }
    if {[string match "A_ADDR*" $pin]} {
      return "SRAM address input"
    }
    return "SRAM control input"
  }
  if {$pin eq "SCD"} {
    return "scan input (shift)"
  }
  if {$pin eq "SCE"} {
    return "scan enable"
  }
  if {[regexp {(stage1_q|u_fifo\.entry_q|held_(enable|gap|offset)_q|u_settings\.(request|acknowledge)_q)} $name]} {
    return "crossing"
  }
  if {$pin in {RESET_B SET_B}} {
    return "reset"
  }
  return "functional register"
}

# Endpoints behind a hold buffer, through any further hold buffers
proc endpoints {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found port
    }
  }
  return $found
}

# Stage that first holds each buffer
set first_stage [dict create]
foreach pair $::env(HOLD_STAGES) {
  lassign [split $pair :] stage def
  set stream [open $def]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
  }
  close $stream
}

set table [dict create]
set area [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set total_area [expr {$total_area + $size}]
  set ends [endpoints $inst]
  if {[llength $ends] == 0} {
    set class "no load"
  } elseif {[lindex $ends 0] eq "port"} {
    set class "output port"
  } else {
    set class [endpoint_class [lindex $ends 0]]
  }
  set stage [expr {[dict exists $first_stage [$inst getName]] ? [dict get $first_stage [$inst getName]] : "unknown"}]
  dict incr table "$class|$stage"
  dict incr table "$class|all"
  dict incr table "all|$stage"
  if {![dict exists $area $class]} {
    dict set area $class 0.0
  }
  dict set area $class [expr {[dict get $area $class] + $size}]
}
if {$total == 0} {
  error "no hold buffers (instances named hold*) in $::env(HOLD_DEF)"
}

set stages [lmap pair $::env(HOLD_STAGES) {lindex [split $pair :] 0}]
set stream [open $::env(HOLD_OUT) w]
puts $stream [format "%-22s %s %8s %10s" "endpoint class" [join [lmap stage $stages {format %9s $stage}] ""] "total" "area um2"]
foreach class [lsort [dict keys $area]] {
  set row [format "%-22s" $class]
  foreach stage $stages {
    append row [format %9d [expr {[dict exists $table "$class|$stage"] ? [dict get $table "$class|$stage"] : 0}]]
  }
  append row [format " %8d %10.0f" [dict get $table "$class|all"] [dict get $area $class]]
  puts $stream $row
}
set row [format "%-22s" all]
foreach stage $stages {
  append row [format %9d [expr {[dict exists $table "all|$stage"] ? [dict get $table "all|$stage"] : 0}]]
}
append row [format " %8d %10.0f" $total $total_area]
puts $stream $row
set unknown [expr {[dict exists $table "all|unknown"] ? [dict get $table "all|unknown"] : 0}]
puts $stream "$unknown buffers in no stage's DEF"
close $stream
puts [exec cat $::env(HOLD_OUT)]
if {$unknown > 0} {
  error "$unknown hold buffers were found in no stage's DEF"
}
