# Port budget still computed by the sign-off helper, which the chip does not have
# expect FAIL case: the SDC runs 'source'
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 5.65 [get_ports drain_ready]
