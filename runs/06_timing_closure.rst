===================================================
Run 06: Timing Pass to the Routed Base
===================================================

1 Run
=====

Commit ``9ec37e6`` (RTL of ``dd56c89``, frozen) went through every stage at
``NUM_CORES = 8``, from a copy of the sources. The RTL pass behind it
registered the hit buffers' stamp compare and partner picks, split the
builders' rebase multiply over two cycles, cut the fit units to about
7,200 cells each, and registered the segment store's readout and station
segments. The flow added setup repair after placement resizing, a tree of
``sg13g2_buf_8`` at most with a buffer every 300 um, and the flow-only
handling of ``test_mode`` and ``scan_en`` from run 05.

2 Results
=========

The figures by stage are listed in the table below. Setup is at the slow
corner in ``func``, hold at the fast corner, with the flow's own parasitic
estimates.

==============================  ==========  ==========  ==========  ==============  ===========
Stage                           Setup WNS   Setup TNS   Hold WNS    Cell area       Utilization
==============================  ==========  ==========  ==========  ==============  ===========
Synthesis                       --          --          --          105,250 cells   --
Floorplan (scan, ties)          --          --          --          2.181 mm2       45.2%
Placement, before repair        -3.26 ns    -1,954 ns   --          --              --
Placement, after repair         -0.10 ns    -0.53 ns    -0.48 ns    2.333 mm2       47.6%
Tree, before repair             -0.97 ns    --          -0.72 ns    --              --
Tree, after repair              -0.05 ns    -0.10 ns    +0.05 ns    2.540 mm2       50.9%
Global route, after repair      +0.033 ns   0.0 ns      +0.042 ns   2.550 mm2       51.1%
==============================  ==========  ==========  ==========  ==============  ===========

The synthesized netlist has 218,693 cells, 113,383 of them buffers that the
floorplan stage removes. The gate split turned 328 clock gates into 897
(at most 31 sinks a gate). The tree took 5,284 clock buffers (0.125 mm2)
and 1,021 delay buffers (0.024 mm2), against 0.339 mm2 in run 05, and hold
repair 2,945 buffers (0.048 mm2, 1.9% of cell area). Global route ended
with no overflow (38.6% of the routing resource, 14.2 m of wire), and
detailed routing with no violation.

3 Diagnosis
===========

The worst placed path before repair was inside the segment store
(``source_now``) at -3.26 ns, against -4.26 ns at the stamp fan-out in run
04 with no repair at all. Placement repair left 19 endpoints failing by at
most 0.12 ns, and the tree's repair left 0.05 ns. Global route repair
closed setup with 0.033 ns to spare.

4 Sign-off
==========

The whole sign-off ran on the routed base, in groups side by side (each
with ``--only`` and its own output folder): function, logic, layout,
timing and decks. The results are listed in the table below. The decks
were stopped before they finished, so they are not judged.

============  ==========  ====================================================
Check         Result      Figure or first miss
============  ==========  ====================================================
lock          pass        --
design        pass        --
bench         pass        16 of 16, candidate_cycles 3.998
coverage      pass        lines 99.6%, branches 98.9%
mutants       pass        27 of 30, 19 of 20
gatesim       pass        24 of 24
size          open        105,250 cells against 93,000
equiv         pass        final netlist equal to the synthesized one
rtl           fail        443 array registers pair with the wrong RTL bits
structure     pass        --
crossings     pass        7 of 7
placement     pass        --
macros        pass        --
grid          pass        --
antenna       pass        --
power         pass        (figure in section 5)
ir            pass        0.07%, fed over every TopMetal1 pin shape
corners       pass        --
parasitics    pass        --
slack         open        setup -2.03 ns (701 endpoints), hold -0.045 ns
clocks        fail        pin slew 212 ps at typical, port skew 0.535 ns
electrical    fail        6,919 pins over 1.2 ns at slow, worst 2.35 ns
sdc           pass        --
constrained   pass        --
exceptions    pass        --
drc           unfinished  stopped unfinished after 55 minutes
lvs           unfinished  run 05's GDS from the same flow passed in 49 minutes
============  ==========  ====================================================

A later decks run on the same GDS (``--only decks``, patience 6, own
output folder) ended after 8.1 hours: DRC with the kit's main and extra
rules (862 rules) found no marker, and LVS passed in 61 minutes (959,133
instances, 148,479 nets and 307 ports compared). Both showed as failed only
because their pending rows still stood. The kit's extra rules ran on one
core and took most of the time, so later runs leave them out, as a release
of over 10,000 cells does.

The flow read +0.033 ns at global route, and sign-off reads -2.03 ns. The
worst path shows why::

  8  374.4 fF  0.973  0.720  4.598 v fanout20799/X (sg13g2_buf_2)
  1  160.3 fF  2.162  1.909  7.768 v _210608_/Y (sg13g2_nand3_1)
  -2.0263   slack (VIOLATED)

