source flow/load.tcl
source flow/settings/scan.tcl
source flow/settings/restitch.tcl
source flow/settings/place.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_cts.odb

# Constraints again once the tree has its parasitics, for port budgets against the built tree, as at the clock tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_cells [dict values $scan(twins)]
set chain_count [tcl::mathop::+ {*}[dict values $scan(chains)]]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port and nearest clock gate behind a clock net, through the tree's buffers and inverters
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell in $::scan(clock_gates)} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $::restitch(tree_cells) $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# First synchronizer stages: by name, and reset synchronizers by their D tied high
proc first_stage {inst} {
  foreach pattern $::scan(first_stages) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tiehi [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Registers by clock and by group
# A register's group is the clock gate nearest to it up its clock tree, or the clock's ungated group.
set sources [dict create]
set registers {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [clock_source $net]
  }
  lassign [dict get $sources $net] root gate
  if {![dict exists $scan(chains) $root]} {
    lappend unclocked [$inst getName]
    continue
  }
  if {$gate eq ""} {
    set gate $restitch(ungated)
  }
  set group($inst) $gate
  dict lappend grouped($root) $gate $inst
  lappend registers $inst
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] registers on no chain clock, such as [lrange $unclocked 0 4]"
}

# Register or scan input behind a scan data pin or scan output, through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell in $::scan_cells && [[$driver getMTerm] getName] eq "Q"} {
      return [list register $inst]
    }
    if {![regexp $::restitch(tree_cells) $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Chains as the netlist stitches them, from each scan input to its scan output
proc trace_chains {} {
  set block [ord::get_db_block]
  set heads [dict create]
  set next [dict create]
  foreach inst $::registers {
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
    if {$kind eq "port"} {
      if {[dict exists $heads $source]} {
        error "$source drives the scan data of more than one register"
      }
      dict set heads $source $inst
    } elseif {$kind eq "register"} {
      if {[dict exists $next $source]} {
        error "[$source getName] drives the scan data of more than one register"
      }
      dict set next $source $inst
    } else {
      error "the scan data of [$inst getName] comes from no register and no scan input"
    }
  }
  set chains {}
  set total 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set port "$::scan(input)\[$chain\]"
    if {![dict exists $heads $port]} {
      error "$port reaches no register"
    }
    set inst [dict get $heads $port]
    set members [list $inst]
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend members $inst
      if {[llength $members] > [llength $::registers]} {
        error "chain $chain runs in a loop"
      }
    }
    lassign [scan_source [[$block findBTerm "$::scan(output)\[$chain\]"] getNet]] kind tail
    if {$kind ne "register" || $tail ne $inst} {
      error "chain $chain ends on [$inst getName], which does not reach $::scan(output)\[$chain\]"
    }
    lappend chains $members
    incr total [llength $members]
  }
  if {$total != [llength $::registers]} {
    error "the chains hold $total of [llength $::registers] scan registers"
  }
  return $chains
}

# Clock arrival at every register, for the late hops
set unknown 0
foreach inst $registers {
  set arrival($inst) [clock_arrival [get_pins [$inst getName]/CLK] fast]
  if {$arrival($inst) eq ""} {
    incr unknown
  }
}
if {$unknown > 0} {
  puts "Restitch: $unknown registers have no clock arrival, and their hops are not judged late or not"
}

# Registers, hops across groups, late hops and hop length in mm of one chain
proc chain_figures {members} {
  set crossings 0
  set late 0
  set length 0
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      if {$::group($previous) ne $::group($inst)} {
        incr crossings
      }
      if {$::arrival($previous) ne "" && $::arrival($inst) ne ""
          && $::arrival($inst) - $::arrival($previous) > $::restitch(late_capture)} {
        incr late
      }
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return [list [llength $members] $crossings $late [expr {$length / 1000.0 / $::dbu}]]
}

set before [lmap members [trace_chains] {chain_figures $members}]

