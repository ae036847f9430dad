==============================================================
Run 26: Release Run of 1.1, make signoff from a Clean Checkout
==============================================================

1 Run
=====

A fresh clone of commit ``9d1ec10`` in a new working directory, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from 23:21 UTC with nothing
else beside it. The base flow ran at 12 threads, the thread count of run
25's base. The two branches that follow (the base's sign-off, hand-off
views and own measurements; the ECO, its sign-off, hand-off views and own
checks) ran at ``SIGNOFF_JOBS=6``, ``ECO_SIGNOFF_JOBS=12`` and
``NUM_CORES=8`` as the Makefile sets them, and ``--release`` applied the
release bars to both sign-offs. Against run 25 (``27db924``), commit
``9d1ec10`` changes documents, the ECO's budgets, ``signoff/pending`` (now
empty), ``runs/signoff.csv`` (recorded from run 25) and the Makefile's
``SIGNOFF_FLAGS``; the RTL and the flow are the same.

2 Base Flow
===========

The table below gives the time of each stage, from the flow's logs.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           2.5 min
Floorplan           0.7 min
Placement           23 min        timing-driven global placement 19.7 min
Clock tree          10.5 min
Global route        22.4 min      no overflow
Detailed route      71.5 min      0 violations, 0 antenna violations
Fill, report, GDS   9 min         GDS written at 01:41 UTC
==================  ============  ==================================================

The base took 2 hours 20 minutes to its GDS, against 2 hours 4 minutes in
run 25 at the same thread count; every stage's log reports the same
figures as run 25's and only the elapsed times differ, so the machine ran
slower. The base repeats run 25 exactly: the floorplan, placement, clock
tree, routed and final databases are byte for byte run 25's, and so is the
final netlist. The global-route database differs only in the paths that
it stores, and its log differs from run 25's only in paths and times. The
layout pictures of run 25 (``runs/mtf_core_run25_routed.png`` and
``runs/mtf_core_run25_units.png``) stand for this run: made again from
this run's routed and placed databases (``make layout-image`` on
``6_final.odb``, ``make unit-image`` on ``3_place.odb``, after the run had
ended), both pictures are byte for byte run 25's.

3 Base Revision
===============

Sign-off (``signoff run signoff/mtf_core.toml --release -j 6`` within
``make signoff``, 01:41 to 02:31 UTC) gave SIGNOFF PASS under the release
bars: 30 checks passed, ``record`` among them with 20 of 20 items, and
frozen, rebuilt, levels and faults not applicable. Its report was compared
figure by figure with that of run 25's recorded sign-off: every figure is
equal but the simulation time of ``rtl`` (7.7 against 5.1 s), and the
reports differ otherwise only in their folders, the release flag, the
note of the ``drc`` check (the kit's extra rules are left out of a release
of over 10,000 cells, as in a run without it) and the checksums of the
synthesis netlist and the GDS, whose source paths and dates differ.

==============================  ======================  ======================
Check or figure                 Run 25                  Run 26
==============================  ======================  ======================
Setup, func slow                +0.180 ns               +0.180 ns
Setup, func typical and fast    +1.64, +2.34 ns         +1.64, +2.34 ns
Setup, shift slow, typ, fast    +6.02, +6.96, +7.48 ns  +6.02, +6.96, +7.48 ns
Hold, func slow, typ, fast      +0.055, +0.049,         +0.055, +0.049,
                                +0.028 ns               +0.028 ns
Logic cells, registers          107,365, 20,063         107,365, 20,063
Cell area                       2,587,777 um2           2,587,777 um2
Utilization (sign-off)          51.67%                  51.67%
Wire length                     12.65 million um        12.65 million um
Power, IR drop                  55.4 mW, 0.081%         55.4 mW, 0.081%
Coverage, lines and branches    99.58%, 98.71%          99.58%, 98.71%
Mutants, design and control     27 of 30, 20 of 20      27 of 30, 20 of 20
==============================  ======================  ======================

``make handoff-base`` wrote the base's views from that sign-off's
parasitics (``check_handoff`` passes: the database is the one sign-off
read, and 107 clock-to-output arcs fall from slow to typical to fast).
``make measure`` then passed every own check, with the figures of run 25:

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            51.67% of the core (target 52 +/- 1), pass
hold_share             3.48% of cell area in hold buffers, pass
gate_coverage          19,503 of 20,063 flops behind gates (97.21%), pass
clock_skew             skew and insertion measured on both clocks at the
                       slow and fast corners
clock_transition       0.441 ns largest on a clock net (limit 0.8), pass
scan_shift             0011 through all 8 chains in exactly their lengths
                       (longest 2,854), pass
