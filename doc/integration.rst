==========================================
mtf_core Integration Notes
==========================================

1 Block
=======

``mtf_core`` is delivered as one hard block of 3078.72 by 2063.88 um in
IHP SG13G2, with a single supply pair (``VDD`` 1.2 V, ``VSS``), two clock
inputs, two asynchronous resets and no analog pins. The ports and registers
are given in the interface specification (``doc/interface.rst``).

Figures that come from a routed database name their run. Those of the
clocks in Sections 3 to 8 are of release 1.0's base of run 19 (its record
in ``runs/``), whose ECO revision is that of run 20; run 21, the release
run of 1.0, rebuilt both from a clean checkout with the same final
netlists and the same sign-off figures. Release 1.1 keeps the outline, the
pins, the macros and the clock structure. Its closing run is run 25, in a
work folder of its own, whose figures ``runs/signoff.csv`` holds. Its
release run, run 26, one ``make signoff`` from a clean checkout, repeated
run 25 byte for byte in the routed databases and final netlists of both
revisions, with the same sign-off figures, and the excerpts in
``runs/reports_base.rst`` and ``runs/reports_eco.rst`` (the timing views'
arcs and the port slack) are of run 26. The figures of Section 9 are of run
25, which run 26 repeats, or of run 23 where they say so.

The RTL of release 1.2 has no signed-off layout yet. None of its routed
bases (runs 27 to 40) is delivered, so every figure of a routed database
in these notes is of release 1.0 or 1.1.
Section 12 lists what release 1.2 changes.

2 Revisions and Hand-off Files
==============================

Two revisions are delivered, as listed in the table below. They share the
function, the outline, the pins, the macros and the clock tree, so one LEF
abstract serves both in the floorplan. Their GDS, netlist, parasitics and
timing views differ.

==========  ================  =============================================
Revision    Chip run          Constraints
==========  ================  =============================================
base        prototype run     hold uncertainty 40 ps, max transition 1.2 ns
ECO         production run    hold uncertainty 60 ps, max transition 0.8 ns
==========  ================  =============================================

``make handoff`` writes the files of each revision into
``build/mtf_core/handoff/base`` and ``build/mtf_core/handoff/eco``
(``make handoff-base`` and ``make handoff-eco`` write one each). None of
them is committed. The files are listed in the table below.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``mtf_core.gds``                layout, SRAMs included
``mtf_core.lef``                abstract, pins and obstructions by layer
``mtf_core_slow.lib``           timing view, 1.08 V, 125 C, ``func``
``mtf_core_typ.lib``            timing view, 1.20 V, 25 C, ``func``
``mtf_core_fast.lib``           timing view, 1.32 V, -40 C, ``func``
``mtf_core.v``                  routed netlist
``mtf_core_slow.spef``          parasitics, maximum RC
``mtf_core_typ.spef``           parasitics, nominal RC
``mtf_core_fast.spef``          parasitics, minimum RC
``mtf_core_func.sdc``           functional constraints, as read on the routed
                                database
``mtf_core_shift.sdc``          scan shift constraints, as read on the routed
                                database
``reports/ports_*.tsv``         worst setup and hold slack by port group
==============================  ===============================================

The parasitics are those of the revision's sign-off run, extracted with the
kit's rules, so every view is timed on exactly what sign-off judged.
Sign-off's timing must therefore have run on the revision's database before
``make handoff``. The slow and fast files differ from the typical one only
in their ``*C_UNIT`` line (1.12 and 0.88 pF), which scales every
capacitance, so the reading tool must honor it. Each timing view is written in an OpenROAD session of its
own with one corner loaded, because with several corners loaded the fast
view takes the slow clock-to-output delays. ``scripts/check_handoff.py``
stops the hand-off unless every clock-to-output arc falls from slow to
typical to fast, and unless the sign-off run read the same database.

The timing views carry no input drive, no derate and no clock uncertainty.
The chip's own constraints apply them once at the block's pins, and written
into the view they would be counted twice. The views are estimates, since
an abstract leaves out the block's internal paths, which sign-off has timed
flat. The SDC files are written by ``write_sdc`` after the committed
constraints (for the ECO, its patched copies) are read with the clock tree
built, so the port budgets carry the reference pins that sign-off used.

3 Pins
======

The signal pins follow the data flow, as listed in the table below (run 06,
from the routed database). Pin positions are frozen with the ECO.

