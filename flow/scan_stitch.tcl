# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# Chain plan
# Seven chains share clk_core and one takes clk_apb. Each chain owns a
# vertical stripe of its domain's flops, climbs its west half and comes back
# down its east half, so that it starts and ends at the south edge, where
# the scan pins are.
set domains {
  clk_core {0 1 2 3 4 5 6}
  clk_apb  {7}
}
set bucket_height [expr {20 * [$block getDbUnitsPerMicron]}]
set first_stage   {first_stage}
set tie_cell      sg13g2_tielo

# Clock source of a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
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
        break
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

# Serpentine through rows of buckets, upwards or downwards
proc serpentine {flops bucket_height upwards} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set bucket [expr {$y / $bucket_height}]
    set along [expr {$bucket % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upwards ? $bucket : -$bucket}] $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Scan flops by domain
set by_domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend by_domain $source $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]

dict for {domain chains} $domains {
  set flops [dict get $by_domain $domain]
  set count [llength $chains]
  set total [llength $flops]

  # Stripes of equal length, west to east
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set stripe [lrange $by_x $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    set half  [expr {$length / 2}]
    set west  {}
    set east  {}
    foreach item [lrange $stripe 0 [expr {$half - 1}]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $stripe $half end] {
      lappend east [lindex $item 1]
    }
    set chain [concat [serpentine $west $bucket_height 1] [serpentine $east $bucket_height 0]]

    # A chain must not end on a synchronizer's first stage, because the scan
    # output would then be a second load on a metastable net.
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![regexp $first_stage [[lindex $chain $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 932 "chain [lindex $chains $k] holds only synchronizer first stages"
    }
    set keeper [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keeper

    # Stitch
    set index [lindex $chains $k]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      set scan_data [$flop findITerm SCD]
      set scan_enable_pin [$flop findITerm SCE]
      $scan_data disconnect
      $scan_data connect $net
      $scan_enable_pin disconnect
      $scan_enable_pin connect $scan_enable

      set output [$flop findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low. The port leaves the tie for the last flop's
    # output, and a tie left without loads is removed.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    foreach term [$tied getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] ne $tie_cell} {
        utl::error FLW 934 "scan_out\[$index\] is driven by [[$term getInst] getName], not by a tie"
      }
    }
    $port disconnect
    $port connect $net
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }

    utl::info FLW 933 [format "chain %d on %-8s %5d flops, from %s to %s" $index $domain \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
