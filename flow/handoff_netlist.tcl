# Netlists of the final layout, for timing and with supply ports for the chip's LVS

source flow/settings/finish.tcl

read_db $::env(HANDOFF_ODB)
write_verilog -remove_cells $finish(fill_cells) $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $finish(fill_cells) $::env(HANDOFF_PG_NETLIST)
