======================================================
Run 16: Estimates with Resistance Fitted to Extraction
======================================================

1 Run
=====

The base flow (``make final``, commit ``ad8fb66``) ran from synthesis to
GDS at ``NUM_CORES = 6``, beside the ECO runs 15 and 17 at eight threads.
It is the fourth attempt at the base's setup and hold misses, after run
08 (capacitance fitted to extraction), run 10 (wider margins and split
clock leaves) and run 12 (repair on the extracted routed database,
stopped before its reroute ended). Sign-off ran every group of
``signoff/mtf_core.toml`` with ``-D work=`` on this run's folder and
``-j 6``.

2 Cause and Fix
===============

Run 10's record found the estimate reading the gated tree's trunk nets
slow. On run 14's global routes, the estimate and sign-off's extraction
were read in sessions of their own:

* Extraction gives 0.43 to 0.44 ohm a micron on every routing layer and
  20 ohm a via (least squares over 9,301 nets, 0.7% rms error). The
  platform's estimate takes 2.5 and 1.5 ohm/um on Metal2 and Metal3, 0.63
  and 0.68 on Metal4 and Metal5, and 2 ohm a via, so long nets and trunks
  read slow and via-rich short nets fast.
* With the platform's values the estimate read the worst hold slack at
  +0.002 ns (slow) and the store path at +0.277 ns, where sign-off read
  -0.261 and -0.159 ns. With the fitted resistance it read -0.197 and
  +0.075 ns; the capture clock of the store path still arrived 0.13 ns
  later than extracted, from trunk nets whose estimated capacitance is 20
  to 45% over the extracted one.
* After the tree, the placement estimate's clock arrivals differed from the
  extracted ones with a standard deviation of 0.123 ns with the platform's
  wire RC (2.49 ohm/um for clock nets) and 0.077 ns with the fitted one.

``flow/parasitics.tcl`` now takes resistance, via resistance and the
placement estimate's wire RC from ``scripts/layer_rc_fit.py`` on run 14,
with run 14's capacitance, and repair at global route keeps 0.20 ns of
setup in hand for the 0.23 ns that the estimate still left on the store
path.

3 Flow
======

Placement took 22 minutes, the tree 9, global route 12 and detailed
routing 1 hour 53 minutes (two antenna rounds); synthesis to GDS took 2 hours
51 minutes. After the tree the
estimate read setup -0.95 ns and hold -1.06 ns before repair; repair added
4,347 hold buffers and left -0.02 and +0.10 ns. The port balance hung
seven clock gates up to 0.751 ns earlier, by the estimate, and ended with
clk_core's port registers from -0.113 to +0.183 ns about the mean. At
global route setup repair went from -0.174 ns (the store path, now seen)
to +0.125 ns, short of its 0.20 ns margin, and hold repair added 123
buffers on 189 endpoints to +0.080 ns.

4 Sign-off
==========

==============================  ==============================  ==============================
Check or figure                 Run 14 (release)                Run 16
==============================  ==============================  ==============================
Setup, slow (func)              -0.159 ns, 10 endpoints         +0.201 ns (pass)
Setup, typ and fast; shift      +1.75, +2.40; +6.33 ns          +1.76, +2.45; shift passes
Hold, slow                      -0.261 ns, 34 endpoints         +0.064 ns (pass)
Hold, typical                   -0.152 ns, 41 endpoints         +0.032 ns (pass)
Hold, fast                      -0.132 ns, 94 endpoints         -0.0055 ns, 1 endpoint
Output hold, fast               pass                            -0.034 ns, scan_out[0]
Max transition, load, fanout    pass                            pass
Clock-pin slew, typical         140.6 ps (pass)                 162.2 ps on 4 pins
Port registers to mean, slow    0.608 ns, 32 of 254 over        0.805 ns, 7 of 254 over
Port registers to mean, typ     pass                            0.518 ns, 1 over
DRC, LVS, antenna, routing      pass                            pass
rtl, equiv, electrical          pass                            pass
Power, IR drop                  58.8 mW, 0.11%                  58.7 mW, 0.09%
==============================  ==============================  ==============================

Verdict SIGNOFF FAIL, 26 checks passed; slack and clocks open; record
failed on the better setup and hold slack and 362 excepted endpoints
against run 14's 360 (the scan-ports' exceptions reach two endpoints more).

The own measurements (``make measure`` on this run's folder) all pass:

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            51.93% of the core
hold_share             2.80% of cell area in hold buffers
gate_coverage          19,107 of 19,679 flops behind gates (97.09%)
clock_skew             clk_core 2.337 to 4.022 ns slow (run 14: 2.327 to
                       3.737), 0.987 to 1.701 ns fast
clock_transition       0.565 ns largest on a clock net (limit 0.8)
scan_shift             0011 through all 8 chains
idle_power             11.966 of 93.925 mW, 12.7%
=====================  ====================================================

The routed layout is ``runs/mtf_core_run16_routed.png`` (``make
layout-image``).

5 Findings
==========

* The fitted resistance closed the base's setup and nearly all of its
  hold: the last misses are one scan-input endpoint at the fast corner
  (``u_window_ram0.write_data[25]`` into ``write_data[24]``, -0.0055 ns)
  and the hold of the scan output ``scan_out[0]`` against its port budget
  (-0.034 ns).
* The clocks check got worse. The earliest port registers are the
  entry registers of ``g_hitbuf[3]``, 2.45 to 2.55 ns at the slow corner
  against a mean of 3.35 ns: the port balance hung their gates up to
  0.751 ns earlier by the estimate, which overshot once extracted. Four
  clock pins read 150 to 162 ps of transition at typical. The output hold
  miss at ``scan_out[0]`` is launched by the chain's last register,
  ``g_hitbuf[2].entry_crossing[1][10]``, clocked through the gate
  ``_394124__split1`` at 1.03 ns against a mean of 1.39 ns at the fast
  corner; that gate is not one of those that the port balance moved.
* Next: the port balance should judge on extracted arrivals, or bound
  each move by the estimate's error (0.077 ns standard deviation after the
  tree); the last hold endpoint needs the hold margin at global route to
  cover the 0.064 ns that the fitted estimate still left on run 14.
