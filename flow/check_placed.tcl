# ============================================================================
# check_placed.tcl
# CI gate on the globally placed design
# ============================================================================

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set mode $::env(MODE)
set project $::env(PROJECT_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Every query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# The flow reads the functional file with the test inputs left free.
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $project/constraints/mtf_core_shift.sdc
} elseif {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
  read_sdc $project/constraints/mtf_core_func.sdc
} else {
  read_sdc $project/constraints/mtf_core_func.sdc
}
estimate_parasitics -placement

# The resets are asynchronous and bounded by set_max_delay instead of an
# input delay. The timer counts the first stage of the core reset's
# synchronizer, which samples rst_core_n as data, as unconstrained for the
# same reason, so an endpoint whose every startpoint is a reset port passes.
set asynchronous {rst_core_n rst_apb_n}
proc reset_only {name} {
  set starts [get_fanin -to [original_get_pins $name] -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {[get_full_name $start] ni $::asynchronous} {
      return 0
    }
  }
  return 1
}
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  set objects [lrange $error 1 end]
  if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
    set synchronous {}
    foreach name $objects {
      if {$name ni $asynchronous} {
        lappend synchronous $name
      }
    }
    set objects $synchronous
  }
  if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
    set constrained {}
    foreach name $objects {
      if {![reset_only $name]} {
        lappend constrained $name
      }
    }
    set objects $constrained
  }
  if {[llength $objects] > 0 || [llength $error] == 1} {
    fail "$mode: [lindex $error 0] [lrange $objects 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not on their rails until legalized, so the grid is judged alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

puts "check_placed $mode: $failures failures"
if {$failures > 0} {
  exit 1
}
