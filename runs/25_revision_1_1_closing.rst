=============================================
Run 25: Closing Run of Release 1.1
=============================================

1 Run
=====

``make final NUM_CORES=12`` ran in its own work folder (``build/r25``) from
commit ``82e148d``. Commit ``27db924`` changed ``flow/port_balance.tcl``
alone while placement ran, before the tree step read it, so the run is
that of the RTL and flow of ``27db924``; later commits change documents,
the ECO's budgets and ``signoff/pending``. The second half of ``make
signoff`` then ran on it as the Makefile runs it (``make -j2 -k
signoff-base signoff-eco BASE_PARASITICS=none SIGNOFF_JOBS=6
ECO_SIGNOFF_JOBS=12 NUM_CORES=8``), with ``-D work=build/r25`` and output
folders of its own. It is a trial in a work folder of its own, not a clean
checkout.

The table below gives the time of each stage, from the flow's logs.

==================  ============  ==================================================
Stage               Time          Notes
==================  ============  ==================================================
Synthesis           3 min         107,365 logic cells, 20,063 registers
Placement           22 min        timing-driven global placement 18.7 min
Clock tree          9.3 min       8 port delay stages, 14 clock gates or buffers
                                  hung earlier, 9 setup-skew stages, no rebuffer
                                  chain, 3,347 hold buffers
Global route        19 min        no overflow, 443 hold buffers
Detailed route      57 min        0 violations, 0 antenna violations
Fill, report, GDS   8.5 min
==================  ============  ==================================================

2 Changes Against Run 23
========================

Port registers. Sign-off holds every register on a port path within 0.5 ns
of the mean clock arrival. The flow's port balance followed buffers and
inverters alone from each port and found 207 port registers of
``clk_core``, where sign-off counted 254: the hit-link valid registers,
behind the AND gate of the link enable, and the registers that
``bx_sync`` reaches through logic were never balanced. On run 23's final
database the placement estimate read the four valid registers at +0.45 to
+0.66 ns about the mean, and sign-off read 0.623 ns. The balance now walks
through any logic, with clock gates and SRAMs as ends, and finds 254 and
84 registers, sign-off's counts (``27db924``). In this run's tree step it
pulled 124 late registers in, and left the port registers from -0.344 to
+0.340 ns about the mean (estimate).

RTL check. The builder queue held the builder's station number, a
constant, in registers without a reset; synthesis replaced them by
constants, and run 23's ``rtl`` check found no partner for 16 of them. The
queue now holds the other fields alone, and the head takes the station
from the builder's parameter (``82e148d``, specification Section 15). Why
release 1.0's check passed with the same registers removed was not found.

Setup. Run 23's miss on the store's readout is closed by the later clock
of slow capture registers (``flow/setup_skew.tcl``, first in run 24); the
tree step gave nine such stages here.

Max transition. Ties that drive a macro pin keep a cell each
(``6e9546a``, first routed here).

3 Base Sign-off
===============

Sign-off (``signoff run signoff/mtf_core.toml -D work=build/r25 -j 6``, 35
minutes) passed every check of the design, and failed only where
``signoff/pending`` still held rows for slack, clocks, electrical and rtl
("nothing fails under the pending row: remove the row") and on the record,
which held release 1.0's figures. The rows were removed, and ``signoff run
--record`` on the same base wrote the figures of release 1.1 (Section 5).
The figures against run 23 and against release 1.0's base (run 21) are
listed in the table below.

==============================  ======================  ======================  ======================
Check or figure                 Run 21 (1.0)            Run 23 (1.1 trial)      Run 25
==============================  ======================  ======================  ======================
Setup, slow (func)              +0.049 ns               -0.102 ns, 1 endpoint   +0.180 ns
Setup, typical and fast         +1.78, +2.47 ns         +1.89, +2.49 ns         +1.64, +2.34 ns
Setup, shift, slow              +6.24 ns                +6.25 ns                +6.02 ns
Hold, slow, typical, fast       +0.081, +0.064,         +0.070, +0.071,         +0.055, +0.049,
                                +0.046 ns               +0.052 ns               +0.028 ns
Port registers to mean, slow    0.453 ns                0.623 ns, 3 over 0.5    0.385 ns
Port registers, typical, fast                           0.401, 0.299 ns         0.251, 0.176 ns
Clock-pin slew, typical         120.1 ps                124.2 ps                129.4 ps
Max transition                  pass                    1 SRAM pin over         pass
RTL against final netlist       pass                    16 registers unmatched  pass (4 of 62,028
                                                                                points by 64 random
                                                                                runs)
Logic cells                     105,282                 107,265                 107,365
Cell area                       2,613,981 um2           2,590,744 um2           2,587,777 um2
Utilization (sign-off)          52.09%                  51.71%                  51.67%
Power, workload, typical        58.7 mW                 56.0 mW                 55.4 mW
Static IR drop, VDD and VSS     0.07%, 0.06%            0.14%, 0.07%            0.081%, 0.066%
Wire length                     12.33 million um        --                      12.65 million um
DRC, LVS, antenna, routing      pass                    pass                    pass
==============================  ======================  ======================  ======================

The worst setup path is the APB write of momentum table 0
(``table_station[0]`` to ``u_linker.u_momentum_ram0.write_data[2]``); the
worst hold path at the fast corner ends on a scan data pin of hit buffer 0.

