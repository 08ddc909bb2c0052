# Parasitics of the final layout at each corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# One extraction, scaled to each corner
# The layout comes in as DEF, so the via resistances are the technology LEF's, as in sign-off. The router's
# database holds the platform's values for Via1 to TopVia2, a tenth of those. As sign-off does, the slow corner
# takes the nominal rules with 12% more capacitance and the fast corner 12% less, both with nominal resistance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

set applied 1.0
foreach {corner factor} $::env(HANDOFF_RC_SCALE) {
  set step [expr {$factor / $applied}]
  adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
  set applied $factor
  write_spef $::env(HANDOFF_DIR)/harrisite_tap_$corner.spef
}