=====  =======  ==============================================  ====  ===================
Edge   Layer    Pins                                            Pins  Span (um)
=====  =======  ==============================================  ====  ===================
West   Metal3   ``hit0_data``, ``hit0_valid``                   33    y 1450.2 to 1477.2
West   Metal3   ``hit1_data``, ``hit1_valid``                   33    y 1045.3 to 1072.4
West   Metal3   ``hit2_data``, ``hit2_valid``                   33    y 921.8 to 948.9
West   Metal3   ``hit3_data``, ``hit3_valid``                   33    y 600.1 to 627.2
East   Metal3   ``trk_data``, ``trk_valid``                     65    y 1285.5 to 1339.5
South  Metal2   ``clk_core``, ``clk_apb``, ``rst_core_n``,      108   x 1474.9 to 1604.7
                ``rst_apb_n``, ``bx_sync``, ``apb_*``,
                ``scan_en``, ``test_mode``, ``scan_in``,
                ``scan_out``
North  --       none                                            0     --
=====  =======  ==============================================  ====  ===================

Signals are routed on Metal2 to Metal5 only. ``clk_core`` is at x = 1536.5
um and ``clk_apb`` at x = 1543.2 um, in the middle of the south pin group.
The LEF abstract blocks Metal1 to TopMetal1 over the whole block, so the
chip routes over it on TopMetal2 alone.

The supply pins are the block's TopMetal1 straps, 2.2 um wide and vertical,
over the full core height (y 10.7 to 2053.2 um). ``VSS`` and ``VDD``
alternate every 37.8 um, from a ``VSS`` strap at x = 22.58 um to a ``VSS``
strap at x = 3046.58 um, which gives 40 ``VDD`` and 41 ``VSS`` pin shapes
(run 06). The block uses no TopMetal2. TopMetal2 above the block is left to
the chip, whose grid must join every TopMetal1 strap with TopMetal2 straps
and vias.

4 Clocks
========

``clk_core`` (120.24 MHz, 8.316 ns) must be phase-aligned with the 40.08 MHz
bunch crossing clock of the system, since three core cycles make one
crossing and ``bx_sync`` marks phase 0. ``clk_apb`` (50 MHz) is asynchronous
to it. Both run at 25 MHz in scan shift.

Each clock has its own tree inside the block, and its latency from the port
to the registers is large. The latency at each corner is listed in the table
below (run 19). The mean arrival is sign-off's, over every register of the
clock, and the range is that of ``scripts/clock_skew.tcl`` over every clock
pin of the tree.

============  ======  ===================  ==================
Clock         Corner  Mean arrival (ns)    Range (ns)
============  ======  ===================  ==================
``clk_core``  slow    3.35                 2.35 to 3.98
``clk_core``  typ     2.09                 --
``clk_core``  fast    1.39                 0.99 to 1.69
``clk_apb``   slow    0.83                 0.74 to 0.88
``clk_apb``   typ     0.52                 --
``clk_apb``   fast    0.34                 0.31 to 0.37
============  ======  ===================  ==================

The timing views include this latency in every arc, as the table below
shows for the slow view of run 06 (an estimate, from the abstract; run 19's
mean arrival is 0.2 ns earlier at slow, so its arcs are shorter by about
that much). Seen
from the port, an input is captured by a clock edge that arrives late, so
its setup is negative and its hold long.

==================================  =============================  ==============
Ports                               Arc                            Slow (ns)
==================================  =============================  ==============
``hitN_data``, ``hitN_valid``       setup to ``clk_core``          -2.58 to -0.96
``hitN_data``, ``hitN_valid``       hold to ``clk_core``           1.04 to 2.67
``bx_sync``                         setup, hold to ``clk_core``    -0.98, 2.52
``trk_data``, ``trk_valid``         ``clk_core`` to output         3.95 to 4.94
``apb_rdata``, ``apb_ready``,       ``clk_apb`` to output          1.17 to 1.49
``apb_slverr``
==================================  =============================  ==============

The chip's clock must therefore reach ``clk_core`` about one block
insertion delay ahead of the clock of the registers that drive the hit
links and take the tracks, or those registers must be timed against the
views with that skew in the chip's own tree. The clock-to-output delays are
at the smallest load of the view's tables.

5 Resets
========

