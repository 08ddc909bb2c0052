# Router options for the ECO's repairs that keep the logic and the clock tree as they are: no cones of logic
# rebuilt, no cell moved along late paths, and none of the last steps that change the clock tree
set ::eco_setup_args {-skip_remap -skip_cell_moves -skip_last_gasp}
set ::eco_hold_args {-skip_cell_moves}
