# Harrisite-TAP limits from the block specification

kind = "block"
kit = "ihp-sg13g2"

# Planned synthesized cells; the size check allows 1.5 times this
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.52]

# Scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# West edge: receive streams, 40% of rx_clk
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# East edge: drain port, 65% of core_clk
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# North edge: AXI4-Lite, 45% of axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# Tester timing in shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Eight streams at line rate, 64- to 1518-byte frames, drain always ready
[[goal]]
figure = "bench_frames_lost"
max = 0

[[goal]]
figure = "bench_line_rate_gbps"
min = 4.4

# Outline fixed at RTL freeze: 53% utilization of the frozen netlist, 1.6:1, long side east-west
[[goal]]
figure = "die_area_um2"
min = 4575000
max = 4622000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
