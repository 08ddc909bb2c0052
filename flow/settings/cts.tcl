# Clock tree settings

# Tree: leaf clusters within the kit's fanout limit, skew bound in ns
set cts(cluster_size) 8
set cts(max_skew) 0.25
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_8 sg13g2_buf_16}
# Slew aim at the register clock pins, in ns at the slow corner. Sign-off allows 150 ps at the typical corner,
# which is about 0.6 times the slow corner's slew, and routing adds to it.
set cts(max_slew) 0.14

# Buffers ahead of the axi_clk tree, until its mean arrival is this close to core_clk's, in ns
set cts(delayed_clock) axi_clk
set cts(delay_buffer) sg13g2_buf_4
set cts(delay_tolerance) 0.1

# SRAM clock branch: a root buffer at the port, and one buffer in each channel for the two SRAMs that face it
set cts(sram_clock) core_clk
set cts(sram_pin) A_CLK
set cts(sram_buffer) sg13g2_buf_16

# Repair behind the tree, in ns
set cts(setup_margin) 0.0
set cts(hold_margin) 0.05
