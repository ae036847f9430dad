======================================================
Run 28: Scan Chains Swept by Unit, Stopped at the Tree
======================================================

1 Run
=====

A fresh clone of commit ``af75610`` ran ``make signoff NUM_CORES=12`` from
17:29 UTC, with ``build/`` linked to an empty folder under ``/var/cache``.
Against ``0f4a470`` it changes the order of the scan chains alone
(``flow/scan_stitch.tcl``). The run was stopped by hand at 18:13 UTC, after
the clock tree step, because setup after the tree's repair was far from
met.

2 Cause of the Change
=====================

Run 27's base held 6,544 hold buffers, 4.04% of cell area, and its
utilization of 52.59% left too little room for the ECO (run 27's record,
Section 5). Of the hold buffers, 3,696 sat on scan inputs. Traced through
run 27's final netlist, 2,832 of those were where a chain passes from one
unit to another, and 864 within a unit:

=========================  ===========  ================  ============
Change of flop in a chain  Count        With hold buffer  Hold buffers
=========================  ===========  ================  ============
Into another unit          5,230        1,846             2,832
Within one unit            14,877       805               864
=========================  ===========  ================  ============

A change of unit is a change of clock subtree or clock gate. The trial
stitch took the flops of one unit in one sweep of each 20 um row. On run
27's placement it cut the changes of unit from 5,032 to 1,540, for
131,000 um more scan wire.

3 Result
========

The tree step found fewer hold misses, but placement and the tree read far
worse setup than run 27's, on the store's readout:

=================================  =====================  =====================
Figure                             Run 27                 Run 28
=================================  =====================  =====================
Synthesis cells                    230,320                230,985
Setup after placement repair       -0.09 ns (estimate)    -0.95 ns (estimate)
Setup-skew stages                  96                     158
Setup after the tree's repair      +0.16 ns               -1.04 ns, 67 endpoints
Hold endpoints, hold buffers       4,941, 6,042           3,966, 4,769
=================================  =====================  =====================

The repair of the tree step ended at:

::

  final |  0 |  135 |  41 |  0 |  55 | +0.0% | -1.035 | -45.4 | -50.0 | 67 | u_segstore.source_later\[5\]$_DFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path with the tree's clocks runs from ``slot_position[205]``
through the resident select, the position compare, ``order_next`` and
the source select into ``source_now[11]``, about 30 gates and 7.9 ns. The
slot register is clocked at 4.98 ns, behind a clock gate at the end of a
branch with three delay buffers of 0.37 to 0.52 ns, and the capture
register at 4.09 ns, so the launch is 0.9 ns late. Repair sized 135 cells
and could not shorten the chain.

The order of the chains is not shown to be the cause. It changes the
placer's pull on every scan flop, and the placement estimate was already
0.86 ns worse than run 27's before the tree. The release flow keeps run 27's
stitch (``b5b9ebf``), which closed that path, and the hold buffers at the
changes of unit remain.
