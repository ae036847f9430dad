# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan rules
# ============================================================================

# Rules
set utilization_target 52.0
set aspect_ratio       1.5
set halo               20.0
set min_channel        60.0
set min_south_gap      150.0
set core_chains        {0 1 2 3 4 5 6}
set apb_chains         {7}
set signal_layers      {Metal2 Metal3 Metal4 Metal5}
set grid_layers        {Metal1 Metal5 TopMetal1}
set forbidden_layer    TopMetal2
set sram_master        RM_IHPSG13_1P_512x32_c2_bm_bist
set first_stage        {first_stage}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
  fail [format "core aspect %.3f, not %.1f:1" $ratio $aspect_ratio]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]
if {$utilization > $utilization_target} {
  fail [format "utilization %.1f%% above the target of %.0f%%" $utilization $utilization_target]
}

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master ||
      ![regexp {^u_linker\\?\.u_(window|momentum)_ram([0-3])\\?\.u_macro$} $name -> role station]} {
    fail "unexpected macro $name"
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box yMin] > $middle ? "north" : "south"}]
  set want [expr {$role eq "window" ? "north R0" : "south MX"}]
  if {"$side [$inst getOrient]" ne $want} {
    fail "$name is in the $side row as [$inst getOrient], not $want"
  }
  if {($side eq "north" && [$box yMax] != [$core yMax]) || ($side eq "south" && [$box yMin] != [$core yMin])} {
    fail "$name does not stand on the $side core edge"
  }
  dict lappend rows $side [list [$box xMin] $station $inst]
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

dict for {side members} $rows {
  set members [lsort -integer -index 0 $members]
  if {[llength $members] != 4} {
    fail "$side row holds [llength $members] SRAMs, not 4"
    continue
  }
  set stations {}
  foreach member $members {
    lappend stations [lindex $member 1]
  }
  if {$stations ne {0 1 2 3}} {
    fail "$side row runs $stations from west to east"
  }
  for {set i 1} {$i < 4} {incr i} {
    set left  [[lindex $members [expr {$i - 1}] 2] getBBox]
    set right [[lindex $members $i 2] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    if {$gap < $min_channel} {
      fail [format "$side channel %d is %.2f um wide" $i $gap]
    }
    if {$side eq "south" && $i == 2 && $gap < $min_south_gap} {
      fail [format "south gap is %.2f um wide" $gap]
    }
    set covered 0
    foreach box $blockages {
      if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
          [$box yMin] <= max([$left yMin], [$right yMin]) && [$box yMax] >= min([$left yMax], [$right yMax])} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "$side channel $i has no placement blockage"
    }
  }
}

# Keep-outs
# No row may reach into the halo of an SRAM or a blocked channel. Cells are
# held to the same once they are legalized, that is once every cell stands
# on a row.
set keepouts {}
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach box $blockages {
  lappend keepouts [list "a channel blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc intrudes {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout owner x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      return $owner
    }
  }
  return ""
}

set row_heights [dict create]
foreach row [$block getRows] {
  set owner [intrudes [$row getBBox] $keepouts]
  if {$owner ne ""} {
    fail "row [$row getName] reaches into the keep-out of $owner"
  }
  dict set row_heights [lindex [$row getOrigin] 1] 1
}

