# Power grid settings

# Metal1 rails under the rows
set pdn(rail_width) 0.44

# TopMetal1 straps, which are the block's supply pins
set pdn(strap_width) 2.20
set pdn(strap_pitch) 75.60
set pdn(strap_offset) 20.00

# Metal5 straps across each SRAM
set pdn(macro_strap_width) 1.80
set pdn(macro_strap_pitch) 19.20
set pdn(macro_strap_offset) 4.00
