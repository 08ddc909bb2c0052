# Timing model of the block in one mode at one corner

# One corner a session, as sign-off times them, so that no other corner's library or parasitics reach the model.
# Its SDC has no driving cell: the written lines name the slow library's buffer, and the chip's own drivers set
# the input slew on the model's tables.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
# A release's hook of the views (HANDOFF_LIBERTY_HOOK), where it names one
if {[info exists ::env(HANDOFF_LIBERTY_HOOK)] && $::env(HANDOFF_LIBERTY_HOOK) ne ""} {
  source $::env(HANDOFF_LIBERTY_HOOK)
}
write_timing_model -library_name harrisite_tap_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER) -cell_name harrisite_tap $::env(HANDOFF_LIB)
