/sg13g2_dfrbpq_[0-9] \\u_axi\.s_axi_bresp\[0\]/s/\.RESET_B([^)]*)/.RESET_B(core_rst_n)/
