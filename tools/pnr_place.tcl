# Registers within 1 ns of failing setup, with the share of logic, wire and skew in each path
report_failing_paths -format tsv -slack_max 1.0 -file $::env(REPORTS_DIR)/5_place_failing.tsv
