source tools/pnr_place_lowpower.tcl
source flow/spare_flops.tcl
