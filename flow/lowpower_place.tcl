# Release 1.2 after placement: the causes that release 1.1's ECO mended

# FIFO read select drivers
# Each one-hot select bit fans out to the AND-OR read mux of its entry, about 150 fF, which the smallest inverter
# drove at 0.78 ns of slew in 1.0 and which set the filter window class. Its flip-flop and the buffers and
# inverters of its fan-out tree take the larger sizes, and keep them: the clock tree's repair had sized them down
# again (lowpower_5).
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  if {![string match *u_fifo.read_select_q* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_1$} $master _2 larger] && [[ord::get_db] findMaster $larger] ne "NULL"} {
    replace_cell [get_cells [$inst getName]] $larger
    incr resized
  }
  $inst setDoNotTouch 1
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$load getMaster] getName] -> kind size]} {
        continue
      }
      if {$size < 4} {
        replace_cell [get_cells [$load getName]] sg13g2_${kind}_4
        incr resized
      }
      $load setDoNotTouch 1
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "Read select: $resized cells resized"

# drain_ready trunk
# Hold repair on the router's reading put buffers on the trunk, which sign-off's fast corner did not need and
# which cost the drain gather its setup margin. The port's net and its buffer tree are kept from repairs, so any
# hold buffer goes to the bit that needs it.
set trunk 0
set nets [list [[$block findBTerm drain_ready] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setDoNotTouch 1
  incr trunk
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$load getMaster] getName]]} {
      lappend nets [[$load findITerm X] getNet]
    }
  }
}
puts "drain_ready: $trunk trunk nets kept from repairs"

join_fences
detailed_placement

# Port buffers
# Timing repair on global routes took the buffer of core_rst_n out and left the port driving its reset logic
# straight, which every digital port must not do. The buffer at each port is kept from repairs, but for the scan
# ports, whose buffers the chains are stitched to again after the tree; that stage keeps them.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [regexp {^sg13g2_buf_[0-9]+$} [[[lindex $cells 0] getMaster] getName]]} {
    [lindex $cells 0] setDoNotTouch 1
    incr kept
  }
}
puts "Ports: $kept port buffers kept from repairs"
