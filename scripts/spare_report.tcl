# Spare cells of release 2.0 by group and area, and each spare flip-flop's clock, chain, reset, tie and insertion

proc fail_now {message} {
  puts stderr "spare-report FAIL: $message"
  exit 1
}

# Inputs
foreach name {SPARE_DEF SPARE_CHAINS SPARE_LEFS SPARE_LIBS SPARE_SDC SPARE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_now "$name is not set"
  }
}
set spef [expr {[info exists ::env(SPARE_SPEF)] ? [string trim $::env(SPARE_SPEF)] : ""}]
set setrc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach file [list $::env(SPARE_DEF) $::env(SPARE_CHAINS) $::env(SPARE_SDC) {*}$::env(SPARE_LIBS) \
    {*}$::env(SPARE_LEFS) [expr {$spef ne "" ? $spef : $setrc}]] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}

set areas {west middle east north channel0lower channel0upper channel1lower channel1upper}
set domains {rx_clk u_rx_reset core_clk u_core_reset}
set flop_suffix sdfrbp_1
set group_cells {
  sdfrbp_1 sg13g2_sdfrbp_1
  flop_tielo sg13g2_tielo
  inv_4 sg13g2_inv_4
  buf_4 sg13g2_buf_4
  nand2_2 sg13g2_nand2_2
  nor2_2 sg13g2_nor2_2
  a21oi_2 sg13g2_a21oi_2
  mux2_2 sg13g2_mux2_2
  tielo_0 sg13g2_tielo
  tielo_1 sg13g2_tielo
}
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set path_cells {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$}

# Chain list: chain number, clock and registers from scan_in on
set faults {}
proc fault {message} {
  lappend ::faults $message
}

set chain_of [dict create]
set chain_members [dict create]
set chain_clock [dict create]
set stream [open $::env(SPARE_CHAINS)]
set number 0
set chain ""
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[string match "chain *" $line]} {
    if {![regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock input output length]} {
      fail_now "$::env(SPARE_CHAINS) line $number is not a chain header: $line"
    }
    dict set chain_clock $chain $clock
    dict set chain_length $chain $length
    dict set chain_members $chain {}
    continue
  }
  if {$chain eq "" || [regexp {\s} $line]} {
    fail_now "$::env(SPARE_CHAINS) line $number is neither a chain header nor a register: $line"
  }
  dict lappend chain_members $chain $line
  dict set chain_of $line [list $chain [llength [dict get $chain_members $chain]]]
}
close $stream
if {[dict size $chain_members] == 0} {
  fail_now "$::env(SPARE_CHAINS) lists no chains"
}
dict for {chain members} $chain_members {
  if {[llength $members] != [dict get $chain_length $chain]} {
    fault "chain $chain: the chain list gives [llength $members] registers, its header [dict get $chain_length $chain]"
  }
}

# Layout and timing
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(SPARE_DEF)} message]} {
  fail_now "cannot read $::env(SPARE_DEF): $message"
}

# Constraints as before the tree
# ::clock_tree_built would only count the port budgets from the tree's mean arrival, which no clock arrival at a
# register depends on, and it costs a pass over every register.
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail_now "cannot read $spef: $message"
  }
  set parasitics "SPEF [file tail $spef]"

  # Every driver in the clock network carries the SPEF's parasitics
  # A SPEF of another layout leaves some drivers bare, and their arrivals would then be read without wire.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set listed 0
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
      set listed 1
      continue
    }
    set pin [sta::find_pin $name]
    if {!$listed || $pin eq "NULL" || $pin eq ""} {
      fail_now "cannot read the parasitic annotation report: $line"
    }
    if {[sta::is_clock $pin]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail_now "[llength $bare] clock drivers lack parasitics in $spef, such as [lrange $bare 0 4]"
  }
} else {
  source $setrc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}

proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# Rows aligned on their widest field, the columns named in RIGHT to the right
proc table {header rows {right {}}} {
  set widths [lmap field $header {string length $field}]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach field $row width $widths column $header {
      lappend line [format [expr {$column in $right ? "%${width}s" : "%-${width}s"}] $field]
    }
    lappend lines [string trimright [join $line "  "]]
  }
  return $lines
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock behind a clock pin's net: {port gate inversions} through the tree's buffers and inverters and any clock gate,
# or {"" reason}
proc clock_source {net} {
  set gate ""
  set inversions 0
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port $gate $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" "[$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell in $::gate_cells} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} {
      if {[string match sg13g2_inv_* $cell]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" "passes [$inst getName] ($cell)"]
    }
  }
  return [list "" "a clock cell has an open input"]
}

# Register or port behind a scan pin, through buffers, inverters and delay cells
proc scan_source {net} {
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      return [plain $port]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $::path_cells [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [plain [$inst getName]]
    }
  }
  return ""
}

# Synchronized reset nets of a domain: forward from the last stage of its synchronizer through the test mode
# multiplexer's data inputs, buffers and pairs of inverters
proc reset_nets {unit} {
  set queue {}
  foreach inst [$::block getInsts] {
    if {[string match "${unit}.stage2_q*" [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        lappend queue [list $net 0]
      }
    }
  }
  if {[llength $queue] == 0} {
    fail_now "no last stage ${unit}.stage2_q* with an output net"
  }
  set found [dict create]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen "[$net getName] $inverted"]} {
      continue
    }
    dict set seen "[$net getName] $inverted" 1
    if {!$inverted} {
      dict set found [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_[0-9]+$} $cell] || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})} {
        set flip $inverted
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

set domain_resets [dict create]
foreach {clock unit} $domains {
  dict set domain_resets $clock [reset_nets $unit]
}

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
    return [$driver getInst]
  }
  return ""
}

# Late rising clock arrival at a pin, in ns
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

# Spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> area index suffix]} {
    continue
  }
  if {$area ni $areas} {
    fault "[$inst getName]: no band or channel $area"
    continue
  }
  dict set groups spare_${area}_$index $suffix $inst
}
if {[dict size $groups] == 0} {
  fail_now "$::env(SPARE_DEF) has no spare cells"
}
set ordered {}
foreach area $areas {
  set names {}
  foreach name [dict keys $groups] {
    if {[string match spare_${area}_* $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    fault "area $area: no spare group"
  }
  lappend ordered {*}[lsort -dictionary $names]
}

set cell_rows {}
set cell_count 0
foreach group $ordered {
  set area [lindex [split $group _] 1]
  set kind [expr {[string match channel* $area] ? "channel" : "band"}]
  set members [dict get $groups $group]
  set added {}
  foreach suffix [dict keys $members] {
    if {![dict exists $group_cells $suffix]} {
      lappend added $suffix
    }
  }
  foreach suffix [concat [dict keys $group_cells] [lsort $added]] {
    if {![dict exists $members $suffix]} {
      fault "$group: no cell ${group}_$suffix"
      continue
    }
    set inst [dict get $members $suffix]
    set master [[$inst getMaster] getName]
    if {[dict exists $group_cells $suffix] && $master ne [dict get $group_cells $suffix]} {
      fault "${group}_$suffix: $master, where the group takes [dict get $group_cells $suffix]"
    }
    if {![$inst isPlaced]} {
      fault "${group}_$suffix: not placed"
    }
    lassign [$inst getLocation] x y
    lappend cell_rows [list $group "$area $kind" ${group}_$suffix $master [microns $x] [microns $y]]
    incr cell_count

    # Logic cells with every input on a tie cell
    if {$suffix in {inv_4 buf_4 nand2_2 nor2_2 a21oi_2 mux2_2}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_driver [$iterm getNet]] eq ""} {
          fault "${group}_$suffix/[[$iterm getMTerm] getName]: not tied low"
        }
      }
    }
  }
}

