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
branch then ran side by side, as the Makefile sets them, until the end of
the working session stopped both (Section 5).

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

5 Not Run or Not Checked
========================
