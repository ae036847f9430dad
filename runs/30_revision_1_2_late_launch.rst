====================================================================
Run 30: Base of Release 1.2 with the Late Launch Step and Scan Order
====================================================================

1 Run
=====

A fresh clone of commit ``4a55e4c`` ran ``make signoff NUM_CORES=12`` from
20:14 UTC, with ``build/`` linked to an empty folder under ``/var/cache``
into which run 29's results and logs up to placement had been copied.
Against run 29 (``b5b9ebf``) the commit changes only scripts of the clock
tree step (``flow/cts.tcl``, ``flow/setup_skew.tcl``,
``flow/port_balance.tcl`` and the new ``flow/scan_reorder.tcl``) and
documents, so synthesis, floorplan and placement have the same inputs as
run 29's, and make started at the tree. It is not a clean checkout, and
its placement and the times of its first stages are run 29's.

2 Base Flow
===========

The table below gives the flow's figures against runs 27 and 29.

================================  ==============  ==============  ==============
Figure                            Run 27          Run 29          Run 30
================================  ==============  ==============  ==============
Setup after the tree step         +0.16 ns        -0.43 ns        -0.01 ns
Nodes hung earlier, late launch   --              --              26
Setup-skew stages                 96              172             84
Changes of unit in the chains     --              5,307           1,623
Hold endpoints, hold buffers      4,941, 6,042    5,351, 6,103    4,149, 4,840
Setup after global-route repair   +0.04 ns        -0.672 ns       -0.229 ns
Hold buffers at global route      241             --              298
Utilization at global route       52.58%          --              52.40%
================================  ==============  ==============  ==============

Detailed routing took 70 minutes to 0 violations, with two rounds of
antenna repair routed again to 0, and the GDS was written at 22:01 UTC.
The tree step moved 26 nodes above late launch registers, as trial F of
run 29's record did on the same tree, and the scan order cut the changes
of unit from 5,307 to 1,623. The hold buffers of the tree step fell by
1,263 against run 29, less than trials B and F each showed alone.

3 Base Sign-off
===============

Sign-off of the base (``signoff run signoff/mtf_core.toml -j 6`` within
``make signoff``, 22:01 to 22:43 UTC) gave SIGNOFF FAIL: 26 checks passed,
and slack, clocks, electrical and record failed.

::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0_clk_core_free72243_regs/X 10 (at most 8)
  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.18515 ns (at least 0), u_segstore.staged_group_n[8]$_DFF_PN1_/Q to u_segstore.source_later[5]$_DFF_PN0_/D; 6 of 41242 endpoints miss, by 0.6321 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 152.88 ps (at most 150), u_frontend.g_hitbuf[4].u_hitbuf.entry_crossing[11][4]$_DFF_P_/CLK; 2 of 20107 pins over
  FAIL  record       15 of 20 items passed

The fanout fault is the tree step's own: the port balance and the late
launch step both hung nodes onto the nets below one buffer, which then
drove 10 loads. Both now pass over a net that already drives 8 loads
(``750425f``, not yet run). The clock-pin slew was not traced to its
cause. The record holds release 1.1's figures, and five of them moved
(power 58.14 against 55.36 mW, wire length 13.85 against 12.65 million
um, synthesis cells, excepted endpoints and setup).

The worst setup paths, five of the six, are:

::

  -0.1851 u_segstore.source_later[5]$_DFF_PN0_  <- u_segstore.staged_group_n[8]$_DFF_PN1_
  -0.1600 u_segstore.source_now[6]$_DFF_PN0_    <- u_segstore.staged_group[9]$_DFF_PN0_
  -0.1305 u_segstore.source_now[26]$_DFF_PN0_   <- u_segstore.staged_group[0]$_DFF_PN0_
  -0.0779 u_segstore.source_now[15]$_DFF_PN0_   <- u_segstore.slot_position[354]$_DFF_PN0_
  -0.0491 u_segstore.source_now[27]$_DFF_PN0_   <- u_segstore.slot_position[354]$_DFF_PN0_

