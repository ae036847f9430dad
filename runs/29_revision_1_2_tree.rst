====================================================================
Run 29: Second Base of Release 1.2, and Tree Trials on Its Placement
====================================================================

1 Run
=====

A fresh clone of commit ``b5b9ebf`` (RTL and flow of ``0f4a470``, with the
register file's synchronous access sequence of ``47dc407``) ran ``make
signoff NUM_CORES=12`` from 18:13 UTC, with ``build/`` linked to an empty
folder under ``/var/cache``. It was stopped by hand at 19:06 UTC, in
global route, because setup after repair was far from met. Six trials of
the clock tree step then ran on its placed database (``3_place.odb``),
each in a work folder of its own with the CTS stage alone (``make
do-4_1_cts``) at three to eight threads, and one of them also through
global route.

2 Base Flow
===========

The table below gives the flow's figures against run 27's, whose RTL
differs only in the register file's reset.

================================  =====================  ========================
Figure                            Run 27                 Run 29
================================  =====================  ========================
Synthesis cells                   230,320                230,985
Setup after placement repair      -0.09 ns (estimate)    -0.14 ns (estimate)
Mean clock arrival, clk_core      3.94 ns                4.39 ns
Setup-skew stages                 96                     172
Setup after the tree's repair     +0.16 ns               -0.43 ns
Hold endpoints, hold buffers      4,941, 6,042           5,351, 6,103
Setup after global-route repair   +0.04 ns               -0.672 ns, 62 endpoints
Global-route overflow             0                      0
================================  =====================  ========================

After the tree the slowest paths run through the store's readout (the
resident select, the position compare, ``order_next`` and the source
select) into ``source_now`` and ``source_later``. On run 29's tree most of
them start at ``slot_position[432]``, clocked at 5.19 ns, 0.80 ns after
the mean, behind a slot gate at the end of a branch with delay buffers
above it. The capture registers arrive at 4.70 to 5.12 ns and cannot take
a later clock, because their own paths onward bind as well. On run 27's tree
the slot registers that launch these paths arrived up to 0.6 ns after its
mean (``slot_position[22]`` at 4.54 ns), and the paths were met.

3 Tree Trials
=============

Two changes were tried on run 29's placed database. Both act after the
tree is built and before timing repair, so the placement stays that of
run 29.

* Scan order. Hold buffers on scan inputs sit where a chain passes from
  one unit's clock subtree to another's (run 28's record, Section 2). The
  chains are taken again after the tree in parts of consecutive flops,
  one unit at a time, the units by falling mean clock arrival.
* Late launch registers. The clock gate, or the leaf buffer, above a
  launch register of the slowest paths that arrives more than 0.30 ns after
  the mean is hung on an earlier net of its clock path, as the port
  balance does for late port registers.

The table below gives each trial's figures from the tree step's log:
setup at the end of the step, after hold repair and detailed placement,
except for trial D, whose log was lost and gives the setup repair's last
line.

=====  ===========================================  ======================  ===============  =============
Trial  Change                                       Setup                   Hold endpoints   Hold buffers
=====  ===========================================  ======================  ===============  =============
--     none (run 29)                                -0.43 ns                5,351            6,103
A      scan order in placed rows of 20 um           -0.43 ns                4,882            5,585
B      scan order in windows of 32 flops            -0.43 ns                4,025            4,598
C      gates and leaf buffers hung earlier,         -1.01 ns before         --               --
       no bound on the moved registers              repair, stopped
D      gates only, data slack kept, worst path      -0.42 ns (repair)       5,372            --
       of each endpoint
E      gates only, data slack kept, 20 paths        -0.30 ns (repair:       5,444            6,239
       of each endpoint                             -0.12 ns)
F      gates and leaf buffers, data slack kept,     -0.02 ns                5,481            3,748
       20 paths of each endpoint
=====  ===========================================  ======================  ===============  =============

In trial A the rows are taken from the placed flops, which have moved
since the stitch, so most rows hold a few flops and the changes of unit
fell only from 5,307 to 4,369. Trial B takes windows of the chain's own
order and cut them to 1,622. Its global route had no overflow, with 47.4%
of the routing resources used against 46.4%, and setup after repair at
-0.619 ns against run 29's -0.672 ns: the scan order leaves setup as it
was.

Trial C moved leaf buffers of the free tree whose registers then captured
too early, and the worst slack before repair fell from -0.69 to -1.01 ns. Trials D to F keep, for each register below a moved node, the
shift plus 0.10 ns of setup slack on its data inputs, and no register
below it more than 0.30 ns before the mean. Trial D looked only at the
worst path of each endpoint and found four gates; the slot gate of
``slot_position[432]`` was not among them, because before repair the
worst paths of its endpoints start elsewhere. With 20 paths of each
endpoint, trial E moved 13 gates, the slot gate by 0.82 ns, and trial F,
with leaf buffers too, moved 26 nodes. Trial F's log reads:

::

  setup_skew: clk_core: 64 launch registers of the slowest paths, 30 nodes above those more than 0.30 ns after the mean of 4.389 ns
  setup_skew: _417750__split1 hung 0.819 ns earlier, above delaybuf_21_clk_core (23 registers)
  setup_skew: 26 clock gates or leaf buffers above launch registers hung earlier
  final |  1 |  120 |  134 |  0 |  83 | +0.1% | -0.008 | -6.4 | -0.0 | 11 | u_segstore.order\[7\]$_DFF_PN0_/D
  worst slack max -0.02
  worst slack min 0.09

Trial F cut the hold buffers as well, from 6,103 to 3,748, for about as
many hold endpoints. Why the hold repair needed fewer buffers was not
looked into. The flow takes trial B's scan order (``6232f63``) and trial
F's step (``4a55e4c``), and run 30 is the base with both.

4 Not Run
=========

Run 29 was not routed, so it has no sign-off figures. The trials ran the
tree step alone, and only trial B went on to global route. No trial
combined both changes; run 30 is the first.