The flow's final report read 2.34% on ``VDD`` and 0.87% on ``VSS`` at the
slow corner (254 mW vectorless), where run 23's read 3.39% and 0.73%; its
assumptions and the decap artefact are those of run 23's record, Section 6.

4 ECO
=====

The ECO read the base with its own extraction (``BASE_PARASITICS=none``)
and the ECO's constraints, as in release 1.0. Design repair found 6,429
slew and 27 fanout violations on the base against the ECO's 0.8 ns limit,
resized 2,879 cells and added 4,505 buffers in 3,766 nets; a second pass
resized one cell, and hold repair added 42 buffers (the session's own
estimate then read setup +0.267 ns and hold with 60 ps +0.080 ns at the
fast corner). Legalization moved only the 7,676 touched instances, with
165,941 locked, and 14,418 nets changed. Detailed routing at 8 threads went
from 62,073 violations after the first pass to 0 in the eighteenth, and
one antenna round (36 nets) was routed again to 0. The ECO took 1 hour 50
minutes to its GDS.

The Makefile's ECO sign-off was stopped as it started and run again with
``--record`` (``signoff run signoff/mtf_core_eco.toml -D work=build/r25
--record -j 12``, 53 minutes), so that its figures went to
``runs/signoff.csv``. It gave SIGNOFF PASS: 30 checks passed, and rebuilt,
levels, faults and record not applicable. ``make handoff-eco`` then wrote
the ECO's views from that output folder. The figures against release
1.0's ECO (run 21) are listed in the table below.

==============================  ======================  ======================
Check or figure                 Run 21 (1.0)            Run 25
==============================  ======================  ======================
Setup, func slow                +0.158 ns               +0.300 ns
Setup, func typical and fast    +1.79, +2.48 ns         +1.69, +2.37 ns
Setup, shift slow               +6.10 ns                +6.06 ns
Hold with 60 ps, slow           +0.140 ns               +0.149 ns
Hold with 60 ps, typical        +0.091 ns               +0.089 ns
Hold with 60 ps, fast           +0.043 ns               +0.032 ns
Largest transition, slow        0.669 ns                0.723 ns (limit 0.8)
Port registers to mean, slow    0.447 ns                0.405 ns
Clock-pin slew, typical         134.7 ps                136.7 ps
Cells added, moved, resized     4,682, 1,046, 2,799     4,818, 1,055, 2,858
                                                        (budgets 5,808 and
                                                        4,356)
Wire length                     12.27 million um        12.70 million um
Power, IR drop                  59.0 mW, 0.07%          55.6 mW, 0.080%
frozen, equiv, rtl, DRC, LVS    pass                    pass
==============================  ======================  ======================

``make eco-check`` ran within the Makefile's branch and passed: 5,022
cells added with the antenna diodes (3.46% of the base's 145,210
instances, limit 4%), 1,055 moved or removed (0.73%, limit 3%), no flop
added, 3.59% of cell area in hold buffers, and 52.56% utilization, inside
the 52% +/- 1 target. Idle power is 12.290 of 96.217 mW (12.8%, limit
15%). The base's utilization is 51.67%, so the ECO added 0.89 points.

5 Record
========

``signoff run signoff/mtf_core.toml -D work=build/r25 --record -j 4``
gave SIGNOFF PASS on the base (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable), with every figure equal to the first
sign-off of the base, and wrote the base's rows of ``runs/signoff.csv``.
The ECO's rows come from its sign-off above. ``signoff/pending`` is
empty.

``make measure`` ran within the Makefile's branch and every own check
passed: utilization 51.67%, hold buffers 3.48% of cell area (5,509
cells), 19,503 of 20,063 flops behind clock gates (97.21%), clock skew and
insertion measured (``clk_core`` 2.459 to 4.267 ns at the slow corner),
largest clock transition 0.441 ns, scan shift of ``0011`` through all
eight chains in exactly their lengths, and idle power 12.260 of 95.799 mW
(12.8%) at the typical corner. The idle power script also ran at the slow
(12.7%) and fast (12.8%) corners.

Local CI (``.ci/run`` with an empty ``HOME`` and ``NUM_CORES=3``, in a
fresh clone of ``adf2988``) passed in about 10 minutes while the ECO's
sign-off ran.

6 Not Checked
=============

* This is not a release run: the work folder is not a clean checkout, the
  base ran at 12 threads, and ``signoff run --release`` has not passed on
  either revision. A ``--release`` run of each revision (``-j 6`` and
  ``-j 7``) was started side by side on run 25 once the hand-off views
  were written; 47 minutes in, the kernel ended a 13.8 GB sign-off process
  for memory (47 GB machine), and both runs stopped, the base's after
  ``equiv`` and the ECO's after ``rtl``, with every check that had ended
  passing. Two sign-offs of this block do not fit side by side on this
  machine. The release run must repeat these figures within the
  record's tolerance; the flow repeated itself exactly at a fixed thread
  count in runs 19 and 21.
* The ECO's sign-off ran outside the Makefile's branch (above).
* The flow's IR analysis was not repeated without the decap cells on this
  database (run 23's record, Section 6, gives that analysis).
