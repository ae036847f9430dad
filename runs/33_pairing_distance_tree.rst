==========================================================
Run 33: The Pairing Distance Test on a 20-Bit Difference
==========================================================

1 Setup
=======

Run 33 (``cf3a99f``, ``make cts NUM_CORES=12`` from 02:56 UTC) built the
RTL with the first form of the pairing test of the segment store: a pair
was split when the 20-bit difference of its positions reached 32768. The
flow was run 32's. Beside it, a trial of run 32's flow on the RTL before
the test (``0d31337``, 6 threads, work folder of its own) was run to the
tree step and then through global route with the late launch and capture
steps repeated after the repair at global route.

2 Results
=========

Placement resizing took 45 minutes (run 30's RTL: 3 minutes) and ended at
-2.21 ns. Its repair had strung 30 ``sg13g2_buf_1`` (2.9 ns) between
``source_now[22]`` and a station segment register. The tree step started
from -2.35 ns and its repair took 16 minutes; 237 buffers of rebuffer
chains were removed after it, and setup still read -2.13 ns (TNS -98.0
ns) on the station segment registers and the store's drop count.

The worst path after the tree, read again with propagated clocks:

::

    4.373 v u_segstore.source_now[22]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    5.407 ^ _406390_/Y (sg13g2_a221oi_1)
    6.330 ^ _407089_/Y (sg13g2_a21oi_2)
      ... 17 stages of sg13g2_nand2_1 and sg13g2_o21ai_1
   10.989 v _407303_/Y (sg13g2_nand2_1)
   11.711 ^ _407317_/Y (sg13g2_nand2_2)
      ... fanout tree to the station segment selects
   13.886 ^ station_segment[98]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                  -2.132   slack (VIOLATED)

The difference of the pair's positions is a ripple carry chain behind the
position selects, and its result selected the station segment and fed the
source registers and the drop count in the same cycle. ``3687eb7`` takes
the test on the position bins alone (a 5-bit difference) and registers
the drop before the count. On the netlists after synthesis, without wires,
the worst arrivals at the station segment registers and the drop count
read 9.93 and 11.80 ns with the 20-bit test, and 8.79 and 7.12 ns with the
bin test, against 8.24 and 6.52 ns for the RTL before the test.
``9ccf72b`` also removes rebuffer chains after the repair that follows
placement resizing.

The trial on the RTL before the test reproduced run 32's tree step to the
figure (294 leaf buffers moved, steps to a later clock 4,913 to 628, 4,198
hold buffers, setup -0.01 ns after repair) and its global route repair
(-0.242 ns, TNS -13.3 ns, 47 endpoints). The late launch step then ran on
the global routes, with the estimates inside each incremental route left
out, and hung seven store gates and one leaf 0.34 to 0.77 ns earlier.
Global route stopped on the next step with ``[ERROR EST-0104]
inconsistent parasitics state``, as in the trial of run 32's session, so
the step was not kept.

3 Next Run
==========

Run 34 builds ``9ccf72b`` from synthesis with run 32's tree step.
