# Routing settings

# Global route: capacity kept back on each layer, as a share of its tracks
set route(adjustments) {Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05}
set route(congestion_iterations) 100

# Repair on global routes, in ns: sign-off's extraction reads long nets slower than the estimate from global routes
set route(setup_margin) 0.4
set route(hold_margin) 0.05

# Constraints of the scan shift mode, whose crossings have hold checks, and the hold margin there
set route(shift_sdc) constraints/shift.sdc
set route(shift_hold_margin) 0.12

# Antenna repair
set route(diode) sg13g2_antennanp
set route(antenna_margin) 10

# Detailed route: wall time in seconds after which routing stops with its markers left, and the same for the
# route after antenna repair
set route(time_limit) 3900
set route(repair_time_limit) 600
