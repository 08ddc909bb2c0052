# One inferred gate and one buf_4 behind it on eight flip-flops close by, whose slow parasitics carry four times the
# typical load on the buffer's net

create_clock -name core_clk -period 8.695 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay 0.0 -clock core_clk [get_ports {enable scan_en}]
