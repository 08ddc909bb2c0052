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

# Each factor applies to the extraction as it came, not to the last corner's: read as a step from the last
# corner, the fast corner came out at 0.786 of nominal where sign-off takes 0.88
foreach {corner factor} $::env(HANDOFF_RC_SCALE) {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_DIR)/harrisite_tap_$corner.spef
}
