# Scan shift mode for sign-off

# Test controls
# The tester holds both at 1: the clock gates are open through their test pin, the reset synchronizers are bypassed
# and every flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
# The tester drives all three clock ports at 20 MHz in step, so paths between them are timed as synchronous.
set shift_period 50.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Tester timing, 20 ns in and out on every port, against the clock of the logic behind it
source /opt/signoff/sdc.tcl
set tester 20.0
set ports_by_clock [list \
    rx_clk [list {rx_data[*]} {rx_valid[*]} {rx_start[*]} {rx_error[*]} rx_rst_n {scan_in[1]} {scan_in[2]} {scan_in[3]} \
        {scan_in[4]} {scan_in[5]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]}] \
    core_clk [list drain_ready {drain_data[*]} drain_valid drain_first drain_last core_rst_n pps_in {scan_in[6]} \
        {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} \
        {scan_in[15]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} \
        {scan_out[13]} {scan_out[14]} {scan_out[15]}] \
    axi_clk [list {s_axi_*} axi_rst_n {scan_in[0]} {scan_out[0]}]]
foreach {clock names} $ports_by_clock {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $names -filter "direction == input"]
    set outputs [get_ports $names -filter "direction == output"]
    set_input_delay {*}$outside -max $tester $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $tester $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
