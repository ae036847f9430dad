# ============================================================================
# mtf_core_eco.tcl
# Hold and slew ECO on the routed base
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/routed_repair.tcl

# ----------------------------------------------------------------------------
# Base database and ECO constraints
# ----------------------------------------------------------------------------

log_cmd read_db $::env(BASE_DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the base
# Sign-off's own extraction of the base is read when it is newer than the
# base, one file a corner, so that the repair sees the figures that sign-off
# judged. Otherwise the base is extracted here.
set signoff_spefs {}
set base_time [file mtime $::env(BASE_DATABASE)]
if {[info exists ::env(BASE_PARASITICS)] && [file isdirectory $::env(BASE_PARASITICS)]} {
  foreach corner [rr_corners] {
    set spef [lindex [glob -nocomplain $::env(BASE_PARASITICS)/${corner}_*.spef] 0]
    if {$spef eq "" || [file mtime $spef] < $base_time} {
      set signoff_spefs {}
      break
    }
    lappend signoff_spefs $corner $spef
  }
}
if {$signoff_spefs ne {}} {
  foreach {corner spef} $signoff_spefs {
    log_cmd read_spef -corner $corner $spef
  }
} else {
  rr_extract $::env(RESULTS_DIR)/6_0_base.spef
}
rr_report base

# ----------------------------------------------------------------------------
# Frozen clock tree
# ----------------------------------------------------------------------------

# The tree's nets and the buffers between them are marked dont_touch, so
# that repair neither resizes nor rebuffers them. Clock gates and registers
# are left free, because a dont_touch load stops buffering on its data pins,
# and every sequential cell is kept out of use instead, so that none is
# resized.
proc clocked_only {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
      return 0
    }
  }
  return 1
}

set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  lappend frozen $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [clocked_only $inst]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
}
set sequential {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use $sequential
utl::info FLW 920 "[llength $frozen] clock nets and clock cells held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Plain fillers only are taken out. Decap cells stay where the router saw
# them, because decap placed after routing breaks Metal1 spacing.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 921 "$fillers fillers removed"

source $::env(FASTROUTE_TCL)
rr_record
rr_estimate_from_here

# Every net is routed again, which moves the nets that the ECO leaves as
# well as the new ones. With changed and new nets estimated from their
# placement (rr_load_new_nets), the largest transition after the reroute
# has stood 0.19 to 0.24 ns above the repair's target (runs 20 and 25,
# target 0.48 ns). Design repair keeps 35% of the 0.8 ns limit in hand
# (0.52 ns), which leaves 0.28 ns for the reroute, and 20% of the load; a
# margin of 40% inserted 5,222 buffers on run 38's base and took the ECO
# revision over the 52% +/- 1 utilization target. The weakest buffer is
# kept out of use, since one sg13g2_buf_1 drove 1.49 ns once routed (run
# 08). Buffer removal and gate cloning stay off, because the base's cells
# must stay and only buffers may be added.
#
# Slew repair uses sg13g2_buf_2 alone. On run 19's base the same repair
# with every buffer size added 65,962 um2, of which 1,121 sg13g2_buf_8
# took 26,441 um2, and the ECO ended at 53.22% utilization. With
# sg13g2_buf_2 alone it met 0.48 ns with 4,434 buffers and 2,834
# resized cells for 49,094 um2, since two small buffers along a long wire
# take less area than one large one at its driver.
set_dont_use {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_slew_margin 35
log_cmd repair_design -slew_margin $eco_slew_margin -cap_margin 20 -verbose

# The nets that repair made are given a wire load (rr_load_new_nets says
# why), and repair runs again until it makes no new net, at most three
# times.
set loaded [rr_load_new_nets]
for {set pass 0} {$pass < 3 && $loaded > 0} {incr pass} {
  log_cmd repair_design -slew_margin $eco_slew_margin -cap_margin 20 -verbose
  set before $loaded
  set loaded [rr_load_new_nets]
  if {$loaded == $before} {
    break
  }
}
rr_report design

# Nets still over the limit get a buffer at their driver, and design repair
# runs once more on what that leaves.
if {[rr_buffer_slew_nets design sg13g2_buf_8] > 0} {
  rr_load_new_nets
  log_cmd repair_design -slew_margin $eco_slew_margin -cap_margin 20 -verbose
  rr_load_new_nets
  rr_report design_buffered
}

# Margins for the reroute: on run 08's routed ECO, sign-off read setup
# -0.179 ns and hold -0.010 ns (fast) where the session had estimated
# +0.057 ns and +0.030 ns before routing. On run 11 (hold margin 0.05 ns),
# sign-off read hold -0.0028 ns at the fast corner on two endpoints where the
# session had estimated +0.050 ns, so the hold margin is 0.08 ns.
log_cmd repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -verbose
rr_load_new_nets
log_cmd repair_timing -hold -hold_margin 0.08 -skip_gate_cloning -skip_buffer_removal \
  -verbose
rr_report repaired
rr_clear_wire_loads
global_connect

# ----------------------------------------------------------------------------
# Legalization and routing of the touched cells and nets
# ----------------------------------------------------------------------------

rr_legalize
write_db $::env(RESULTS_DIR)/6_0_repaired.odb
foreach object $frozen {
  $object setDoNotTouch 0
}
rr_reroute $::env(REPORTS_DIR)/6_0_eco_drc.rpt
rr_unlock

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
rr_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
