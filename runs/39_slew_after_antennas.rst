============================================
Run 39: Slew Repair after the Antenna Rounds
============================================

1 Setup
=======

Run 39 tests ``eba32b9`` on run 38's global-route database. The new end of
the global-route stage (``flow/fanout_diodes.tcl``) ran as a session of
its own at 4 threads on run 38's ``5_1_grt.odb``, since the stage had
already ended, and detailed routing then ran as the flow's stage at 12
threads in a work folder of its own, with synthesis, placement and the
tree copied from run 38.

2 Global Route
==============

The first round read no net over the fanout limit and a worst slew of
1.50 of its limit, on run 38's scan enable net. Design repair at the 40%
margin found 17 slew violations and 19 long wires, resized 15 cells and
inserted 21 buffers in 21 nets, and antenna repair found nothing. The
second round read a worst slew of 0.61 of the limit and ended the loop.

::

    [INFO FLW-0962] 0 nets over the fanout limit of 8, worst slew 1.50 of its limit, after antenna repair
    [INFO FLW-0962] 0 nets over the fanout limit of 8, worst slew 0.61 of its limit, after antenna repair

3 Detailed Route
================

Detailed routing took 1 hour 54 minutes beside run 38's ECO and its
sign-off (run 38: 78 minutes alone): 67,542 violations after the first
pass and 0 after the 12th, then antenna rounds of 75 and 4 diodes, routed
again to 0 in 5 and 4 passes.

4 Slew after Routing
====================

A session extracted the routed database (``5_2_route.odb``) with the
kit's rules and sign-off's corner scaling (``rr_extract`` of
``flow/routed_repair.tcl``) and read no pin over the slew limit, with the
worst slew at 0.61 of the limit (0.73 ns) at the slow corner, against run
38's 1.60 ns at sign-off. The timer's fanout report lists 4 drivers over
8 loads, each with antenna diodes of the detailed route among them, which
sign-off counts as capacitance only (run 36). The session read setup
+0.140 ns (slow) and +2.353 ns (fast) and hold +0.281 ns (slow) and
+0.060 ns (fast) on ``clk_core``.

=============================  ==========  ==========
Figure                         Run 38      Run 39
=============================  ==========  ==========
Worst slew at global route     1.78 ns     0.73 ns
Pins over 1.2 ns, routed       17          0
Buffers added at global route  --          21
=============================  ==========  ==========

5 Not Run
=========

Run 39 was not filled, finished or signed off before the session ended,
and its figures above are the session's, not sign-off's. Its ECO was not
run. A base with ``eba32b9`` from a clean checkout has not been built, so
the stage's rounds have run inside the stage only on this database's
copy, as a separate session.
