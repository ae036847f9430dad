# ============================================================================
# clock_transition.tcl
# Largest transition on the clock nets
# ============================================================================

set check_name clock_transition
source [file dirname [info script]]/measure_setup.tcl

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.8}]

measure {
  read_corners {slow fast}
  read_database
  read_constraints

  set network [clock_network_pins]
  if {[dict size $network] == 0} {
    fail "no pin carries a clock"
  }

  # slew_max is the worst over both corners, which is the slow one
  set worst      0.0
  set worst_pin  ""
  set over       0
  dict for {clock pins} $network {
    set clock_worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $clock_worst} {
        set clock_worst $slew
      }
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock_transition: %-8s %6d pins, largest %.3f ns" $clock [llength $pins] $clock_worst]
  }

  set figure [format "largest clock transition %.3f ns at %s (limit %.2f ns, %s)" \
    $worst $worst_pin $limit $parasitics]
  if {$worst > $limit} {
    fail "$figure, $over pins over"
  }
  puts "PASS clock_transition: $figure"
}
