===================================================
Run 19: make signoff from a Clean Checkout
===================================================

1 Run
=====

A fresh clone of commit ``805e265`` in a new working directory, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make
signoff NUM_CORES=14`` from 11:29 UTC with nothing else beside it. The base
flow ran at 14 threads. The two branches that follow (the base's sign-off,
hand-off views and own measurements; the ECO, its sign-off, hand-off views
and own checks) ran at ``SIGNOFF_JOBS=6``, ``ECO_SIGNOFF_JOBS=12`` and
``NUM_CORES=8`` as the Makefile sets them.

Against run 16, the flow of ``805e265`` counts the scan ports in the port
balance, gives the near leaf groups of long clock nets their own buffer,
and keeps 0.10 ns of hold at global route instead of 0.08 ns
(``runs/18_clock_trial.rst``).

2 Base Flow
===========

The table below gives the time of each stage and what it did.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           3.2 min
Floorplan           0.4 min
Placement           26 min        timing-driven global placement 23.4 min
Clock tree          10.3 min      616 of 12,263 clock nets split, 1,697 leaf
                                  buffers; port balance: 207 clk_core port
                                  registers from -0.348 to +0.176 ns about
                                  the mean, 20 delay stages, 8 gates hung
                                  earlier; 4,390 hold buffers
Global route        34 min        no overflow; repair took 27 min, 430 hold
                                  endpoints and 321 hold buffers (run 16:
                                  189 and 123 at 0.08 ns)
Detailed route      1 h 15 min    0 violations, antenna repair in the flow
Fill, report, GDS   8 min         GDS written at 14:09 UTC
==================  ============  ==================================================

The port balance's figures equal those of the trial on run 16's tree, so
the placement at 14 threads is run 16's at 6 threads.

3 Base Revision
===============

Sign-off (``signoff run signoff/mtf_core.toml -j 6`` within ``make
signoff``, 55 minutes) gave SIGNOFF FAIL. Every check passed except three.
``slack`` and ``clocks`` failed only because their pending rows matched
nothing, and ``record`` failed on three figures that moved from run 14's
(setup slack, hold slack and the excepted endpoints, 364 against 360).

The following table compares run 16 with this run at sign-off.

==============================  ==============================  ==============================
Check or figure                 Run 16 (``ad8fb66``)            Run 19 (``805e265``)
==============================  ==============================  ==============================
Setup, func slow                +0.201 ns                       +0.049 ns
Setup, typical and fast         +1.76, +2.45 ns                 +1.78, +2.47 ns
Hold, slow and typical          +0.064, +0.032 ns               +0.081, +0.064 ns
Hold, fast                      -0.0055 ns, 1 endpoint          +0.046 ns
Output hold, fast               ``scan_out[0]`` -0.034 ns       +0.140 ns (``scan_out[0]``)
Port registers to mean, slow    0.805 ns, 7 of 254 over         0.453 ns, none over
Port registers, typ and fast    0.518 ns, 1 over; 0.367 ns      0.296 ns; 0.227 ns
Clock-pin slew, typical         162.2 ps on 4 pins              120.1 ps, none over
Electrical, DRC, LVS            pass                            pass
Power, IR drop                  58.7 mW, 0.09%                  58.7 mW, 0.07%
==============================  ==============================  ==============================

The worst setup path is the register file's ``state[4]`` into
``u_momentum_ram0.write_data[12]``, which repair at global route left at
+0.170 ns by the estimate against its 0.20 ns margin. The shift mode passes
with +6.239 ns of setup and +0.046 ns of hold at fast.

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
=====================  ====================================================

Read with the ECO's constraints by the ECO session, the base has 1,069
pins between 0.8 and 1.2 ns at the slow corner, and meets hold with 60 ps
at fast by +0.026 ns. The session also counts 35 drivers over a fanout of
8, because it counts antenna diodes as loads, which sign-off leaves aside.

4 ECO Revision
==============

The ECO read the base with its own extraction (``BASE_PARASITICS=none``,
as ``make signoff`` sets it) and the ECO's constraints. The table below
gives the session's own figures before and after repair, with 60 ps of
hold uncertainty.

