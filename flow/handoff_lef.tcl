# Abstract of the block for the chip's placement and routing

# Each layer that the block draws on, Metal1 to TopMetal1, is blocked over the whole outline, and TopMetal2 stays
# free for the chip. The supply straps stand on TopMetal1 as pins.
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
