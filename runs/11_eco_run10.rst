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

4 Checks
========

The ECO's own checks (``make eco-check``) and sign-off's timing and logic
groups on the routed ECO read as follows. The timing group's clocks, sdc,
constrained, exceptions and goals checks had not ended when the session
that ran it stopped, and were not run again; those items are not known for
this run.

=====================  ====================================================
Check                  Result
=====================  ====================================================
eco_budget, added      2,111 cells (diodes included), 1.37% of 153,954, pass
eco_budget, moved      1,250 cells moved or removed, 0.81%, pass
eco_budget, flops      none added, pass
utilization            52.59% of the core, pass
hold_share             3.01% of cell area in hold buffers, pass
slack (sign-off)       34 of 36 items pass: setup passes in every mode and
                       corner; hold fails at the fast corner by 0.0028 ns
                       on 2 endpoints (60 ps uncertainty)
electrical (sign-off)  22 pins over 0.8 ns at the slow corner, worst
                       1.09 ns (run 08's ECO: 319, worst 1.50 ns)
idle_power             11.990 of 94.661 mW, 12.7% of the workload, pass
rtl (sign-off)         pass: 99 of 99 outputs, 19,851 of 19,855 registers'
                       next states (the item passes), all clocks and resets
equiv (sign-off)       pass: 107 of 107 outputs, 19,683 of 19,683
                       registers and 1,248 of 1,248 macro inputs equal to
                       the synthesised netlist
size, structure,       pass
crossings (sign-off)
frozen (sign-off)      5 of 6 items pass; clock_tree fails on 40 changes
=====================  ====================================================

The clock-tree changes are clock gates moved by a few microns (for example
``_394159__split1`` by 5.8 um, ``_394216__split1`` by 7.6 um), although
legalization had them locked: the lock was lifted before the reroute, and
antenna repair on the global routes, new in this round, moves neighbours
when it places diodes. The cells now stay locked until the reroute has
ended (commit ``b8fd453``); run 13 is the first ECO with it.