On the routed database the flow counts 30 slew violations with its
global-route estimate, 318 with its placement estimate and 3,630 with the
extracted SPEF. Over a sample of 734 nets the total wire capacitance of
the global-route estimate is within 3% of the SPEF's, so the difference is
in the long nets, whose detailed routes are longer than their global
routes. Repair at global route therefore left small drivers on long nets.
The rtl check pairs registers by name, and the netlist's names for the
elements of unpacked arrays differ from the RTL's.

5 Next
======

Repair design with a slew and capacitance margin at placement and global
route, and run a scripted repair on the routed database with extracted
parasitics before fill, as the first step of the ECO flow. Name array
registers in synthesis as the RTL does. The SRAM read data pins need their
capture registers placed beside the macros.

6 Own Measurements
==================

The project's own scripts on the routed database and its SPEF gave the
figures below.

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            51.1% of the core (target 52 +/- 1), pass
hold_share             2.1% of cell area in hold buffers, pass
gate_coverage          19,107 of 19,679 flops behind gates (97.1%), pass
clock_transition       0.349 ns largest on a clock net (limit 0.8), pass
clock_skew             clk_core 2.84 to 4.00 ns slow, 1.21 to 1.71 ns fast
scan_shift             0011 through all 8 chains (2,798 to 2,799 and 91)
idle_power             18.9 mW idle against 105.4 mW, 17.9%, fail
=====================  ====================================================

Sign-off's power check gave 68.1 mW at the typical corner over the whole
workload run, 33.5 mW of it in the clock network.

7 Idle Power
============

The idle figure of 18.9 mW was broken down on the routed database
(``6_final.odb``) with the sign-off's typical-corner SPEF
(``parasitics/typ_1p20V_25C.spef`` of the timing group) and the idle
activity that ``scripts/power_activity.sh`` recorded from ``6_final.v``
(``idle.saif``, 100% of pins annotated). ``scripts/idle_breakdown.tcl``
sorts every cell by its place on the clock network and gives the table
below. The free tree is the part of the tree with no clock gate above it,
so it runs in every cycle.

=========================================================  ======  =========  ======
Class                                                       Cells       Idle    (mW)
=========================================================  ======  =========  ======
Free tree of ``clk_core``, latency-balancing buffers          593       7.77   41.1%
Free tree of ``clk_core``, tree buffers and dummy loads       367       6.03   31.9%
Ungated registers of ``clk_core``                             563       2.93   15.5%
Unit gate copies, clock pins (all closed)                     232       0.42    2.2%
Leaf gates, clock pins (201 clocked, 5 open)                  665       0.39    2.1%
Registers and tree behind the 5 open leaf gates               134       0.45    2.4%
Registers behind closed gates                              19,003       0.18    1.0%
Logic, ``clk_apb`` tree and registers, other                   --       0.70    3.7%
Leakage                                                        --       0.03    0.2%
Total                                                          --      18.90  100.0%
=========================================================  ======  =========  ======

The unit gates of the plan exist in the RTL and in the netlist: eight hit
buffers, four builders, four fit units and four linker lanes, each a
``mtf_clock_gate`` with its enable straight from a flop. All of them close
in the idle run, and nothing below them switches. They do not stand near
the root, however. ``flow/gate_split.tcl`` cloned them like leaf gates into
232 copies at the centres of their sink groups (31 copies for each fit
unit), so the tree from the south root runs to every copy across the
core. The tree builder also added 1,018 delay buffers, 593 of them in the
free tree, to bring the ungated registers and the leaf gates of ungated
units up to the latency of the three stacked trees (root tree, unit tree,
leaf tree) behind a unit gate. Shared out by the
sinks that it feeds, the free tree costs 6.2 mW for the unit gate copies,
4.1 mW for 201 leaf gates of units without a unit gate (segment store,
dispatcher, drift units, linker, momentum, registers) and 3.3 mW for the
563 ungated registers.

The ungated registers are mostly the segment store's (365), whose staged
offer, slot flags and order bits load in every cycle by design, then the
unit-gate enables, the drift units' valid flags and the dispatcher's queue
flags. The five open leaf gates clock the timebase's crossing registers and
the segment store's readout registers once or twice a crossing.

The largest share is fixed at its cause in the flow. A unit gate is no
longer cloned but placed beside its clock port (``flow/gate_split.tcl``),
and the port drives two root buffers, one for the unit gates and one for
every other sink, so that the tree builder builds the unit gates' short
net apart from the free H-tree (``flow/cts_roots.tcl``). Repeaters then
carry the clock from each unit gate to its unit (``flow/cts.tcl``). The
trials of section 8 give the estimate.

8 Clock-Tree Trials
===================

