# Harrisite-TAP release 2.0, the compact derivative: the block specification's limits on the smaller outline,
# with release 1.2's goals. A configuration of release 2.0 includes this file alone.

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

# Release 1.2's goals, held: workload power (eight streams at line rate, typical corner) and setup margin at slow
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

# The chip's slot, at most 2,460 x 1,540 um, filled by the die: 1.6:1, long side east-west, the supply ring outside
# the core, about 65% utilization of the frozen netlist (2.41 mm2 with its SRAMs, in the core)
[[goal]]
figure = "die_width_um"
max = 2460

[[goal]]
figure = "die_height_um"
max = 1540

[[goal]]
figure = "die_area_um2"
min = 3740000
max = 3790000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
