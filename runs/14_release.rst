===================================================
Run 14: make signoff from a Clean Checkout
===================================================

1 Run
=====

A fresh clone of commit ``1ee8a3e`` in a new working directory, with
``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff NUM_CORES=10`` from 21:08 UTC. The base flow ran at 10
threads; the two branches that follow (the base's sign-off, hand-off views
and own measurements; the ECO, its sign-off, hand-off views and own
checks) ran at ``SIGNOFF_JOBS=6`` and ``NUM_CORES=8`` as the Makefile sets
them. Runs 12 and 13 ran beside it at 4 threads each until they were
stopped.

The flow of ``1ee8a3e`` differs from run 10's in the port balance (late
port registers hung from an earlier tree net, ``faf641c``), the lock of
untouched cells through the ECO's reroute (``b8fd453``) and the ECO's hold
margin of 0.08 ns. It does not have the wire loads of runs 12 and 13
(``7643be0``).

2 Base Flow
===========

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           3 min
Floorplan           0.5 min
Placement           27 min        timing-driven global placement 23.7 min
Clock tree          7.8 min       610 of 12,631 clock nets split, 1,321 leaf
                                  buffers; port balance: 193 clk_core port
                                  registers from -0.300 to +0.141 ns about the
                                  mean, one gate hung 0.474 ns earlier; 4,308
                                  hold buffers
Global route        13 min        no overflow; 218 hold buffers
Detailed route      2 h 04 min    0 violations, antenna repair in the flow
Fill, report, GDS   9.5 min       GDS written at 00:14 UTC
==================  ============  ==================================================

The tree split the same 610 nets as run 10's, so the placement is run
08's again at a fixed thread count.

3 Incidents
===========

At 00:35 UTC the kernel's out-of-memory killer ended the base's sign-off
(its main process held 15 GB) while the ECO, run 12 and run 13 were each
routing with 10 to 12 GB. ``make signoff-base`` went on to
``handoff-base``, which failed for want of the sign-off report, and to the
own measurements, which ran. Runs 12 and 13 were then stopped, and the
base's sign-off ran again alone with the Makefile's command line
(``signoff run signoff/mtf_core.toml -j 6 --out build/signoff/mtf_core``)
from 01:07 UTC, followed by ``make handoff-base``. The release is therefore
not one uninterrupted ``make signoff``.

4 Base Revision
===============

Own measurements (``make measure``, within ``make signoff``):

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            51.99% of the core (target 52 +/- 1), pass
hold_share             2.83% of cell area in hold buffers, pass
gate_coverage          19,107 of 19,679 flops behind gates (97.09%), pass
clock_skew             clk_core 2.327 to 3.737 ns slow (skew 1.409 ns),
                       1.008 to 1.585 ns fast; clk_apb 0.739 to 0.835 ns
clock_transition       0.551 ns largest on a clock net (limit 0.8), pass
scan_shift             0011 through all 8 chains, pass
=====================  ====================================================

Sign-off (``signoff run signoff/mtf_core.toml -j 6``, the second start,
54 minutes): SIGNOFF FAIL, with 27 checks passed, ``slack`` and ``clocks``
open on their pending rows, and ``record`` failed because
``runs/signoff.csv`` had no row for ``mtf_core``.

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -0.159 ns slow (10 endpoints, TNS -0.591 ns,
                       ``staged_group_n[1]`` to ``source_now[15]``), +1.752
                       typical, +2.397 fast; shift +6.330 slow. Hold -0.261
                       slow, -0.152 typical, -0.132 ns fast (34, 41 and 94
                       endpoints), ``g_drift[0].next_superlayer`` to
                       ``g_hitbuf[1].write_enable``, in both modes
clocks                 clock-pin slew 140.6 ps, pass; port registers of
                       clk_core 0.608 ns from the mean at slow (32 of 254
                       over 0.5 ns; run 10: 0.493 ns, pass)
electrical             pass (no pin over 1.2 ns)
power, ir              58.83 mW at typical; 0.109% on VDD, 0.062% on VSS
drc, lvs               pass (the kit's main rules, 35 and 32 minutes)
others                 lock, design, bench, coverage, mutants, gatesim,
                       size, equiv, rtl, structure, crossings, placement,
                       macros, grid, routing, antenna, corners, parasitics,
                       sdc, constrained, exceptions and goals pass
=====================  ====================================================

The own measurements gave idle power 11.945 of 94.186 mW (12.7%, pass).
``make handoff-base`` then wrote the base's views (its checks pass), and
``make excerpts-base RUN="run 14"`` the committed excerpts.

The port balance of ``faf641c`` placed the clk_core port registers within
-0.300 to +0.141 ns of the mean by the estimate after the tree; extraction
reads 0.608 ns. The estimate reads the gated tree's trunk nets slow (record
10, section 4), so the mean it balances to is 0.42 ns later than
sign-off's (3.593 against 3.176 ns) and the port registers it left early
are early by more.

