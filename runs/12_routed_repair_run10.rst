===================================================
Run 12: Routed Repair on the Run 10 Base
===================================================

1 Run
=====

The repair stage on the routed database (``flow/route_repair.tcl``, on
with ``ROUTED_REPAIR = 1``) ran on run 10's ``5_2_route.odb`` with the
flow of commit ``7643be0`` at ``NUM_CORES = 4``, beside the release run and
the ECO trial of run 13. It is the third attempt at the base's setup and
hold misses, after run 08 (layer RC fitted to extraction) and run 10
(wider margins after the tree). It repairs on the routed design's
extraction, read at each corner with sign-off's scaling, so it sees the
clock skew that the estimates missed (record 10, section 4).

New in this run: the nets that repair makes get a wire load from their
half-perimeter (``rr_load_new_nets``, specification section 16), and the
margins are 0.10 ns of setup and 0.08 ns of hold.

2 Repair Session
================

The session's extraction reproduced sign-off's figures on run 10 (setup
-0.265 ns and hold -0.298 ns at the slow corner, hold -0.139 ns at the fast
corner). The table gives the session's figures at each step; after repair
they rest on the extracted routes with the new nets' wire loads.

==============================  ===========  ==========  ==========  ============
Step                            Setup slow   TNS         Hold slow   Hold fast
                                (ns)         (ns)        (ns)        (ns)
==============================  ===========  ==========  ==========  ============
Routed, extracted               -0.265       -1.43       -0.298      -0.139
After design repair             -0.552       -12.53      -0.298      -0.139
After setup and hold repair     -0.110       -0.24       +0.184      +0.080
==============================  ===========  ==========  ==========  ============

Design repair ran four times (three with the new nets loaded): it found
141 slew and 17 long-wire violations, resized 168 cells and added 103
buffers, and left 6 pins over the limit. Its wire bound of 800 um, set for
the placement estimates, buffered long nets on setup-critical paths and
cost 0.29 ns of setup. Setup repair found 60 endpoints, resized 14 cells
and stopped short (RSZ-0062): the store path from ``staged_group_n`` to
``source_now`` cannot be rebuffered (RSZ-0075 on its driver). Hold repair
added 330 buffers on 709 endpoints and reached the margin at both corners.

3 Routing
=========

Legalization moved the 549 touched cells with 177,727 locked; 1,220 nets
changed. Global routing of all nets with antenna repair on the global
routes (193, then 129, then 0 violations), and detailed routing at 4
threads ended with 0 violations. The first antenna round found 57 and
routed again to 0; the second found 3. The run was stopped by hand
during that round's detailed routing, after 3 hours 28 minutes: with the
release run's ECO routing and its sign-off beside it, the machine's 47 GB
were short, and the kernel had already ended the release run's base
sign-off once (runs/14_release.rst). The stage's extraction after the
reroute, and so its routed figures, were not reached.

4 Findings
==========

* Repair on extraction closes the base's hold misses in the session (from
  -0.298 to +0.184 ns slow and from -0.139 to +0.080 ns fast). Whether the
  reroute keeps them is not measured.
* The wire bound does not belong in the routed stage: it made setup worse
  by 0.29 ns, and setup repair recovered to -0.110 ns only. The store path
  stays the base's setup miss.
* The stage takes about 3.5 hours at 4 threads beside other runs; with it,
  one ``make signoff`` would not fit the machine's session.
