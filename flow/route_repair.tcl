# ============================================================================
# route_repair.tcl
# Repair on extracted parasitics ahead of fill
# ============================================================================

# Repair at global route sees the long nets at about half their routed
# capacitance, so slew and setup are repaired again here on the extracted
# database, and only the touched nets are rerouted.
source [file join [file dirname [info script]] routed_repair.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction
rr_extract $::env(RESULTS_DIR)/5_2_route.spef
rr_report routed

# Repair
rr_record
rr_estimate_from_here

# The nets that repair makes have no extracted parasitics and get a wire
# load from their half-perimeter (rr_load_new_nets), and design repair runs
# again on them, at most three times. The flow's wire bound is left out
# here: it was set for the placement estimates, and on run 12 it buffered
# long nets on setup-critical paths of the extracted design and cost 0.29 ns
# of setup.
set loaded 0
for {set pass 0} {$pass < 4} {incr pass} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set before $loaded
  set loaded [rr_load_new_nets]
  if {$loaded == $before} {
    break
  }
}
rr_report design
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
rr_load_new_nets
repair_timing -hold  -hold_margin  $::env(ROUTED_HOLD_MARGIN)
rr_report repaired_estimate
rr_clear_wire_loads
global_connect

# Legalization and routing of the touched cells and nets
rr_legalize
write_db $::env(RESULTS_DIR)/5_3_repaired.odb
source $::env(FASTROUTE_TCL)
rr_reroute $::env(REPORTS_DIR)/5_3_repair_drc.rpt
rr_unlock

# Extraction again
rr_extract $::env(RESULTS_DIR)/5_3_repair.spef
rr_report repaired