On the worst path the launch register, on a leaf of the free tree, is
clocked at 4.76 ns and the capture register at 4.25 ns, behind a slot
gate (``_417720_``) that the late launch step left in place, since the
registers below it had -0.44 ns of setup slack on their own inputs. The
data path takes 7.53 ns. Hold at the fast corner read +0.005 ns.

The other figures against run 27's sign-off are listed in the table
below.

==============================  ======================  ======================
Check or figure                 Run 27                  Run 30
==============================  ======================  ======================
Setup, func slow                +0.189 ns               -0.185 ns
Setup, func typical and fast    +1.71, +2.37 ns         +1.77, +2.43 ns
Setup, shift slow               +6.02 ns                +5.33 ns
Hold, func slow, typ, fast      +0.166, +0.089,         +0.169, +0.099,
                                +0.021 ns               +0.005 ns
Clock-pin slew, typical         142.3 ps                152.9 ps (limit 150)
Port registers to mean          0.393 ns                0.444 ns (limit 0.5)
Utilization (sign-off)          52.59%                  52.41%
IR drop                         0.069%                  0.114%
Power, sign-off workload        57.08 mW                58.14 mW
Wire length                     13.44 million um        13.85 million um
==============================  ======================  ======================

4 Own Checks and the Fanout Mend
================================

The own checks of ``make measure`` that had ended when this record was
written read:

=================  ==========================================================
Script             Result
=================  ==========================================================
utilization        52.41% of the core (target 52 +/- 1), pass
hold_share         3.18% of cell area in hold buffers (run 27: 4.04%), pass
gate_coverage      19,474 of 20,107 flops behind clock gates, 96.85%, pass
clock_skew         pass
clock_transition   0.694 ns at ``clkbuf_leaf_22_clk_core_free72243_regs/A``,
                   a leaf buffer hung earlier (limit 0.80 ns), pass
reset_paths        pass: clear pins +1.342 ns setup and +0.543 ns hold, the
                   one write enable reached through a cleared register
                   +1.544 ns setup (run 27: -1.590 ns on eight)
scan_shift         a pattern through all 8 chains of the routed netlist in
                   exactly their lengths (2,859 to 2,860 and 91), so the
                   reordered chains shift, pass
idle_power         idle cells 14.02 mW, 14.1% of the workload's 99.62 mW
                   (limit 15%), pass
=================  ==========================================================

So the register file's synchronous access sequence (``47dc407``) closes
the path that run 27 showed in the layout.

The tree step of ``750425f``, with the fanout bound, ran again on the same
placement in a work folder of its own (CTS stage alone, five threads). It
moved 26 nodes again, and no clock buffer of its tree drives more than 8
loads (run 30's tree: one with 10). Setup at the end of the step read
-0.03 ns against run 30's -0.01 ns, with 4,845 hold buffers.

5 ECO Branch and Not Run
========================

The ECO branch started beside the base's sign-off. Its design repair added
5,120 buffers in 4,125 nets and resized 3,555 cells (run 27's: 4,735 and
3,328), and hold repair 81 buffers. Since the base misses setup, that ECO
is not a candidate for release, and its sign-off had not started when
this record was written. On its filled database (``6_1_fill.odb``, before
the final report) the own scripts, run by hand, read:

::

  FAIL utilization: 53.43% of the core (target 52.0% +/- 1.0)
  PASS eco_budget: added: 5719 cells, 3.78% of the base's instances (limit 4.0%)
  PASS eco_budget: moved: 1299 cells moved or removed, 0.86% of the base's cells (limit 3.0%)
  PASS eco_budget: flops: 0 added

The ECO adds 1.02 points of utilization to a base of 52.41%, so it misses
the bound of the target by 0.43 points. Release 1.1's ECO added 0.89
points to 51.67%. Why the hold buffers of the
tree step fell less than in the trials, and why the shift mode's setup
fell from +6.02 to +5.33 ns, was not looked into.