# Registers of each clock, for the nearest neighbours
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set registers [dict create]
foreach clock {rx_clk core_clk} {
  dict set registers $clock {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] in [concat $macros $gate_cells]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend registers $clock [list $x $y $inst]
  }
}

proc nearest {x y items count skip} {
  set keyed {}
  foreach item $items {
    if {[lindex $item 2] ne $skip} {
      lappend keyed [list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] [lindex $item 2]]
    }
  }
  return [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc figures {insts clock} {
  set times {}
  foreach inst $insts {
    set time [clock_arrival [get_pins [$inst getName]/CLK] $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$times]] \
    [format %.3f [tcl::mathfunc::max {*}$times]]]
}

# Flip-flops: clock, chain, reset, tie and scan enable
set connections {}
set timing {}
set flop_count 0
set arrivals {}
foreach group $ordered {
  set members [dict get $groups $group]
  if {![dict exists $members $flop_suffix]} {
    continue
  }
  incr flop_count
  set flop [dict get $members $flop_suffix]
  set name [$flop getName]
  set area [lindex [split $group _] 1]
  set before [llength $faults]

  set leaf [[$flop findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    fault "$name: no clock net"
    lappend connections [list $group $area - "no clock net" - - - - - FAIL]
    continue
  }
  set driver [net_driver $leaf]
  set driven -
  if {$driver ne ""} {
    set driven "[plain [[$driver getInst] getName]] ([string map {sg13g2_ ""} [[[$driver getInst] getMaster] getName]])"
  }
  lassign [clock_source $leaf] port gate inversions
  if {$port eq ""} {
    fault "$name: its clock traces to no port, $gate"
    set clock -
  } else {
    set clock $port
    if {$gate ne ""} {
      fault "$name: behind the clock gate [plain $gate]"
    }
    if {$inversions % 2} {
      fault "$name: $port reaches it inverted, through $inversions inverters"
    }
    if {![dict exists $domain_resets $port]} {
      fault "$name: clocked by $port, which is no spare domain"
    }
  }

  # Chain: listed on a chain of its clock, and the netlist's scan path agrees with the list on both sides
  set position -
  if {![dict exists $chain_of $name]} {
    fault "$name: on no chain of $::env(SPARE_CHAINS)"
  } else {
    lassign [dict get $chain_of $name] chain index
    set members [dict get $chain_members $chain]
    set position "$chain:$index/[llength $members]"
    if {[dict get $chain_clock $chain] ne $clock} {
      fault "$name: on chain $chain of [dict get $chain_clock $chain], clocked by $clock"
    }
    set expected [expr {$index == 1 ? "scan_in\[$chain\]" : [lindex $members $index-2]}]
    set found [scan_source [[$flop findITerm SCD] getNet]]
    if {$found ne $expected} {
      fault "$name: the chain list puts $expected before it, the netlist [expr {$found eq "" ? "nothing" : $found}]"
    }
    if {$index == [llength $members]} {
      set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set after [expr {$port_net eq "NULL" ? "" : [scan_source $port_net]}]
      if {$after ne $name} {
        fault "$name: last of chain $chain, but scan_out\[$chain\] comes from [expr {$after eq "" ? "nothing" : $after}]"
      }
    } else {
      set next [lindex $members $index]
      if {![dict exists $by_name $next]} {
        fault "$name: the chain list's next register $next is not in the layout"
      } elseif {[scan_source [[[dict get $by_name $next] findITerm SCD] getNet]] ne $name} {
        fault "$name: the chain list puts $next after it, but its scan data does not come from it"
      }
    }
  }

  # Scan enable from scan_en
  set enable [scan_source [[$flop findITerm SCE] getNet]]
  if {$enable ne "scan_en"} {
    fault "$name: scan enable from [expr {$enable eq "" ? "nothing" : $enable}], not scan_en"
  }

  # Reset: the synchronized reset of its own domain
  set reset_net [[$flop findITerm RESET_B] getNet]
  set reset_name [expr {$reset_net eq "NULL" ? "-" : [plain [$reset_net getName]]}]
  set reset_from -
  if {$reset_net ne "NULL"} {
    foreach {domain unit} $domains {
      if {[dict exists [dict get $domain_resets $domain] [$reset_net getName]]} {
        set reset_from $unit
        if {$domain eq $clock} {
          break
        }
      }
    }
  }
  set own [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : "-"}]
  if {$reset_from ne $own || $own eq "-"} {
    fault "$name: reset $reset_name is [expr {$reset_from eq "-" ? "no synchronized reset" : "that of $reset_from"}], not that of $own"
  }

  # D held low
  set tie [tie_driver [[$flop findITerm D] getNet]]
  if {$tie eq ""} {
    fault "$name: D is not tied low"
  }

  set verdict [expr {[llength $faults] > $before ? "FAIL" : "pass"}]
  lappend connections [list $group $area $clock [plain [$leaf getName]] $driven $position $reset_name $reset_from \
    [expr {$tie eq "" ? "-" : "low"}] $verdict]

  # Insertion beside the other registers of its leaf and its nearest registers of the same clock
  if {$clock ni {rx_clk core_clk}} {
    lappend timing [list $group $clock - - - - - - - - - -]
    continue
  }
  set insertion [clock_arrival [get_pins $name/CLK] $clock]
  if {$insertion eq ""} {
    fault "$name: no clock arrival at its CLK pin"
    set insertion -
  } else {
    lappend arrivals $insertion
  }
  set on_leaf {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [[$inst getMaster] getName] ni [concat $macros $gate_cells]} {
      lappend on_leaf $inst
    }
  }
  lassign [$flop getLocation] x y
  lassign [figures $on_leaf $clock] leaf_count leaf_mean leaf_low leaf_high
  lassign [figures [nearest $x $y [dict get $registers $clock] 8 $flop] $clock] near_count near_mean near_low near_high
  set offset -
  if {$insertion ne "-"} {
    if {$near_mean ne "-"} {
      set offset [format %+.3f [expr {$insertion - $near_mean}]]
    }
    set insertion [format %.3f $insertion]
  }
  lappend timing [list $group $clock $insertion $leaf_count $leaf_mean $leaf_low $leaf_high \
    $near_count $near_mean $near_low $near_high $offset]
}

