# The filter latency model of filter_latency.sv, read by the make file ahead of this script, made ready for pdr on
# its one output. The filter has one clock, and each step of the model is one of its edges, with the reset sampled
# there, as for the register unit.
proc
opt_clean
hierarchy -top filter_latency
flatten
select -assert-count 1 filter_latency/o:late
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
