# Constraints of one mode as the final layout gives them, with the port budgets as numbers

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/harrisite_tap_$corner.spef
}

# The mode file counts each port budget from the built tree's mean arrival, which the written file keeps as a
# reference pin
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 6 $::env(HANDOFF_SDC)
