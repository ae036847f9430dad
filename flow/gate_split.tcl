# ============================================================================
# gate_split.tcl
# Leaf clock gates split by placement
# ============================================================================

# Synthesis gives one gate to each enable, and some drive close to 200
# registers across a unit. A leaf gate with more than 32 sinks is cloned,
# one copy for each group of at most 32 sinks, grouped by halving the sinks'
# bounding box along its longer side. Each copy sits at its group's centre
# and shares the original's clock, enable and test enable.
#
# A unit gate is never cloned. It is moved
# next to its clock port instead, so that the tree below it, trunk included,
# stops with the unit. Copies at the leaves left the whole trunk running in
# idle (run 06).

# SRAM pin registers first, so that the gate copies follow them
source [file join [file dirname [info script]] sram_registers.tcl]

set block       [ord::get_db_block]
set gate_master sg13g2_slgcp_1
set max_sinks   32

# Halve a list of {iterm x y} along the longer side until each part fits
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set count [llength $group]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Leaf gates to split, and unit gates. Unit gates are the cells of the
# mtf_clock_gate wrapper (instance u_cell). A lane gate that drives only
# registers and SRAMs has no other gate below it, so the structure alone
# does not tell it from a leaf gate.
set leaves  {}
set parents {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} {
    continue
  }
  if {[string match *.u_cell [$inst getName]]} {
    lappend parents $inst
  } else {
    lappend leaves $inst
  }
}
set gates $leaves

set master  [[ord::get_db] findMaster $gate_master]
set added   0
set largest 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $max_sinks} {
    continue
  }

  set groups [split_sinks $sinks $max_sinks]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y

  set clock       [[$gate findITerm CLK] getNet]
  set enable      [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name  "[$gate getName]_split$number"
    set clone [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block "[$output getName]_split$number"]
    $net setSigType CLOCK
    [$clone findITerm CLK] connect $clock
    [$clone findITerm GATE] connect $enable
    [$clone findITerm SCE] connect $test_enable
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
  }
}

# Unit gates beside their clock port, just inside the core. Before the tree
# is built, a unit gate's clock net runs straight from the port.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
foreach gate $parents {
  set port [lindex [[[$gate findITerm CLK] getNet] getBTerms] 0]
  if {$port eq ""} {
    error "gate_split: the clock of [$gate getName] comes from no port"
  }
  set pin_box [$port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$pin_box yMax], [$core yMin]) + 20 * $dbu}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "gate_split: [llength $parents] unit gates placed at their clock port"

# The largest group that a leaf gate now drives
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && [lsearch -exact $parents $inst] < 0} {
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set largest [expr {max($largest, $sinks)}]
  }
}
puts "gate_split: [llength $gates] leaf gates, $added copies added, at most $largest sinks a leaf gate"
if {$largest > $max_sinks} {
  error "gate_split: a gate still drives $largest sinks"
}

# Tie cells with the same grouping
source [file join [file dirname [info script]] tie_share.tcl]

# New gates join VDD and VSS by the grid's own rules
global_connect
