===================================================
Run 13: ECO on the Run 10 Base with Wire Loads
===================================================

1 Run
=====

The ECO stage (``make eco``, commit ``7643be0``) ran on run 10's routed
base at ``NUM_CORES = 4``, reading sign-off's parasitics of the base for
each corner, beside the release run and run 12. Against run 11 it gives
the nets that repair makes a wire load from their half-perimeter
(``rr_load_new_nets``), repairs design rules again until repair makes no
new net, keeps 0.08 ns of hold in hand instead of 0.05 ns, and keeps the
untouched cells locked until the reroute has ended.

The wire loads were fitted on run 11's routed ECO: the 1,907 nets that it
made had 0.18 to 0.21 fF/um of extracted wire capacitance per um of
half-perimeter at the median and 0.22 to 0.26 fF/um at the 90th
percentile, by fanout (``net73212``, 9 pins over 911 um, carried 284 fF).
Without them the session saw those nets with their pins' load alone.

2 Repair Session
================

==================================  ==============  ==============  ==============
Figure (session)                    Base            Run 11          Run 13
==================================  ==============  ==============  ==============
Setup, slow                         -0.265 ns       -0.046 ns       +0.153 ns
Hold, slow (60 ps)                  -0.318 ns       +0.148 ns       +0.188 ns
Hold, fast (60 ps)                  -0.159 ns       +0.050 ns       +0.080 ns
Pins over 0.8 ns, slow              1,299           72              0
==================================  ==============  ==============  ==============

Design repair resized 1,911 cells and added 1,612 buffers, as in run 11;
with the new nets loaded, a second pass found 685 slew violations (with
the 30% margin), resized 22 cells and added 11 buffers, and a third made
no net. 36 nets got a buffer at their driver. The session then read 0 pins
over 0.8 ns, where run 11 read 72. Setup repair met its margin (run 11 did
not), and hold repair added 584 buffers (run 11: 252). Legalization moved
the 4,189 touched cells with 175,897 locked, and 8,003 nets changed.

3 Routing
=========

Global routing with antenna repair on the global routes (179, 115, 2, 1,
0 violations) and detailed routing at 4 threads reached 0 violations.
Antenna rounds found 44, then 2, then 1 violation, each routed again to
0. The run was stopped by hand during the third round, after 3 hours 50
minutes, to give the release run's ECO the cores and memory (the kernel
had ended the release run's base sign-off once, runs/14_release.rst). No
routed ECO database was written, so sign-off did not judge this run.

4 Findings
==========

* With the wire loads, the session ends design repair with no pin over
  the limit, and setup and hold repair meet their margins at both corners.
  Whether sign-off's extraction after the reroute agrees is not measured.
* The lock through the reroute held: the three antenna rounds found 44, 2
  and 1 violations (run 11: 41, 2, 0), and detailed routing ended each at
  0 with the untouched cells locked. The clock gates' positions after the
  reroute were not read, since no database was written.
