=================================================
Run 40: Closing Run of the Release 1.2 RTL
=================================================

1 Setup
=======

Run 40 is the closing run of release 1.2: the base built by ``make final
NUM_CORES=12`` in a fresh clone of ``ab80745`` (which holds ``eba32b9``)
with an empty work folder, then the two branches of ``make signoff``
(``make -j2 -k signoff-base signoff-eco BASE_PARASITICS=none
SIGNOFF_JOBS=6 ECO_SIGNOFF_JOBS=12 NUM_CORES=8 SIGNOFF_FLAGS=--record``),
so that ``record`` writes the figures of release 1.2 to
``runs/signoff.csv``. Before the branches started, the clone was brought
to ``9c7f636``: the ECO's slew margin of 35% (``54d27fc``) and the ECO's
budgets from this base's instances. Neither commit changes a file that
the base's stages read. Nothing else ran beside it.

2 Base Flow
===========

The stage times below are from the flow's logs. The base reached its GDS
3 hours 37 minutes after the start (run 38: 2 hours 48 minutes).

==================  ============  ==========================================
Stage               Time          Notes
==================  ============  ==========================================
Synthesis           2.6 min
Floorplan           0.6 min
Placement           23.0 min      timing-driven global placement 19.1 min
Clock tree          8.9 min       +0.20 ns setup, 1,739 hold buffers
Global route        72.0 min      660 and 137 hold buffers, no overflow;
                                  three slew and fanout rounds
Detailed route      101.6 min     67,096 violations after the first pass,
                                  0 at the end
Fill, report, GDS   8.7 min
==================  ============  ==========================================

Up to the antenna repair after the second design repair, the global-route
stage repeats run 38 (the same hold buffer counts). The rounds at its end
(``flow/fanout_diodes.tcl``) read:

::

    [INFO FLW-0962] 5 nets over the fanout limit of 8, worst slew 1.19 of its limit, after antenna repair
    [INFO FLW-0962] 1 nets over the fanout limit of 8, worst slew 0.93 of its limit, after antenna repair
    [INFO FLW-0962] 1 nets over the fanout limit of 8, worst slew 1.65 of its limit, after antenna repair
    [WARNING FLW-0961] net77175 drives more than 8 loads after antenna repair
    [WARNING FLW-0963] worst slew 0.94 of its limit after antenna repair

The rounds inserted 34, 21 and 22 buffers. Each round's antenna repair
and incremental route lengthened another net, so the third round ended
above the 70% aim, with one net whose diode is counted as its ninth load
by the timer. Run 39, the same stage as a session on run 38's database,
had ended after its second round. Sign-off reads both as within the limits
(section 3).

3 Sign-off of the Base
======================

Sign-off (``--record -j 6``, 11:59 to about 12:40 UTC) gave SIGNOFF FAIL
with 28 checks passed. ``electrical`` and ``record`` failed only because
their rows in ``signoff/pending`` no longer applied:

