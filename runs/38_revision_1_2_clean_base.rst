======================================================
Run 38: Base of the Release 1.2 RTL from a Clean Clone
======================================================

1 Setup
=======

Run 38 is the base of the release 1.2 RTL at ``1c8ef32``, built by ``make
final NUM_CORES=12`` in a fresh clone with an empty work folder, and then
the two branches of ``make signoff`` (``make -j2 -k signoff-base
signoff-eco BASE_PARASITICS=none SIGNOFF_JOBS=6 ECO_SIGNOFF_JOBS=12
NUM_CORES=8 SIGNOFF_FLAGS=--release``). It is the first base whose
global-route stage ran the repair after the antenna diodes and the fanout
rounds inside the stage, from synthesis on.

2 Base Flow
===========

The stage times below are from the flow's logs. The base reached its GDS
2 hours 48 minutes after the start.

==================  ============  ==========================================
Stage               Time          Notes
==================  ============  ==========================================
Synthesis           2.2 min
Floorplan           0.4 min
Placement           19.5 min      timing-driven global placement 16.7 min
Clock tree          7.3 min       +0.20 ns setup, 1,739 hold buffers
Global route        53.9 min      660 and 137 hold buffers, no overflow
Detailed route      78.0 min      66,936 violations after the first pass, 0
                                  after the 13th; antenna rounds of 73 and
                                  3 diodes, routed again to 0 in 5 and 3
                                  passes
Fill, report, GDS   7.0 min
==================  ============  ==========================================

The clock tree step repeats run 34's figures (+0.20 ns, 1,739 hold
buffers), and global route repeats run 36's up to the fanout rounds
(803 slew and 23 fanout violations in the second design repair, 137 hold
buffers). The fanout rounds buffered 5 nets, then 1, and ended with none
over the limit.

3 Sign-off of the Base
======================

Sign-off (``--release -j 6``, 01:20 to 02:08 UTC) gave SIGNOFF FAIL with
28 checks passed. ``record`` failed on the figures that the mends of 1.2
move (excepted endpoints 360 against 364, synthesis cells 231,610
against 222,940, wire length 13.87 m against 12.65 m), as listed in
``signoff/pending``. ``electrical`` failed on one net:

::

    fail slew/func/slow_1p08V_125C: 17 pins over; worst
      momentum_data[16]$_DFF_P_/SCE 1.6 ns (at most 1.2)

Net ``net65505``, the scan enable of eight ``momentum_data`` flops, is
driven by ``sg13g2_buf_1`` ``place65514`` over 280 um and carries 190 fF
of extracted wire. Net ``net64793`` (``sg13g2_buf_2``, eight ``B1`` pins
of ``o21ai`` cells) carries 312 fF and reads 1.25 ns. Read on the stage's
own database (``5_1_grt.odb``) with its estimate, the first net was
already at 1.78 ns and the second at 1.14 ns, so both left the
global-route stage over their margin: their routes changed after the last
design repair of the stage, in the antenna rounds and the incremental
routes that follow them. Run 36, whose fanout round ran in a separate
session, had no such net.

Every other check passed. Figures from sign-off's timing tables:

================================  ==========  ==========
Figure                            Run 36      Run 38
================================  ==========  ==========
Setup, slow corner, ``func``      +0.119 ns   +0.062 ns
Setup, typical corner             +1.754 ns   +1.772 ns
Setup, fast corner                +2.427 ns   +2.441 ns
Setup, ``shift``, slow corner     +5.764 ns   +5.736 ns
Hold, fast corner                 +0.090 ns   +0.082 ns
Pins over the slew limit          0           17
================================  ==========  ==========

The worst setup path ends at ``u_linker.u_momentum_ram2.address[1]``, and
the worst hold path at the scan input of
``u_frontend.g_drift[1].u_drift.link_data[26]``, as in run 36.

The own checks of ``make signoff-base`` all passed: ``check_handoff`` on
the base's views, utilization 52.11%, hold buffers 2.91% of cell area,
gate coverage 96.83%, clock skew and insertion, largest clock transition
0.493 ns, ``reset_paths`` and its failing case (a margin of one period),
the scan shift through all 8 chains (longest 2,860), and idle power at
13.648 of 96.521 mW, 14.1% (limit 15%; release 1.1: 12.8%).

.. image:: mtf_core_run38_routed.png

4 ECO on Run 38's Base
======================

Run 38's base holds 149,814 instances other than filler and decap cells
(149,171 logic cells, 635 antenna diodes and 8 SRAMs), so the ECO's
budgets are 5,992 cells added and 4,494 moved. The committed ECO (slew
margin 40%, full reroute) read 497 pins over its 0.8 ns limit before
repair. Its design repair found 7,597 slew violations, resized 3,217
cells and inserted 5,222 buffers in 4,446 nets, and hold repair added 25
buffers, so repair added 5,247 cells against the budget of 5,992. On run
34's base the same repair had added 6,352 cells, since that base had no
design repair after its antenna diodes. A repair-only session at a slew
margin of 35% inserted 3,519 buffers on the same base; it was stopped
after repair, since 40% fits the budget.

After repair the session read setup +0.280 ns at the slow corner and hold
+0.171 ns (slow) and +0.080 ns (fast) with the ECO's 60 ps, each on its
own estimate. The reroute took 19 passes of detailed routing to 0
violations (68,526 after the first), then antenna rounds of 43 and 1
diodes, each routed again to 0. The ECO reached its GDS at 03:52 UTC, 2
hours 32 minutes after the base's, beside run 39's detailed route.

The own checks of ``make eco-check`` on the ECO's final database:

==========================  ======================  ==========================
Check                       Run 38 ECO              Limit
==========================  ======================  ==========================
Cells added                 5,527 (3.69%), of them  5,992 (4%)
                            5,090 ``sg13g2_buf_2``,
                            212 delay cells and 225
                            diodes
Cells moved or removed      1,171 (0.78%)           4,494 (3%)
Flops added                 0                       0
Utilization                 **53.06%**              52% +/- 1
Hold buffers                2.88% of cell area      8%
``reset_paths``             pass
==========================  ======================  ==========================

Utilization misses its bound by 0.06 points: the base is at 52.11% and
the ECO adds 0.95 points (release 1.1: 0.89). It stands in
``signoff/pending`` as ``eco_utilization``.

5 What Did Not Finish
=====================

The ECO's sign-off (``--release -j 12``) passed lock, design, bench,
size, coverage, structure, equiv, antenna, mutants, gatesim, frozen and
crossings, and was then ended by the kernel for memory (``Out of memory:
Killed process`` of the sign-off, 18.6 GB resident) while its DRC ran
beside run 39's detailed route at 12 threads. Its slack, electrical,
goals, DRC, LVS and record checks and the ECO's hand-off views were not
reached, so the ECO's slews after the reroute are not known. Its idle
power had not reported when this record was written. The memory note in the README already warned against runs beside
a sign-off; run 39 was started beside it to test the fix of section 3.