``runs/signoff.csv`` was then written by ``signoff run
signoff/mtf_core.toml --only bench,size,placement,macros,grid,routing,power,ir,timing
--record`` on the same database (18 figures; the groups that give the
figures, without the decks and the logic proofs, which give none).

5 ECO Revision
==============

The ECO read the base with its own extraction (``BASE_PARASITICS=none``,
as ``make signoff`` sets it) and the ECO's constraints.

==================================  ==============  ==============
Figure (session)                    Base            After repair
==================================  ==============  ==============
Setup, slow                         -0.159 ns       +0.154 ns
Hold, slow (60 ps)                  -0.281 ns       +0.173 ns
Hold, fast (60 ps)                  -0.152 ns       +0.080 ns
Pins over 0.8 ns, slow              1,269           82
==================================  ==============  ==============

Design repair resized 1,908 cells and added 1,643 buffers in 1,456 nets;
41 nets got a buffer at their driver and 7 more buffers followed; hold
repair added 619 buffers on 1,074 endpoints. The 82 pins that the session
still read over the limit include drivers whose split nets keep the
parasitics of their whole routed net, and the new nets are read without
wire (the wire loads of ``7643be0`` are not in this commit). Legalization
moved the 4,253 touched cells with 175,730 locked; 8,158 nets changed.
Global routing with antenna repair (184, 122, 3, 3, 0), detailed routing
at 8 threads to 0 violations, and two antenna rounds (57, then 1, each
routed again to 0) left no router or antenna violation.

Sign-off of the ECO (``signoff run signoff/mtf_core_eco.toml -j 6``
within ``make signoff``, 69 minutes): SIGNOFF FAIL, 26 checks passed.

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -0.073 ns at slow on 1 endpoint
                       (``staged_group_n[13]`` to ``source_now[15]``),
                       +1.764 typical, +2.400 fast; shift +6.271 slow.
                       Hold +0.123 slow, +0.043 typical, -0.003 ns fast on
                       1 endpoint (``g_fit[0].candidate_position[38]`` to
                       ``g_fit[3].missing[0]``), both modes, with 60 ps
electrical             30 pins over 0.8 ns at slow, worst 1.196 ns
clocks                 clock-pin slew 146.3 ps, pass; port registers
                       0.598 ns from the mean (33 of 254 over)
frozen                 logic, clock tree, pins, order, ports and outline
                       unchanged; the check failed only because the
                       pending row of run 11's clock-tree change matched
                       nothing
goals                  2,310 cells added, 738 moved (budgets of run 10's
                       base in this commit: 6,158 and 4,618)
record                 failed: no row for ``mtf_core_eco``
others                 lock, design, bench, coverage, mutants, gatesim,
                       size, equiv, rtl, structure, crossings, placement,
                       macros, grid, routing, antenna, power (59.0 mW),
                       ir (0.11%), drc, lvs, corners, parasitics, sdc,
                       constrained and exceptions pass
=====================  ====================================================

The ECO's timing folder carries 0.06 ns of hold uncertainty on both clocks
and ``set_max_transition 0.8`` (``effective.sdc`` at each corner).

``make eco-check``, started by hand on the same databases while the
sign-off ran: 2,528 cells added with 218 antenna diodes (1.64% of 153,793),
738 moved or removed (0.48%), 1,943 resized, no flop; utilization 52.65%,
hold buffers 3.17%; idle 11.972 of 94.464 mW (12.7%). All pass.

6 Findings
==========

* The lock through the reroute works: the frozen clock tree holds.
* The ECO's remaining misses are small and come from the reroute: one
  setup endpoint on the store path (-0.073 ns), one hold endpoint at fast
  (-0.003 ns), and 30 pins over 0.8 ns on nets the session saw without
  wire. The wire loads of ``7643be0`` address the last; runs 12 and 13
  show their sessions, not yet a routed result.
* The port balance works from estimated arrivals and missed by 0.108 ns
  on extraction; the base's hold misses have the same cause. Both need
  either estimates of the clock trunk nets fitted to extraction or the
  repair on the routed database.

``make handoff-eco`` then wrote the ECO's views within ``make signoff``
(its checks pass), and ``make excerpts-eco RUN="run 14"`` the committed
excerpts.

``make signoff`` ended at 04:17 UTC with exit status 2: ``signoff-base``
failed (its first sign-off was killed, and ``handoff-base`` failed with
it), and both sign-offs failed. ``signoff run signoff/mtf_core_eco.toml
--only size,power,timing --record`` then added the ECO's 9 figures to
``runs/signoff.csv``.
