# Miter of two register units, regs_gold and regs_mut, which the make file reads ahead of this script: the RTL's
# tap_regs and a mutated one. Its one output rises when any output of the two differs; pdr proves that it never
# does, from a start of zeros and under any inputs.
#
# The unit has one clock, core_clk, and each step of the model is one of its rising edges. async2sync samples the
# asynchronous reset at those edges, so every reset in the model holds over at least one edge of core_clk, as the
# interface page gives under Resets (the clocks keep running, and a reset is held for at least 200 ns). A reset that
# begins and ends between two edges is outside the model.
proc
opt_clean
miter -equiv -flatten regs_gold regs_mut miter
hierarchy -top miter
select -assert-count 1 miter/o:trigger
memory_map
async2sync
opt -purge
setundef -undriven -zero
setundef -init -zero
dffunmap
techmap
opt -purge -nosdff -nodffe
abc -g AND
opt_clean
stat
