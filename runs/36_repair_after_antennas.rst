=========================================
Run 36: Repair after the Antenna Diodes
=========================================

1 Setup
=======

Run 36 is the base of the release 1.2 RTL with the global-route stage of
``bbd44c3``, at 12 threads in a work folder of its own. Synthesis,
floorplan, placement and the tree are run 34's results, copied (the flow
before global route is the same). It addresses run 34's three misses:

* 23 drivers over the fanout limit of 8, each with antenna diodes among
  its loads. Run 34's global-route database already held 22 of them, since
  the antenna repair there comes after the last design repair.
* Hold -0.031 ns at the fast corner on 9 scan inputs of the dispatch
  queue, which repair at global route had left at +0.10 ns or more.
* One net at 1.30 ns of slew (limit 1.2). Extraction gave it 180 fF on
  407 um, 2.6 times the estimate for that length, and repair at 0.84 ns
  had passed it.

Repair at global route now keeps 0.15 ns of hold, and a hook after the
antenna repair runs design repair at a slew margin of 40% (0.72 ns) and
timing repair again, then antenna repair, then rounds that buffer any net
that the last diodes put over the fanout limit.

2 Global Route
==============

The stage took 72 minutes (run 34: 26). Hold repair with the new margin
took 45 minutes and 660 buffers (run 34: 224). After the hook:

===========================  ==========  ==========
Figure                       Run 34      Run 36
===========================  ==========  ==========
Setup, estimate              +0.118 ns   +0.205 ns
Hold, estimate               +0.100 ns   +0.150 ns
Overflow                     0           0
Nets over 8 loads            22          0
Hold buffers of the stage    224         797
===========================  ==========  ==========

The second design repair found 803 slew and 23 fanout violations,
resized 646 cells and inserted 269 buffers, and the second timing repair
added 137 hold buffers. The last antenna round inserted 15 diodes and
left 5 nets with 9 loads. The fanout round was written after the stage
had ended, so it ran as a session on the stage's database: one round
buffered the 5 nets, and antenna repair then needed 2 jumpers and no
diode. Setup read +0.20 ns and hold +0.15 ns after it.

3 Routing
=========

Detailed routing took 2 hours 33 minutes beside run 37's ECO at 8
threads: 67,417 violations after the first iteration, 15,834 after the
second, none after the 17th. The router's antenna repair then inserted 66
diodes and 5 more in a second round, each round followed by a detailed
route, and the check found no violation. Those 71 diodes put 3 nets over
the fanout limit again (``net66057`` with 12 loads, two with 9), counted
on ``5_route.odb``.

4 Sign-off
==========

The base's sign-off (``make signoff-base SIGNOFF_JOBS=12``) ran from
19:19 to 20:14 UTC and gave SIGNOFF FAIL with 27 checks passed. ``slack``
and ``electrical`` failed only because nothing failed under their
pending rows any more, and those rows are removed. ``record`` stayed open
on its pending row: excepted endpoints 360 (release 1.1: 364), synthesis
cells 231,610 (222,940) and wire length 13.85 m (12.65 m). With the rows
removed, what fails is all pending. Electrical notes that
antenna diodes count as capacitance and not as fanout, so the 2 drivers
with 9 loads in its fanout reports (``place63215``, ``place64595``) are no
miss. Figures from sign-off's timing tables:

================================  ==========  ==========
Figure                            Run 34      Run 36
================================  ==========  ==========
Setup, slow corner, ``func``      +0.015 ns   +0.119 ns
Setup, typical corner             --          +1.754 ns
Setup, fast corner                --          +2.427 ns
Setup, ``shift``, slow corner     --          +5.764 ns
Hold, fast corner                 -0.031 ns   +0.090 ns
Pins over the slew limit          3           0
Utilization                       51.67%      52.10%
Hold buffers, share of area       --          2.91%
================================  ==========  ==========

Run 34's setup figure is run 35's session's, whose extraction read run
34's sign-off hold exactly. The worst setup path is now
``u_segstore.source_now[25]``, and the worst hold path the scan input of
``u_frontend.g_drift[1].u_drift.link_data[26]``. Utilization and the
hold-buffer share are ``scripts/utilization.tcl`` and
``scripts/hold_share.tcl`` on ``6_final.odb``.

The own checks of ``make signoff-base`` that had reported when this
record was written passed: ``check_handoff`` on the base's views (107
clock-to-output arcs fall from slow to typical to fast), utilization
52.10%, hold buffers 2.91%, gate coverage 96.83%, clock skew and
insertion, largest clock transition 0.500 ns (limit 0.80), and
``reset_paths``, and the scan shift through all 8 chains in exactly their
lengths (longest 2,860). The idle power check and ``reset-paths-bad`` had
not reported when the session ended, so they are unchecked on run 36.

.. image:: mtf_core_run36_routed.png
