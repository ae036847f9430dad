========================================
Run 34: Base of the Release 1.2 RTL
========================================

1 Setup
=======

Run 34 is ``make signoff NUM_CORES=12`` at ``9ccf72b`` from a clone with an
empty work folder, started at 04:53 UTC. The RTL is that of ``3687eb7``:
the six mends of release 1.1's faults and the pairing limit of the segment
store on position bins. The flow is run 32's with the removal of rebuffer
chains after placement resizing.

2 Results Before Routing
========================

Synthesis took 3 minutes and global placement 22. The repair after
placement resizing took 28 seconds to -0.062 ns (``station_segment[74]``)
and left no rebuffer chain. Run 33, with the 20-bit pairing test, had
taken 45 minutes there to -2.21 ns.

The tree step hung 12 clock gates or leaf buffers earlier above late
launch registers, added 30 capture stages and moved 227 far leaf buffers.
Steps of a chain to a later clock fell from 4,473 to 624. Setup before
the tree's repair read -0.26 ns, and after it +0.200 ns with 1,739 hold
buffers (run 32: -0.01 ns with 4,198).

Global route ended with no overflow (Metal2 64.9%, Metal3 69.1%), and
after its repair setup read +0.118 ns, with 224 more hold buffers.
Runs 29 to 32, on the RTL before the pairing limit, read -0.23 to -0.67 ns
at that point, all on the store's readout. The stage took 26 minutes.

===========================  ==========  ==========
Figure                       Run 32      Run 34
===========================  ==========  ==========
Placement repair             --          -0.062 ns
Setup after tree repair      -0.01 ns    +0.200 ns
Hold buffers of the tree     4,198       1,739
Setup after global route     -0.242 ns   +0.118 ns
Global route overflow        0           0
===========================  ==========  ==========

Run 32 took run 30's placement of the RTL before the pairing limit, so
the two runs differ in their RTL and placement as well as in the flow's
one change. Why the readout now meets timing was not traced.

3 Routing
=========

Detailed routing took 1 hour 51 minutes (run 30: 70 minutes): 67,118
violations after the first pass, 15,279 after the second, none after the
last. One antenna violation found after it was repaired with one diode
and an incremental pass, and the check then found none. The GDS was
written at 08:03 UTC, 3 hours 10 minutes after the start.

.. image:: mtf_core_run34_routed.png

4 Sign-off
==========

The base's sign-off (``signoff run signoff/mtf_core.toml -j 6``) started at
08:04 UTC beside the ECO branch of ``make signoff``. When the session
ended at 08:55 UTC it had not finished: the checks below had reported, and
slack, electrical, record and the rest had not printed their own lines.

* Passed: lock, design, bench, size, structure, coverage, antenna, equiv,
  crossings, placement, gatesim, grid, parasitics, corners, macros,
  mutants, power, drc, lvs, rtl, exceptions, constrained, sdc, ir.
* ``clocks`` failed only on its pending row: the clock-pin slew of run 30
  is gone, so the row ``mtf_core:clocks`` is removed.
* Lines printed ahead of the slack and electrical checks:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst
      u_frontend.g_build[3].u_build.select_read_position[21]$_DFF_P_/D 1.301 ns (at most 1.2),
      ANTENNA_57/A 1.301 ns (at most 1.2)
    fail hold/func/fast_1p32V_m40C: -0.030667 ns (at least 0),
      u_frontend.g_fit[1].u_fit.position_low[1]$_DFF_P_/Q to
      u_frontend.u_dispatch.queue[3][71]$_DFF_P_/SCD; 9 of 41244 endpoints miss, by 0.1378 ns in all

No setup miss was printed. The slew miss sits on a net whose antenna
diode the router's repair added after the last timing repair, and the hold
misses on scan inputs of the dispatch queue. Neither was traced further,
and the own checks (``make measure``) had not run.
