# ============================================================================
# global_route_pre.tcl
# Hook before global route: design repair and the setup margin of repair
# ============================================================================

source [file join [file dirname [info script]] repair_design.tcl]

# Repair after global route keeps the margins of run 08, whose repair there
# took four minutes: GRT_SETUP_SLACK_MARGIN of setup and
# GRT_HOLD_SLACK_MARGIN of hold, less than the tree's. On run 10 hold repair
# at global route slowed from a fraction of a second to about a minute an
# iteration at its 700th endpoint, with setup and hold margins of 0.20 and
# 0.10 ns and again with 0.05 and 0.10 ns.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(GRT_HOLD_SLACK_MARGIN)

# The flow's repair after global route is followed by the removal of
# rebuffer chains, as after the tree.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
}
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_stock {*}$args
  remove_rebuffer_chains 3
}
