source tools/pnr_place.tcl
source flow/lowpower_place.tcl