::

    fail pending/*: nothing fails under the pending row mtf_core:electrical: remove the row
    fail pending/*: nothing fails under the pending row mtf_core:record: remove the row
    note: 18 figures were written to runs/signoff.csv, not compared

Both rows were removed (``376deea``). The worst slew is 1.132 ns at
``_276682_/A`` (limit 1.2 ns), and the largest fanout 8 (limit 8; sign-off
counts antenna diodes as capacitance). Every other check passed, DRC, LVS,
antenna, IR drop and the timing checks among them. Figures from sign-off's
report:

================================  ==========  ==========
Figure                            Run 38      Run 40
================================  ==========  ==========
Setup, slow corner, ``func``      +0.062 ns   +0.104 ns
Setup, typical corner             +1.772 ns   +1.661 ns
Setup, fast corner                +2.441 ns   +2.373 ns
Setup, ``shift``, slow corner     +5.736 ns   +5.782 ns
Hold, slow corner                 +0.315 ns   +0.313 ns
Hold, typical corner              +0.179 ns   +0.175 ns
Hold, fast corner                 +0.082 ns   +0.099 ns
Worst slew                        1.60 ns     1.132 ns
Clock-pin slew, typical           134.8 ps    134.7 ps
Port registers to mean arrival    0.451 ns    0.454 ns
Static IR drop                    0.093%      0.093%
Power, workload, typical          56.4 mW     56.4 mW
Logic cells                       111,491     111,491
Wire length                       13.87 m     13.87 m
================================  ==========  ==========

The own checks of ``make signoff-base`` all passed: ``check_handoff`` on
the base's views (107 clock-to-output arcs fall from slow to typical to
fast), utilization 52.11%, hold buffers 2.91% of cell area, gate coverage
96.83%, clock skew and insertion, largest clock transition 0.502 ns,
``reset_paths`` and its failing case (a margin of one period), the scan
shift through all 8 chains (longest 2,860), and idle power at 13.641 of
96.535 mW, 14.1% (limit 15%).

.. image:: mtf_core_run40_routed.png

4 ECO
=====

The base holds 149,841 instances other than filler and decap cells
(149,194 logic cells, 639 antenna diodes and 8 SRAMs), so the ECO's
budgets are 5,993 cells added and 4,495 moved (``9c7f636``). The ECO
(slew margin 35%, 0.52 ns) read 491 pins over its 0.8 ns limit and 4 over
the fanout limit before repair, and its session read setup +0.104 ns
(slow) and hold +0.041 ns (fast, with the ECO's 60 ps). Design repair
found 5,515 slew and 4 fanout violations, resized 2,351 cells and
inserted 3,529 buffers in 3,225 nets (run 38's base at 40%: 7,597
violations and 5,222 buffers); hold repair took 68 endpoints from -0.157
ns to +0.082 ns with 49 delay cells. After repair the session read setup
+0.328 ns (slow) and hold +0.245 ns (slow) and +0.082 ns (fast). The
reroute's antenna repair on the global routes inserted 200 diodes;
detailed routing went from 67,386 violations after the first pass to 0
after the 17th, and one antenna round of 50 diodes was routed again to
0. The repair ended at 12:06 UTC and the filled database was written at
14:10.

The own budget and utilization checks on the ECO's final database
(``scripts/eco_budget.tcl``, ``scripts/utilization.tcl``, run by hand
while the branch went on):

==========================  ======================  ==========================
Check                       Run 40 ECO              Limit
==========================  ======================  ==========================
Cells added                 3,838 (2.56%), of them  5,993 (4%)
                            3,480 ``sg13g2_buf_2``
                            and 49 delay cells
Cells moved or removed      831 (0.55%), 2,346      4,495 (3%)
                            resized
Flops added                 0                       0
Utilization                 52.77%                  52% +/- 1
==========================  ======================  ==========================

5 Sign-off of the ECO
=====================

The ECO's sign-off (``--record -j 12``) started at about 14:23 UTC. Its
timing and electrical checks read:

::

    fail slew/func/slow_1p08V_125C: 16 pins over; worst _238289_/B 1.28 ns (at most 0.8), _238319_/A_N 1.28 ns (at most 0.8)
    fail slew/shift/slow_1p08V_125C: 16 pins over; worst _238289_/B 1.28 ns (at most 0.8), _238319_/A_N 1.28 ns (at most 0.8)

The 16 pins lie on four nets of the base that the ECO did not change (none is in its list of 11,718 changed nets),
each driven by a buffer of placement repair (driver, loads,
half-perimeter, worst slew): ``net53221``
(``place53230``, ``sg13g2_buf_1``, 3 loads, 346 um, 1.28
ns), ``net54706`` (``place54715``, ``sg13g2_buf_1``, 1 load, 453 um,
1.17 ns), ``net54990`` (``place54999``, ``sg13g2_buf_2``, 5 loads, 533
um, 0.97 ns) and ``net55060`` (``place55069``, ``sg13g2_buf_2``, 3
loads, 480 um, 0.88 ns). Sign-off's own extractions at the slow corner
give their total capacitance before and after the ECO's full reroute:

===========  ==========  ==========
Net          Base        ECO
===========  ==========  ==========
net53221     58.8 fF     171.6 fF
net54706     68.4 fF     163.5 fF
net54990     112.7 fF    247.0 fF
net55060     110.3 fF    232.6 fF
===========  ==========  ==========

With the same pins, the reroute gave these nets 2.1 to 2.9 times their
base capacitance, so their routes were lengthened by detours: the ECO
session, which saw the base's routes, read no pin over 0.8 ns after
repair. The disturbance of 0.19 to 0.24 ns on which the 35% margin rests
(runs 20 and 25) does not cover a rise of this size on a weak driver, and
no margin bounds it, since an untouched net that the reroute detours is
not repaired at all. The 40% margin of run 38 was never judged after its
reroute.

Slack passed. Figures from sign-off's timing tables (hold with the ECO's
60 ps):

================================  ==========  ==========
Figure                            Run 26 ECO  Run 40 ECO
================================  ==========  ==========
Setup, slow corner, ``func``      +0.300 ns   +0.049 ns
Setup, typical corner             +1.69 ns    +1.420 ns
Setup, fast corner                +2.37 ns    +2.198 ns
Setup, ``shift``, slow corner     +6.06 ns    +5.768 ns
Hold, slow corner                 +0.149 ns   +0.193 ns
Hold, typical corner              +0.089 ns   +0.108 ns
Hold, fast corner                 +0.032 ns   +0.059 ns
Largest transition                0.723 ns    **1.28 ns**
================================  ==========  ==========

The verdict was ``SIGNOFF FAIL mtf_core_eco (not signed off): 29 passed;
failed: electrical``, with ``goals`` 5 of 5 (the ECO's budgets among
them) and ``record`` writing 18 figures to ``runs/signoff.csv``. Every
other check passed: lock, design, bench, size, coverage, structure,
antenna, placement, equivalence, mutants, gatesim, frozen, rtl, power,
LVS, crossings, DRC, parasitics, slack, corners, grid, exceptions,
constrained, clocks, SDC, IR, macros and routing. The sign-off ended at
15:22 UTC. The ECO's hand-off views, idle power, hold share and
``reset_paths`` (``make eco-check``) were still running when this record
was written and are not reported here.
