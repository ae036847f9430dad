# ============================================================================
# parasitics.tcl
# Layer and wire RC for estimates, fitted to extraction
# ============================================================================

# Fitted by scripts/layer_rc_fit.py on run 14's routed base and its
# extraction (the kit's rules, as sign-off extracts):
# * capacitance a micron by layer: least squares over 6,000 signal nets
#   (run 06's fit gave 0.125 to 0.182 fF/um; the platform's Metal5 value is
#   half of the extracted one);
# * resistance a micron by layer and a via's resistance: least squares over
#   9,301 signal and clock nets. Extraction gives 0.43 to 0.44 ohm/um on
#   every layer and 20 ohm a via; the platform's 2.5 and 1.5 ohm/um on
#   Metal2 and Metal3, 0.63 and 0.68 on Metal4 and Metal5 and 2 ohm a via
#   read long nets slow and short ones fast. On run 14's global routes the
#   platform's values read the worst hold slack at +0.002 ns (slow) where
#   sign-off read -0.261 ns, the fitted resistance (with run 06's
#   capacitance) -0.197 ns;
# * the placement estimate's wire RC (no layers, no vias): total extracted
#   resistance and capacitance over total routed length, for signal and
#   clock nets apart. Against run 14's extracted clock arrivals, the
#   platform's clock values (2.49 ohm/um) spread the estimate's error over
#   0.123 ns (standard deviation), the fitted ones over 0.077 ns.
# Values are in the Liberty units, kohm and pF a micron. Metal1 carries
# pin access only and keeps the platform's value. Like sign-off, the slow
# corner takes 12% more capacitance and the fast corner 12% less.
set layer_rc {
  Metal1  8.54576E-03  1.0E-10
  Metal2  4.323E-04    1.420E-04
  Metal3  4.407E-04    1.663E-04
  Metal4  4.346E-04    1.641E-04
  Metal5  4.399E-04    1.902E-04
}
set via_rc {
  Via1     20.09E-3
  Via2     20.09E-3
  Via3     20.09E-3
  Via4     20.09E-3
  TopVia1  0.4E-3
  TopVia2  0.22E-3
}
set wire_rc {
  signal  1.4879E-03  1.748E-04
  clock   1.4573E-03  1.606E-04
}

set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {$corners eq {}} {
  set corners {{}}
}

foreach corner $corners {
  set scale [expr {$corner eq "slow" ? 1.12 : $corner eq "fast" ? 0.88 : 1.0}]
  set option [expr {$corner eq {} ? {} : [list -corner $corner]}]

  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$option -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_rc {
    set_layer_rc {*}$option -via $via -resistance $resistance
  }
  foreach {kind resistance capacitance} $wire_rc {
    set_wire_rc {*}$option -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
