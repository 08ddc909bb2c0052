# Functional timing of harrisite_tap, shared by the flow and the func mode

# Clocks
# The 125 MHz grade's constraints set its core period and uncertainties before they source this file.
if {![info exists core_period]} { set core_period 8.695 }
if {![info exists core_uncertainty]} { set core_uncertainty 0.26 }
if {![info exists axi_uncertainty]} { set axi_uncertainty 0.52 }
set rx_period 8.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# The chip divides core_clk by two in a flip-flop, so axi_clk rises with every other core_clk edge and its paths to
# and from core_clk are timed as synchronous, one core_clk period apart.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks rx_clk]
set_clock_uncertainty -setup $axi_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk axi_clk}]

# Skew between the core_clk and axi_clk ports
# The chip's divider brings axi_clk to its port up to 0.34 ns after core_clk. Paths between the two clocks carry
# 0.4 ns either way on top of the capturing clock's uncertainty, for setup and hold, which is the skew limit of
# the integration notes. A source latency on axi_clk would say the same, but on a generated clock it takes the
# place of the measured latency, so the skew goes into the uncertainty instead.
set port_skew 0.4
set_clock_uncertainty -setup [expr {$axi_uncertainty + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$core_uncertainty + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]
set axi_outside [at_mean_arrival axi_clk]

# Receive streams, west edge
set rx_inputs [get_ports {rx_data[*] rx_valid[*] rx_start[*] rx_error[*]}]
set_input_delay {*}$rx_outside -max 3.2 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# Drain port, east edge
set drain_inputs [get_ports drain_ready]
set drain_outputs [get_ports {drain_data[*] drain_valid drain_first drain_last}]
set_input_delay {*}$core_outside -max 5.65 $drain_inputs
set_input_delay {*}$core_outside -min 0.0 $drain_inputs
set_output_delay {*}$core_outside -max 5.65 $drain_outputs
set_output_delay {*}$core_outside -min 0.0 $drain_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 7.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports, each against the clock of its chain
# Outside shift they keep the tester's 40% of the period that the shift mode gives them.
set chains [list axi_clk [expr {2 * $core_period}] {0} rx_clk $rx_period {1 2 3 4 5} core_clk $core_period {6 7 8 9 10 11 12 13 14 15}]
foreach {clock period numbers} $chains {
    set outside [at_mean_arrival $clock]
    set chain_inputs [get_ports [lmap k $numbers { string cat "scan_in\[" $k "\]" }]]
    set chain_outputs [get_ports [lmap k $numbers { string cat "scan_out\[" $k "\]" }]]
    set_input_delay {*}$outside -max [expr {0.4 * $period}] $chain_inputs
    set_input_delay {*}$outside -min 0.0 $chain_inputs
    set_output_delay {*}$outside -max [expr {0.4 * $period}] $chain_outputs
    set_output_delay {*}$outside -min 0.0 $chain_outputs
}

# Asynchronous inputs
# 1PPS has no relation to any clock and enters a two-flop synchronizer in the time unit. Its wire is bounded at
# 2 ns, so that it adds little to the synchronizer latency that the time unit takes off each event.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports pps_in]
set_false_path -hold -from [get_ports pps_in]

# The resets are asserted asynchronously and released through the reset synchronizers, so only a bound of one rx
# period is kept on their wires.
set reset_ports [get_ports {core_rst_n rx_rst_n axi_rst_n}]
if {![info exists reset_bridge_bound] || $reset_bridge_bound} {
    set_max_delay $rx_period -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports
} else {
    set_input_delay 0.0 -clock core_clk $reset_ports
}

# Crossings between rx_clk and core_clk
# Each path below ends at a synchronizer's first stage or at data that a synchronized signal qualifies, so setup
# is bounded at one rx_clk period without clock latency and hold is not checked. The bound keeps the bits of a
# Gray count within one cycle of each other, and it keeps held or stored data ahead of its two-stage request.
#
# Synthesis keeps each unit as a module and parts the levels of a name with a slash, while the flat netlists of
# the flow and sign-off join them with dots.
if {![info exists path_separator]} { set path_separator . }
set s $path_separator

# FIFO write pointer (Gray), into core_clk
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_fifo${s}write_gray_q*] -to [get_cells *${s}u_fifo${s}u_write_sync${s}stage1_q*]
set_false_path -hold -from [get_cells *${s}u_fifo${s}write_gray_q*] -to [get_cells *${s}u_fifo${s}u_write_sync${s}stage1_q*]

