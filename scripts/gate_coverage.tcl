# ============================================================================
# gate_coverage.tcl
# Share of flops clocked through a clock gate
# ============================================================================

set check_name gate_coverage
source [file dirname [info script]]/measure_setup.tcl

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 90.0}]
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Source of a clock pin: "gate" behind a clock gate, "port" straight from a
# clock port, otherwise the name of the first cell that is neither a buffer
# nor an inverter
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set master [[$driver getInst] getMaster]
    if {[lsearch -exact $::clock_gates [$master getName]] >= 0} {
      return gate
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [$master getName]]} {
      return "[$master getName] [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "unconnected clock pin"
}

measure {
  read_database

  set flops  0
  set gated  0
  set others [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[lsearch -exact $clock_gates [$master getName]] >= 0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm GATE_N]
    }
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm GATE]
    }
    if {$clock_pin eq "NULL"} {
      fail "no clock pin on [$inst getName] ([$master getName])"
    }
    incr flops
    set source [clock_source $clock_pin]
    if {$source eq "gate"} {
      incr gated
    } elseif {$source ne "port"} {
      dict incr others $source
    }
  }
  if {$flops == 0} {
    fail "no flops in $::env(DATABASE)"
  }
  dict for {source count} $others {
    puts "gate_coverage: $count flops clocked from $source"
  }

  set share [expr {100.0 * $gated / $flops}]
  set figure [format "%d of %d flops behind clock gates, %.2f%% (limit %.1f%%)" $gated $flops $share $limit]
  if {$share < $limit} {
    fail $figure
  }
  puts "PASS gate_coverage: $figure"
}
