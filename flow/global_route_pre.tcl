# ============================================================================
# global_route_pre.tcl
# Hook before global route: design repair and the setup margin of repair
# ============================================================================

source [file join [file dirname [info script]] repair_design.tcl]

# Repair after global route keeps GRT_SETUP_SLACK_MARGIN of setup, less than
# the tree's SETUP_SLACK_MARGIN. On run 10, with 0.20 ns here, hold repair
# slowed from a fraction of a second to about a minute an iteration at its
# 700th endpoint, while setup stood at +0.063 ns in the estimate, which the
# repair after the tree had not lifted to the margin either.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
