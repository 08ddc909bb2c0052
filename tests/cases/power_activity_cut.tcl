set "::so::activity(axi_clk)" {1.15e+08 0.5}
set "::so::activity(core_clk)" {2.3e+08 0.5}
set "::so::activity(rx_clk)" {2.5e+08 0.5}
set "::so::activity(drain_valid)" {1.7e+07 0.55}
set "::so::activity(drain_data\[0\])" {3.56e+07 0.2