==================================  ==============  ==============
Figure (session)                    Base            After repair
==================================  ==============  ==============
Setup, slow                         +0.049 ns       +0.220 ns
Hold, slow                          +0.061 ns       +0.127 ns
Hold, fast                          +0.026 ns       +0.080 ns
Pins over 0.8 ns, slow              1,069           0
==================================  ==============  ==============

Design repair resized 3,824 cells and added 3,326 buffers in 2,571 nets;
a second pass found 7 slew violations and resized one cell. Hold repair
added 10 buffers. 13,352 nets changed. Global routing with antenna repair,
detailed routing at 8 threads to 0 violations and one antenna round (36
violations, routed again to 0) left no router or antenna violation.

Sign-off of the ECO (``signoff run signoff/mtf_core_eco.toml -j 12``
within ``make signoff``, an hour) gave SIGNOFF FAIL. Every check passed
except two. ``clocks`` failed only because the pending row of the frozen
tree's port skew matched nothing, and ``record`` failed because
``runs/signoff.csv`` held run 14's ECO figures and no row for nine others.

==============================  ==============================  ==============================
Check or figure                 Run 17 (on run 14's base)       Run 19
==============================  ==============================  ==============================
Setup, slow (func)              +0.062 ns                       +0.259 ns
Setup, typical and fast         +1.80, +2.42 ns                 +1.77, +2.46 ns
Hold with 60 ps, slow           +0.145 ns                       +0.099 ns
Hold with 60 ps, typical        +0.078 ns                       +0.064 ns
Hold with 60 ps, fast           +0.018 ns                       +0.038 ns
Largest transition, slow        0.790 ns                        0.786 ns
Port registers to mean, slow    0.629 ns, 32 of 254 over        0.438 ns, none over
Clock-pin slew, typical         pass                            121.9 ps
Cells added, moved (sign-off)   4,077, 1,510                    3,569, 1,502
frozen, equiv, rtl, DRC, LVS    pass                            pass
==============================  ==============================  ==============================

``make eco-check`` (within ``make signoff``) counted 3,780 cells added
with the antenna diodes (2.45% of the base's instances, limit 4%), 1,502
moved or removed (0.97%, limit 3%), no flop added and 3.01% of cell area
in hold buffers, all passing. Utilization is 53.22% of the core, over the
52% +/- 1 target, so the check failed (run 17: 53.26%).
Idle power is 11.974 of 94.461 mW (12.7%, pass). ``make handoff-eco``
wrote the ECO's views within ``make signoff`` (its checks pass), and
``make excerpts-base`` and ``make excerpts-eco`` with ``RUN="run 19"``
the committed excerpts.

``make signoff`` ended at 17:30 UTC with exit status 2, because both
sign-offs failed (on ``record`` and the stale pending rows) and
``eco-check`` failed on utilization.

5 After the Run
===============

The pending rows that nothing failed under were removed, and ``signoff
run signoff/mtf_core.toml --only
bench,size,placement,power,slack,constrained,exceptions --record`` wrote
the base's figures of run 19 into ``runs/signoff.csv``, from a checkout of
a later commit whose build folder is run 19's. The same kind of run for
the ECO, started beside the base's ``--release`` run, was stopped once
when the machine's free memory fell to 5 GB, and ran again after the ECO
branch had ended. It wrote 17 of the ECO's figures; its wire length, which
only the routing group gives, has no row yet.

``signoff run signoff/mtf_core.toml --release -j 4``, from a checkout of
``38d87a1`` on run 19's databases, then gave SIGNOFF PASS: 30 checks
passed, ``record`` among them with 20 of 20 items, and frozen, rebuilt,
levels and faults not applicable. It took about an hour.

For the ECO, ``--only routing --record`` then wrote its wire length (12.26
million um, 11 minutes at ``-j 8``), and ``signoff run
signoff/mtf_core_eco.toml --release -j 12``, from a checkout of
``1252350`` on run 19's databases, gave SIGNOFF PASS: 31 checks passed,
``record`` among them with 20 of 20 items, and rebuilt, levels and faults
not applicable. It took 49 minutes. The project's own row
``eco_utilization`` in ``signoff/pending`` is not a sign-off item and did
not enter the verdict. The ECO's own utilization check still fails.
