====================================================
Run 37: ECO on Run 34's Base with Kept Global Routes
====================================================

1 Setup
=======

The ECO script of ``4646aca`` (design repair with a slew margin of 40%,
0.48 ns) was first started on run 34's base at 8 threads. Its design
repair found 8,357 slew and 28 fanout violations, resized 3,548 cells and
inserted 6,325 buffers in 5,112 nets, and hold repair added 27 more. That
is above the ECO's budget of 6,051 added cells (4% of the instances of
run 30's base), so the run was stopped before routing. Its repaired
database reads 52.87% of the core before diodes and fill
(``scripts/utilization.tcl``).

Two repair-only sessions on the same base gave the buffers of the first
design repair pass at other margins:

=============  =================  =================  ==============
Slew margin    Slew violations    Buffers inserted   Cells resized
=============  =================  =================  ==============
40% (0.48 ns)  8,357              6,325              3,548
35% (0.52 ns)  6,309              4,534              2,745
30% (0.56 ns)  4,631              3,138              2,071
=============  =================  =================  ==============

Run 37 then ran the ECO with a margin of 35% and with the global routes of
the untouched nets kept (``global_route -start_incremental`` before
repair and ``-end_incremental`` before the wires were destroyed), so that
untouched nets would route as in the base. The scripts of this run were
not committed.

2 Results
=========

Repair inserted 4,534 buffers and 23 hold buffers, touched 7,614
instances and changed 14,375 nets. Before repair the base read 2,679
pins over the ECO's 0.8 ns limit and 28 drivers over the fanout limit,
and after it none. Hold after repair read +0.209 ns (slow corner) and
+0.080 ns (fast corner), both with the ECO's 60 ps. The antenna repair on the kept
global routes inserted 46 jumpers and 10 diodes.

Detailed routing did not converge in time. Its violations fell from
82,392 after the first iteration to 456 after the eighth, and then by
about 40 an iteration at 15 to 23 minutes each: 329, 256 and 223 after
the tenth to twelfth. The base's own detailed route (run 36) passed from
its optimization iterations to its guide and stubborn-tile iterations at
about 50 violations and ended at 0 after 17 iterations. The ECO's route
never entered those iterations. Run 37 was stopped in its 13th iteration,
about 3 hours after its detailed route began, so that the base's
sign-off could have the cores.

Why the route with kept global routes converged more slowly than the
ECO's routes with a fresh global route (release 1.1) was not found. Its
slews after routing, and so whether 35% is enough, remain unknown.
