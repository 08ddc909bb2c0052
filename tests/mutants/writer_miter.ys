# Miter of two ring writers, writer0_gated and writer0_open, which the make file reads from writer_side.sv ahead
# of this script: for mutant 8 the RTL's writer with scan_en at 0 and at 1, for mutant 28 the RTL's writer and the
# mutated one. Its one output rises when any output of the two sides differs; pdr proves that it never does, from a
# start of zeros and under any inputs.
#
# Each side loses its SRAM macro: the macro's data output becomes an input of the side, which the miter shares, and
# the writer's drive of the macro's pins (enable, write, address, data; read enable is enable and not write)
# becomes outputs. Equal pins in every cycle give equal contents and so equal read data, which makes the shared
# input sound. clk2fflogic puts every flop and the gate's latch on one global step, with core_clk a free input.
proc
opt_clean
cd writer0_gated
expose -input w:u_writer.sram_rdata
expose w:u_writer.sram_enable w:u_writer.sram_write w:u_writer.sram_addr w:u_writer.sram_wdata
delete t:RM_IHPSG13_1P_512x64_c2_bm_bist
cd
cd writer0_open
expose -input w:u_writer.sram_rdata
expose w:u_writer.sram_enable w:u_writer.sram_write w:u_writer.sram_addr w:u_writer.sram_wdata
delete t:RM_IHPSG13_1P_512x64_c2_bm_bist
cd
miter -equiv -flatten writer0_gated writer0_open miter
hierarchy -top miter
select -assert-count 1 miter/o:trigger
memory_map
clk2fflogic
opt -purge
setundef -undriven -zero
setundef -init -zero
techmap
opt -purge
abc -g AND
stat
