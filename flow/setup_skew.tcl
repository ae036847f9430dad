# ============================================================================
# setup_skew.tcl
# Later clock for registers at the end of the slowest paths
# ============================================================================

# The store's readout path from source_now to the station segment registers
# is a chain of about 30 gates, and its launch registers sit behind a clock
# gate that the tree builder delays to match the free tree: on run 23 they
# were clocked 0.47 ns after the capture registers, and sign-off read
# -0.102 ns at the slow corner on station_segment[76] (hold +0.48 ns, and
# 4.99 ns of setup on the paths that the register launches). Repair cannot
# shorten the chain. A capture register with that much hold and onward
# slack takes a later clock instead: the registers of one clock net that
# qualify get one buffer stage more on their clock pins, as the port
# balance does for early port registers. Port registers keep their clock,
# since the port balance has placed them, and so do the SRAM pin registers.
# The hold of the scan input is left to hold repair, which pads that short
# path anyway.

proc ss_qualifies {inst stage hold_need onward_need} {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *_ram* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [pb_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $stage + $onward_need} {
        return 0
      }
    } elseif {$mterm eq "D"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $stage + $hold_need} {
        return 0
      }
    }
  }
  return 1
}

proc skew_capture_registers {buffer setup_limit stage hold_need onward_need rounds} {
  set ports [dict create]
  foreach inst [pb_port_registers] {
    dict set ports [$inst getName] 1
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    # Endpoints first: a slack query below updates the timing and frees
    # the path objects.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_limit] {
      lappend endpoints [get_property $path endpoint]
    }
    set late_nets [dict create]
    set seen      [dict create]
    foreach pin $endpoints {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set clock [$inst findITerm CLK]
      if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [dict exists $ports [$inst getName]]} {
        continue
      }
      if {[ss_qualifies $inst $stage $hold_need $onward_need]} {
        dict lappend late_nets [[$clock getNet] getName] $clock
      }
    }
    if {[dict size $late_nets] == 0} {
      break
    }

    # A stage for the qualifying registers of each clock net
    dict for {net iterms} $late_nets {
      pb_insert_stage $net $iterms $buffer setup_skew_$added setup_skew_net_$added
      incr added
    }
    puts "setup_skew: round $round, [dict size $late_nets] clock nets given a later stage"
  }
  puts "setup_skew: $added stages added"
  return $added
}
