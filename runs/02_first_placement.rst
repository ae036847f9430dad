==========================================
Run 02: First Placement
==========================================

1 Run
=====

The RTL of commit ``1097b05`` (with the area pass, dispatch rule and reset
fixes) was taken through synthesis, floorplan, scan replacement, global
placement with scan stitching, resizing and detailed placement with
``make place`` at ``NUM_CORES = 8``. Timing is at the slow corner with ideal
clocks, placement parasitics, 5% OCV, scan flops and clock gates in, and
before any timing repair.

2 Results
=========

The figures of the run are listed in the table below.

=====================================  ====================
Figure                                 Run 02
=====================================  ====================
Cells after synthesis, no buffers      104,619 (incl. SRAMs)
Standard-cell area after synthesis     1.757 mm2
Flops, clock gates                     19,202, 361
Flops behind a clock gate              98.8%
Core                                   3058.56 x 2041.20 um
Placed instances                       136,478
Utilization (cells and SRAMs)          46.8%
Global placement overflowed tiles      5.11%
Setup WNS, TNS (func, slow)            -8.41 ns, -11,626 ns
Violating endpoints (func, slow)       4,515
Hold WNS (func, fast, before repair)   -0.47 ns
Setup and hold (shift)                 +5.79 ns, +0.10 ns
Floorplan and scan rule check          pass
Chains (clk_core, clk_apb)             7 x 2,730 to 2,731, 1 x 91
=====================================  ====================

3 Diagnosis
===========

The worst path runs from the timebase crossing register through the segment
store's acceptance compare into its drop register (54 cells, 14.38 ns of
arrival). The failing endpoints group by unit as follows: segment store 2,064
(worst -8.41 ns), dispatcher 842, builders 769, hit buffers 343 (-5.24 ns on
the used marks), linker 258, fit units 90 (-4.82 ns). Most start at
high-fanout registers (timebase, configuration) that placement buffers with
chains of ``sg13g2_buf_1``, and several leaf clock-gate enables sit behind
deep logic. These lines are from the report::

  tns max -11626.14
  wns max -8.41
  u_segstore.write_drop_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.61   14.38   -6.77 (VIOLATED)

4 Fix
=====

The RTL was pipelined at the causes without changing the schedule: partner
qualification one cycle ahead of the anchor slot, local registered copies of
configuration and timebase fields, compares computed a cycle ahead, and
registered unit boundaries. Run 03 measures the result.

5 Unchecked
===========

No clock tree, routing or timing repair was run. The size check fails: the
synthesized netlist is 1.12 times the ceiling of 93,000 logic cells.
