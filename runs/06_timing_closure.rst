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
