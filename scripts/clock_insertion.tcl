# Clock insertion of a layout: mean arrival at the registers at ports and at all registers, and gated against ungated
#   In openroad, one corner: INSERTION_DEF INSERTION_CORNER INSERTION_LIBS INSERTION_LEFS INSERTION_SDC INSERTION_RAW,
#   and INSERTION_SPEF (else the placement estimate). Its rows are: corner clock set registers mean min max (ns).
#   In tclsh, the table: clock_insertion.tcl OUT.txt CORNER.tsv ... [-signoff report.json]

set clocks {core_clk rx_clk axi_clk}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set groups {port all ungated "gated RTL" "gated inferred" "gated other"}

proc fail {message} {
  puts stderr "clock-insertion FAIL: $message"
  exit 1
}

# The table from the corners' rows, and the comparison with sign-off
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
    puts stderr "usage: clock_insertion.tcl OUT.txt CORNER.tsv ... \[-signoff report.json\]"
    exit 2
  }
  set rows [dict create]
  set header {}
  foreach raw $raws {
    if {![file readable $raw]} {
      fail "cannot read $raw"
    }
    set stream [open $raw]
    set number 0
    while {[gets $stream line] >= 0} {
      incr number
      if {[string match "#*" $line]} {
        lappend header [string range $line 2 end]
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 7 || [lindex $fields 0] ni $corners || [lindex $fields 1] ni $clocks
          || [lindex $fields 2] ni $groups || ![string is integer -strict [lindex $fields 3]]
          || ([lindex $fields 3] > 0 && ![string is double -strict [lindex $fields 4]])} {
        fail "$raw line $number is not a row: $line"
      }
      lassign $fields corner clock group count mean low high
      dict set rows $clock $group $corner [list $count $mean $low $high]
    }
    close $stream
  }
  foreach corner $corners {
    foreach clock $clocks {
      if {![dict exists $rows $clock port $corner] || ![dict exists $rows $clock all $corner]} {
        fail "no rows of $clock at $corner"
      }
    }
  }

  proc value {rows clock group corner index format} {
    if {![dict exists $rows $clock $group $corner]} {
      return -
    }
    set fields [dict get $rows $clock $group $corner]
    if {[lindex $fields 0] == 0} {
      return -
    }
    if {$index eq "spread"} {
      return [format $format [expr {[lindex $fields 3] - [lindex $fields 2]}]]
    }
    format $format [lindex $fields $index]
  }

  set stream [open $out w]
  set written {}
  foreach line $header {
    if {$line ni $written} {
      puts $stream $line
      lappend written $line
    }
  }
  puts $stream ""
  puts $stream "Mean clock arrival at the registers in ns; the spread is the latest arrival less the earliest, at fast."
  puts $stream "A register behind two gates counts under the one nearer to it."
  puts $stream [format "%-9s %-15s %9s %9s %9s %9s %9s" clock registers count slow typical fast "spread"]
  foreach clock $clocks {
    foreach group $groups {
      if {![dict exists $rows $clock $group fast_1p32V_m40C]} {
        continue
      }
      set count [lindex [dict get $rows $clock $group fast_1p32V_m40C] 0]
      if {$count == 0 && $group eq "gated other"} {
        continue
      }
      set row [format "%-9s %-15s %9d" $clock $group $count]
      foreach corner $corners {
        append row [format " %9s" [value $rows $clock $group $corner 1 %.3f]]
      }
      append row [format " %9s" [value $rows $clock $group fast_1p32V_m40C spread %.3f]]
      puts $stream $row
    }
  }

  # Sign-off's means, from the text of its clocks items and its clock_arrival figures
  # Both are the mean over all registers of the clock, which the SDC's port budgets count from, while its port
  # registers are those that it holds to that mean. The all-register means are therefore the ones compared.
  set failed 0
  if {$signoff ne ""} {
    package require json
    if {![file readable $signoff]} {
      fail "cannot read $signoff"
    }
    set channel [open $signoff]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report checks clocks items]} {
      fail "$signoff has no items of the check clocks"
    }
    set items [dict create]
    foreach item [dict get $report checks clocks items] {
      dict set items [dict get $item name] [dict get $item text]
    }
    puts $stream ""
    puts $stream "Against sign-off ($signoff): means in ns, differences in ps, all registers within 5 ps"
    puts $stream [format "%-9s %-16s %8s %8s %8s %6s %8s %6s %6s %6s %s" clock corner item figure all diff port diff \
      port its verdict]
    foreach clock $clocks {
      foreach corner $corners {
        set name port_skew/func/$corner/$clock
        if {![dict exists $items $name]} {
          fail "$signoff has no item $name"
        }
        set text [dict get $items $name]
        if {![regexp {mean ([\d.]+); \d+ of (\d+) port registers} $text -> item_mean item_count]} {
          fail "cannot read the mean of $name: $text"
        }
        set key clock_arrival_${clock}_func_${corner}_ns
        if {![dict exists $report checks clocks figures $key value]} {
          fail "$signoff has no figure $key"
        }
        set figure [dict get $report checks clocks figures $key value]
        lassign [dict get $rows $clock port $corner] count port
        set all [lindex [dict get $rows $clock all $corner] 1]
        set verdict pass
        if {abs($all - $figure) > 0.005 || abs($all - $item_mean) > 0.005} {
          set verdict FAIL
          incr failed
        }
        puts $stream [format "%-9s %-16s %8s %8.4f %8.4f %6.1f %8.4f %6.1f %6d %6d %s" $clock $corner $item_mean $figure \
          $all [expr {round(10000 * ($all - $figure)) / 10.0}] $port [expr {round(10000 * ($port - $figure)) / 10.0}] \
          $count $item_count $verdict]
      }
    }
  }
  if {$failed > 0} {
    puts $stream "clock-insertion FAIL: $failed means over all registers differ from sign-off's by more than 5 ps"
  }
  close $stream
  puts [exec cat $out]
  exit [expr {$failed > 0}]
}

