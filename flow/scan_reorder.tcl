# ============================================================================
# scan_reorder.tcl
# Scan chain order within windows, from the built tree
# ============================================================================

# The chains are stitched before placement by location alone, and a scan
# input clocked later than its predecessor needs hold buffers: on run 27's
# base, 2,832 of the 3,696 hold buffers on scan inputs sat where a chain
# passed from one unit to another. Once the tree is built, each window of
# consecutive flops of a chain is taken again one clock net at a time, the
# nets in order of falling mean arrival, so that within a window each step
# stays on one clock net or goes to a net of earlier mean arrival. Each
# flop passes its scan data on the net that its old successor read, so no
# net gains a load, and the first and last flop of each chain stay. Cells
# do not move.
#
# On run 29's placement, windows of 32 flops ordered by unit cut the tree
# step's hold buffers from 6,103 to 4,598. On run 30's placement, ordering
# by clock net instead cut the steps to a clock more than 50 ps later from
# 4,905 (as stitched) to 628, and the hold buffers of the tree step from
# 4,840 (run 30, by unit) to 4,160.

proc sr_fail {message} {
  utl::error FLW 981 "scan_reorder: $message"
}

proc sr_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net through buffers, as {flop net} pairs, and
# whether a scan output port is reached
proc sr_scan_loads {net} {
  set found {}
  set port 0
  set todo [list $net]
  for {set guard 0} {[llength $todo] && $guard < 10000} {incr guard} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $net]
      } elseif {[sr_is_buffer $inst]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list $found $port]
}

# Chain k as a list of flops from scan_in[k], and the net that each of them
# (and the port, first) passes scan data on
proc sr_trace {k} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    sr_fail "no net on scan_in\[$k\]"
  }
  set flops {}
  set taps  {}
  set net   [$bterm getNet]
  set seen  [dict create]
  while {1} {
    lassign [sr_scan_loads $net] found port
    if {$port && [llength $found] == 0} {
      break
    }
    if {[llength $found] != 1 || $port} {
      sr_fail "chain $k: [llength $found] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $found 0] flop tap
    if {[dict exists $seen [$flop getName]]} {
      sr_fail "chain $k: loop at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend taps $tap
    lappend flops $flop
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      sr_fail "chain $k: [$flop getName] has no output net"
    }
    set net [$output getNet]
  }
  return [list $flops $taps]
}

proc sr_unit {flop} {
  set path [split [string map {\\ {}} [$flop getName]] .]
  if {[llength $path] < 2} {
    return top
  }
  return [join [lrange $path 0 end-1] .]
}

proc sr_arrival {flop} {
  set name [string map {\\ {}} [$flop getName]]
  set pin  [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
  if {$pin eq ""} {
    sr_fail "no clock pin on $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    sr_fail "no clock arrival at $name"
  }
  return $arrival
}

# One window of a chain: clock nets by falling mean arrival, each net's
# flops in their old order
proc sr_order_window {flops} {
  set members [dict create]
  set sums    [dict create]
  foreach flop $flops {
    set net [[[$flop findITerm CLK] getNet] getName]
    dict lappend members $net $flop
    if {![dict exists $sums $net]} {
      dict set sums $net 0.0
    }
    dict set sums $net [expr {[dict get $sums $net] + [sr_arrival $flop]}]
  }
  set nets {}
  dict for {net list} $members {
    lappend nets [list [expr {[dict get $sums $net] / [llength $list]}] $net]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $nets] {
    lappend ordered {*}[dict get $members [lindex $entry 1]]
  }
  return $ordered
}

proc sr_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[sr_unit [lindex $flops $i]] ne [sr_unit [lindex $flops [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Steps of a chain to a flop clocked more than 50 ps after its predecessor
proc sr_rises {flops} {
  set rises 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[sr_arrival [lindex $flops $i]] > [sr_arrival [lindex $flops [expr {$i - 1}]]] + 0.05} {
      incr rises
    }
  }
  return $rises
}

proc reorder_scan_chains {chains window} {
  set before 0
  set after  0
  set rises_before 0
  set rises_after  0
  for {set k 0} {$k < $chains} {incr k} {
    lassign [sr_trace $k] flops taps
    set count [llength $flops]
    if {$count < 3} {
      continue
    }

    # Windows of the old order, first and last flop kept
    set windows  {}
    set interior [lrange $flops 1 end-1]
    for {set i 0} {$i < [llength $interior]} {incr i $window} {
      lappend windows [lrange $interior $i [expr {$i + $window - 1}]]
    }
    set order [list [lindex $flops 0]]
    foreach part $windows {
      lappend order {*}[sr_order_window $part]
    }
    lappend order [lindex $flops end]
    if {[llength $order] != $count} {
      sr_fail "chain $k: $count flops before and [llength $order] after"
    }

    # Each flop's tap, the net that its old successor's scan input read
    set tap_of [dict create]
    for {set i 0} {$i < $count - 1} {incr i} {
      dict set tap_of [[lindex $flops $i] getName] [lindex $taps [expr {$i + 1}]]
    }

    # Rewire from the second flop on
    foreach flop [lrange $order 1 end] {
      [$flop findITerm SCD] disconnect
    }
    for {set i 1} {$i < $count} {incr i} {
      set previous [[lindex $order [expr {$i - 1}]] getName]
      [[lindex $order $i] findITerm SCD] connect [dict get $tap_of $previous]
    }

    # The chain must read back in the new order
    lassign [sr_trace $k] check
    if {$check ne $order} {
      sr_fail "chain $k does not read back in its new order"
    }
    incr before [sr_changes $flops]
    incr after  [sr_changes $order]
    incr rises_before [sr_rises $flops]
    incr rises_after  [sr_rises $order]
  }
  puts "scan_reorder: changes of unit in the chains from $before to $after"
  puts "scan_reorder: steps to a later clock from $rises_before to $rises_after"
}
