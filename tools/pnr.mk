# Place and route tool
PNR := laypnr -exit -threads 8 -no_splash
PNR_PLACE_HOOK := tools/pnr_place.tcl
