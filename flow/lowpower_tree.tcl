# Release 1.2 once the tree is built: the fences back, with their boxes and members
set block [ord::get_db_block]
foreach fence $::lifted_fences {
  lassign $fence name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
}
puts "Fences: [llength $::lifted_fences] restored"

# Insertion delays of 1.1 at the ports
# With the fences lifted the rx_clk tree comes out about 0.38 ns shorter than 1.1's, and axi_clk's too short
# without the 1.0 flow's delay, so buffers at each port bring the mean arrival at its registers near the target,
# the nearer of the counts on either side of it. The chip balances its budgets to those delays.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach {clock target} $cts(insertion_targets) {
  set pins [register_clock_pins $clock]
  set box [[$block findBTerm $clock] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 10.0}]]
  set mean [lindex [arrival_figures $pins slow] 2]
  set count 0
  while {$mean < $target && $count < 20} {
    set buffer [insert_buffer -buffer_cell $cts(delay_buffer) -net $clock -location $location \
      -buffer_name ${clock}_insertion$count -net_name ${clock}_insertion$count]
    estimate_parasitics -placement
    set before $mean
    set mean [lindex [arrival_figures $pins slow] 2]

    # The buffer that overshoots the target by more than the one before fell short of it comes out again
    if {$mean - $target > $target - $before} {
      set name [get_full_name $buffer]
      if {[llength [get_cells $name]] != 1} {
        error "no single cell $name to take out"
      }
      remove_buffers $name
      estimate_parasitics -placement
      set mean [lindex [arrival_figures $pins slow] 2]
      break
    }
    incr count
  }
  puts [format "Insertion: %d buffers ahead of the %s tree, mean %.3f ns against %.3f" $count $clock $mean $target]
}
