===================================================
Run 04: Placement after the Partner-Chain Fix
===================================================

1 Run
=====

Commit ``00f7c57``: the hit buffers' window bounds come from flops loaded
with the due flag, the free-entry and partner picks see all lower bits at
once, and the builder queue presents its head from flops (commit
``f7547eb``). ``make place`` at ``NUM_CORES = 8``, timed as in run 02.

2 Results
=========

The figures against run 03 are listed in the table below.

=====================================  ==============  ==============
Figure                                 Run 03          Run 04
=====================================  ==============  ==============
Cells after synthesis, with buffers    224,474         226,738
Buffers after synthesis                115,108         117,008
Utilization (cells and SRAMs)          48.8%           49.1%
Global placement overflowed tiles      5.06%           5.08%
Setup WNS (func, slow)                 -8.44 ns        -4.26 ns
Setup TNS (func, slow)                 -6,243 ns       -2,577 ns
Hold WNS before repair                 -0.47 ns        -0.48 ns
Floorplan and scan rule check          pass            pass
=====================================  ==============  ==============

3 Diagnosis
===========

The partner chain is gone. The worst path now starts at the timebase stamp,
which fans out to the new window-bound flops of every hit buffer
(239 endpoints, -4.26 ns)::

  Startpoint: timebase[2]$_DFF_PN0_
  Endpoint:   u_frontend.g_hitbuf[3].u_hitbuf.window_next[5]$_DFF_PN0_
  -4.258   slack (VIOLATED)

The other groups are inside the builders (800 paths, -3.39 ns, the rebase
multiply into the output queue), builder to front-end registers (371), the
store's internal paths (354, -1.52 ns), the linker (-2.90 ns) and the fit
units (-0.57 ns).

4 Next
======

Give each hit buffer a registered copy of the stamp compare, split the
builder's rebase multiply over two stages within the schedule, and register
the store's station segments before the linker. The target at placement is
WNS no worse than -0.42 ns.