``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous to every
clock. ``rst_core_n`` is asserted and released through a two-stage
synchronizer in ``clk_core``, so the core is cleared from the second or
third ``clk_core`` edge after it falls. ``rst_apb_n`` is asserted
asynchronously and released through a two-stage synchronizer in
``clk_apb``. Each must be held for at least 200 ns, which covers both
synchronizers and the withdrawal of an APB request. They may be asserted
and released in any order, and each clears its own domain alone (Section 11.2
of the specification). The reset ports are bounded to one core period
(8.316 ns) in the constraints and have no hold check. While ``test_mode`` is
1, each domain's reset is taken from its port past the synchronizer.

6 Port Budgets
==============

Every input and output delay counts from the mean arrival of its clock at
the block's registers, not from the clock port, so the latency of Section 4
comes on top when the chip counts from the port. Each port is driven by an
``sg13g2_buf_4`` and loaded with 20 fF in every mode. The budgets are listed
in the table below, as the specification and the sign-off configuration set
them.

=================================  =====  ===========  ==========  ==========
Ports                              Mode   Clock        Max (ns)    Min (ns)
=================================  =====  ===========  ==========  ==========
``hitN_data``, ``hitN_valid`` in   both   clk_core     3.3         0.0
``bx_sync`` in                     both   clk_core     4.5         0.0
``apb_*`` in                       both   clk_apb      9.0         0.0
``apb_rdata``, ``apb_ready``,      both   clk_apb      8.0         0.0
``apb_slverr`` out
``trk_data``, ``trk_valid`` out    both   clk_core     3.7         0.0
``scan_in``, ``scan_out``          func   chain clock  2.0         0.0
``scan_in``, ``scan_out``          shift  chain clock  10.0        0.0
``scan_en``, ``test_mode`` in      func   clk_core     2.0         0.0
=================================  =====  ===========  ==========  ==========

The slack that the block leaves inside each budget is in
``runs/reports_base.rst`` and ``runs/reports_eco.rst``. In run 19 the
tightest in ``func`` are ``bx_sync`` (0.62 ns of setup at slow), the hit
links (1.67 ns) and the tracks (2.75 ns). Hold at the fast corner leaves
0.108 ns on the APB inputs, 0.136 ns on the hit links and more on every
other group.

7 Test
======

Scan shift is entered with ``scan_en`` and ``test_mode`` at 1 and both
resets held inactive. Every clock gate is then open through its test enable,
and each domain's reset comes from its port. There are eight chains from
``scan_in[i]`` to ``scan_out[i]``, each shifting on the rising edge of its
clock, as listed in the table below (run 06).

=======  ============  ===============
Chains   Clock         Length (flops)
=======  ============  ===============
0 to 6   ``clk_core``  2,798 to 2,799
7        ``clk_apb``   91
=======  ============  ===============

No chain crosses clocks, so no lockup latch is needed, and no chain ends on
a synchronizer's first stage. The chain lengths follow the flow's stitching
and change with every base run. ``scripts/scan_shift.sh`` shifts a pattern
through every chain of the routed netlist.

8 SRAM Ties
===========

The eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros sit behind the wrapper
``mtf_sram_512x32``, which ties their pins as listed in the table below. The
chip has no access to the macros' BIST ports, and no macro pin reaches a
block pin.

==================================================  ==========================
Pins                                                Tie
==================================================  ==========================
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,      0
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``      all 0
``A_BM``                                            all 1
``A_DLY``                                           1
``A_MEN``                                           0 while ``scan_en`` is 1
==================================================  ==========================

The macros take ``VDD`` on both ``VDD!`` and ``VDDARRAY!`` through the
block's grid.

9 Power and IR Drop
===================

The crate budget is set by full load, the saturated part of the
testbench's workload, in which every fit unit works on a candidate every
four cycles. The power of run 25's base at full load is listed in the table
below, for the standard cells and the SRAMs, from the routed netlist and
its extracted parasitics under the gate-level activity of that window
(``scripts/power_activity.sh`` and ``scripts/idle_power.tcl``). Each figure
averages over the 68.2 us of the window. The SRAM figures rest on the
macros' Liberty models and are estimates.

============  ====================  ==============  ===============================
Corner        Standard cells        SRAMs           Idle, standard cells (share)
============  ====================  ==============  ===============================
typical       95.8 mW               0.02 mW         12.3 mW (12.8%)
slow          77.3 mW               0.03 mW         9.8 mW (12.7%)
fast          119.1 mW              0.03 mW         15.3 mW (12.8%)
============  ====================  ==============  ===============================

