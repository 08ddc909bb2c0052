# Repair on extracted wires, with routing again after each round
# Sign-off extracts the slow corner with maximum RC, which reads long nets about 0.6 ns slower than the router's
# nominal rules on the worst path, so setup is repaired to a margin.
repair_routed_timing -setup_margin 0.4 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
  -route_args [list -droute_time_limit 1200]
