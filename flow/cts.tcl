# ============================================================================
# cts.tcl
# Port budgets after the tree, then setup and hold repair
# ============================================================================

# Repeaters on the unit-gate wires
# A unit gate stands beside the clock port and drives the wire to its unit's
# tree alone, up to 1.5 mm, which the tree builder leaves unbuffered (1.43 ns
# of transition). An sg13g2_buf_8 goes every 300 um along it, x first.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set step      300.0
set repeaters 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *.u_cell [$gate getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  set x   [expr {$x / double($dbu)}]
  set y   [expr {$y / double($dbu)}]
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads  {}
    set load_x 0.0
    set load_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_at_x load_at_y
      set load_x [expr {$load_x + $load_at_x / double($dbu)}]
      set load_y [expr {$load_y + $load_at_y / double($dbu)}]
      set name   "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      lappend loads [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $loads] == 0} {
      break
    }
    set dx [expr {$load_x / [llength $loads] - $x}]
    set dy [expr {$load_y / [llength $loads] - $y}]
    if {abs($dx) + abs($dy) < 1.3 * $step} {
      break
    }
    if {abs($dx) >= $step} {
      set x [expr {$x + ($dx > 0 ? $step : -$step)}]
    } else {
      set y [expr {$y + ($dy > 0 ? 1 : -1) * ($step - abs($dx))}]
      set x [expr {$x + $dx}]
    }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name unit_wire_$repeaters -net_name unit_wire_net_$repeaters
    incr repeaters
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
}
puts "cts: $repeaters repeaters on the unit-gate wires"

# Wide leaf nets split, then port registers brought to a common arrival.
# Both read propagated arrivals, which the flow's own SDC from placement
# leaves ideal.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_leaves.tcl]
split_clock_leaves $::env(CLOCK_SPLIT_SPAN) $::env(CLOCK_LEAF_SPAN) $::env(CTS_CLUSTER_SIZE) sg13g2_buf_4 \
  $::env(CLOCK_LEAF_STAR)
source [file join [file dirname [info script]] port_balance.tcl]
balance_port_registers sg13g2_buf_4 $::env(PORT_ARRIVAL_TARGET) 8

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built. The flow has dropped SDC_FILE by now, so the path comes
# under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SRAM hold margin
# Repair sees 0.26 ns more hold uncertainty on the SRAM clock pins than the
# specification's 0.04 ns. On run 06 the placement estimate read up to
# 0.29 ns more hold slack on the SRAM address pins than the extracted
# routes did, and the pin registers now stand at the pins with no wire
# buffer in between. The committed SDC, which sign-off reads, is unchanged.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "is_clock && name == A_CLK"]
if {[llength $sram_clock_pins] == 0} {
  utl::error FLW 971 "no SRAM clock pin for the hold margin"
}
set_clock_uncertainty -hold 0.30 $sram_clock_pins

# Launch registers of the slowest paths that arrive late take an earlier
# clock, and then capture registers a later one, where their other paths
# allow it. A capture stage is about 0.11 ns, counted as 0.15 ns in the
# checks.
source [file join [file dirname [info script]] setup_skew.tcl]
pull_late_launch_registers 0.30 0.15 0.30 0.10
estimate_parasitics -placement
skew_capture_registers sg13g2_buf_4 0.30 0.15 0.10 0.40 2

# Scan chains taken again in windows of 32 flops, with the tree's arrivals
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
reorder_scan_chains 8 32

move_far_leaf_buffers $::env(CLOCK_SPLIT_SPAN) $::env(CLOCK_LEAF_STAR)

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair at both corners
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper
remove_rebuffer_chains 3

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
