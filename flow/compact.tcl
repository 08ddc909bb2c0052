# Release 2.0 over release 1.2's flow: 1.2's settings, the spare settings, then 2.0's own

uplevel #0 {
  source flow/lowpower.tcl
  source flow/settings/spares.tcl
  source flow/settings/compact.tcl
}
