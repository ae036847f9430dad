===================================================
Run 11: ECO on the Run 10 Base
===================================================

1 Run
=====

The ECO stage (``make eco``, ``eco/mtf_core_eco.tcl`` with
``flow/routed_repair.tcl``, commit ``e5957f4`` for the ECO scripts and
``933c5ad`` for the shared procedures) ran on run 10's routed base at
``NUM_CORES = 8`` with its own extraction of the base
(``BASE_PARASITICS=none``). A first start that read sign-off's parasitics
while sign-off was still writing them was stopped after three minutes; the
ECO then extracts the base itself whenever the two run side by side, as
``make signoff`` now has it.

Against run 08's ECO, this round keeps the flow's slew and load margins
(30% and 20%), leaves ``sg13g2_buf_1`` out, keeps 0.15 ns of setup and
0.05 ns of hold in hand, buffers at its driver every net that design repair
leaves over 0.8 ns, and repairs antennas on the global routes before
detailed routing.

2 Repair Session
================

The session read the base with the ECO's constraints (60 ps of hold
uncertainty, 0.8 ns maximum transition) at the figures in the table below,
which agree with sign-off's on the base (setup -0.265 ns). The session's
figures after repair rest on the base's extracted routes with the new and
changed nets estimated.

==================================  ==============  ==============
Figure (session)                    Base            After repair
==================================  ==============  ==============
Setup, slow                         -0.265 ns       -0.046 ns
Hold, slow                          -0.318 ns       +0.148 ns
Hold, fast                          -0.159 ns       +0.050 ns
Pins over 0.8 ns, slow              1,299           72
==================================  ==============  ==============

Design repair resized 1,911 cells and added 1,612 buffers in 1,431 nets;
36 nets still over the limit got a buffer at their driver and 7 more
buffers followed. Setup repair resized 22 cells and could not reach its
margin; hold repair added 252 delay cells. Legalization moved only the
3,836 touched instances, with 175,914 locked. Global routing of all
152,471 nets, with 154 antenna diodes placed on the global routes, was
followed by detailed routing at 8 threads.

3 Routing
=========

Detailed routing reached 0 violations; 41 antenna violations remained
(run 08's ECO, without antenna repair on the global routes: 222), and three
rounds of antenna repair and detailed routing took them to 2 and then 0.
Fill, the final report and the GDS followed; the ECO's GDS was written at
20:06, about two hours after the round started.
