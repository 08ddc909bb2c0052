# Harrisite-TAP low-power drop-in, release 1.2: the goals that it adds to the block's limits.
# Its configuration includes this file and harrisite_tap.limits.toml.

kind = "block"
kit = "ihp-sg13g2"

# Workload power (eight streams at line rate, typical corner), about 20% below release 1.1's 105.6 mW
[[goal]]
figure = "power_mw"
max = 85.0

# Release 1.1's setup margin on the kit's library, held in every mode at slow
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10
