# Release 2.0's settings over those of releases 1.2 and 1.0, by stage

# Outline: the chip's slot of 2,460 x 1,540 um, with the core on whole rows and sites
set floorplan(die) {0 0 2460.00 1540.00}
set floorplan(core) {9.60 7.56 2450.40 1530.90}
set floorplan(utilization) 0.64

# North band and bands beside the columns
# The north band holds the register unit, the AXI slave, the resets and the clock roots, 164,000 um2 of cells in
# 1.2's final layout, so 100 um leaves it at 67%. The west and middle bands are sized for about 70% of 1.2's final
# cell area in each (301,700 and 342,900 um2). The east band gets the rest, 150 um: sized by its cells alone
# (102,300 um2) it would be 108 um, and the drain's north-south wires then overflowed it on Metal2 and Metal4
# (compact_trial_1).
set floorplan(north_height) 100
set floorplan(band_widths) {300.00 341.60 150.24}
set floorplan(band_minimum) 100

# Drain pins over 400 um at mid-height, where 1.x kept them within 200 um
# The drain's wires from column 1's upper channel turned down the east band to pins below 869 um, and crowded
# Metal2 and Metal4 at the straps' vias between 878 and 914 um (compact_trial_5). The span now reaches the
# channel's lower edge.
set floorplan(drain_span) 400

# Pairs of SRAMs 10 um apart at their plain edges, where 1.x left their two halos: the channels gain 15 um each.
# With 40 um between the pairs, the west mouth of column 1's lower channel, which the middle band's nets use
# beside its own, overflowed by a track or two on 41 gcells (compact_trial_2).
set floorplan(pair_gap) 10

# Placed density limit of every band and channel
set floorplan(band_density) 0.72
set floorplan(channel_density) 0.72

# Supply vias out of the channel mouths: the mouth's soft blockage, its halo and this margin into the channel
# In column 1's lower channel the strap at x 1503.8 left the first gcell of the west mouth 4 tracks short, and 25
# gcells there overflowed by a track or two (compact_trial_3). Moving the straps did not help, since the rows and
# their vias run through the halo beside the channel too (compact_trial_4). A margin of 20 um also takes the vias
# of the strap 5.9 um past a 10 um margin, where three gcells still overflowed (compact_trial_5).
set pdn(mouth_margin) 20
set pdn(mouth_vias) {^via[1-5]_[2-6]_2200_440_}

# Placement: the bands and channels average 65%, so the placer's target density is the limit itself
set place(density) 0.72

# Clock tree: axi_clk brought to core_clk's mean arrival, with which it is timed as synchronous; rx_clk's tree is
# left as built, since the chip balances to 2.0's own delays
set cts(insertion_targets) {axi_clk 1.90}

# Root and trunks: a rule that keeps two free tracks beside each wire, so that a later metal change can't run
# on the next track
set clock_rules(name) clock_trunk
set clock_rules(spacing) *4
set clock_rules(width) *1

# Spare groups: release 1.2's six logic cells and a scan flip-flop, over every band and channel
set spares(flop_cell) sg13g2_sdfrbp_1
set spares(flop_domains) {rx_clk core_clk}
set spares(flop_resets) {rx_clk u_rx_reset core_clk u_core_reset}

# The groups are counted from the placed instances, about 9% fewer than the final ones after the tree and its repairs
set spares(share) 0.0055
set spares(fanout) 8
set spares(net_buffer) sg13g2_buf_2
