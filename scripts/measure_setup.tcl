# ============================================================================
# measure_setup.tcl
# Database, corners and verdicts for the measurement scripts
# ============================================================================

# The calling script sets check_name before it sources this file.

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# A Tcl error anywhere in the body ends the check with a FAIL line.
proc measure {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $message
  }
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "$variable: cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

proc read_database {} {
  read_db [required_file DATABASE]
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    fail "$::env(DATABASE) holds no block"
  }
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc master_area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set pdk_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram     RM_IHPSG13_1P_512x32_c2_bm_bist
set corner_libraries [dict create \
  slow [list $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $pdk_lib/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $pdk_lib/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib] \
  typ  [list $pdk_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $pdk_lib/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]]

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $::corner_libraries $corner] {
      if {![file readable $library]} {
        fail "missing Liberty $library"
      }
      read_liberty -corner $corner $library
    }
  }
}

# Functional constraints with propagated clocks, and parasitics from SPEF
# when one is given, otherwise estimated from placement
proc read_constraints {} {
  set sdc $::env(PROJECT_DIR)/constraints/mtf_core_func.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  if {![file readable $sdc]} {
    fail "cannot read $sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [required_file SPEF]
    set ::parasitics "SPEF"
  } else {
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  }
}

if {![info exists ::env(PROJECT_DIR)]} {
  set ::env(PROJECT_DIR) [file normalize [file dirname [info script]]/..]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Pins that carry each clock, found by propagation, as a dict by clock name
proc clock_network_pins {} {
  set found [dict create]
  foreach pin [get_pins -hierarchical *] {
    foreach carried [get_property $pin clocks] {
      dict lappend found [get_name $carried] $pin
    }
  }
  return $found
}

# Buffers and inverters that drive the clock
proc clock_tree_cells {pins} {
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
      incr count
    }
  }
  return $count
}
