# ============================================================================
# cts.tcl
# Port budgets after the tree, then setup and hold repair
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. The flow has dropped SDC_FILE by now, so the path comes
# under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair at both corners
repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
