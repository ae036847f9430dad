=====================================================
Run 31: Trials of the Tree Step on Run 30's Placement
=====================================================

1 Cause of Run 30's Misses
==========================

Run 30's routed base was read again in OpenROAD with its own parasitics
(``6_final.spef``) to trace the two misses that its record left open.

The clock-pin slew of 152.9 ps at the typical corner sat on two of six
registers of ``clknet_2_0_0__207009__split1``, a leaf of the hit buffer 4
gates. Its ``sg13g2_buf_8`` stood at (1744, 548) um, 240 um from the
centre of its registers, with 1,613 um of wire summed over the six, and
read 0.196 ns at the slow corner on the far pins. The net spans 428 um
and its farthest register lies 460 um from the buffer, so the split of
wide leaves (``flow/clock_leaves.tcl``, 450 um) had not taken it when the
tree was built.

On the worst setup path (-0.185 ns) the launch register
``staged_group_n[8]`` hangs on ``clkbuf_leaf_86`` of the register tree,
clocked at 4.759 ns, and the capture register ``source_later[5]`` behind
the slot gate ``_417720_`` of the gate tree at 4.246 ns. The two clock
paths part at the root buffer of the free tree, about 3 ns from the
registers, so the 5% derates cost about 0.3 ns on this path. The eight
registers of ``clkbuf_leaf_86`` keep at least 2.84 ns of setup slack on
their own inputs, so their leaf could hang earlier, but the late launch
step did not see them: on the tree step's estimate the worst launch of
these endpoints was ``slot_position[354]``, and after global route it was
``slot_position[53]``. The late launch step read 5,000 paths, 20 for each
endpoint, which held the launch registers of 250 endpoints only (64
registers).

Of run 30's 5,137 hold buffers (all but five ``sg13g2_dlygate4sd3_1``),
2,279 stood in chains that end on a scan input.

2 Trials
========

Each trial ran the tree step alone (``do-4_1_cts``) on run 30's
``3_place.odb`` in a work folder of its own. Three trials started at the
same time were ended together by a stop meant for one of them, and gave
no figures. The table below gives the others against run 30's tree step.

======================  ========  ==========  ==========  ==========  ==========
Figure                  Run 30    Trial D     Trial F     Trial G     Run 31
======================  ========  ==========  ==========  ==========  ==========
Scan windows by         unit      clock net   clock net   clock net   clock net
Late launch margin      0.30 ns   0.15 ns     0.15 ns     0.15 ns     0.15 ns
Paths read              5,000     5,000       20,000      20,000      20,000
Narrow far leaves       --        --          --          split       moved
Capture rounds          2         2           2           2           3
Nodes hung earlier      26        26          28          24          24
Steps to a later clock  --        628         628         628         628
Setup before repair     -0.60     -1.26       -1.26       -1.06       -1.00 ns
Setup after repair      -0.01     -0.01       0.00        -0.11       -0.56 ns
Hold buffers            4,840     4,160       4,168       3,987       4,194
======================  ========  ==========  ==========  ==========  ==========

Ordering each window by clock net instead of by unit cut the steps of a
chain to a clock more than 50 ps later from 4,905 to 628 and the tree
step's hold buffers by 680. Setup before repair went from -0.60 to
-1.26 ns with it (the reason was not traced), and repair still reached
-0.01 ns. The late launch margin of 0.15 ns alone
changed nothing (trial D hung the same nodes as run 30); with 20,000
paths the step saw 73 launch registers and hung 28 nodes, still none
above ``clkbuf_leaf_86``.

Splitting every narrow leaf with more than 1,000 um of wire (trial G)
took 300 nets with 478 buffers, changed the tree, and cost 0.11 ns of
setup. Run 31 (``c448aad``, ``make signoff`` from 00:54 UTC with run 30's
results up to placement) moved the buffers of those 300 nets to the
centre of their registers ahead of the late launch step instead, and ran
a third round of capture stages. The late launch step then left the
store gates ``_417750_`` and ``_417750__split1`` and two leaves in place
that trial F had hung, and the data slack below ``_417719_`` read
-0.64 ns against -0.45 ns:

::

    final |  2 | 186 | 124 | 0 | 68 | +0.1% | -0.473 | -13.8 | -18.7 | 94 | u_segstore.source_now\[6\]$_DFF_PN0_/D
  worst slack max -0.56
  tns max -8.94

Run 31 was stopped at the start of global route. Which of its two changes
cost the setup was not tried apart.

3 Next Run
==========

Run 32 takes trial F's tree step and moves the far leaf buffers after the
late launch, capture and scan steps, so that those steps read the tree as
the builder left it, with two capture rounds as before.
