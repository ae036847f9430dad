# ============================================================================
# clock_leaves.tcl
# Wide leaf nets of the clock tree split by placement
# ============================================================================

# The tree builder leaves some registers on wide nets. On run 08 the 29
# clock pins over 150 ps at the typical corner all hung on nets of 800 to
# 1,870 um half-perimeter, up to 22 registers on one sg13g2_buf_8: SRAM pin
# registers, which stand at the SRAM edges, shared a leaf with registers of
# their lane a millimetre away, and clones of one clock gate drove groups of
# 32 registers spread over 500 to 800 um. After the tree, 708 of its 3,798
# nets with registers spanned over 400 um and 201 over 600 um.
#
# Here every net that a clock buffer or clock gate drives is checked once
# the tree is built. Where its registers span more than the split span, or
# one lies farther than that from the driver, the registers are grouped by
# halving their bounding box along its longer side until each group spans
# at most the group span and holds at most CTS_CLUSTER_SIZE registers. A
# group whose centre lies within the group span of the driver stays on it;
# every other group gets its own sg13g2_buf_4 at its centre. Near groups get
# a buffer too where the net would keep more than the star limit of wire
# (summed driver-to-load distances): on run 16 the 4 clock pins over 150 ps
# at the typical corner sat on such nets, 1,277 to 1,992 um, while no
# register on a net under 1,000 um read over 114 ps. Splitting every
# net over 150 um added 2,923 buffers and 0.5 ns to the mean arrival (trial
# on run 08's placement), so only wide nets are split.
#
# A narrow net can still carry long wires when the tree builder leaves its
# buffer away from its registers. On run 30 the two clock pins over 150 ps
# at the typical corner hung on a leaf of six registers whose sg13g2_buf_8
# stood 240 um from their centre, 1,613 um of wires in all. Where the
# wires of a buffer that drives only registers sum to more than the star
# limit, the buffer is moved to the centre of its registers, since a split
# there would add buffers to a net that needs none (a trial on run 30's
# placement split 300 such nets with 478 buffers, and setup after the tree
# step fell from 0.00 to -0.11 ns).

proc cl_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc cl_split {sinks span limit} {
  lassign [cl_span $sinks] width height
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [cl_split [lrange $sorted 0 [expr {$half - 1}]] $span $limit] \
    [cl_split [lrange $sorted $half end] $span $limit]]
}

proc cl_centre {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $group]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc cl_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc split_clock_leaves {split_span span limit buffer star_limit} {
  set block   [ord::get_db_block]
  set dbu     [expr {double([$block getDbUnitsPerMicron])}]
  set drivers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1}
  set nets    {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $drivers} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] $inst]
      }
    }
  }

  set split   0
  set added   0
  set widest  0.0
  foreach entry $nets {
    lassign $entry net driver
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || ![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / $dbu}]
    set driver_y [expr {$driver_y / $dbu}]
    lassign [cl_span $sinks] width height
    set farthest 0.0
    foreach sink $sinks {
      set farthest [expr {max($farthest, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
    }
    set widest [expr {max($widest, $width + $height)}]
    if {$width + $height <= $split_span && $farthest <= $split_span} {
      continue
    }

    incr split
    set groups [cl_split $sinks $span $limit]
    set star 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lassign [$inst getLocation] x y
        set star [expr {$star + abs($x / $dbu - $driver_x) + abs($y / $dbu - $driver_y)}]
      }
    }
    foreach group $groups {
      lassign [cl_centre $group] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $span} {
        set star [expr {$star + abs($x - $driver_x) + abs($y - $driver_y)}]
      } else {
        foreach sink $group {
          set star [expr {$star + abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
        }
      }
    }
    foreach group $groups {
      lassign [cl_centre $group] x y
      if {$star <= $star_limit && abs($x - $driver_x) + abs($y - $driver_y) <= $span} {
        continue
      }
      set pins {}
      foreach sink $group {
        lappend pins [cl_pin [lindex $sink 0]]
      }
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
        -location [list $x $y] -buffer_name clock_leaf_$added -net_name clock_leaf_net_$added
      incr added
    }
  }
  puts [format "clock_leaves: %d of %d clock nets split, %d leaf buffers added (widest net spanned %.0f um)" \
    $split [llength $nets] $added $widest]
  return $added
}

# Leaf buffers far from their registers
# This runs after the late launch and capture steps. On run 31 it ran
# before them (with a third round of capture stages), fewer store gates
# were hung earlier, and the tree step ended at -0.56 ns against 0.00 ns
# without the move and the third round (trial on the same placement).
proc move_far_leaf_buffers {split_span star_limit} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  foreach driver [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [$inst getLocation] x y
        }
        lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
      } elseif {![string match clkload* [$inst getName]]} {
        set other 1
      }
    }
    if {$other || [llength $sinks] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / $dbu}]
    set driver_y [expr {$driver_y / $dbu}]
    lassign [cl_span $sinks] width height
    set reach 0.0
    foreach sink $sinks {
      set reach [expr {$reach + abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
    }
    if {$width + $height > $split_span || $reach <= $star_limit} {
      continue
    }
    lassign [cl_centre $sinks] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
  puts "clock_leaves: $moved leaf buffers moved to the centre of their registers"
  return $moved
}
