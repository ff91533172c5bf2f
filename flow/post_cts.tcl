# ==============================================================================
# post_cts.tcl
# Constraints read again with the tree built, then setup and hold repair
# ==============================================================================

# With the tree built, the port budgets count from the clocks' mean arrival
# at the registers (at_mean_arrival gives a reference pin), so the flow's SDC
# is read again before timing is repaired.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
log_cmd estimate_parasitics -placement

repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement

# Timing with the tree, both corners
report_worst_slack -max
report_worst_slack -min
report_tns
