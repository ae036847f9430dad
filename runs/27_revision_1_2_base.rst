================================================
Run 27: First Base of Release 1.2 (RTL a9c73b7)
================================================

1 Run
=====

A fresh clone of commit ``a9c73b7``, the first RTL with the six mends of
release 1.2 (realignment flush, phase-2 words, station segment pairing,
removal rules 3 and 4, synchronous assertion of the core reset, the APB
side's synchronized view of it), ran ``make signoff NUM_CORES=12`` from
13:44 UTC, with ``build/`` linked to an empty folder under ``/var/cache``.
The base reached its GDS at 16:24 UTC. The base's sign-off and the ECO
branch then ran side by side, as the Makefile sets them; the sign-off
ended at 17:10 UTC, and the run was stopped by hand at 17:11 UTC
(Section 5).

2 Base Flow
===========

The table below gives the time of each stage, from the flow's logs.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           4 min         110,905 logic cells (107,365 in run 25),
                                  20,107 registers
Floorplan           1 min         46.0% of the core (45.8% for release 1.1's RTL)
Placement           35 min        timing-driven global placement 31 min,
                                  estimate -0.09 ns after repair, 48.1% of the core
Clock tree          11.7 min      255 and 84 port registers balanced, 96 setup-skew
                                  stages (run 25: 9), 6,042 hold buffers
Global route        22 min        no overflow, setup +0.040 ns after repair
                                  (estimate), 241 hold buffers
Detailed route      77 min        0 violations after 13 passes, two antenna rounds
                                  routed again to 0
Fill, report, GDS   8 min         GDS written at 16:24 UTC
==================  ============  ==================================================

The base took 2 hours 40 minutes to its GDS, against 2 hours 20 minutes
for run 26 at the same thread count; global placement took 31 minutes
against 20. Before repair at the tree step the estimate read -1.41 ns of
setup, against which the later clock of slow capture registers
(``flow/setup_skew.tcl``) gave 96 stages, and hold repair then found 4,941
endpoints, most at the scan inputs of the shift paths. The own checks on
the final database read:

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            52.59% of the core (target 52 +/- 1), pass
hold_share             4.04% of cell area in hold buffers (6,544), pass
reset_paths            fail: a path from the core reset through a cleared
                       register reaches the write enable of momentum SRAM
                       0's pin register 1.590 ns after the next edge
                       (slow corner); the clear pins pass (+1.304 ns
                       setup, +0.218 ns hold)
=====================  ====================================================

3 Finding: the Core Reset behind Cleared Registers
==================================================

The synchronous assertion of the core reset moves the clear of every core
register to just after a ``clk_core`` edge, and sign-off times the clear
pins by recovery and removal. It does not time the clear-to-output arcs, so
a path from the reset through a cleared register to the next register is
not traced. ``scripts/reset_paths.tcl`` switches those arcs on and times
every path from the synchronizer's output. On this base the reset tree and
the logic behind the register file's state, step and access registers
reach the write enables of the SRAM pin registers after the next edge:

::

  reset_paths: slow setup   5692 clear endpoints (judged), worst slack +1.304 ns at track_index[26]$_DFF_PN0_/RESET_B
  reset_paths: slow setup      8 write endpoints (judged), worst slack -1.590 ns at u_linker.u_momentum_ram0.write_enable$_SDFF_PN0_/D
  reset_paths: slow setup  16095 data endpoints (reported), worst slack -4.422 ns at u_frontend.g_hitbuf[4].u_hitbuf.form$_DFF_PN0_/D

A write enable loaded from a state that is partly cleared can come with a
partly cleared address, which is the race that the synchronous assertion
was meant to close. The reset race simulation did not show it, because its
skewed clears reach the registers within the cycle and the logic behind
them has no delay in RTL simulation. The register file's access sequence
now takes a synchronous reset (``47dc407``), so no path through a cleared
register reaches a write enable. The other data inputs behind a cleared
register are reported and not judged: a register held in reset ignores
its data input, and a read at a wrong address changes no word. The fix is
not yet placed and routed; the next base must show ``reset_paths``
passing.

4 Base Sign-off
===============

Sign-off of the base (``signoff run signoff/mtf_core.toml -j 6`` within
``make signoff``, 16:24 to 17:10 UTC) gave SIGNOFF FAIL on ``record``
alone: 29 checks passed, frozen, rebuilt, levels and faults were not
applicable, and ``record`` passed 15 of its 20 items. The five that fail
are figures that the mends move, against release 1.1's record:

=====================  ==================  ==================  ===========
Figure                 Run 27              Recorded (run 25)   Allowed
=====================  ==================  ==================  ===========
Cell area              2,645,212 um2       2,587,777 um2       +/- 2%
Synthesis cells        230,320             222,942             +/- 2%
Wire length            13.44 million um    12.65 million um    +/- 2%
Power                  57.08 mW            55.36 mW            +/- 2%
Excepted endpoints     358                 364                 +/- 0.02
=====================  ==================  ==================  ===========

The record is not written from this run, because the RTL has changed
since (``47dc407``). The other figures against run 25's sign-off:

==============================  ======================  ======================
Check or figure                 Run 25 (release 1.1)    Run 27
==============================  ======================  ======================
Setup, func slow                +0.180 ns               +0.189 ns
Setup, func typical and fast    +1.64, +2.34 ns         +1.71, +2.37 ns
Setup, shift slow               +6.02 ns                +6.02 ns
Hold, func slow, typ, fast      +0.055, +0.049,         +0.166, +0.089,
                                +0.028 ns               +0.021 ns
Clock-pin slew, typical         129.4 ps                142.3 ps (limit 150)
Port registers to mean          0.385 ns                0.393 ns (limit 0.5)
Logic cells, registers          107,365, 20,063         110,895, 20,107
Utilization (sign-off)          51.67%                  52.59%
IR drop                         0.081%                  0.069%
Coverage, lines and branches    99.58%, 98.71%          99.61%, 98.85%
Mutants, design and control     27 of 30, 20 of 20      27 of 30, 19 of 20
==============================  ======================  ======================

5 Not Run or Not Checked
========================

The run was stopped by hand at 17:11 UTC, while the base's hand-off views
were written and the ECO session routed its repairs, so the base's hand-off
views and the own checks of ``make measure`` other than ``utilization``,
``hold_share`` and ``reset_paths`` (run by hand on the final database:
gate coverage, clock skew and transition, scan shift and idle power were
not) were not run on this base, and the ECO revision and its sign-off
were not reached. The ECO session had added 4,736 buffers in 3,836 nets
and 19 hold buffers, and was in its second pass of detailed routing.
The base's utilization of 52.59% leaves 0.41 points to the bound of the
target, and release 1.1's ECO added 0.89, so the ECO of a base of this
size would miss it. Most of the growth over release 1.1 is hold buffers
(6,544 against 5,509, 4.04% against 3.48% of cell area), which follow the
96 setup-skew stages of the tree step; the logic grew by 3,530 cells.