The crate should be budgeted at 120 mW a block, the fast corner at full
load. Sign-off's own figure, 55.4 mW at the typical corner, averages over
its whole run of the workload, since the sign-off configuration sets no
window. That run includes the start and the crossings after the last hits,
so the figure is lower and is not a full-load figure. Idle power
averages over the idle run (clocked, no hits) and is the figure for idle
running between fills. The matching figures of release 1.0 (run 19) were
94.0 mW and 12.0 mW at the typical corner, and 58.7 mW from sign-off.

The block's static IR drop from sign-off is 0.081% of 1.2 V on ``VDD`` and
0.066% on ``VSS`` (0.97 and 0.80 mV, run 25; 0.14% and 0.07% in run 23),
with the workload's power and ideal supplies on every TopMetal1 pin shape.
The flow's own analysis of run 23's database, vectorless at the slow
corner (267 mW) with supplies on a grid of bumps over TopMetal1, reads
1.66% on ``VDD`` and 0.55% on ``VSS`` once the decap cells are left out of
it. It reads 3.3% on ``VDD`` with them, because it raises the rail where
they stand although they draw no current (run 23's record; run 25's final
report, with them, read 2.34% and 0.87%). In run 23 both analyses put the
worst ``VDD`` node at the east edge of the core, where the last ``VDD``
strap on TopMetal1 stands 58.8 um inside the edge against 21.0 um for
``VSS``. A ``VDD`` strap nearer the edges would take shapes on the supply
pins that the chip's floorplan holds, so release 1.1 keeps release 1.0's
grid. The chip should allow the block 1.7%
of the 3% limit, the vectorless figure, and keep 1.3% for its own grid,
package and TopMetal2 straps. The figures hold only while every TopMetal1
strap is joined from above.

10 Link and Software Requirements
=================================

The link receivers deliver hit words in the format of the interface
specification. Every hit must be delivered within 16 core cycles of its TDC
time, which covers the queueing of two muons (16 hits) in one station. A
later hit can miss its group. ``bx_sync`` must be a one-cycle pulse in phase
0 of crossing 0 of every orbit.

After a core reset, software writes ``DRIFT_VELOCITY``,
``INVERSE_VELOCITY`` and ``FIT_PHASE``, and sets ``CONTROL.ENABLE`` last.
Table contents are kept through a core reset, so a reload is needed only
after power-up and after scan test. Software then loads every word of the
window and momentum tables that the pipeline can read before it sets
``CONTROL.ENABLE``. An access that ends with ``apb_slverr`` while the core
was in reset is repeated.

11 Known Limitations
====================

Both revisions of release 1.1 pass sign-off under the release bars and the
project's own checks from one ``make signoff`` on a clean checkout (run 26,
see the README), and its ECO revision takes the core to 52.56%
utilization. Release 1.0 did the same in run 21.

The ECO revision's figures stand in ``runs/reports_eco.rst``. The
limitations below follow from how the views are made.

* The timing views are written in ``func``, with ``scan_en`` held at 0.
  Their scan-port arcs are the paths that shift uses, but the case analysis
  of ``shift`` differs, so scan shift at the chip is best timed flat with
  ``mtf_core_shift.sdc``, the netlist and the SPEF.
* Scan capture (``scan_en`` at 0, ``test_mode`` at 1) has no sign-off mode
  of its own. The modes are ``func`` and ``shift``.
* SRAM paths rest on the macros' Liberty models, and the block's views are
  abstracts of the flat timing, so figures taken from either are estimates.

The limitations below follow from the specified function and are not
faults of the implementation.

* Where a lane's window for one muon's segment takes the segment of a
  second muon in another station, the wrong pairing is a track of its own.
  If it is kept, the muon leaves with that mask and with the pT and quality
  of the wrong pair (specification, Section 9.3, case 3).
* A wrong pairing can still remove a second muon whose only track is held
  by an earlier track that can remove others, because that input is the
  same as one muon seen in every station. Muon A with segments 0.0 and 1.0
  and muon B with 2.0 and 3.0, where lane 0's window for 0.0 takes 1.0 and
  2.0, lane 1's for 1.0 takes 0.0, lane 2's for 2.0 takes 3.0 and lane 3's
  for 3.0 takes nothing, leave as one word, T0.0 (specification, Section
  9.3, case 7).
* Removal rule 3 can remove a second muon whose tracks are the same as
  those of one muon. It does so where the track that removed the muon's
  track holds the only segment of that track's station, as in case 6, and
  where the muon's removed track holds the reporting segment of its remover
  and no other track that holds that segment pairs it differently, as in
  case 5 (specification, Section 9.3).
