source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

load_design $::env(RESULTS_DIR)/2_scan_swap.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and Metal5 both run east-west, so each rail meets TopMetal1 through a stacked via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
  -offset $pdn(strap_offset) -spacing [expr {$pdn(strap_pitch) / 2.0 - $pdn(strap_width)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The supply pins are Metal4 stripes. VDDARRAY! lies above the pin band, so the
# Metal5 straps cover the whole macro and not only the band.
define_pdn_grid -name sram -macro -cells $floorplan(macro_cell) -voltage_domains CORE -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(macro_strap_width) -pitch $pdn(macro_strap_pitch) \
  -offset $pdn(macro_strap_offset) -spacing [expr {$pdn(macro_strap_pitch) / 2.0 - $pdn(macro_strap_width)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

save_stage 3_pdn
