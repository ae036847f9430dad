===================================================
Run 10: Clock Leaves, Port Balance and Margins
===================================================

1 Run
=====

Run 10 took run 08's placed database (``3_place.odb``, the same flow up to
placement) and built the tree, global route, detailed route and GDS again
with the flow of commit ``effb61b``: wide clock leaves split after the tree
(``flow/clock_leaves.tcl``), a first form of the port balance
(``flow/port_balance.tcl``), repair after the tree with 0.20 ns of setup
and 0.10 ns of hold margin, and repair at global route with run 08's 0.05
and 0.08 ns. The stages ran with ORFS's ``do-`` targets at 3 to 5 threads up
to global route and 14 threads for detailed routing.

2 Tree
======

Run 08's 29 clock pins over 150 ps at the typical corner all hung on leaf
nets of 800 to 1,870 um half-perimeter. On run 08's tree, 708 of the 3,798
nets with registers spanned over 400 um and 201 over 600 um. A first trial
split every net over 150 um: 1,641 nets, 2,923 buffers, and the mean
arrival of the port registers rose by about 0.5 ns; it was stopped. With a
split span of 450 um and groups of 200 um, 610 of 12,631 clock nets were
split with 1,321 ``sg13g2_buf_4``.

The first form of the port balance measured against the port registers'
own mean. Its first trial searched the floor that minimised the largest
distance, which raised every port register to the latest and was stopped;
the form that ran kept the floor at the mean and added 69 delay stages,
taking the port registers from -0.279 to +0.568 ns about their mean to
-0.110 to +0.341 ns (flow estimate, slow corner). Sign-off, however,
measures against the mean of all registers; on run 10's tree that mean is
3.596 ns and the port registers stand from +0.101 to +0.545 ns about it,
six of them later than 0.35 ns (trial session on ``4_cts.odb``). The
balance now measures so, and hangs the clock gate above late registers on
an earlier net (commit ``faf641c``); on the same tree that brought them to
-0.131 to +0.295 ns. Run 10 itself has the first form.

Repair after the tree found 4,329 hold endpoints below the 0.10 ns margin
and added 4,405 hold buffers (run 08: 3,370 and 3,538 at 0.08 ns); it ended
at +0.05 ns setup and +0.10 ns hold by the placement estimate, short of the
0.20 ns setup margin.

3 Global and Detailed Route
===========================

With the tree's margins, hold repair at global route slowed from a
fraction of a second to about a minute an iteration at its 700th of 818
endpoints, twice (setup margin 0.20 ns, then 0.05 ns). Both runs were
stopped. With run 08's 0.05 and 0.08 ns, repair at global route found 431
hold endpoints and added 228 hold buffers in 100 seconds, and 76 buffers
for slew and wire length; the stage took 12 minutes. Detailed routing at
14 threads reached 0 violations in about 50 minutes, then took two rounds
of antenna repair (55, then 1 violation).

4 Sign-off
==========

Sign-off ran on the routed base in groups (``--only timing``, ``layout``,
``logic``, ``function`` and ``decks``, each with ``-D work=build/run10``
and its own output folder). Run 08's figures are given beside run 10's.

==========================  ==========================  ==========================
Check or figure             Run 08                      Run 10
==========================  ==========================  ==========================
Setup, slow (func)          -0.178 ns, 3 endpoints      -0.265 ns, 17 endpoints
Setup, typ and fast         +1.65, +2.34 ns             +1.78, +2.41 ns
Setup, slow (shift)         +6.31 ns                    +6.26 ns
Hold, slow                  -0.025 ns                   -0.298 ns, 40 endpoints
Hold, typical               -0.013 ns                   -0.173 ns, 54 endpoints
Hold, fast                  -0.030 ns                   -0.139 ns, 131 endpoints
Clock-pin slew, typical     258 ps on 29 pins           154 ps on 1 pin
Port registers, slow        0.638 ns, 32 of 254 over    0.493 ns, none over (pass)
electrical                  pass                        pass
rtl, equiv, size,           pass                        pass
structure, crossings
placement, macros, grid,    pass                        pass
antenna, routing
power                       58.6 mW                     59.0 mW
ir                          0.11%                       0.11%
drc (main rules), lvs       pass                        pass
==========================  ==========================  ==========================

The leaf split and the port balance closed the port skew and took the
clock-pin slew from 258 ps on 29 pins to 154 ps on one
(``g_hitbuf[7].entry_position[9][14]``). Timing got worse. The worst setup
path is run 08's store path (``staged_group_n[9]`` to ``source_now[15]``).
The worst hold path runs from ``g_drift[0].next_superlayer``, clocked at
2.33 ns through a leaf gate clone, to ``g_hitbuf[1].write_enable``, clocked
at 3.42 ns at the slow corner through the free tree's delay chain and a
241 fF branch net, with 0.57 ns of logic between them. Repair after the
tree and at global route left these paths with positive hold slack by
their estimates; the skew that sign-off reads on the routed tree is
larger.

A later session read the path on run 10's routed database twice in one
OpenROAD session at the slow corner: with the global-route estimate of
``flow/parasitics.tcl``, and with the routed design's extraction scaled as
sign-off scales it. The estimate gave +0.094 ns of hold slack, extraction
-0.298 ns. The capture clock, through short nets between delay buffers,
is estimated well (3.554 ns against 3.421 ns). The launch clock is not: it
crosses the gated tree's long trunk nets, which the estimate reads slow,
and arrives at 2.817 ns by the estimate against 2.327 ns extracted. The
largest differences are in the table below.

=====================================  ==========================  ==========================
Clock cell on the launch path          Estimate: load, delay       Extracted: load, delay
=====================================  ==========================  ==========================
``clk_core_free_root66258`` (buf_16)   220 fF, 0.105 ns            184 fF, 0.117 ns
``clkbuf_0_clk_core_free66249``        46 fF, 0.431 ns             43 fF, 0.232 ns
``clkbuf_3_1_0_clk_core_free66249``    256 fF, 0.224 ns            154 fF, 0.175 ns
``clkbuf_leaf_5_clk_core_free66249``   39 fF, 0.269 ns             41 fF, 0.205 ns
=====================================  ==========================  ==========================

The layer RC of the estimate was fitted to signal nets (record 07), and
clock trunk nets routed on the upper layers come out faster and lighter
than it says, the root's 0.2 ns of wire delay to ``clkbuf_0`` most of
all. Repair that runs before extraction therefore cannot see this skew;
the repair stage on the routed database can (run 12).

5 Own Scripts
=============

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            52.03% of the core (target 52 +/- 1), pass
hold_share             2.90% of cell area in hold buffers, pass
gate_coverage          19,107 of 19,679 flops behind gates (97.1%), pass
clock_transition       0.550 ns largest on a clock net (limit 0.8), pass
clock_skew             clk_core 2.32 to 3.72 ns slow, 1.02 to 1.58 ns fast
scan_shift             0011 through all 8 chains, pass
idle_power             12.0 mW idle against 94.4 mW (12.7%, limit 15%), pass
=====================  ====================================================

Run 10 is not the better base for timing; the ECO ran on it because it is
the latest routed base and the ECO repairs hold on extracted parasitics
(run 11).
