===================================================
Run 20: ECO Slew Repair with Small Buffers
===================================================

1 Run
=====

The ECO branch of ``make signoff`` (``make signoff-eco NUM_CORES=8
BASE_PARASITICS=none ECO_SIGNOFF_JOBS=12``, as ``make signoff`` calls it)
ran from a checkout of commit ``d09bf46`` on run 19's routed base, whose
results folder was linked in unchanged. Only ``eco/mtf_core_eco.tcl``
differs from run 19's ECO. This is the third attempt at the ECO's
utilization, which was 53.22% on run 19 and 53.26% on run 17 against the
52% +/- 1 target of ``scripts/utilization.tcl``. Run 15 (30% of the slew
limit in hand) met utilization and missed slew, and runs 17 and 19 (40%)
met slew and missed utilization.

2 Cause
=======

The ECO routes every net again (``rr_reroute``), so the nets that it
leaves come back with new neighbours. The table below compares the total
capacitance of each net of over 5 fF that kept its name, in sign-off's
slow-corner extraction of run 19's ECO against that of its base (57,852
nets).

=====================  ==========================
Percentile             ECO over base capacitance
=====================  ==========================
50th                   0.994
90th                   1.18
99th                   1.46
99.9th                 1.75
Largest                2.59
=====================  ==========================

Net ``_127191_`` kept its three pins and its 236 um route on Metal5, but
read 49.3 fF against 24.9 fF. Of that, 18.7 fF are coupling to a clock leaf
net behind a unit clock gate and 12.1 fF to the net of a new buffer. Its
load pin ``_317482_/C`` read 0.786 ns, the ECO's largest transition. The
40% margin is therefore kept, and its cost is in the buffers that design
repair adds for it.

The repair session was run on run 19's base up to the end of design
repair, with the ECO's constraints and the base's sign-off extraction, for
each margin and buffer set in the next table. Area is the standard-cell
area that design repair added, against 2,613,981 um2 in the base.

=========  ========================  ==========  ========  ========  ==============
Margin     Buffers allowed           Violations  Resized   Buffers   Area added
=========  ========================  ==========  ========  ========  ==============
20%        buf_2 to buf_16           1,438       863       692       15,879 um2
25%        buf_2 to buf_16           2,165       1,330     1,044     24,053 um2
30%        buf_2 to buf_16           3,187       1,964     1,587     35,146 um2
35%        buf_2 to buf_16           4,519       2,769     2,353     48,936 um2
40%        buf_2 to buf_16 (run 19)  6,217       3,824     3,326     65,962 um2
40%        buf_2 to buf_8            6,217       3,841     3,295     60,408 um2
40%        buf_2, buf_4              6,218       3,833     3,254     53,887 um2
40%        buf_2                     6,249       2,834     4,434     49,094 um2
=========  ========================  ==========  ========  ========  ==============

At 40% with every size, 1,121 ``sg13g2_buf_8`` took 26,441 of the 57,429
um2 that run 19's ECO added. Two small buffers along a long wire meet the
same transition for less area than one large buffer at the driver. Power
recovery was tried as well: ``repair_timing -recover_power 100`` after
design repair took setup from +0.220 to -0.007 ns, and design repair then
added 568 buffers more, for 2,686,914 um2 against 2,679,943 without it.

3 Fix
=====

Design repair keeps 40% of the slew limit in hand and uses
``sg13g2_buf_2`` alone (``sg13g2_buf_1``, ``_4``, ``_8`` and ``_16`` out
of use). From the session's figures, utilization was expected at about
52.95%, inside the target by 0.05 points.

4 Repair and Routing
====================

The ECO read the base with its own extraction (``BASE_PARASITICS=none``)
and the ECO's constraints. The session's figures, with 60 ps of hold
uncertainty, are listed in the table below.

