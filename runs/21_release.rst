==========================================================
Run 21: make signoff from a Clean Checkout, Both Revisions
==========================================================

1 Run
=====

A fresh clone of commit ``4c2228b`` in a new working directory, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff NUM_CORES=14`` from 23:18 UTC with nothing else beside it. The base
flow ran at 14 threads. The two branches that follow (the base's sign-off,
hand-off views and own measurements; the ECO, its sign-off, hand-off views
and own checks) ran at ``SIGNOFF_JOBS=6``, ``ECO_SIGNOFF_JOBS=12`` and
``NUM_CORES=8`` as the Makefile sets them.

Against run 19 (``805e265``), the flow of ``4c2228b`` differs only in the
ECO's design repair, which adds ``sg13g2_buf_2`` alone (``d09bf46``, run
20). ``runs/signoff.csv`` holds the base's figures of run 19 and the ECO's
of run 20, and ``signoff/pending`` is empty.

2 Base Flow
===========

The table below gives the time of each stage, from the flow's logs.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           2.5 min
Floorplan           0.5 min
Placement           22 min        timing-driven global placement 18.7 min
Clock tree          8.8 min
Global route        28.6 min      no overflow
Detailed route      60 min        0 violations, antenna repair in the flow
Fill, report, GDS   8 min         GDS written at 01:28 UTC
==================  ============  ==================================================

The base repeats run 19 exactly. The clock-tree database is byte for byte
run 19's, the final netlist has the same checksum, and the flow's
extraction differs from run 19's only in its date line. The layout picture
of run 19 (``runs/mtf_core_run19_routed.png``) therefore stands for this
run.

3 Base Revision
===============

Sign-off (``signoff run signoff/mtf_core.toml -j 6`` within ``make
signoff``, 43 minutes) gave SIGNOFF PASS: 30 checks passed, ``record``
among them with 20 of 20 items, and frozen, rebuilt, levels and faults not
applicable. Of the 99 figures in its report, all equal run 19's but the
simulation time of ``rtl`` (3.5 against 4.7 s).

==============================  ==============================
Check or figure                 Run 21
==============================  ==============================
Setup, func slow                +0.049 ns, TNS 0
Setup, func typical and fast    +1.78, +2.47 ns
Setup, shift slow, typ, fast    +6.24, +7.10, +7.57 ns
Hold, func slow, typ, fast      +0.081, +0.064, +0.046 ns
Hold, shift slow, typ, fast     +0.081, +0.064, +0.046 ns
Port registers to mean, slow    0.453 ns
Clock-pin slew, typical         120.1 ps
Router violations, DRC          0, 0
Power, IR drop                  58.7 mW, 0.07%
Wire length                     12.23 million um
==============================  ==============================

Own measurements (``make measure``, within ``make signoff``):

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            52.09% of the core (target 52 +/- 1), pass
hold_share             2.94% of cell area in hold buffers, pass
gate_coverage          19,107 of 19,679 flops behind gates (97.09%), pass
clock_skew             clk_core 2.353 to 3.983 ns slow (skew 1.630 ns),
                       0.989 to 1.692 ns fast; clk_apb 0.738 to 0.876 ns
clock_transition       0.596 ns largest on a clock net (limit 0.8), pass
scan_shift             0011 through all 8 chains, pass
idle_power             11.984 of 93.999 mW (12.7%, limit 15%), pass
=====================  ====================================================

``make handoff-base`` wrote the base's views (``check_handoff`` passes).

4 ECO Revision
==============

The ECO read the base with its own extraction (``BASE_PARASITICS=none``)
and the ECO's constraints, and repeated run 20's session: design repair
resized 2,834 cells and added 4,434 buffers in 3,603 nets, a second pass
resized one cell, and hold repair added 11 buffers. Legalization moved only
the 7,481 touched instances, with 175,200 locked, and 13,940 nets changed.
Detailed routing at 8 threads went from 55,837 violations after the first
pass to 0 in the eighth, and one antenna round was routed again to 0. The
ECO's final netlist has the same checksum as run 20's.

Sign-off of the ECO (``signoff run signoff/mtf_core_eco.toml -j 12``
within ``make signoff``, 52 minutes) gave SIGNOFF PASS: 31 checks passed,
``record`` among them with 20 of 20 items, and rebuilt, levels and faults
not applicable. Of the 104 figures in its report, all equal run 20's but
the simulation time of ``rtl`` (3.3 against 5.7 s).

==============================  ==============================
Check or figure                 Run 21
==============================  ==============================
Setup, func slow                +0.158 ns
Setup, func typical and fast    +1.79, +2.48 ns
Setup, shift slow               +6.10 ns
Hold with 60 ps, slow           +0.140 ns
Hold with 60 ps, typical        +0.091 ns
Hold with 60 ps, fast           +0.043 ns
Largest transition, slow        0.669 ns (``_315810_/A2``)
Port registers to mean, slow    0.447 ns
Clock-pin slew, typical         134.7 ps
Cells added, moved, resized     4,682, 1,046, 2,799
Wire length                     12.27 million um
Power, IR drop                  59.0 mW, 0.07%
frozen, equiv, rtl, DRC, LVS    pass
==============================  ==============================

``make handoff-eco`` wrote the ECO's views (``check_handoff`` passes).
``make eco-check`` counted 4,890 cells added with the antenna diodes
(3.17% of the base's instances, limit 4%), 1,046 moved or removed (0.68%,
limit 3%), no flop added and 3.03% of cell area in hold buffers.
Utilization is 52.95% of the core, inside the 52% +/- 1 target. Idle power
is 12.023 of 94.404 mW (12.7%, limit 15%). Every own check passed.

5 Result
========

``make signoff`` ended at 04:12 UTC with exit status 0, 4 hours 55
minutes after it started: both sign-offs gave SIGNOFF PASS and every own
check and hand-off check passed. This is the release criterion of both
revisions: one ``make signoff`` from a clean checkout with ``build/``
empty, both revisions passing sign-off, their views built.

``make excerpts-base RUN="run 21"`` and ``make excerpts-eco RUN="run 21"``
wrote the committed excerpts (``runs/reports_base.rst``,
``runs/reports_eco.rst``). They differ from those of runs 19 and 20 only in
the run's name.

Every figure in the README's columns for run 21 was compared with this
run's reports and logs and found equal to the figures of runs 19 and 20
that they held; those columns now name run 21.

6 Release Verdicts
==================

``signoff run --release`` gave SIGNOFF PASS on run 19's base (30 checks,
from a checkout of ``38d87a1``) and on run 20's ECO (31 checks, from a
checkout of ``627fc94``), which are the databases that this run rebuilt.
On this run's own databases, from the same checkout of ``4c2228b`` after
``make signoff`` had ended:

- ``signoff run signoff/mtf_core.toml --release -j 10 --out
  build/signoff/release_base`` gave SIGNOFF PASS: 30 checks passed,
  ``record`` among them with 20 of 20 items, and frozen, rebuilt, levels
  and faults not applicable (04:09 to 04:42 UTC).
- ``signoff run signoff/mtf_core_eco.toml --release -j 14 --out
  build/signoff/release_eco`` gave SIGNOFF PASS: 31 checks passed,
  ``record`` among them with 20 of 20 items, and rebuilt, levels and
  faults not applicable (04:42 to 05:34 UTC).