Each trial rebuilt the tree on run 06's ``3_place.odb`` with ORFS's
``clock_tree_synthesis`` arguments of the flow at four threads, without the
repair of ``flow/cts.tcl``, and was measured with placement parasitics:
``scripts/clock_skew.tcl``, ``scripts/clock_transition.tcl``, the register
clock pins (arrival, slew and port-register offset from the mean, at slow
and typical) and the power of the free tree at full clock rate. The run 06
row is its own ``4_cts.odb`` measured the same way. The new
``gate_split.tcl`` was stood in for by merging the copies back into each
unit gate on the placed database, moving it to the port and legalizing,
in place of a new placement. The trials were:

* T1: unit gates whole and beside the port (the new ``gate_split.tcl``).
* T2: T1 with a buffer every 500 um and clusters of 60 um.
* T3: T1 with the port split into two root buffers (``cts_roots.tcl``).
* T4: T3 with ``repair_clock_nets -max_wire_length 600`` and a buffer for
  the sinks over 0.17 ns of slew on each leaf net, after the tree.
* T5: T3 with an sg13g2_buf_8 every 300 um on the wire from each unit gate
  to its tree (15 in all), after the tree.

The results are listed in the table below. Insertion and spread are at the
slow corner, pin slew counts register clock pins over 150 ps at typical,
and the port offset is the largest distance of a port register from the
mean arrival at slow (limit 0.5 ns).

==========  ===========  ======  ======  ==========  ============  ========  ========  =========
Run         Insertion    Spread  Spread  Tree cells  Largest       Pin slew  Port      Free tree
            slow (ns)    slow    fast                transition    > 150 ps  offset    (mW)
==========  ===========  ======  ======  ==========  ============  ========  ========  =========
06          3.08 - 4.16  1.08    0.51    7,850       0.48 ns       21        0.42      13.6
T1          3.17 - 4.37  1.21    0.52    6,424       0.60 ns       46        0.34      8.5
T2          2.96 - 4.35  1.39    0.82    6,760       0.85 ns       47        0.52      8.6
T3          2.82 - 3.69  0.86    0.57    6,413       1.43 ns       46        0.40      6.9
T4          2.37 - 3.87  1.50    0.78    6,465       0.63 ns       7         0.38      7.2
T5          2.56 - 3.69  1.13    0.69    6,428       0.72 ns       46        0.32      6.9
==========  ===========  ======  ======  ==========  ============  ========  ========  =========

The idle estimate replaces run 06's free tree (13.85 mW with the SPEF and
the idle activity, 13.65 mW with placement parasitics at full clock rate,
so the estimate is scaled by 1.015) and the clock pins of the gates on it
(1.8 uW each) by each trial's. Everything below a closed gate stays
quiet, and the rest of the idle figure is taken from run 06. The workload
figure falls by at least the free tree's saving and at most the whole
tree's, which gives the range of shares in the table below.

======  ==========  =============  ===========
Run     Idle (mW)   Workload (mW)  Idle share
======  ==========  =============  ===========
06      18.90       105.4          17.9%
T1      13.25       93.9 - 100.1   13.2 - 14.1%
T3      11.71       94.3 - 98.6    11.9 - 12.4%
T4      11.96       95.0 - 98.9    12.1 - 12.6%
T5      11.71       94.3 - 98.6    11.9 - 12.4%
======  ==========  =============  ===========

T1 removes the 212 copies of the unit gates from the free tree, and 546
of the delay buffers, but the unit gates still hang at the end of the full
H-tree, so the latest registers, behind a unit gate, arrive later. T2's
longer buffer distance broke the 0.8 ns transition limit and widened the
spread, and was dropped. T3 gives the unit gates their own short root net:
the latest arrival falls by 0.47 ns, the spread by 0.22 ns, and the free
tree keeps 166 delay buffers instead of 596. Its unit gates (sg13g2_slgcp_1)
then drive the wire from the port to their unit's tree alone, and 21 pins
reach 1.43 ns. The repair of long clock wires in T4 mends them (0.63 ns),
but it buffers 32 nets in all, branches of the balanced tree among them,
and widens the spread to 1.50 ns. The leaf split of T4 left 7 pins over
150 ps, from 46. T5 buffers only the unit-gate wires: every clock net is
then within 0.8 ns and the latest arrival stays at T3's 3.69 ns, but the
unit branches now arrive up to 0.26 ns earlier than the builder balanced
them, and the spread returns to 1.13 ns.

The flow now builds T5: ``flow/gate_split.tcl`` keeps the unit gates
whole at the port, ``flow/cts_roots.tcl`` splits the port net, and
``flow/cts.tcl`` puts the repeaters on the unit-gate wires. It lowers the
idle share to an estimated 12% and the latest arrival by 0.47 ns, with the
spread of run 06. Repeaters placed ahead of the tree builder, so that its
balancing sees them, and the leaf split of T4 for the clock-pin slew were
not tried in that form, so the slew of 150 ps at typical is still missed.
None of the trials was routed or timed with repair, and the idle figures
are estimates until ``scripts/idle_power.tcl`` runs on a routed database.