# One corner
foreach name {INSERTION_DEF INSERTION_CORNER INSERTION_LIBS INSERTION_LEFS INSERTION_SDC INSERTION_RAW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(INSERTION_CORNER)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set spef [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
set setrc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach file [list $::env(INSERTION_DEF) $::env(INSERTION_SDC) {*}$::env(INSERTION_LIBS) {*}$::env(INSERTION_LEFS) \
    [expr {$spef ne "" ? $spef : $setrc}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
foreach lef $::env(INSERTION_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(INSERTION_DEF)} message]} {
  fail "cannot read $::env(INSERTION_DEF): $message"
}
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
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
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced instances of $::env(INSERTION_DEF) are not placed, and no SPEF was given"
  }
  source $setrc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$::env(INSERTION_SDC) defines no clock $clock"
  }
}

# Cells of the clock network
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tree_masters [dict create]
proc is_tree_cell {master} {
  if {![dict exists $::tree_masters $master]} {
    set lib_cell [get_lib_cells -quiet */$master]
    set tree [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    dict set ::tree_masters $master $tree
  }
  dict get $::tree_masters $master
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

# Gates between the clock port and a net, walking back through buffers and inverters
set net_gates [dict create]
proc gates_before {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_gates $name]} {
    return [dict get $::net_gates $name]
  }
  set found {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {$master in $::gate_masters} {
      set found [list [gate_kind [get_full_name $cell]]]
      set input [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
      if {$input ne ""} {
        lappend found {*}[gates_before $input]
      }
    } elseif {[is_tree_cell $master]} {
      set input [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      if {$input ne ""} {
        set found [gates_before $input]
      }
    } else {
      set found [list "cell $master"]
    }
  }
  dict set ::net_gates $name $found
  return $found
}

# Registers and their arrivals
# A register's arrival is midway between its early and late arrival of the rising edge, less the edge's time.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set registers [dict create]
set skipped 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in [concat $macros $gate_masters]} {
    incr skipped
    continue
  }
  set reached [get_property $pin clocks]
  if {[llength $reached] != 1} {
    fail "[get_full_name $pin] is reached by [llength $reached] clocks"
  }
  set clock [get_name [lindex $reached 0]]
  set edge [sta::time_sta_ui [lindex [[lindex $reached 0] waveform] 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set gates [gates_before [get_nets -of_objects $pin]]
  set kind ungated
  foreach gate $gates {
    if {[string match "cell *" $gate]} {
      fail "the clock of [get_full_name $pin] passes [string range $gate 5 end], neither a buffer nor a clock gate"
    }
  }
  if {[llength $gates] > 0} {
    set kind "gated [lindex $gates 0]"
  }
  dict set registers [get_full_name $cell] [list $clock [expr {($early + $late) / 2 - $edge}] $kind]
}

# Registers at ports: reached from an input through buffers only, or driving an output through buffers only
# The clock ports and the ports that case analysis holds are left out, as they are no port paths of the mode.
proc port_pin {port} {
  [sta::top_instance] find_pin [get_name $port]
}

proc port_net {port} {
  set term [[port_pin $port] term]
  expr {$term eq "NULL" ? "" : [$term net]}
}

proc case_held {port} {
  expr {[sta::pin_case_logic_value [port_pin $port]] in {0 1}}
}

proc is_buffer_cell {cell} {
  set lib_cell [get_lib_cells -quiet */[get_property $cell ref_name]]
  expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set at_ports [dict create]
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports || [case_held $port]} {
    continue
  }
  set queue [list [port_net $port]]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach load [get_pins -quiet -of_objects [lindex $queue $i] -filter "direction == input"] {
      set cell [$load instance]
      if {[dict exists $registers [get_full_name $cell]]} {
        dict set at_ports [get_full_name $cell] 1
      } elseif {[is_buffer_cell $cell]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set net [port_net $port]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [$driver instance]
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set at_ports [get_full_name $cell] 1
      break
    }
    if {![is_buffer_cell $cell]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# Rows
set times [dict create]
dict for {name fields} $registers {
  lassign $fields clock time kind
  dict lappend times "$clock|all" $time
  dict lappend times "$clock|$kind" $time
  if {[dict exists $at_ports $name]} {
    dict lappend times "$clock|port" $time
  }
}
set stream [open $::env(INSERTION_RAW) w]
puts $stream "# def         $::env(INSERTION_DEF)"
puts $stream "# sdc         $::env(INSERTION_SDC), propagated clocks"
puts $stream "# $corner libs [join [lmap lib $::env(INSERTION_LIBS) {file tail $lib}] { }], $parasitics"
puts $stream "# $corner registers [dict size $registers] flip-flops timed, $skipped clock pins of macros and gates left out"
foreach clock $clocks {
  foreach group $groups {
    set values [expr {[dict exists $times "$clock|$group"] ? [dict get $times "$clock|$group"] : {}}]
    if {[llength $values] == 0} {
      puts $stream [join [list $corner $clock $group 0 - - -] \t]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [join [list $corner $clock $group [llength $values] [format %.6f $mean] \
      [format %.6f [tcl::mathfunc::min {*}$values]] [format %.6f [tcl::mathfunc::max {*}$values]]] \t]
  }
}
close $stream
puts [exec cat $::env(INSERTION_RAW)]
