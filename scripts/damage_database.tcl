# ============================================================================
# damage_database.tcl
# Altered database copies for the measurement bad cases
# ============================================================================

set check_name damage_database
source [file dirname [info script]]/measure_setup.tcl

measure {
  read_database
  set mode $::env(MODE)
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }

  switch -- $mode {
    utilization {
      # Every second cell removed
      set removed 0
      foreach inst $cells {
        if {[incr removed] % 2} {
          odb::dbInst_destroy $inst
        }
      }
    }
    hold_share {
      # A tenth of cell area renamed as hold buffers
      set total 0.0
      foreach inst $cells {
        set total [expr {$total + [master_area_um2 [$inst getMaster]]}]
      }
      set renamed 0.0
      set index 0
      foreach inst $cells {
        if {$renamed > 0.1 * $total} {
          break
        }
        $inst rename "hold_damaged_[incr index]"
        set renamed [expr {$renamed + [master_area_um2 [$inst getMaster]]}]
      }
    }
    gate_coverage {
      # A fifth of the gated flops moved onto the clock port
      set port_net [[$block findBTerm clk_core] getNet]
      set moved 0
      foreach inst $cells {
        set clock_pin [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL"} {
          continue
        }
        if {[incr moved] % 5 == 0} {
          $clock_pin disconnect
          $clock_pin connect $port_net
        }
      }
    }
    default {
      fail "unknown MODE $mode"
    }
  }

  write_db [required_file DAMAGED_DIR]/damaged_$mode.odb
  puts "damage_database: wrote [file join $::env(DAMAGED_DIR) damaged_$mode.odb]"
}
