# ============================================================================
# tie_share.tcl
# Tie cells shared by neighbouring loads
# ============================================================================

# The kit has no flop without a reset pin, so every register without a reset
# has its RESET_B tied high, and the floorplan gives each tied pin a tie cell
# of its own: 14,646 sg13g2_tiehi and 648 sg13g2_tielo, 111,000 um2 or 1.8%
# of the core (run 22). Once the loads are placed, each kind's loads are
# grouped by halving their bounding box to at most tie_fanout pins, the
# cells' fanout limit, and each group is served by one tie cell at its
# centre. Ties that drive a port or a macro pin are left alone.

set block      [ord::get_db_block]
set tie_fanout 8

# An SRAM's tied pins keep a tie each: shared along the pin edge, a tie
# drove A_BIST_ADDR[0] of a window SRAM at 0.45 ns against the macro's
# 0.38 ns limit (run 23).
proc tie_drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties  {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [tie_drives_macro $net]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }

  # One tie a group, taken from the ties in hand, the rest removed
  set groups [split_sinks $loads $tie_fanout]
  if {[llength $groups] > [llength $ties]} {
    error "tie_share: [llength $groups] groups for [llength $ties] $tie_master cells"
  }
  set spare  [lrange $ties [llength $groups] end]
  foreach group $groups tie [lrange $ties 0 [expr {[llength $groups] - 1}]] {
    set net [[$tie findITerm $tie_pin] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [group_centre $group] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  foreach tie $spare {
    set net [[$tie findITerm $tie_pin] getNet]
    if {[llength [$net getITerms]] > 1} {
      error "tie_share: [$tie getName] still drives [$net getName]"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "tie_share: $tie_master, [llength $loads] loads on [llength $groups] ties, [llength $spare] removed"
}