set lines {}
lappend lines "Spare cells of $::env(SPARE_DEF)"
lappend lines {*}[table {group area cell type "x um" "y um"} $cell_rows {"x um" "y um"}]
lappend lines ""
lappend lines "Spare flip-flops: clock leaf and its driver, chain:position/length counted from scan_in, reset and D"
lappend lines {*}[table {group area clock leaf driver chain reset "reset from" D verdict} $connections]
lappend lines ""
lappend lines "Clock arrival at CLK in ns, slow corner, late rising edge, on the $parasitics: the flip-flop's, that of"
lappend lines "the other registers on its leaf and that of its 8 nearest registers of the same clock (count mean min max),"
lappend lines "and the flip-flop's offset from the mean of the nearest"
lappend lines {*}[table {group clock insertion leaf mean min max near "near mean" "near min" "near max" offset} $timing \
  {insertion leaf mean min max near "near mean" "near min" "near max" offset}]
lappend lines ""

foreach message $faults {
  lappend lines "spare-report FAIL $message"
}
set spread [expr {[llength $arrivals] ? [format "insertion %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]] : "no insertion"}]
lappend lines [format "spare-report %s: %d groups, %d flip-flops, %d cells in %d areas, %s, %d faults" \
  [expr {[llength $faults] ? "FAIL" : "pass"}] [llength $ordered] $flop_count $cell_count [llength $areas] $spread \
  [llength $faults]]

set stream [open $::env(SPARE_OUT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {[llength $faults] > 0}]
