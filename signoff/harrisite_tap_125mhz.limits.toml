# Harrisite-TAP release 2.1, the 125 MHz speed grade: the block specification's limits at core_clk 125 MHz and
# axi_clk 62.5 MHz on release 2.0's slot, with release 2.0's goals and a workload power for the faster clock.
# The chip's routes to the block keep their delay, so the port budgets stay those of 115 MHz in nanoseconds.
# A configuration of release 2.1 at 125 MHz includes this file alone.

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
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# West edge: receive streams, 40% of rx_clk (3.2 ns)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# East edge: drain port, 5.65 ns outside the block (65% of 115 MHz's period)
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# North edge: AXI4-Lite, 7.8 ns outside the block (45% of 57.5 MHz's period)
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

# Workload power at 125 MHz (eight streams at line rate, typical corner), and release 1.2's setup margin at slow
[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

# Release 2.0's slot, at most 2,460 x 1,540 um, filled by the die: 1.6:1, long side east-west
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
