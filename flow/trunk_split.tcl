# Release 2.1 once the tree is built: the trunk buffer below the port's own, shared out
# Where cts(trunk_split) names a clock and the buffer on its port's net drives a single trunk buffer, that buffer's
# loads, which lie across the whole core, are shared out among copies of it that stand beside it (mode "each": the
# buffer keeps its nearest load and every other load has a copy of its own; mode "beside": the loads of the side,
# west or east, that lies farther off go to one copy). One buffer driving the whole trunk gave its far loads a slew
# of 0.39 to 0.43 ns at slow, and those loads' own delay rose with it (signoff_12, make speed-insertion-bounds).

proc trunk_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The trunk buffers that a buffer on a clock port's net drives alone
proc trunk_single_stages {clock} {
  set block [ord::get_db_block]
  set seconds {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set first [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$first getMaster] getName]]} {
      continue
    }
    set out [[$first findITerm X] getNet]
    set loads {}
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0
        && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend seconds [[lindex $loads 0] getInst]
    }
  }
  return $seconds
}

# A copy of a buffer beside it, on the same input net, that takes the given loads on a net of its own (NAME_net: a net
# of an instance's name reads as that instance in parasitics)
proc trunk_copy {buffer name loads} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  $copy setLocation {*}[$buffer getLocation]
  $copy setOrient [$buffer getOrient]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# The groups of loads that go to copies, as lists of input terminals
proc trunk_groups {buffer mode} {
  lassign [trunk_center $buffer] bx by
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [trunk_center [$iterm getInst]] x y
      lappend loads [list $iterm $x [expr {abs($x - $bx) + abs($y - $by)}]]
    }
  }
  if {[llength $loads] < 2} {
    error "[$buffer getName] has [llength $loads] loads to share out"
  }
  if {$mode eq "each"} {
    return [lmap item [lrange [lsort -real -index 2 $loads] 1 end] { list [lindex $item 0] }]
  }
  if {$mode ne "beside"} {
    error "cts(trunk_split) takes each or beside, not $mode"
  }
  set sides [dict create west {} east {}]
  set reach [dict create west 0.0 east 0.0]
  foreach item $loads {
    lassign $item iterm x distance
    set side [expr {$x < $bx ? "west" : "east"}]
    dict lappend sides $side $iterm
    dict set reach $side [expr {[dict get $reach $side] + $distance}]
  }
  if {![llength [dict get $sides west]] || ![llength [dict get $sides east]]} {
    error "[$buffer getName] has loads on one side only"
  }
  return [list [dict get $sides [expr {[dict get $reach west] > [dict get $reach east] ? "west" : "east"}]]]
}

if {[info exists cts(trunk_split)]} {
  dict for {clock mode} $cts(trunk_split) {
    set seconds [trunk_single_stages $clock]
    if {![llength $seconds]} {
      error "$clock: no buffer on the port's net drives a single trunk buffer"
    }
    foreach buffer $seconds {
      set count 0
      foreach group [trunk_groups $buffer $mode] {
        set copy [trunk_copy $buffer ${clock}_trunk_split[incr count] $group]
        if {[$buffer getGroup] ne "NULL"} {
          [$buffer getGroup] addInst $copy
        }
      }
      puts "Trunk: $count copies of [$buffer getName] share out its loads ($mode)"
    }
  }
}
