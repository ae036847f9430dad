# ============================================================================
# place_repair.tcl
# Setup repair after placement resizing
# ============================================================================

# Paths are repaired with ideal clocks here, so that the tree's own repair
# starts from a placement that already meets most of its budget.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns

# Repair cells join VDD and VSS by the grid's own rules
global_connect
