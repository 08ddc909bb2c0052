# Settings of release 1.2 over those of the 1.0 flow

# Mean clock arrival at all registers of each clock after the tree, slow corner, by the placement's estimate, in ns
# Sign-off, which extracts the routed layout, read the 1.2 trees 0.08 ns (axi_clk) and 0.14 ns (rx_clk) earlier
# than this estimate (lp_try3), so each target is 1.1's sign-off figure (1.518 and 2.034 ns) plus that offset. The
# axi_clk delay of the 1.0 flow is left out.
set cts(insertion_targets) {rx_clk 2.174 axi_clk 1.598}
set cts(delay_tolerance) 10.0

# Port budgets from a loaded tree
# The constraints count each port budget from the register nearest the mean clock arrival when they are read, and
# load_design reads them before any parasitics: on the 1.0 layout the register so picked arrived 0.07 ns before the
# mean, which read the drain_ready paths 0.08 ns better than sign-off. Stages after the tree read them again on
# the placement's parasitics.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
}

# buf_4 drives the sink clusters, where eight register clock pins leave its slew well under the limit: with it
# throughout the tree the workload took 78.3 mW against 86.7 (lp_try3 against lp_try2), but the trees came out
# 0.06 to 0.13 ns later. The levels above keep the 1.0 flow's buf_8 and buf_16.
set cts(options) {-sink_clustering_buffer sg13g2_buf_4}

# Sink clusters of seven
# With buf_4 at clusters of eight the core_clk tree came 0.07 ns later than 1.1's at every corner (lp_try4), and
# 0.05 ns earlier with clusters of six (lowpower_4).
set cts(cluster_size) 7

# Parasitics of global routes at sign-off's corners
# Sign-off extracts the slow corner with 12% more capacitance than the nominal rules and the fast corner with 12%
# less, and takes the technology LEF's via resistance, ten times the platform's. On lowpower_5 the flow read the
# filter window path from stream 6's read select at +0.69 ns and sign-off at -0.10 ns: on its long wires the
# weak read multiplexer saw 12% more load at 1.2 ns of slew. Global routes are now priced as sign-off extracts.
foreach {layer resistance capacitance} {Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04 Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
  set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
}
foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $resistance
}
