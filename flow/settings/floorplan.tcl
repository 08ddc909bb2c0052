# Floorplan settings, read by the floorplan stage and by the floorplan check

# Outline, fixed at the RTL freeze from the frozen netlist (the plan's Size section derives it)
set floorplan(die) {0 0 2716.80 1701.00}
set floorplan(core) {9.60 7.56 2707.20 1693.44}
set floorplan(utilization) 0.53

# SRAM columns, streams from the top down
set floorplan(macro_cell) RM_IHPSG13_1P_512x64_c2_bm_bist
set floorplan(macro_pattern) {*u_writer*u_sram*u_macro}
set floorplan(columns) {{0 1 2 3} {4 5 6 7}}
set floorplan(orientations) {R0 MX R0 MX}
set floorplan(halo) 20
set floorplan(mouth) 30

# Bands: north across the top, the rest between and beside the columns
set floorplan(north_height) 180
set floorplan(band_names) {west middle east}
set floorplan(band_nominal) {350 350 200}
set floorplan(band_minimum) 150
set floorplan(band_widths) {411.36 442.08 195.20}
set floorplan(band_density) 0.65

# Units that size each band, as instance name patterns
set floorplan(band_units,west) {gen_stream*[0123]*u_ingress[./]* u_filter[./]*}
set floorplan(band_units,middle) {gen_stream*[4567]*u_ingress[./]* u_time[./]*}
set floorplan(band_units,east) {u_drain[./]*}

# Fences, by instance name (regular expressions), taken in this order: each cell stays in the first fence whose
# pattern it matches. A fence is a band, or the part of one beside the upper pair (west_upper), between the pairs
# (west_middle) or beside the lower pair (west_lower). Logic that the patterns leave out joins the fence that takes
# most of its loads, and the rest (the writers and what lies between units) stays free for the channels.
#
# In the drain, the gather of streams 0 to 3 stands in the middle band, where both channels of the first column
# open, since those channels reach each other only through a band: the SRAMs block Metal1 to Metal4. The first
# arbitration stage of streams 0 to 3 stays free, so that it lies along its path from the writers of its channel
# to the second stage in the east band.
set floorplan(fence_order) {middle east west north}
set floorplan(fence,middle) {
  {^gen_stream\W+[4-7]\W+u_ingress[./]}
  {^u_time[./]}
  {^u_drain[./]column_[a-z]+\W+0\W}
}
set floorplan(fence,east) {{^u_drain[./](?!pair_[a-z]+\W+[01]\W)[a-z]}}
set floorplan(fence,west) {{^gen_stream\W+[0-3]\W+u_ingress[./]} {^u_filter[./]}}
set floorplan(fence,north) {{^u_axi[./]} {^u_regs[./]}}
set floorplan(fence_passes) 40

# Pictures: the units above and these in colour, microns per pixel
set floorplan(band_units,writers) {gen_stream*u_writer[./]*}
set floorplan(band_units,north) {u_axi[./]* u_regs[./]* u_*_reset[./]*}
set floorplan(picture_resolution) 2.0

# Pins: layers, and the streams that enter at each channel
set floorplan(pin_layer_horizontal) Metal3
set floorplan(pin_layer_vertical) Metal2
set floorplan(channel_streams) {{0 1 4 5} {2 3 6 7}}
set floorplan(drain_span) 200
set floorplan(north_ports) {s_axi_* pps_in core_clk axi_clk core_rst_n axi_rst_n}
set floorplan(south_ports) {test_mode scan_en scan_in* scan_out*}
set floorplan(west_ports) {rx_*}
set floorplan(east_ports) {drain_*}

# Routing layers
set floorplan(signal_layers) {Metal2 Metal5}
set floorplan(supply_layers) {Metal1 Metal5 TopMetal1}
set floorplan(chip_layers) {TopMetal2}
