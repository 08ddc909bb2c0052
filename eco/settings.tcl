# Settings of the timing ECO on the routed 1.0 database (release 1.1)

# Setup slack to aim for at the slow corner, in ns, in the router's timing on sign-off's own parasitics of the 1.0
# layout (the before-run's). The goal is +0.10 ns in sign-off on the kit's library. The aim lies above it: the
# router reads the drain_ready port paths about 0.08 ns better than sign-off, since its copy of the port budgets'
# procedure picks another reference register, and the nets of new and resized cells are only estimated.
set eco(setup_margin) 0.30

# Hold buffers on late paths: taken out while the worst late path at slow is under this slack, in ns, where the
# fast corner keeps at least the second figure of hold slack through the buffer without it, and at most the third
# figure of buffers in all
set eco(unbuffer) {0.30 0.15 40}

# Further options of setup repair (OpenROAD's own): it takes out no buffer of its own accord
set eco(setup_options) {-skip_buffer_removal}

# Hold slack to keep at the fast corner, in ns, as the flow kept it in func
set eco(hold_margin) 0.05

# New cells take this prefix, so that the frozen check can name them
set eco(prefix) eco_

# Detailed route: wall time in seconds for the routes of the touched nets, and for those after antenna repair
set eco(route_time_limit) 1200
set eco(repair_time_limit) 600