idle_power             12.260 of 95.799 mW (12.8%, limit 15%), pass
=====================  ====================================================

The mutants of the release run are those of run 25: of the design draw,
numbers 7, 12 and 14 survive (integration notes, Section 11, gives their
reasons), and the control draw is caught in full (20 of 20).

4 ECO Revision
==============

The ECO read the base with its own extraction (``BASE_PARASITICS=none``)
and the ECO's constraints, and repeated run 25's session: its log differs
from run 25's only in paths and run times (the same 4,505 buffers added in
3,766 nets, 2,879 cells resized, 42 hold buffers, 7,676 instances legalized
with 165,941 locked, 18 passes of detailed routing to 0 violations and one
antenna round routed again to 0). The repaired, filled and final databases
and the final netlist are byte for byte run 25's. The ECO reached its GDS
at 03:50 UTC, 2 hours 9 minutes after the base's.

Sign-off of the ECO (``signoff run signoff/mtf_core_eco.toml --release -j
12`` within ``make signoff``, 03:50 to 04:56 UTC) gave SIGNOFF PASS under
the release bars: 31 checks passed, ``record`` among them with 20 of 20
items and ``goals`` with 5 of 5, and rebuilt, levels and faults not
applicable. Its report was compared figure by figure with that of run
25's recorded ECO sign-off: every figure is equal but the simulation time
of ``rtl`` (8.6 against 5.9 s), and the reports differ otherwise only as
the base's do.

==============================  ======================  ======================
Check or figure                 Run 25                  Run 26
==============================  ======================  ======================
Setup, func slow                +0.300 ns               +0.300 ns
Setup, func typical and fast    +1.69, +2.37 ns         +1.69, +2.37 ns
Setup, shift slow               +6.06 ns                +6.06 ns
Hold with 60 ps, slow           +0.149 ns               +0.149 ns
Hold with 60 ps, typical        +0.089 ns               +0.089 ns
Hold with 60 ps, fast           +0.032 ns               +0.032 ns
Cells added, moved              4,818, 1,055            4,818, 1,055
                                (budgets 5,808, 4,356)  (budgets 5,808, 4,356)
Logic cells                     108,997                 108,997
Utilization (sign-off)          52.56%                  52.56%
Wire length                     12.70 million um        12.70 million um
Power, IR drop                  55.6 mW, 0.080%         55.6 mW, 0.080%
==============================  ======================  ======================

``make handoff-eco`` wrote the ECO's views from that sign-off's
parasitics (``check_handoff`` passes on the same two tests). ``make
eco-check`` then passed: 5,022 cells added with the antenna diodes (3.46%
of the base's 145,210 instances, limit 4%), 1,055 moved or removed (0.73%,
limit 3%), no flop added, 3.59% of cell area in hold buffers, and 52.56%
utilization, inside the 52% +/- 1 target; the base's is 51.67%, so the
ECO adds 0.89 points. Idle power is 12.290 of 96.217 mW (12.8%, limit
15%). Every figure equals run 25's.

5 Result
========

``make signoff`` ended at 05:30 UTC, 6 hours 9 minutes after it started,
with no error in its log (its exit status was not captured): both sign-offs gave SIGNOFF PASS under the release bars, and
every own check and hand-off check passed. This is the release criterion
of release 1.1: one ``make signoff`` from a clean checkout with
``build/`` empty, both revisions passing sign-off with ``--release``,
their views built. The tag ``v1.1`` marks commit ``9d1ec10``, the commit
that this run built; the records of the run follow it in later commits,
which change only documents and excerpts.

``make excerpts-base RUN="run 26"`` and ``make excerpts-eco RUN="run
26"`` wrote the committed excerpts (``runs/reports_base.rst``,
``runs/reports_eco.rst``) from the clone's outputs. They differ from those
of run 25 only in the run's name and the database's folder.

Since this run's sign-off reports and own checks equal run 25's in every
figure (Sections 3 and 4), the README's columns for release 1.1, which
held run 25's figures, keep their values and now name run 26.

6 Not Checked
=============

* The stage times differ from run 25's (the base took 2 hours 20 minutes
  against 2 hours 4 minutes, detailed routing 71 against 57 minutes) with
  the same thread count and the same results; the cause was not looked
  for.
* The ECO's sign-off ran at ``-j 12`` with 9 GB of the machine's 47 GB
  free at its peak, beside nothing else. Two sign-offs side by side do not
  fit (run 25's record, Section 6).
* The design draw's mutants 7, 12 and 14 survive, as in run 25; they are
  listed with their reasons, not closed.
* The flow's own IR analysis was not repeated without the decap cells on
  this database (run 23's record, Section 6).
