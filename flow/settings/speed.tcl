# Release 2.1's settings over those of release 2.0, by stage

# Clock tree: flow/tree_bands.tcl places the buffers by their loads, leaf buffers among them included
set cts(leaf_buffers) none

# SRAM clock branch: a buffer for each column in the middle band, between the port buffer and the channel buffers
# The port buffer drove 5.4 mm of wire into all four channels, and the lower channel of column 1 took its clock at
# 2.10 ns, after the registers that launch its inputs (speed_trial_1)
set cts(sram_column_buffers) 1

# Fences: logic fed by one fence alone joins it, two levels deep, which takes in each FIFO's read multiplexer
# Stream 5's read multiplexer stood free in column 1's lower channel, 300 um below its FIFO and 500 um from its
# writer, on the worst path into the filter's window at +0.114 ns (speed_trial_1). Followed to the end of the cone,
# the rule took 2,554 cells into the bands and the ingress bands to 68.6% (speed_trial_3).
set floorplan(fence_by_drivers) 2


# Clock tree: the core_clk trunk buffer below the port's own drove all five second-level buffers, across the core,
# with a slew of 0.39 to 0.43 ns at the far ones at slow, and the bare tree came to 1.912 / 1.246 / 0.861 ns, 105,
# 77 and 61 ps over 2.0's (signoff_12). Each of its loads but the nearest gets a copy of it of its own, beside it
# (flow/trunk_split.tcl): the bare tree then came to 1.737 / 1.145 / 0.801 ns (speed_trunk_1).
set cts(trunk_split) {core_clk each}

# Clock tree: buffers at the axi_clk port bring its mean arrival near release 2.0's, since the chip's budgets count
# from it. Targets are the placement's estimate after the tree. core_clk's target of 2.08 ns is gone: its estimate
# read 0.16 ns over sign-off's figure (2.075 against 1.912, signoff_12), so the ECO, which sizes a buffer at the
# root against sign-off's own figure (below), sets core_clk's insertion alone.
set cts(insertion_targets) {axi_clk 1.85}

# The filter's window select between the two ingress bands: the window registers and the two levels of the
# filter's logic that feed them, in the middle third of column 0's upper channel. With the last level alone the west
# band came to 68.2% after placement and 15 edges overflowed (speed_trial_11, speed_trial_12). Both ingress bands came to
# 68.5% after placement with the read multiplexers beside their FIFOs (speed_trial_3, speed_trial_6, where the
# placer's target density of 0.68 left them as they were), and the east band could give them no width: 12 um and
# 7.2 um less of it overflowed 77 and 99 gcell edges beside the drain pins (speed_trial_5, speed_trial_8).
set floorplan(window_margin) 30
set floorplan(cone_fences) {
  {window {^u_filter[./]window_q} {^u_filter[./]} 2 channel0upper 0.33 0.67}
}

# The core side of each stream's settings crossing, in narrow fences at the west end of the lower channel beside its
# band. The waiting stage of the crossing took the ingress bands to 69.9 and 68.9% after placement and 73.5 and 72.3%
# on the routed layout (mend_1). The core side meets only the register unit and, under its rx_clk bound, the receive
# side, so it can leave the bands. Fences of a third of the channel pushed the writers east: at the east mouth of
# column 1's upper channel 165 gcell edges overflowed (mend_trial_1), and with both fences in column 0 its writers
# went into column 1, whose SRAM clock then came 1.2 ns late on the global route and took 9,421 hold buffers
# (mend_trial_2). Narrow fences at both ends of column 0's lower channel left rx_clk's tree a level deeper, 320 ps
# later than 2.0's, which the ECO cannot take back (mend_trial_4).
lappend floorplan(cone_fences) \
  {settings_west {^gen_stream\W+[0-3]\W+u_ingress[./]u_settings[./](held_|want_q|request_q|u_acknowledge_sync|u_waiting_sync)} {^gen_stream\W+[0-3]\W+u_ingress[./]u_settings[./]} 2 channel0lower 0.0 0.12} \
  {settings_middle {^gen_stream\W+[4-7]\W+u_ingress[./]u_settings[./](held_|want_q|request_q|u_acknowledge_sync|u_waiting_sync)} {^gen_stream\W+[4-7]\W+u_ingress[./]u_settings[./]} 2 channel1lower 0.0 0.12}

# Bands: the west band, 66.5% after placement with the window select out of it, gives 3.84 um to the middle band,
# which came to 68.2% (speed_trial_9). The east band keeps its width. The time unit's servo in column 1's upper
# channel took the middle band to 62.7% (speed_trial_13), but its wires to the north band crossed the column, 55
# gcell edges overflowed, and core_clk's tree, rerouted around them, came to 2.60 ns on the global route and left
# the drain_ready class at -0.456 ns (speed_trial_14), so the servo stays in the middle band. With the middle band
# at 72.1% on the routed layout of speed_trial_10, 1.92 um of the west band went to it. With the settings crossing's
# waiting stage the west band was the fuller one again (mend_1), so those 1.92 um return to it.
set floorplan(band_widths) {296.16 345.44 150.24}

