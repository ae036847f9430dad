=============================================
Run 03: Placement after the First Timing Pass
=============================================

1 Run
=====

Commit ``c6ed37a``: partner qualification one cycle ahead of the anchor,
local copies of configuration fields in drift, builder and fit units, fit
segment fields after the best compare, and store compares a cycle early.
``make place`` at ``NUM_CORES = 8``, timed as in run 02.

2 Results
=========

The figures against run 02 are listed in the table below.

=====================================  ==============  ==============
Figure                                 Run 02          Run 03
=====================================  ==============  ==============
Cells after synthesis, with buffers    214,240         224,474
Standard-cell area after placement     2.29 mm2        2.41 mm2
Utilization (cells and SRAMs)          46.8%           48.8%
Global placement overflowed tiles      5.11%           5.06%
Setup WNS (func, slow)                 -8.41 ns        -8.44 ns
Setup TNS (func, slow)                 -11,626 ns      -6,243 ns
Hold WNS before repair                 -0.47 ns        -0.47 ns
Floorplan and scan rule check          pass            pass
=====================================  ==============  ==============

3 Diagnosis
===========

TNS halved and the store, hit buffers and fit units dropped from 2,500
failing endpoints to about 720, but the worst path moved. It now runs from a
hit buffer's due flag through about 30 levels of a serial chain into the
registered partner qualification (``u_frontend.eligible``), 572 endpoints
at up to -8.44 ns::

  Startpoint: u_frontend.g_hitbuf[2].u_hitbuf.due_q[6]
  Endpoint:   u_frontend.eligible[168]
  -8.437   slack (VIOLATED)

The next groups are builder to dispatcher (840 paths, -4.09 ns), the store's
internal paths (560, -3.11 ns) and the linker (-3.80 ns).

4 Fix
=====

The serial chain is replaced by a parallel priority select (run 04). The
builder queue was changed to present its head, valid and expiry flags from
flops (commit ``f7547eb``).
