==================================================
Run 05: First Clock Tree and Routing
==================================================

1 Run
=====

The RTL of commit ``3d2513d`` (run 04's units, with the reset synchronizer
output taken from its second stage) went through every stage at
``NUM_CORES = 8``: leaf gates split after global placement, the tree with
clusters of 8 sinks and a buffer every 100 um (the platform's choice of
``sg13g2_buf_16``), the SDC read again on the tree, setup and hold repair at
both corners, global route with repair and antenna repair, then detailed
route. Timing repair was limited to the worst fifth of the failing
endpoints (``TNS_END_PERCENT = 20``), since the RTL still missed by 4 ns.
Its route and finishing stages ran from a copy of the sources, so that the
RTL changes of run 06 did not restart it.

2 Results
=========

The figures by stage are listed in the table below. Setup is at the slow
corner in ``func`` with placement or global-route parasitics, hold at the
fast corner.

============================  ===========  ===========  =============  ==========
Stage                         Setup WNS    Setup TNS    Hold WNS       Cell area
============================  ===========  ===========  =============  ==========
Floorplan (scan, ties)        --           --           --             2.283 mm2
Placement, ideal clocks       -4.26 ns     -2,917 ns    -0.48 ns       2.453 mm2
Tree, before repair           -6.97 ns     -12,008 ns   -0.81 ns       --
Tree, after repair            -2.61 ns     -1,290 ns    +0.07 ns       2.880 mm2
Global route, after repair    -0.99 ns     -213 ns      -0.03 ns       2.908 mm2
============================  ===========  ===========  =============  ==========

The gate split turned 379 clock gates into 907, each with at most 31 sinks.
Global route ended with no overflow on any layer (40.7% of the routing
resource used, 15.2 m of wire). Antenna repair left no violation.

3 Diagnosis
===========

The tree was slow and large. Register clock pins saw 4.2 to 5.2 ns of
insertion delay, because the trunk from the south edge to the far corners
is about 3.5 mm and each gated branch adds a gate and a subtree. The builder
then balanced the ungated registers against the gated ones with a chain of
19 delay buffers at their root::

  Clock net "clk_core_regs": Sinks 1569, Leaf buffers 248, Path depth 17 - 18
  clock_buffer 6,312 cells 0.286 mm2, clock_delay 1,175 cells 0.053 mm2

Trial trees on this placement, each judged before repair, are listed in
the table below.

============================================  ===================  =========  =========
Tree                                          Register arrivals    Setup WNS  Failing
============================================  ===================  =========  =========
``sg13g2_buf_16``, buffer every 100 um        4.21 to 5.19 ns      -6.86 ns   12,054
Same, ``-balance_levels``                     4.21 to 5.19 ns      -6.86 ns   12,054
``sg13g2_buf_16``, every 300 um               3.42 to 4.49 ns      -6.61 ns   11,066
``sg13g2_buf_2/4/8``, every 300 um            3.42 to 4.76 ns      -6.83 ns   3,617
============================================  ===================  =========  =========

The first failing paths after the tree were not functional. ``test_mode``
reached the reset pins through the test multiplexers and ``scan_en`` the
APB registers' scan enables, both timed against a clock whose port budget
now followed the tree. Both are held in every sign-off mode.

4 Fix
=====

The tree now uses ``sg13g2_buf_8`` at most and a buffer every 300 um. The
flow holds ``test_mode`` low and leaves paths from ``scan_en`` untimed, as
sign-off does (scan_en stays free for the shift paths' hold repair). The
remaining setup misses were the RTL's, and run 06 took the RTL changes.
