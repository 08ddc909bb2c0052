# One inferred gate that drives twelve flip-flops across the die, with no buffer tree behind it

create_clock -name core_clk -period 8.695 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay 0.0 -clock core_clk [get_ports {enable scan_en}]
