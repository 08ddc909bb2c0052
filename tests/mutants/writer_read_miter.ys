# Miter of two ring writers for mutant 100, writer0_gated (the RTL's) and writer0_open (the mutated one), which the
# make file reads from writer_side.sv with the SRAM model of writer_models.sv (SRAM_READS). The model stays in each
# side with its own output register. Its read word becomes one input that the miter shares, and its address, data
# and write pins and the write that reaches the array become outputs. The enable pin is not compared, since the
# mutant differs there.
#
# core_clk toggles at every step (writer_read_clock.sv), which is what the interface page gives, since the clocks
# keep running during every reset. The proof needs it because the mutant's output register differs from the RTL's
# for as long as the clock stays put, so an induction over steps where it may stop never closes. The other inputs,
# the reset among them, still change at every step. Otherwise as writer_miter.ys.
proc
opt_clean
cd writer0_gated
expose -input w:u_writer.u_sram.u_macro.read_data
expose w:u_writer.u_sram.u_macro.array_write w:u_writer.u_sram.u_macro.A_WEN w:u_writer.u_sram.u_macro.A_ADDR
expose w:u_writer.u_sram.u_macro.A_DIN
cd
cd writer0_open
expose -input w:u_writer.u_sram.u_macro.read_data
expose w:u_writer.u_sram.u_macro.array_write w:u_writer.u_sram.u_macro.A_WEN w:u_writer.u_sram.u_macro.A_ADDR
expose w:u_writer.u_sram.u_macro.A_DIN
cd
miter -equiv -flatten writer0_gated writer0_open miter
select -assert-count 1 miter/o:trigger
read_verilog -sv tests/mutants/writer_read_clock.sv
hierarchy -top writer_read_clock
proc
flatten
select -assert-count 1 writer_read_clock/o:trigger
memory_map
clk2fflogic
opt -purge
setundef -undriven -zero
setundef -init -zero
techmap
opt -purge
abc -g AND
stat
