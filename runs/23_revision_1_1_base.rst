===================================================
Run 23: First Routed Base of Release 1.1
===================================================

1 Run
=====

``make final`` ran in its own work folder (``build/r23``) on the RTL of
release 1.1 with the tie cells shared after global placement (commit
``56372d6``; the RTL is that of ``94df6dc``). The run was stopped after the
tree and started again from the tree with the removal of rebuffer chains
(commit ``e9e7a21``), at 12 threads from there on. The base was then judged
by ``signoff run signoff/mtf_core.toml -D work=build/r23 -j 5``. It is a
trial, not a clean checkout, and its RTL differs from the head in the
momentum unit's text (``db46f01``, proved equal) and in its same-lane
relation terms (``ca61ffa``).

The table below gives the time of each stage.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           3.5 min       107,285 logic cells, 20,079 flops
Placement           25 min        timing-driven global placement 22.5 min
Clock tree          10 min        614 of 12,977 clock nets split, 1,570 leaf
                                  buffers, 21 port delay stages, 5,348 hold
                                  buffers
Global route        28 min        no overflow, 347 hold buffers
Detailed route      1 h 10 min    0 violations after two antenna rounds
Fill, report, GDS   10 min
==================  ============  ==================================================

2 Placed Timing of the New Logic
================================

At placement, with ideal clocks and the placement estimate at the slow
corner, the design read +0.24 ns. The worst path of the new logic ran from
lane 3's window capture register to the address register of momentum SRAM
3, across the block from the north row to the south row::

    Startpoint: u_linker.g_lane[3].u_lane.window_data[0]$_DFF_P_
    Endpoint: u_linker.u_momentum_ram3.address[5]$_SDFFE_PN0P_
                                      0.26   slack (MET)

The other lanes' paths of the same kind read within 0.1 ns of it. The
worst path of the design stayed the segment store's readout, as in
release 1.0.

3 Rebuffer Chain After the Tree
===============================

Repair after the tree left -0.54 ns (TNS -1.02 ns). The worst path carried
40 ``sg13g2_buf_1`` named ``rebuffer*`` in a row on one net between the
store's ``source_now[12]`` and ``station_segment[59]``, 4.4 ns of delay::

    rebuffer69315/X (sg13g2_buf_1)   0.15   6.66
    ...
    rebuffer69274/X (sg13g2_buf_1)   0.11  11.08
    station_segment[59]$_DFF_PN0_/D        12.28   data arrival time

Removing the chain in a session of its own on the same database gave
+0.03 ns and TNS 0, with the endpoint's hold slack at +0.63 ns and the
design's at +0.10 ns, unchanged. Repair at the tree and at global route now
removes chains of more than three such buffers (``flow/rebuffer_chains.tcl``),
and the restarted tree step read +0.03 ns with 40 buffers removed. Global
route's repair found no chain.

4 Sign-off
==========

Sign-off gave SIGNOFF FAIL: 25 checks passed, and rtl, slack, clocks,
electrical and record failed. The figures against release 1.0's base (run
21) are listed in the table below.

==============================  ==============================  ==============================
Check or figure                 Run 21                          Run 23
==============================  ==============================  ==============================
Setup, slow (func)              +0.049 ns                       -0.102 ns, 1 endpoint
Setup, typical and fast         +1.78, +2.47 ns                 +1.89, +2.49 ns
Setup, shift, slow              +6.24 ns                        +6.25 ns
Hold, slow, typical, fast       +0.081, +0.064, +0.046 ns       +0.070, +0.071, +0.052 ns
Port registers to mean, slow    0.453 ns                        0.623 ns, 3 of 254 over 0.5
Clock-pin slew, typical         120.1 ps                        124.2 ps
Max transition                  pass                            1 SRAM pin over its own limit
Cell area                       2,613,981 um2                   2,590,744 um2
Utilization                     52.09%                          51.71%
Power, workload, typical        58.7 mW                         56.0 mW
Static IR drop, VDD and VSS     0.07%, 0.06%                    0.14%, 0.07%
DRC, LVS, antenna, routing      pass                            pass
==============================  ==============================  ==============================

The misses and their causes:

* Setup. The store's readout chain from ``source_now[8]`` to
  ``station_segment[76]`` is launched 0.47 ns after it is captured, because
  the tree builder delays the store's gated branch to match the free tree.
  Global route had read the same path at -0.10 ns. The endpoint had
  +0.48 ns of hold and 4.99 ns of onward setup, so the capture register can
  take a later clock. ``flow/setup_skew.tcl`` gives such registers one
  buffer stage more on their clock after the tree. In a session on run
  23's global routes it moved the endpoint from -0.10 to +0.02 ns with
  hold unchanged. Run 24 is the first run with it.
* Max transition. A shared tie cell drove the tied BIST pins of window SRAM
  0 along the macro's pin edge, and ``A_BIST_ADDR[0]`` read 0.513 ns at the
  typical corner against the macro's 0.476 ns. Ties that drive a macro pin
  now keep a cell each (``6e9546a``).
