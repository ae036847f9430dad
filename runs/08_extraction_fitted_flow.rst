===================================================
Run 08: Flow with Estimates Fitted to Extraction
===================================================

1 Run
=====

Run 08 is a full run of the frozen RTL (``dd56c89``) with the flow of
commit ``709063d``, from a copy of the sources. Synthesis, floorplan and
placement ran at ``NUM_CORES = 8``, detailed routing and the later stages
at ``NUM_CORES = 14``. Against run 06 the flow differs as follows:

* array flops keep element and bit names (``memory -nowiden``),
* layer RC fitted to extraction, with sign-off's corner scaling,
* repair with 30% slew and 20% load margins and an 800 um wire bound,
* timing-driven global placement,
* SRAM pin registers placed beside the pins, with 0.26 ns of extra hold
  margin on the SRAM clock pins for repair,
* unit clock gates kept whole beside their clock port, with a root buffer
  of their own and repeaters on their wires,
* 0.79 nF of decap placed before detailed routing.

The repair stage on the routed database was off (``ROUTED_REPAIR = 0``).

2 Results by Stage
==================

The flow's own figures by stage are given in the table below, with its
fitted estimates. Setup is at the slow corner in ``func``, hold at the fast
corner.

==============================  ===========  ===========  ==========  ========
Stage                           Setup WNS    Setup TNS    Hold WNS    Time
==============================  ===========  ===========  ==========  ========
Placement, before repair        -0.61 ns     -9.3 ns      --          --
Placement, after repair         -0.049 ns    -0.05 ns     --          79 s
Tree, before repair             -0.62 ns     -13.0 ns     -1.05 ns    --
Tree, after repair              +0.07 ns     0.0 ns       +0.08 ns    52 s
Global route, after repair      +0.072 ns    0.0 ns       +0.080 ns   257 s
==============================  ===========  ===========  ==========  ========

Run 06 started placement repair at -3.26 ns (TNS -1,954 ns) and took
17 minutes over it. Timing-driven global placement took 26 minutes against
4 in run 06, and added 6.0% of cell area as timing-driven padding. The
tree's hold figure before repair is the SRAM address pins under the extra
hold margin. Global route had no overflow. Detailed routing at 14 threads
read 54,605 violations after its first pass and 10,990 after its second.

The pin registers stood 31 to 35 um from their SRAM pins on average after
global placement (65.9 to 407.3 um before). The gate split kept the 20 unit
gates at their port and cloned 308 leaf gates into 357 copies, at most 31
sinks a leaf gate. The tree builder took the port net split into the 20
unit gates and 764 other sinks, and 10 repeaters went on the unit-gate
wires.

``scripts/clock_skew.tcl`` on the tree's database (placement estimate)
gave clk_core insertion of 2.47 to 3.71 ns at the slow corner (spread
1.23 ns) and 1.14 to 1.83 ns at the fast corner, against 3.08 to 4.16 ns
(spread 1.08 ns) on run 06's tree database by the same estimate.

3 Sign-off
==========

Sign-off ran on the routed database in groups side by side
(``--only timing``, ``layout``, ``logic`` and ``function``, each with
``-D work=build/run08`` and its own output folder). The decks ran later
on their own (section 6). The results are listed in the table below.

============  ==========  ====================================================
Check         Result      Figure or first miss
============  ==========  ====================================================
design        pass        --
bench         pass        16 of 16
coverage      pass        --
mutants       pass        --
gatesim       pass        24 of 24
size          pass        105,252 logic cells (ceiling 210,000)
equiv         pass        --
rtl           pass        every register paired (run 06 failed on 443)
structure     pass        --
crossings     pass        7 of 7
placement     pass        --
macros        pass        --
grid          pass        --
antenna       pass        --
power         pass        58.6 mW at typical (run 06: 68.1 mW)
ir            pass        0.11% VDD, 0.07% VSS
corners       pass        --
parasitics    pass        --
slack         open        setup -0.178 ns slow (3 endpoints), hold -0.030 ns
electrical    pass        worst slew 0.503 ns, SRAM read pins 12 fF
clocks        open        pin slew 258 ps typical, port skew 0.638 ns
sdc           pass        --
constrained   pass        --
exceptions    pass        --
routing       pass        0 router violations, 0 antenna violations
drc, lvs      not run     --
============  ==========  ====================================================

The worst setup path runs inside the segment store
(``u_segstore.staged_group_n[9]`` to ``u_segstore.source_now[15]``), the
same pair that held the last setup endpoint at global route. The hold
misses run from ``u_frontend.drift_position`` into the hit buffers'
``entry_position`` and their scan inputs, 5 to 12 endpoints by corner.