# Serpentine of strips across the core, HEIGHT microns each, of items {x y payload ?place?}
# Within a strip the items go by PLACE, an x that items may share, and then by their own x.
proc serpentine {items height} {
  set strip [expr {round($height * $::dbu)}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload place
    if {$place eq ""} {
      set place $x
    }
    set row [expr {($y - [$::core yMin]) / $strip}]
    set sign [expr {$row % 2 ? -1 : 1}]
    lappend keyed [list $row [expr {$sign * $place}] [expr {$sign * $x}] $payload]
  }
  # lsort is stable, so sorting by x, then by place and then by strip keeps the serpentine
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Units of registers in the serpentine of their centres, each unit ordered by RUNNER and taken from the end that
# is nearer to where the unit before it stopped
proc chain_units {units runner} {
  set centres {}
  dict for {key members} $units {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $key]
  }
  set ordered {}
  foreach key [serpentine $centres $::restitch(group_strip_height)] {
    set run [$runner [dict get $units $key]]
    if {[llength $ordered] > 0} {
      set last [lindex $ordered end]
      if {[distance $last [lindex $run end]] < [distance $last [lindex $run 0]]} {
        set run [lreverse $run]
      }
    }
    lappend ordered {*}$run
  }
  return $ordered
}

# Registers of one group in the serpentine, those of one leaf clock net together within a strip
# A hop between two leaves of the tree can be late by the tree's skew, so the registers of a strip go by the
# centre of their leaf and then by place.
proc group_run {members} {
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set items {}
  dict for {net insts} $leaves {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    foreach inst $insts {
      lappend items [list {*}[$inst getLocation] $inst $centre]
    }
  }
  return [serpentine $items $::restitch(strip_height)]
}

# Order of each clock: its groups, each in the serpentine
set chain 0
set chains {}
foreach {clock count} $scan(chains) {
  set ordered [chain_units $grouped($clock) group_run]
  puts [format "Restitch: %-8s %5d registers in %4d groups, %5d of them ungated" $clock [llength $ordered] \
    [dict size $grouped($clock)] \
    [expr {[dict exists $grouped($clock) $restitch(ungated)] ? [llength [dict get $grouped($clock) $restitch(ungated)]] : 0}]]

  # Cut evenly
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]

    # A chain must not end on a first synchronizer stage, whose output would then reach a port
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $members $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only first synchronizer stages"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]

    lappend chains [list $chain $clock $members]
    incr chain
  }
}

