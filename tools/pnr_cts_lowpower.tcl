source tools/pnr_cts.tcl
source flow/lowpower_cts.tcl

# Banks whose registers lie far apart, such as the register bank's settings of all eight streams, get a copy of
# their gate at each group of registers
lappend cts(options) -clone_clock_gates