* Rules 3 and 4 look only at the removals of rules 2 and 3, without
  recursion. A copy whose only relation is a two-way one to a track that
  cannot remove others and that rule 3 removes is kept, so its muon can
  leave twice.
* One muon whose tracks the windows link only one way, in a chain, can
  leave twice, because that input is the same as two muons of which one
  lane pairs wrongly (specification, Section 9.3, case 8, which keeps T0.0
  and T2.0).
* One muon can leave twice where two of its tracks share only a segment
  that is the reporting segment of neither, since the removal rules relate
  tracks through reporting segments alone. With one segment in each of
  stations 0, 1 and 2, lane 0's window for 0.0 and lane 1's for 1.0 taking
  only station 2 and lane 2's for 2.0 taking nothing, T0.0 (0.0, 2.0) and
  T1.0 (1.0, 2.0) both leave, with masks 0x5 and 0x6. The same segments and
  windows come from two muons, one of which has no segment in station 2
  and is paired with the other's.
* The segment store takes superlayer segments in one position bin or in
  adjacent bins as one muon, so segments of two muons that close (up to
  32767 apart) are averaged into one station segment. Where a pair whose
  bins differ by two or more is not the only segment of each superlayer, its
  superlayer-1 segment is dropped and counted, whichever muon left it, so
  that muon has no station segment there unless its superlayer-0 segment is
  in the other pair (specification, Section 8.2).
* After a misplaced ``bx_sync``, track words of readouts made before the
  pulse can still leave, in phases 0 and 1, numbered by the new alignment
  or, when the best word is presented in the cycle right after the pulse,
  by the old one. The words of hits sampled up to the pulse are lost
  (specification, Section 3).
* A track that crosses a superlayer exactly halfway between the wires gives
  equal drifts in every layer. Two left/right combinations then have zero
  residual, and the first in the combination order is kept, which can place
  the segment about 8 crossings early.
* A 3-hit group has zero residual for every solvable combination. The
  combination nearest the programmed crossing boundary is kept, and
  complementary combinations tie exactly, so the segment can be the mirror
  image of the track.

The gaps below are in the specification or its verification, not in the
function as stated.

* The order in which the segment store reads out two segments of one
  superlayer and crossing with equal positions is not specified. The model
  refuses to write a case that depends on it, so the testbench never
  checks it.
* Mutants of the RTL that the testbench does not catch are listed in the
  table below, from sign-off's default draw on the RTL of commit
  ``d7e34ad`` (28 of 30 and 19 of 20 caught), in a run of the ``lock``,
  ``design``, ``bench``, ``coverage`` and ``mutants`` groups, all of which
  passed. Survivors 13 and 14 are of the draw over all modules and 109 of
  the draw in control logic. Survivor 7 of the same draw on ``a9c73b7``,
  before the register file's access sequence took a synchronous reset, is
  caught on ``d7e34ad``. The testbench sees the block at its
  ports only, since gate-level simulation runs it on the netlist, so a
  mutant that changes no port value cannot be caught there.

  ====  ============================================  =========================================
  No.   Mutant                                        Reason it changes no output
  ====  ============================================  =========================================
  13    A clock gate's test enable inverted at its    The gate only stays open, and the flops
        ``SCE`` pin                                   behind it hold their values while idle.
  14    ``u_frontend.fit_issued_event`` never reset   The specified reset lasts clock edges
                                                      enough to clear it through its input.
  109   In ``rtl/mtf_regfile.sv``, the condition      Adding an increment of zero leaves the
        ``increment[c] != 5'd0`` of the counter       counter as it is, so the mutant is
        update stuck at 1                             equivalent to the design and no test at
                                                      the ports can tell it apart.
  ====  ============================================  =========================================

* The RTL's immediate assertions, the latency checks of the momentum unit
  among them, run in every run of sign-off's bench, since the installed
  Verilator (5.046) evaluates them without ``--assert``. A copy with the
  best word's latency assertion inverted failed 9 of the 12 bench runs.
  The workload run sends no second track word, so the second word's
  latency assertion is exercised only by the replay and reset runs.

12 Revision History
===================

Each release is delivered as a base and an ECO revision. The releases are
listed in the table below.

=======  ==========  ============================================================
Release  RTL commit  Change
=======  ==========  ============================================================
1.0      dd56c89     first release, both revisions signed off in run 21
1.1      82e148d     every linker lane reports the tracks that it finds, and the
                     momentum unit removes the copies of one muon (first in
                     8c5dad0); both revisions signed off in run 26
