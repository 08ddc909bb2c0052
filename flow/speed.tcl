# Release 2.1 over release 2.0's flow: 2.0's settings, then 2.1's own

uplevel #0 {
  source flow/compact.tcl
  source flow/settings/speed.tcl
  source flow/settings/speed_eco.tcl
}
