# Each round extracts, repairs, routes the touched nets again and is undone if it loses.
repair_routed_timing \
  -hold_margin $::hold_margin \
  -setup_margin $::tree_setup_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
