# Spare cell settings, for metal-only changes after the layout

# Share of the placed instances that the spares take, tie cells included
set spares(share) 0.005

# Cells of one group, whose inputs are tied low through the group's tie cells
set spares(group_cells) {sg13g2_inv_4 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2}
set spares(tie_cell) sg13g2_tielo

# Inputs on one tie cell: the library's default fanout limit
set spares(tie_fanout) 8

# Classes of the approved list that a spare may take
# No flip-flops: the tree builder stops at a register that repairs may not touch, and a flip-flop left without a
# clock is a fault of the clock tree checks.
set spares(approved_list) build/cells/approved.txt
set spares(classes) {logic buffer inverter}