# FIFO read pointer (Gray), into rx_clk
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_fifo${s}read_gray_q*] -to [get_cells *${s}u_fifo${s}u_read_sync${s}stage1_q*]
set_false_path -hold -from [get_cells *${s}u_fifo${s}read_gray_q*] -to [get_cells *${s}u_fifo${s}u_read_sync${s}stage1_q*]

# FIFO entries, read on core_clk once the synchronized write pointer shows them
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_fifo${s}entry_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *${s}u_fifo${s}entry_q*] -to [get_clocks core_clk]

# Frame number (Gray), into core_clk
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *u_ingress${s}frame_gray_q*] -to [get_cells *u_ingress${s}u_frame_sync${s}stage1_q*]
set_false_path -hold -from [get_cells *u_ingress${s}frame_gray_q*] -to [get_cells *u_ingress${s}u_frame_sync${s}stage1_q*]

# Settings request toggle, into rx_clk
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_settings${s}request_q*] -to [get_cells *${s}u_settings${s}u_request_sync${s}stage1_q*]
set_false_path -hold -from [get_cells *${s}u_settings${s}request_q*] -to [get_cells *${s}u_settings${s}u_request_sync${s}stage1_q*]

# Settings held copy, loaded on rx_clk once the request has passed its synchronizer. Release 2.1 takes it into a
# waiting stage (settings_waiting 1), the releases before it straight into the stream's copy.
if {[info exists settings_waiting] && $settings_waiting} {
    set held_copy [get_cells *${s}u_settings${s}staged_*]
} else {
    set held_copy [get_cells *${s}u_settings${s}copy_*]
}
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_settings${s}held_*] -to $held_copy
set_false_path -hold -from [get_cells *${s}u_settings${s}held_*] -to $held_copy

# Settings acknowledge toggle, into core_clk
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_settings${s}acknowledge_q*] -to [get_cells *${s}u_settings${s}u_acknowledge_sync${s}stage1_q*]
set_false_path -hold -from [get_cells *${s}u_settings${s}acknowledge_q*] -to [get_cells *${s}u_settings${s}u_acknowledge_sync${s}stage1_q*]

# Settings waiting flag, into core_clk
if {[info exists settings_waiting] && $settings_waiting} {
    set_max_delay $rx_period -ignore_clock_latency -from [get_cells *${s}u_settings${s}waiting_q*] -to [get_cells *${s}u_settings${s}u_waiting_sync${s}stage1_q*]
    set_false_path -hold -from [get_cells *${s}u_settings${s}waiting_q*] -to [get_cells *${s}u_settings${s}u_waiting_sync${s}stage1_q*]
}

# Bridged core reset, the asynchronous clear of each ingress's rx-side reset synchronizer
# The synthesis of release 1.2 leaves this bound and that of the reset ports out (reset_bridge_bound 0): its clock
# gating takes a reset whose source lies under an exception as untimed, and then gates none of the registers that
# this reset clears.
if {![info exists reset_bridge_bound] || $reset_bridge_bound} {
    set_max_delay $rx_period -ignore_clock_latency -from [get_cells u_core_reset${s}stage2_q*] -to [get_cells *u_ingress${s}u_core_reset_bridge${s}stage*]
    set_false_path -hold -from [get_cells u_core_reset${s}stage2_q*] -to [get_cells *u_ingress${s}u_core_reset_bridge${s}stage*]
}

# Bridged rx reset, the running flag of each ingress into its core-side synchronizer
set_max_delay $rx_period -ignore_clock_latency -from [get_cells *u_ingress${s}rx_running_q*] -to [get_cells *u_ingress${s}u_rx_reset_bridge${s}stage1_q*]
set_false_path -hold -from [get_cells *u_ingress${s}rx_running_q*] -to [get_cells *u_ingress${s}u_rx_reset_bridge${s}stage1_q*]
