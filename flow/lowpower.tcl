# Settings of release 1.2 over those of the 1.0 flow

# Mean clock arrival at the registers of each clock after the tree, slow corner, in ns: the 1.0 tree's
# (reports/6_cts_tree.txt of the 1.0 flow), which 1.1 kept. The axi_clk delay of the 1.0 flow is left out.
set cts(insertion_targets) {rx_clk 2.067 axi_clk 1.674}
set cts(delay_tolerance) 10.0
