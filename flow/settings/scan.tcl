# Scan settings

# Flip-flops and their scan twins
set scan(twins) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(enable) scan_en

# Chains of each clock, numbered from 0 in this order
set scan(chains) {axi_clk 1 rx_clk 5 core_clk 10}
set scan(input) scan_in
set scan(output) scan_out

# Clock cells that a chain's clock passes through on its way to a register
set scan(clock_gates) {sg13g2_slgcp_1 sg13g2_lgcp_1}

# First synchronizer stages, which must not end a chain
set scan(first_stages) {*stage1_q*}

# Rows of flip-flops that one pass of a chain takes, in microns
set scan(strip_height) 30

# Scan enable tree: loads per buffer, and the buffer of each level from the leaves up
set scan(tree_fanout) 8
set scan(tree_cells) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
