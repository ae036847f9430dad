# ============================================================================
# place_repair.tcl
# Setup repair after placement resizing
# ============================================================================

# Paths are repaired with ideal clocks here, so that the tree's own repair
# starts from a placement that already meets most of its budget.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Rebuffer chains are taken out here too, and the paths repaired once more
# without them. On run 33 repair strung 30 buffers (2.9 ns) between the
# store's source registers and a station segment register, and the tree
# step started from -2.35 ns.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains 3] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp
  remove_rebuffer_chains 3
}
report_worst_slack -max
report_tns

# Repair cells join VDD and VSS by the grid's own rules
global_connect