1.2                  realignment flush, no track word in phase 2, a lone
                     superlayer segment paired with the nearer of two and no
                     pair whose position bins differ by two, third and fourth
                     copy-removal rules, core reset asserted through its
                     synchronizer
=======  ==========  ============================================================

Release 1.1 keeps the ports, the register map, the table map, the word
formats and the latency of release 1.0. Software must allow for the changes
below.

* All four momentum tables must be loaded. Momentum table 3 is now read by
  the pipeline, where release 1.0 read it only over APB.
* Window table 3 now decides which tracks lane 3 finds. In release 1.0 its
  data was dropped.
* In lanes 1 to 3, a match in a station below the lane adds that station to
  the track. In release 1.0 it dropped the lane's track.
* The class holds the match bits of the three other stations in increasing
  order (interface specification, Section 4.4). Lane 0's class is
  unchanged. Lane 1's bits for stations 2 and 3 move from bits 0 and 1 to
  bits 1 and 2, and lane 2's bit for station 3 moves from bit 0 to bit 2.
* The partner is the lowest matched station above the lane or, where none
  above matched, the highest matched station below it. With a partner below,
  the bend is the lane's slope minus the partner's, so that one charge gives
  one sign in every lane. With a partner above, the bend is unchanged.
* Momentum tables of release 1.0 are valid for release 1.1 in lane 0 alone.
  A word of lane 1 at class c in release 1.0 belongs at class 2c, and one
  of lane 2 at class 4c. The classes with a station below the lane have no
  word in release 1.0, and lane 3's table is new, so these words must be
  made for release 1.1.
* The station field of a track word can be any lane, 0 to 3, and the mask
  can hold stations below it. A track is reported by a lane other than its
  innermost station when the inner lane's window did not match, or when a
  wrong pairing with another muon removed the inner lane's track.
* Copies of one muon are removed in lane order (interface specification,
  Section 3.2), so a muon that lane 0 finds leaves with lane 0's pT, as in
  release 1.0.

The ``ID`` register reads 0x4D544602 in release 1.1 and read 0x4D544601 in
release 1.0. Its low byte tells software which table layout the block
expects.

Release 1.2 keeps the ports, the register map, the table map and layout,
the word formats and the latency of release 1.1. Software and integration
must allow for the changes below.

* A misplaced ``bx_sync`` flushes the pipeline up to the segment store.
  Every hit sampled up to and including the pulse is dropped with all work
  made of it up to the store, all 32 store slots included, at the edge
  that ends the second cycle after the pulse, and nothing that is dropped
  is counted as a drop. Hits after the pulse are processed exactly as if
  the pipeline had been empty (specification, Section 3). In release 1.1
  segments of the old alignment stayed in the store until their key came
  round again.
* No track word is sent in phase 2. After a realignment, a word that falls
  due in phase 2 of the new alignment is dropped and not counted in
  ``CNT_TRACKS``.
* Superlayer segments are combined into one station segment only when their
  position bins differ by one at most (specification, Section 8.2). Where
  one superlayer of a station has two segments and the other one, the lone
  segment is taken with the nearer of the two, and the other stands alone. A
  pair whose bins differ by two or more is split into station segments 0 and
  1 where each superlayer has one segment, and otherwise its superlayer-1
  segment is dropped and counted in ``CNT_STORE_DROP``. Release 1.1 paired
  them by index in every case, whatever their distance.
* Two copy-removal rules are added (specification, Section 9.3). Rule 3
  removes a copy related both ways to a track that rule 2 removes, where
  the segments tie that track to its remover as one muon (cases 5 and 6).
  Rule 4 removes a copy related both ways to an earlier track that cannot
  remove others and stays (case 8). In release 1.1 such a copy was sent as
  a second word for its muon, or in place of another muon. Rule 3 can also
  remove a second muon whose tracks are the same as those of one muon
  (Section 11).
* The core reset takes effect at the second or third ``clk_core`` edge
  after ``rst_core_n`` falls, where release 1.1 cleared the core at once.
  Until then the core runs on, so ``trk_valid`` can be 1 at the first three
  edges after the fall, and an access that the core answers before its
  reset takes effect can complete normally. An access in progress during a
  core reset completes by the fifth ``clk_apb`` edge after the fall, or by
  the seventh when it waits for the acknowledge of the previous access to
  fall, as measured at the nominal clocks (specification, Section 11.2).
  The release of the core reset is unchanged.
