# Place and route tool
PNR := laypnr -exit -threads 8 -no_splash
PNR_PLACE_HOOK := tools/pnr_place.tcl
PNR_CTS_HOOK := tools/pnr_cts.tcl
PNR_ROUTE_HOOK := tools/pnr_route.tcl
# Hook of release 2.1's timing views, sourced before the model is written
PNR_VIEWS_HOOK := tools/pnr_views.tcl
