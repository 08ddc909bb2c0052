# Placement settings

set place(density) 0.60
set place(seed) 1

# Margins of the electrical repair, percent of each limit
# The kit's slew limit of 2.5 ns leaves long wires on the smallest drivers, which cost up to 2 ns a stage, so the
# repair works to 1 ns.
set place(slew_margin) 60
set place(cap_margin) 30

# Setup slack that the repair aims for, in ns
set place(setup_margin) 0.0
