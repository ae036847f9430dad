===================================================
Run 17: ECO with Estimated Changed Nets
===================================================

1 Run
=====

The ECO stage (``make eco``, commit ``f3a83c6``) ran on run 14's routed
base at ``NUM_CORES = 8``, reading sign-off's parasitics of that base for
each corner, beside run 16's sign-off. It is the third attempt at the
ECO's hold and slew misses on a routed database, after run 14 (wire
bound and 0.08 ns of hold margin) and run 15 (wire loads on new nets).
Against run 15 it changes two things (``runs/15_eco_run14_wire_loads.rst``,
section 5):

* once the extraction is read, the placement estimate is the source of
  parasitics for every net that repair makes or changes, and each net
  whose pins differ from the record is estimated again, so that no net
  keeps the extracted wire of its old pins; new nets keep, for slew and
  setup only, the fitted load above the estimate;
* design repair keeps 40% of the slew limit in hand (0.48 ns) instead of
  30%, for the reroute's movement of nets that the ECO leaves.

Sign-off ran every group of ``signoff/mtf_core_eco.toml`` with ``-D
work=`` on this run's folder and ``-j 6``, with the pending rows of run
15 still in place.

2 Repair Session
================

==================================  ==============  ==============
Figure (session, 60 ps of hold)     Base            After repair
==================================  ==============  ==============
Setup, slow                         -0.159 ns       +0.203 ns
Hold, slow                          -0.281 ns       +0.173 ns
Hold, fast                          -0.152 ns       +0.080 ns
Pins over 0.8 ns, slow              1,269           0
==================================  ==============  ==============

Design repair resized 3,829 cells and added 3,397 buffers in 2,658 nets
(run 15: 1,908 and 1,643); 1,267 changed nets were estimated again after
it, and a second pass found 4 slew violations and made no net. No net
needed a buffer at its driver. Setup repair reached its 0.15 ns margin
(run 15 stopped at +0.080 ns): with an estimate source set, the resizer
can rebuffer, where run 15 reported RSZ-0075 on the store path's drivers.
Hold repair worked through 1,338 endpoints; it spent about 1,200
iterations on one scan input of ``g_drift[2]`` at -0.031 ns before
passing it. Legalization moved only the 7,889 touched instances, with
173,861 locked; 14,371 nets changed.

3 Routing
=========

Global routing of all nets with antenna repair on the global routes (162,
109, 1, 0 violations) and detailed routing at 8 threads ended with 0
violations; two antenna rounds found 54 and 2 violations and routed each
again to 0. The stage took 1 hour 36 minutes, and the final report and GDS
11 minutes more.

4 Sign-off
==========

==============================  ==============================  ==============================
Check or figure                 Run 15                          Run 17
==============================  ==============================  ==============================
Setup, slow (func)              +0.083 ns                       +0.062 ns
Setup, typ and fast             +1.78, +2.42 ns                 +1.80, +2.42 ns
Hold with 60 ps, slow           +0.080 ns                       +0.145 ns
Hold with 60 ps, typ            +0.042 ns                       +0.078 ns
Hold with 60 ps, fast           -0.002 ns, 1 endpoint           +0.018 ns (pass)
Largest transition, slow        0.873 ns, 5 pins over 0.8 ns    0.790 ns (pass)
Port registers to mean, slow    0.557 ns, 33 of 254 over        0.629 ns, 32 of 254 over
frozen, equiv, DRC, LVS         pass                            pass
==============================  ==============================  ==============================

Slack and electrical passed every item that they judge; each failed only
on its pending row, which nothing fails under any more, and both rows
have been removed. The clocks check stays open on the base's frozen tree:
the reroute moves clock wires too, and the port registers' spread moved
from 0.557 to 0.629 ns between runs 15 and 17 with the same clock cells.

5 Findings
==========

* With changed nets estimated and 40% of the slew limit in hand, the ECO
  on run 14's base meets setup, hold with 60 ps at every corner and 0.8 ns
  of transition at sign-off, within its frozen items.
* The hold repair's 1,200 iterations on one endpoint show that a buffer
  it adds is not always seen at once; the session still ended at its
  margin.
* The base's tree stays the ECO's only open item; its port-register
  spread is the base's (mtf_core:clocks).

The sign-off groups routing, goals and record, and ``make eco-check``,
were still running when this record was first committed; section 6 gives
them.

6 Remaining Checks
==================

Sign-off's routing and goals passed; record failed because nine of the
ECO's bench and figure rows are not in ``runs/signoff.csv``. Verdict
SIGNOFF FAIL, 26 checks passed; slack and electrical failed only on their
stale pending rows, clocks open. Counts at sign-off: 4,077 cells added
(2.65% of the base's 153,793, budget 6,151), 1,510 moved (0.98%, budget
4,613), 3,812 resized; power 59.2 mW, IR drop 0.11%, clock-pin slew
146.4 ps.

The wider slew margin costs area: sign-off reads 53.26% utilization, over
the 52% +/- 1 target that ``scripts/utilization.tcl`` holds the ECO to
(run 15: 52.66%).

``make eco-check``: eco_budget passes (4,293 cells added with diodes,
2.79% of the base's instances; 1,510 moved, 0.98%; no flop added),
hold_share passes (3.16% of cell area), and utilization fails at 53.26%
of the core; idle power passes (11.975 of 94.754 mW, 12.6%), and the
target exits with an error for the utilization miss. The next ECO should reach the slew target with less
added area, for example by a margin between 30% and 40%.
