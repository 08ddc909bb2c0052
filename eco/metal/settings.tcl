# Settings of release 1.3's metal-only change

# Layers of the new wiring: Metal5, TopMetal1 and their vias keep 1.2's masks
set metal(route_layers) Metal2-Metal4
# Ways into pins, which may take Metal1 where wires of other nets cover a pin from above
set metal(access_layers) Metal1-Metal4

# Layers on which a branch may meet the wires of the net that it joins
set metal(tap_layers) {Metal2 Metal3 Metal4}

# Detailed routing passes in the held session
set metal(route_iterations) 64

# Antenna ratios kept below the limit, in percent
set metal(antenna_margin) 20

# Slack that every new path must reach at slow on the global routes, in ns
set metal(setup_goal) 0.10