set cells {}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lappend cells $inst
  if {![dict exists $row_heights [lindex [$inst getLocation] 1]]} {
    set legal 0
  }
}
if {$legal} {
  set intruders 0
  foreach inst $cells {
    set owner [intrudes [$inst getBBox] $keepouts]
    if {$owner ne "" && [incr intruders] <= 10} {
      fail "[$inst getName] lies in the keep-out of $owner"
    }
  }
  if {$intruders > 10} {
    fail "$intruders cells in keep-outs in all"
  }
} else {
  puts "cells are not legalized yet: keep-outs checked on the rows only"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $bterm]
  if {$box eq ""} {
    return unplaced
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set station_low  [dict create]
set station_high [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  if {[regexp {^hit([0-3])_} $name -> station]} {
    set want west
  } elseif {[string match trk_* $name]} {
    set want east
  } elseif {[regexp {^(clk_|rst_|apb_|scan_)|^bx_sync$|^test_mode$} $name]} {
    set want south
  } else {
    fail "pin $name has no side in the plan"
    continue
  }
  if {$side ne $want} {
    fail "pin $name is on the $side edge, not $want"
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer"
  }
  if {$want eq "west"} {
    set y [[pin_box $bterm] yMin]
    if {![dict exists $station_low $station] || $y < [dict get $station_low $station]} {
      dict set station_low $station $y
    }
    if {![dict exists $station_high $station] || $y > [dict get $station_high $station]} {
      dict set station_high $station $y
    }
  }
}
for {set station 1} {$station < 4} {incr station} {
  set above [expr {$station - 1}]
  if {[dict exists $station_low $above] && [dict exists $station_high $station] &&
      [dict get $station_low $above] <= [dict get $station_high $station]} {
    fail "hit pins of station $station reach above those of station $above"
  }
}

# Clocks enter through the south gap
set south [lsort -integer -index 0 [dict get $rows south]]
if {[llength $south] == 4} {
  set gap_left  [[[lindex $south 1 2] getBBox] xMax]
  set gap_right [[[lindex $south 2 2] getBBox] xMin]
  foreach clock {clk_core clk_apb} {
    set box [pin_box [$block findBTerm $clock]]
    if {$box eq "" || [$box xMin] < $gap_left || [$box xMax] > $gap_right} {
      fail "$clock does not enter through the south gap"
    }
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

foreach {setting want} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end]] {
  if {$::env($setting) ne $want} {
    fail "$setting is $::env($setting), not $want"
  }
}
foreach setting {IO_PLACER_H IO_PLACER_V} {
  if {$::env($setting) ni $signal_layers} {
    fail "$setting is $::env($setting)"
  }
}

proc wire_layers {wire} {
  set layers {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  return [lsort -unique $layers]
}

foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {($special && $layer ni $grid_layers) || (!$special && $layer ni $signal_layers)} {
        fail "[$net getName] has a special wire on $layer"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {$layer ni $signal_layers} {
        fail "[$net getName] is routed on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $forbidden_layer} {
        fail "pin [$bterm getName] is on $forbidden_layer"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next scan flop on a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Clock or enable source of a pin, through buffers, inverters and clock gates
# Results by net, since scan_en reaches every flop before repair buffers it
set ::source_cache [dict create]

proc source_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {[dict exists $::source_cache $key]} {
    return [dict get $::source_cache $key]
  }
  set port [trace_source $net]
  dict set ::source_cache $key $port
  return $port
}

proc trace_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach name {CLK A} {
      set next [[$driver getInst] findITerm $name]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set on_chain [dict create]
set lengths  [dict create]
foreach {domain chains} [list clk_core $core_chains clk_apb $apb_chains] {
  foreach index $chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      fail "scan_in\[$index\] is missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        fail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getId]]} {
        fail "chain $index meets [$flop getName] a second time"
        break
      }
      dict set on_chain [$flop getId] $index
      set clock [source_port [$flop findITerm CLK]]
      if {$clock ne $domain} {
        fail "chain $index holds [$flop getName] of $clock"
      }
      incr length
      set last $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$index\]"]} {
      fail "chain $index does not reach scan_out\[$index\]"
    } elseif {[regexp $first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    dict set lengths $index $length
  }

  set values [lmap index $chains {dict get $lengths $index}]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest  [tcl::mathfunc::max {*}$values]
  puts "$domain chains: $values"
  if {$longest - $shortest > 1} {
    fail "$domain chains are unbalanced, $shortest to $longest flops"
  }
}

# Every flop is a scan flop on a chain, and every test enable comes from scan_en
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      fail "[$inst getName] is a [$master getName], not a scan flop"
    }
    continue
  }
  if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
    fail "test enable of [$inst getName] does not come from scan_en"
  }
  if {[$master findMTerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getId]]} {
    if {[incr loose] <= 10} {
      fail "[$inst getName] is on no chain"
    }
  }
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
