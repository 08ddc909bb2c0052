# A written SDC read back in a plain timing session, without the sign-off helper

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design harrisite_tap
read_sdc $::env(VIEWS_SDC)
report_checks -path_delay min_max > /dev/null

# The constraints that the timer holds, written out again
write_sdc -no_timestamp $::env(VIEWS_AGAIN)
set stream [open $::env(VIEWS_AGAIN)]
set delays [regexp -all -line {^set_(input|output)_delay } [read $stream]]
close $stream
set helper [expr {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""}]
puts "readback clocks [llength [all_clocks]] delays $delays helper $helper"
