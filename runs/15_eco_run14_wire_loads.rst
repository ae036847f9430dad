===================================================
Run 15: ECO with Wire Loads on the Run 14 Base
===================================================

1 Run
=====

The ECO stage (``make eco``, commit ``af8d1c4``, whose ECO scripts are
those of ``7643be0``) ran on run 14's routed base at ``NUM_CORES = 8``,
reading sign-off's parasitics of that base for each corner, beside run 16
at six threads. It is the first ECO with the new nets' wire loads to reach
a routed, signed-off database (run 13 was stopped in its last antenna
round). Sign-off ran every group of ``signoff/mtf_core_eco.toml`` with
``-D work=`` on this run's folder and ``-j 6``; ``make eco-check`` ran
the ECO's own checks after it.

2 Repair Session
================

==================================  ==============  ==============
Figure (session, 60 ps of hold)     Base            After repair
==================================  ==============  ==============
Setup, slow                         -0.159 ns       +0.080 ns
Hold, slow                          -0.281 ns       +0.173 ns
Hold, fast                          -0.152 ns       +0.080 ns
Pins over 0.8 ns, slow              1,269           0
==================================  ==============  ==============

Design repair resized 1,908 cells and added 1,643 buffers in 1,456 nets;
with the new nets loaded it ran twice more (13 buffers), and 41 nets still
over the limit got a buffer at their driver. Setup repair resized 52
cells and stopped short of its 0.15 ns margin (RSZ-0062, with RSZ-0075 on
the store path's drivers); hold repair added 614 delay cells on 1,046
endpoints. Legalization moved only the 4,258 touched instances, with
175,726 locked; 8,169 nets changed.

3 Routing
=========

Global routing of all nets, with antenna repair on the global routes
(183, 120, 3, 2, 0 violations), and detailed routing at 8 threads ended
with 0 violations. Two antenna rounds found 54 and then 1 violation, and
routed each again to 0. The stage took 1 hour 43 minutes, and the final
report and GDS 9 minutes more.

4 Sign-off
==========

Verdict SIGNOFF FAIL, 26 checks passed; slack, electrical and clocks
open, record failed (nine bench and figure rows of the ECO are not in
``runs/signoff.csv``). Run 14's ECO is beside it.

==============================  ==============================  ==============================
Check or figure                 Run 14 (release)                Run 15
==============================  ==============================  ==============================
Setup, slow (func)              -0.073 ns, 1 endpoint           +0.083 ns (pass)
Setup, typ and fast; shift      +1.76, +2.40; +6.27 ns          +1.78, +2.42; +6.30 ns
Hold with 60 ps, slow and typ   +0.123, +0.043 ns               +0.080, +0.042 ns
Hold with 60 ps, fast           -0.003 ns, 1 endpoint           -0.002 ns, 1 endpoint
Pins over 0.8 ns, slow          30, worst 1.196 ns              5, worst 0.873 ns
Clock-pin slew, typ             146.3 ps                        145.0 ps
Port registers to mean          0.598 ns, 33 of 254 over        0.557 ns, 33 of 254 over
Cells added (sign-off)          2,310                           2,311
Cells resized, moved            1,943, 738                      1,947, 742
frozen, rtl, equiv              pass                            pass
DRC, LVS, routing, antenna      pass                            pass
Power, IR drop                  59.0 mW, 0.11%                  59.0 mW, 0.11%
==============================  ==============================  ==============================

Own checks (``make eco-check``): 2,558 cells added with diodes, 1.66% of
the base's instances (limit 4%), 742 moved (0.48%, limit 3%), no flop
added, utilization 52.66%, hold buffers 3.17% of cell area, idle power
11.967 of 94.494 mW (12.7% of the workload, limit 15%): every check
passes.

5 Diagnosis
===========

The wire loads did what they were made for: no net that the ECO made is
among the slew misses. The five pins over 0.8 ns lie on nets that the ECO
left unchanged. ``_013323_``, from ``_197233_`` (``sg13g2_a221oi_1``) to
``place50019``, has the same cells and pins in both databases; it read
0.558 ns of transition on the base and 0.873 ns after the ECO's reroute,
which routes every net again. Design repair had left it alone, since at
0.558 ns it was just under its target of 0.56 ns (30% of the 0.8 ns
limit in hand).

The hold miss is the same endpoint as run 14's: the flop output
``g_fit[0].candidate_position[38]`` into the scan input of
``g_fit[3].missing[0]``. Design repair moved one of the net's three loads
to a new buffer. The session kept the base's extracted network for the
net: 110 fF of wire for the two remaining loads, read in a session of the
ECO's repair (``report_net``), where the routed net has 29 fF. With that
load the session read +0.124 ns of hold at the fast corner, sign-off
-0.002 ns. With no estimate source set, the resizer leaves a changed
net's extracted network in place, and it warns only that it uses wire
load models (EST-0027) for nets without one.

6 Fixes
=======

Commit ``f3a83c6``: once the extraction is read, the placement estimate is
the source of parasitics for every net that repair makes or changes, and
each net whose pins differ from the record is estimated again; new nets
keep, for slew and setup only, the fitted load above the estimate. The
ECO's design repair keeps 40% of the slew limit in hand (0.48 ns), for the
reroute's movement of untouched nets. Run 17 is the ECO with both.