Against run 06, setup went from -2.03 ns on 701 endpoints to -0.178 ns on
3, and the slew violations from 6,919 to none. The clock figures got worse
(pin slew 212 to 258 ps, port skew 0.535 to 0.638 ns): the unit-gate
branches now arrive apart from the free tree, and the west-edge hit
capture registers (``u_drift.hit_cell``) arrive 0.64 ns before the mean.

4 Own Measurements
==================

The project's scripts on the routed database and its SPEF gave the figures
below.

=====================  ====================================================
Script                 Result
=====================  ====================================================
utilization            51.54% of the core (target 52 +/- 1), pass
hold_share             2.53% of cell area in hold buffers, pass
gate_coverage          19,107 of 19,679 flops behind gates (97.1%), pass
clock_transition       0.557 ns largest on a clock net (limit 0.8), pass
clock_skew             clk_core 2.26 to 3.64 ns slow, 0.96 to 1.54 ns fast
scan_shift             0011 through all 8 chains (2,798 to 2,799 and 91)
idle_power             11.8 mW idle against 93.8 mW (12.6%, limit 15%), pass
=====================  ====================================================

5 ECO on Run 08
===============

The ECO stage (``make eco``) ran on run 08's routed database at
``NUM_CORES = 6`` with its own extraction. Its session read the base with
the ECO's constraints at setup -0.178 ns and hold -0.045 ns slow and
-0.050 ns fast (60 ps of uncertainty), with 1,277 pins over 0.8 ns at the
slow corner, all of them under 1.2 ns. Design repair resized 363 cells
and added 302 buffers, setup repair resized 25 more, and hold repair added
66 buffers, for setup +0.057 ns and hold +0.112 ns slow and +0.030 ns fast
by the session's estimate, with 186 pins over 0.8 ns. Legalization moved
the 753 touched cells only. The reroute of the whole design was then
killed out of memory (exit 137), with the four sign-off groups running
beside it, so the ECO has no routed database. Its repaired database is
kept as ``6_0_repaired.odb`` of the variant ``eco``.

The reroute was later resumed alone from that database at 10 threads:
every signal wire destroyed, global route (1 minute 10 seconds,
15,363,540 um), detailed route (about 45 minutes to 0 violations), then
three rounds of antenna repair and detailed route (222, 4 and 1
violations, about 15 minutes each), fill, final report and GDS. Sign-off
(``signoff/mtf_core_eco.toml --only timing,frozen,goals -j 3``, pointed at
run 08) and the ECO's own checks (``make eco-check``) read the figures
below.

==============================  ==================  ==================
Figure                          Run 08 base         ECO on run 08
==============================  ==================  ==================
Hold uncertainty, max slew      0.04 ns, 1.2 ns     0.06 ns, 0.8 ns
Setup, slow (func)              -0.178 ns           -0.179 ns (5 endpoints)
Setup, typical, fast (func)     +1.65, +2.34 ns     +1.68, +2.36 ns
Setup, slow (shift)             +6.31 ns            +6.26 ns
Hold, slow, typical, fast       -0.025, -0.013,     +0.084, +0.039,
                                -0.030 ns           -0.010 ns (1 endpoint)
Pins over the max slew, slow    0 over 1.2 ns       319 over 0.8 ns
                                                    (worst 1.50 ns)
Clock-pin slew, typical         258 ps              271 ps
Port registers, slow            0.638 ns            0.626 ns
Cells added (sign-off)          --                  368 (budget 6,079)
Cells moved (sign-off)          --                  137 (budget 4,559)
Cells resized                   --                  385
Antenna diodes added            --                  308
Frozen items                    --                  6 of 6 pass
Utilization                     51.54%              51.64%
Hold-buffer share               2.53%               2.56%
Idle power                      12.6%               12.6% (11.8 of 93.9 mW)
==============================  ==================  ==================

The budgets in the table are 4% and 3% of run 08's 151,981 instances
(``scripts/eco_budget.tcl``, fill and decap not counted). The ECO met its
own budgets and froze what it must, but not its timing. The repair had
been computed on the base's routes, and every net was routed again: one
of the 264 new ``sg13g2_buf_1`` drove 1.50 ns of transition once routed,
and the store and linker paths read setup -0.179 ns where the session had
estimated +0.057 ns. The next ECO therefore keeps the flow's slew and load
margins (30% and 20%), leaves ``sg13g2_buf_1`` out, keeps setup and hold
margins of 0.15 and 0.05 ns, buffers at its driver every net that design
repair leaves over the limit, and repairs antennas on the global routes.

6 Decks on Run 08
=================

The decks group ran alone on run 08's GDS (``--only decks -j 4``, its own
output folder), with the kit's extra rules left out
(``decks.extra_rules = false``). DRC read the main rules (front end, back
end and wells) in 29 minutes with no marker, the decap cells placed before
detailed routing included; density was not checked. LVS passed in 38
minutes. Both showed as failed only because the pending rows
``mtf_core:drc`` and ``mtf_core:lvs`` still stood; the rows were removed.
