===================================================
Run 22: First Synthesis of Release 1.1
===================================================

1 Run
=====

``make final NUM_CORES=8`` ran from commit ``8c5dad0``, the first RTL of
release 1.1, in which every linker lane reports its track and the momentum
unit removes copies. The run was meant to read the placed timing of the new
logic. It stopped at the end of global placement, because the tie-sharing
hook of the next commit, sourced from the working tree while the run was
placing, read a platform variable that the placement stage does not pass::

    Error: global_place.tcl, 78 can't read "::env(TIEHI_CELL_AND_PORT)": no such variable

2 Synthesis
===========

The flat synthesis against release 1.0 (run 21) is listed in the table
below. Logic cells are counted without the buffers that the flow removes
after synthesis.

=====================  ===============  ===============
Figure                 Run 21           Run 22
=====================  ===============  ===============
Logic cells            105,282          107,421
Flops                  19,747           20,079
Clock gates            336              336
=====================  ===============  ===============

The 2,139 added cells are close to the plan's 2,000 for lane 3's match,
bend and momentum logic and the momentum unit's eight entries.

3 Tie Cells
===========

The floorplan's tie repair gives every tied input a tie cell of its own.
The kit has no flop without a reset pin, so every register that has no
reset in the RTL gets its ``RESET_B`` tied high. The floorplan of run 22
held the tie cells listed in the table below.

=================  ========  ===========  ================
Cell               Count     Area um2     Share of core
=================  ========  ===========  ================
``sg13g2_tiehi``   14,646    106,295      1.70%
``sg13g2_tielo``   648       4,703        0.08%
=================  ========  ===========  ================

These cells serve no function beyond their first load, and they were in
the 52.09% of release 1.0 as well. Sharing one tie among at most eight
neighbouring loads, the cells' fanout limit, was tried on run 22's
placement in a session of its own: 14,646 loads went onto 2,048
``sg13g2_tiehi`` and 640 onto 128 ``sg13g2_tielo``, 13,110 cells and
95,000 um2 fewer, 1.5 points of the core. This covers the 0.8 point that
the new logic adds, and the ECO's 0.9 point on top of it
(``flow/tie_share.tcl``, from run 23 on).

4 Not Checked
=============

No timing, tree or routing of this run was read. Run 23 repeats it with
the tie sharing.
