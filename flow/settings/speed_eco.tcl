# Release 2.1's settings of the ECO on the routed database

# ECO: the buffers at each clock's port sized to bring its mean arrival at slow nearest to release 2.0's
# (signoff_7), since the trees of equal settings came out up to 110 ps apart from one floorplan to the next. A tree
# more than 30 ps short gets a buffer at its root first: rx_clk came 95 ps early on speed_trial_15. A single
# buffer at a port may come out: core_clk's came 55 ps late at its best size (speed_1), 24 ps early without it
# (speed_insertion_1).
set eco(insertion_reference) {core_clk 1.807 rx_clk 1.528 axi_clk 1.744}
set eco(insertion_tolerance) 0.030
set eco(insertion_sizes) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A buffer added at a tree's root may be legalized at most this far from it (um, x plus y): 50 um of clock wire
# add a few ps against the 30 ps tolerance, where speed_1's buffer, about 530 um off and wired there and back, put
# about 190 ps on rx_clk beyond its own delay
set eco(insertion_max_move) 50.0

# ECO: the first stage of each frame-number synchronizer takes frame_gray_q's own net. Hold buffers for the scan
# hop that shares that net put 0.7 to 0.9 ns on the functional branch, and the capture window's late edge came to
# 1.62 to 1.83 ns at slow against the 1.39 ns that keeps a stamp within 9 ns at 115 MHz (the plan, section
# Timestamp offset).
set eco(direct_sinks) {gen_stream*.u_ingress.u_frame_sync.stage1_q*/D}

# ECO: hold slack to keep in scan shift at the fast corner, in ns, as in func (eco(hold_margin)). With the port
# buffers of stage 1 the direct first stages of the frame-number synchronizers came to -0.001 ns in shift at fast
# (speed_insertion_1).
set eco(shift_hold_margin) 0.05
