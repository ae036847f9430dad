# ============================================================================
# rebuffer_chains.tcl
# Removal of rebuffer chains left by timing repair
# ============================================================================

# Setup repair can string buffers one behind another on a single net and
# then fail on the path it made: after the tree of run 23 a chain of 40
# sg13g2_buf_1 (rebuffer*) carried 4.4 ns between the segment store and a
# station segment register, and the design read -0.54 ns. Without the chain
# the path had 3.7 ns of setup and 0.6 ns of hold in hand. Chains of more
# than max_length such buffers are therefore removed after each repair.
proc ::remove_rebuffer_chains {max_length} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }

    # Chain heads only
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} {
      continue
    }

    set chain [list $inst]
    set last  $inst
    while {1} {
      set loads {}
      foreach iterm [[[$last findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set last [lindex $loads 0]
      lappend chain $last
    }
    if {[llength $chain] > $max_length} {
      foreach buffer $chain {
        lappend names [$buffer getName]
      }
    }
  }

  # remove_buffers without names strips every buffer, the tree included
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 960 "[llength $names] buffers of rebuffer chains removed"
  return [llength $names]
}