* Port registers. Three hit-link registers arrived 0.62 ns after the mean
  at the slow corner (0.40 ns at typical), where the port balance had
  estimated them within 0.35 ns. This repeats the miss of run 16, and its
  cause is not yet found.
* RTL. The registers of builder 3's queue that hold the constant station
  number 3 were replaced by constants in synthesis, as were those of
  builders 1 and 2 that hold a constant 1. The check then found 16 dispatch
  queue registers whose next state it could not match. Release 1.0's
  synthesis removes the same registers (checked on a synthesis of tag
  ``v1.0`` in this session), and the reason that its sign-off passed is not
  yet found.
* Record. ``runs/signoff.csv`` holds release 1.0's figures, and every
  figure of release 1.1 moves.

5 ECO
=====

The ECO on run 23's base stopped in its design repair. The repair's list of
slew violators named ``u_linker.u_window_ram0.u_macro/A_BIST_ADDR[0]``,
and the lookup escaped the brackets of the macro's bus pin as it does for
instance names, so the pin was not found::

    [ERROR FLW-0914] rr: violator u_linker.u_window_ram0.u_macro/A_BIST_ADDR[0] of .../rr_design_limits.rpt not found

The lookup now escapes the instance name alone. The ECO was not run again
on this base, because its base fails sign-off. Its utilization is
therefore not measured. With run 20's addition of 49,094 um2 it would read
about 52.5%.

6 Static IR Drop
================

The flow's final report read 3.39% on ``VDD`` and 0.73% on ``VSS`` at the
slow corner, as release 1.0's had read 4.19% and 0.68%, while sign-off
read 0.14% and 0.07%. The two analyses differ in their assumptions, as the
table below shows.

==========================  ====================================  ====================================
Assumption                  Flow's final report                   Sign-off ``ir``
==========================  ====================================  ====================================
Power                       vectorless, 263 mW at the slow        the workload run's activity,
                            corner                                56.0 mW at the typical corner
Supplies                    bumps on a grid over TopMetal1        ideal, on every TopMetal1 pin shape
Voltage                     1.2 V                                 1.2 V
==========================  ====================================  ====================================

``scripts/ir_drop.tcl`` repeats the flow's analysis on the final database
with its parasitics and writes the worst nodes of both rails. With the
decap cells in the session it read 3.32% and 0.58%. With them left out of
the session it read 1.66% and 0.55%. The decap cells draw no current (197
pW of leakage each), yet the analysis raised whole stretches of ``VDD``
rail by 14 mV between nodes 2 um apart where they stand, which a
continuous Metal1 rail cannot do. On run 23's placement, replacing each
``sg13g2_decap_4`` by an ``sg13g2_fill_4`` of the same outline and
removing the ``sg13g2_decap_8`` took ``VDD`` from 1.54% back to 1.04%,
while ``VSS`` stayed at 0.52% to 0.58%. Half of the flow's ``VDD`` figure is
therefore the analysis's treatment of the decap cells. ``flow/decap.tcl``
runs its analysis before it places them, so it read 0.84% on release 1.0,
and the figure seemed to rise after routing.

What remains is real and has one cause. Without the decap cells the worst
``VDD`` node lies at the east edge of the core (x = 3063 um), and sign-off's
worst ``VDD`` node lies there too (x = 3053 um, 1.68 mV). The TopMetal1
straps alternate at a 75.6 um pitch, so the last ``VDD`` strap stands 58.8
um inside the east edge and the first 51.4 um inside the west edge, against
21.0 and 13.6 um for ``VSS``. The Metal1 rails reach TopMetal1 only where a
strap crosses them, so the end of each ``VDD`` rail is fed from one side
over about 59 um. This is within the 3% limit in both analyses.

A ``VDD`` strap on Metal4, 12 um inside each core edge and joined to the
rails and to the Metal5 straps, was tried in a session of its own on run
23's routed database, with the grid removed and built again by the old and
the new script and the decap cells left out of the analysis, as the table
below shows. No via of the new straps failed.

==============  ================  ================
Grid            ``VDD``           ``VSS``
==============  ================  ================
As run 23       19.95 mV (1.66%)  6.56 mV (0.55%)
Edge straps     5.70 mV (0.47%)   6.56 mV (0.55%)
==============  ================  ================

The straps were not kept. The requirements give the grid Metal1 rails,
Metal5 and TopMetal1 alone, and the floorplan check failed on the trial
(``FAIL: VDD has a special wire on Metal4``). Within those layers only a
TopMetal1 strap can join the rails near the edges, and an extra ``VDD``
strap there adds shapes to the block's supply pins, which the chip's
floorplan holds. That choice is left open.

7 Not Checked
=============

The own checks of ``make measure`` were not run as a whole on this base.
The idle power script ran at three corners (13.1% to 13.3%), and the
utilization script at each stage (47.53% placed, 51.51% after the tree,
51.71% at global route and final).
