# Release 2.1's settings of the ECO on the routed database

# ECO: the buffers at each clock's port sized to bring its mean arrival at slow nearest to release 2.0's
# (signoff_7), since the trees of equal settings came out up to 110 ps apart from one floorplan to the next. A tree
# more than 30 ps short gets a buffer at its port first: rx_clk came 95 ps early on speed_trial_15.
set eco(insertion_reference) {core_clk 1.807 rx_clk 1.528 axi_clk 1.744}
set eco(insertion_tolerance) 0.030
set eco(insertion_sizes) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ECO: the first stage of each frame-number synchronizer takes frame_gray_q's own net. Hold buffers for the scan
# hop that shares that net put 0.7 to 0.9 ns on the functional branch, and the capture window's late edge came to
# 1.62 to 1.83 ns at slow against the 1.39 ns that keeps a stamp within 9 ns at 115 MHz (the plan, section
# Timestamp offset).
set eco(direct_sinks) {gen_stream*.u_ingress.u_frame_sync.stage1_q*/D}