==================================  ==============  ==============  ==============
Figure (session)                    Base            Run 20          Run 19
==================================  ==============  ==============  ==============
Setup, slow                         +0.049 ns       +0.221 ns       +0.220 ns
Hold, fast                          +0.026 ns       +0.080 ns       +0.080 ns
Pins over 0.8 ns, slow              1,069           0               0
Buffers added by design repair      --              4,434           3,326
Cells resized by design repair      --              2,834           3,824
Hold buffers added                  --              11              10
==================================  ==============  ==============  ==============

A second pass of design repair found 7 slew violations and resized one
cell. Legalization moved only the 7,481 touched instances, with 175,200
locked, and 13,940 nets changed. Detailed routing at 8 threads went from
55,837 violations after the first pass to 0 in the eighth, and one antenna
round (33 nets) was routed again to 0. The stage took 1 hour 17 minutes,
and the final report and GDS 9 minutes more.

5 Sign-off and Own Checks
=========================

``signoff run signoff/mtf_core_eco.toml -j 12`` (within ``make
signoff-eco``, 48 minutes) gave SIGNOFF PASS: 31 checks passed, ``record``
among them against run 19's ECO figures, and rebuilt, levels and faults
not applicable.

==============================  ==============================  ==============================
Check or figure                 Run 19                          Run 20
==============================  ==============================  ==============================
Setup, slow (func)              +0.259 ns                       +0.158 ns
Setup, typical and fast         +1.77, +2.46 ns                 +1.79, +2.48 ns
Setup, shift, slow              +6.50 ns                        +6.10 ns
Hold with 60 ps, slow           +0.099 ns                       +0.140 ns
Hold with 60 ps, typical        +0.064 ns                       +0.091 ns
Hold with 60 ps, fast           +0.038 ns                       +0.043 ns
Largest transition, slow        0.786 ns                        0.669 ns
Port registers to mean, slow    0.438 ns, none over             0.447 ns, none over
Clock-pin slew, typical         121.9 ps                        134.7 ps
Cells added, moved (sign-off)   3,569, 1,502                    4,682, 1,046
Cells resized (sign-off)        3,825                           2,799
Nets rerouted (sign-off)        --                              90,417
Wire length                     12.26 million um                12.27 million um
frozen, equiv, rtl, DRC, LVS    pass                            pass
==============================  ==============================  ==============================

``make eco-check`` counted 4,890 cells added with the antenna diodes
(3.17% of the base's instances, limit 4%), 1,046 moved or removed (0.68%,
limit 3%), no flop added and 3.03% of cell area in hold buffers.
Utilization is 52.95% of the core, inside the 52% +/- 1 target. Idle power
is 12.023 of 94.404 mW (12.7%, pass). ``make handoff-eco`` wrote the ECO's
views (its checks pass), and ``make excerpts-eco RUN="run 20"`` the
committed excerpts. ``make signoff-eco`` ended with exit status 0.

The largest transition fell from 0.786 to 0.669 ns, although the margin is
the same. The highest clock-pin slew rose from 121.9 to 134.7 ps on the
same pin, with the tree's cells and connections unchanged, because the
reroute draws the clock wires again beside new neighbours.
6 After the Run
===============

The pending row ``eco_utilization`` was removed, since its check passes.
``signoff run signoff/mtf_core_eco.toml --only
bench,size,placement,power,slack,constrained,exceptions,routing --record
-j 10`` wrote the ECO's 18 figures of run 20 into ``runs/signoff.csv`` (40
minutes). ``signoff run signoff/mtf_core_eco.toml --release -j 14``, from a
checkout of ``627fc94`` on run 20's databases, then gave SIGNOFF PASS: 31
checks passed, ``record`` among them with 20 of 20 items, and rebuilt,
levels and faults not applicable. It took 48 minutes.

Not run: one ``make signoff`` from a clean checkout with this ECO script.
Run 20's ECO session repeated run 19's repair figures up to the change of
buffers, and the same session with every buffer size repeated run 19's
3,326 buffers and 3,824 resized cells exactly, so that run is expected to
give run 19's base and run 20's ECO.