# Net that feeds the first register of a chain: the scan input, or the output of its port buffer
proc chain_input {chain} {
  set net [[[ord::get_db_block] findBTerm "$::scan(input)\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp $::restitch(port_buffers) [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Stitching: each SCD to the Q net of the register before it, the last Q to the scan output or its port buffer
# The nets that lose a pin are kept by name, since the clean-up below destroys some of them.
set dropped {}
set created 0
set reconnected 0
foreach item $chains {
  lassign $item chain clock members
  set previous [chain_input $chain]
  foreach inst $members {
    set data [$inst findITerm SCD]
    set old [$data getNet]
    if {$old ne $previous} {
      # A register that repairs must keep as it is, such as a FIFO read select, still takes its new scan hop
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        lappend dropped [$old getName]
        $data disconnect
      }
      $data connect $previous
      $inst setDoNotTouch $kept
      incr reconnected
    }
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_restitch_${chain}_net_$created"]
      $output connect $previous
      incr created
    }
  }

  set port [$block findBTerm "$scan(output)\[$chain\]"]
  set driver [net_driver [$port getNet]]
  set cell [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {$cell ne "" && [regexp $restitch(port_buffers) $cell]} {
    set input [[$driver getInst] findITerm A]
  } elseif {$cell in $scan_cells} {
    set input $port
  } else {
    error "[$port getName] is driven by neither a port buffer nor a scan register"
  }
  set old [$input getNet]
  if {$old ne $previous} {
    set owner [expr {$input eq $port ? "" : [$input getInst]}]
    set kept [expr {$owner eq "" ? 0 : [$owner isDoNotTouch]}]
    if {$owner ne ""} {
      $owner setDoNotTouch 0
    }
    lappend dropped [$old getName]
    $input disconnect
    $input connect $previous
    if {$owner ne ""} {
      $owner setDoNotTouch $kept
    }
  }
}

# Clean-up of the old hops
# Buffers and inverters that drove only scan data pins of the old chains, hold buffers among them, drive nothing
# now and are taken out, back to the Q nets, which stay. The hops of the new chains get their hold repair in the
# stage that follows.
set removed [dict create]
while {[llength $dropped] > 0} {
  set dropped [lassign $dropped name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > ($driver eq "" ? 0 : 1)} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  # A buffer or inverter that repairs keep, such as one of a FIFO read select's, goes too once it drives nothing
  set inst [$driver getInst]
  if {![regexp $restitch(tree_cells) [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    lappend dropped [$input getName]
  }
  if {![regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]+$} [$inst getName] -> kind]} {
    set kind "netlist names"
  }
  dict incr removed $kind
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The netlist must now hold exactly the chains that were planned
set traced [trace_chains]
foreach item $chains members $traced {
  if {[lindex $item 2] ne $members} {
    error "chain [lindex $item 0] of the netlist differs from the planned order"
  }
}
set after [lmap members $traced {chain_figures $members}]

# Report
set stream [open [report_file 6_restitch.txt] w]
puts $stream "Scan chains before and after the restitch. A crossing is a hop between registers of two clock gate groups,"
puts $stream [format "a late hop one whose capturing clock arrives over %.3f ns after the launching one at the fast corner." \
  $restitch(late_capture)]
puts $stream ""
puts $stream [format "%-5s %-8s %13s %13s %13s %15s" chain clock registers crossings "late hops" "hop length mm"]
puts $stream [format "%-5s %-8s %6s %6s %6s %6s %6s %6s %7s %7s" "" "" before after before after before after before after]
set totals {0 0 0 0 0 0 0.0 0.0}
foreach item $chains old $before new $after {
  lassign $item chain clock
  set row [list [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2] \
    [lindex $old 3] [lindex $new 3]]
  set totals [lmap sum $totals value $row {expr {$sum + $value}}]
  puts $stream [format "%-5d %-8s %6d %6d %6d %6d %6d %6d %7.1f %7.1f" $chain $clock {*}$row]
}
puts $stream [format "%-5s %-8s %6d %6d %6d %6d %6d %6d %7.1f %7.1f" all "" {*}$totals]
puts $stream ""
puts $stream "Cells of the old hops taken out, by the repair that added them"
dict for {prefix count} $removed {
  puts $stream [format "  %-16s %5d" $prefix $count]
}
puts $stream "Scan data pins reconnected: $reconnected"
close $stream

lassign $totals registers_before registers_after crossings_before crossings_after late_before late_after
puts "Restitch: [llength $registers] registers on [llength $chains] chains, $reconnected scan data pins reconnected"
puts "Restitch: hops across groups $crossings_before before, $crossings_after after"
puts "Restitch: late hops $late_before before, $late_after after"
puts "Restitch: [tcl::mathop::+ {*}[dict values $removed]] cells of the old hops taken out"

# Electrical repair of the new hops
# A hop adds its wire to the launching register's Q net, up to 0.4 pF where it is long, which global routing's
# repair does not always bring back under the limits of slew and capacitance.
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
join_fences
detailed_placement
check_placement -verbose

# Timing with the new hops, which have no hold buffers yet
estimate_parasitics -placement
set stream [open [report_file 6_restitch_timing.txt] w]
timing_summary $stream
close $stream

# The scan ports' buffers, now stitched, are kept from later repairs like those of the other ports
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [regexp {^sg13g2_buf_[0-9]+$} [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
    incr kept
  }
}
puts "Restitch: $kept scan port buffers kept from repairs"

# Chain list
set stream [open $::env(RESULTS_DIR)/chains.txt w]
puts $stream "# chain clock scan_in scan_out length, then the registers from scan_in on, named as in the netlist"
foreach item $chains {
  lassign $item chain clock members
  puts $stream "chain $chain $clock $scan(input)\[$chain\] $scan(output)\[$chain\] [llength $members]"
  foreach inst $members {
    puts $stream [string map {\\ ""} [$inst getName]]
  }
}
close $stream

save_stage 6_restitch
