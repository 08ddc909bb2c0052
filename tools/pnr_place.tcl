# Failing paths by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -slack_max 0.2 -file $::env(REPORTS_DIR)/5_place_failing.tsv
