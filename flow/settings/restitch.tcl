# Scan restitch settings, read after the clock tree

# Cells that a clock passes through between a clock gate and a register: the tree's buffers and inverters
set restitch(tree_cells) {^sg13g2_(buf|inv)_[0-9]+$}

# Buffers that the flow puts at the scan ports, which keep their place at the port
set restitch(port_buffers) {^sg13g2_buf_[0-9]+$}

# Group of the registers that no clock gate drives
set restitch(ungated) ungated

# Strips of the serpentines, in microns: of the registers within a group, and of the groups by their centres
set restitch(strip_height) 60
set restitch(group_strip_height) 120

# A hop whose capturing register gets its clock this much later than the launching one, in ns at the fast corner,
# is reported as late. Such a hop needs hold buffers, since a shift hop has only its clock-to-output delay.
set restitch(late_capture) 0.05
