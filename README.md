# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Routed mtf_core, release 1.1 (run 25, which run 26 repeats byte for byte)](runs/mtf_core_run25_routed.png)

**Release 1.1** (tag `v1.1`, commit `9d1ec10`) is signed off on both
revisions: run 26, one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`
from a clean checkout with `build/` empty, gave SIGNOFF PASS under the
release bars on the base (30 checks) and on the ECO (31 checks), with
`record` holding both to `runs/signoff.csv`, and every own check, hand-off
check and `make eco-check` passed. In release 1.1 every linker lane
reports the track that it finds, so window SRAM 3 and momentum SRAM 3 now
serve the trigger, and the momentum unit removes the copies of one muon by
their reporting segments (specification, Section 9).

**The main branch is not signed off.** It holds the RTL of release 1.2
(RTL commit `3687eb7`), which mends six faults of release 1.1 in function
and reset and a seventh, station segments averaged from two muons (see
below). Its function checks pass at `9fb4cc5` (sign-off's lock, design,
bench, coverage and mutants groups, the model's self-checks, the
four-state reset simulation and the reset race simulation, each with its
failing case). The last finished and signed-off layout is that of release
1.1 (`9d1ec10`). Run 40 (`runs/40_revision_1_2_closing.rst`) is the
closing run of release 1.2 and its best routed base: the base built from
a clean clone of `ab80745`, whose sign-off with `--record` failed only on
two rows of `signoff/pending` under which nothing failed (removed in
`376deea`), with every own check passing, and the ECO of `9c7f636` on it,
within its budgets and at 52.77% utilization, whose sign-off fails on
16 pins over the ECO's 0.8 ns slew limit (worst 1.28 ns). `runs/signoff.csv`
holds run 40's figures. No release run or tag of 1.2 exists.

**Release 1.0** (tag `v1.0`, commit `4c2228b`) is signed off on both
revisions: run 21, one `make signoff` from a clean checkout, gave SIGNOFF
PASS on the base (30 checks) and on the ECO (31 checks), and
`signoff run --release` passed on both.

## Targets and results

The table below gives each target against run 26 of release 1.1
(`9d1ec10`), signed off, and run 40 of the release 1.2 RTL (base
`ab80745`, ECO `9c7f636`), not signed off. Run 26 repeated run 25, the
closing run of release 1.1 (RTL and flow of `27db924`), byte for byte in
the routed databases and final netlists, and its sign-off figures equal
run 25's. Run 40's ECO figures are those of its sign-off with
`--record` (SIGNOFF FAIL on electrical alone, 29 checks passed) and of
the own checks on its final database; figures marked `--` had not been
read out when this table was written. Release 1.0's figures are in `runs/21_release.rst`.

| Target | Limit | 1.1 base, run 26 | 1.1 ECO, run 26 | 1.2 base, run 40 | 1.2 ECO, run 40 | Source |
|---|---|---|---|---|---|---|
| Setup, slow corner, func | WNS >= 0 | +0.180 ns | +0.300 ns | +0.104 ns | +0.049 ns | `signoff` slack |
| Setup, typical and fast; shift slow | WNS >= 0 | +1.64, +2.34; +6.02 ns | +1.69, +2.37; +6.06 ns | +1.66, +2.37; +5.78 ns | +1.42, +2.20; +5.77 ns | `signoff` slack |
| Hold, slow, typical, fast (ECO: with 60 ps) | >= 0 | +0.055, +0.049, +0.028 ns | +0.149, +0.089, +0.032 ns | +0.313, +0.175, +0.099 ns | +0.193, +0.108, +0.059 ns | `signoff` slack |
| Max transition | 1.2 ns base, 0.8 ns ECO; Liberty | pass | 0.723 ns slow | 1.132 ns slow | **fail: 1.28 ns, 16 pins** | `signoff` electrical |
| Clock-pin slew, typical | 150 ps | 129.4 ps | 136.7 ps | 134.7 ps | 131.1 ps | `signoff` clocks |
| Port registers to mean arrival, slow | 0.5 ns | 0.385 ns | 0.405 ns | 0.454 ns | 0.439 ns | `signoff` clocks |
| RTL and equivalence | pass | pass | pass | pass | pass | `signoff` rtl, equiv |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | 3.998 | 3.998 | 3.998 | `signoff` bench |
| Logic cells | 105,000 planned | 107,365 | 108,997 | 111,491 | 113,095 | `signoff` size |
| ECO cells added, moved | 4% and 3% of the base's instances | -- | 4,818 (limit 5,808), 1,055 (limit 4,356) | -- | 3,838 (limit 5,993), 831 (limit 4,495) | `scripts/eco_budget.tcl` |
| Utilization | 52% +/- 1 | 51.67% | 52.56% | 52.11% | 52.77% | `scripts/utilization.tcl` |
| Hold buffers | < 8% of cell area | 3.48% | 3.59% | 2.91% | -- | `scripts/hold_share.tcl` |
| Idle power | <= 15% of full load | 12.8% (12.3 of 95.8 mW) | 12.8% (12.3 of 96.2 mW) | 14.1% (13.6 of 96.5 mW) | -- | `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | 0.081% | 0.080% | 0.093% | 0.093% | `signoff` ir |
| Power, sign-off workload, typical | | 55.4 mW | 55.6 mW | 56.4 mW | 56.5 mW | `signoff` power |
| DRC, LVS, routing, antenna, gatesim, crossings | clean, pass | pass | pass | pass | pass | `signoff` |
| bench, coverage, mutants | pass | pass: 99.58% lines, 98.71% branches; mutants 27 of 30, 20 of 20 | pass | pass: 99.61% lines, 98.86% branches; mutants 27 of 30, 19 of 20 | pass | `signoff` |

The full-load power for the crate budget is 119.1 mW at the fast corner
(standard cells; SRAMs 0.03 mW by their Liberty models), from the
saturated window of the workload (integration notes, Section 9). The
figures of run 26 are in `runs/26_release_1_1.rst` (and those of run 25,
which it repeats, in `runs/25_revision_1_1_closing.rst`), and its report
excerpts in `runs/reports_base.rst` and `runs/reports_eco.rst`.

## What changed after 1.1

The main branch holds the RTL of the next release, 1.2, with six faults
of release 1.1 mended (integration notes, Section 12, gives what software
and integration must know):

- A misplaced `bx_sync` flushes the pipeline up to the segment store:
  every hit word sampled up to the pulse, and all work made of it, is
  dropped uncounted, and every store slot is freed. Hits from the next
  port cycle on are processed as if the pipeline had been empty.
- Track words sampled in phase 2 are dropped, and `CNT_TRACKS` counts only
  the words sent.
- Superlayer segments are averaged into one station segment only when
  their position bins differ by one at most. With two segments in one
  superlayer and one in the other, the lone segment is taken with the
  nearer of the two. A pair that fails the test is split into station
  segments 0 and 1, or its superlayer-1 segment is dropped and counted.
- Copy removal has two more rules (specification, Section 9.3), so a copy
  whose relations lead only to a removed copy, or to a kept track that
  cannot remove others, is removed. Latency is unchanged.
- The core reset is asserted, as it is released, through its two-stage
  synchronizer, so it takes effect at the second or third `clk_core` edge
  after `rst_core_n` falls and a table write in flight lands whole or not
  at all. The register file's access sequence takes a synchronous reset,
  so no SRAM write enable is reached through a register that the core
  reset clears. The APB side synchronizes the core reset as data, so an
  access ends with the core's answer or the error answer in full.
- Own checks: the reset race simulation (`make reset-race`) and the paths
  of the core reset through cleared registers (`scripts/reset_paths.tcl`,
  in `make measure` and `make eco-check`).
- Flow, in the clock tree step: the clock gate or leaf buffer above a late
  launch register of the slowest paths is hung earlier where the
  registers below it allow (`flow/setup_skew.tcl`), the scan chains
  are reordered in windows of 32 flops by clock net and arrival, which
  saves hold buffers (`flow/scan_reorder.tcl`), and a leaf buffer left far
  from its registers is moved to their centre (`flow/clock_leaves.tcl`).
  Runs 28 to 32 give the reasons.
- Flow, after placement resizing: rebuffer chains that setup repair leaves
  are removed and the paths repaired once more, as after the tree and
  global route (run 33).
- Flow, at global route: hold repair keeps 0.15 ns, and design and timing
  repair run again after the antenna repair, since antenna diodes count
  as loads against the fanout limit of 8 (`flow/global_route_post.tcl`,
  run 36). Rounds at the end of the stage repair fanout and slew until
  no net is over the fanout limit and the worst slew is within 70% of its
  limit (`flow/fanout_diodes.tcl`, runs 38 and 39).
- ECO: design repair keeps 35% of the 0.8 ns slew limit in hand (0.52
  ns) instead of 40%, which took the ECO revision to 53.06% of the core on
  run 38 (specification, Section 16).

## What changed in 1.1

- Every linker lane reports the track that it finds, lane 3 included, with
  the partner lowest matched above, else highest below; the bend is the
  outer station's slope minus the inner one's; the class holds the match
  bits of the three other stations. The momentum unit holds eight tracks,
  removes copies in lane order by their reporting segments, and ranks the
  best two as before. Latency (crossing X + 84) is unchanged.
- All four momentum tables are read by the pipeline; the `ID` register
  reads 0x4D544602. The integration notes' revision history (Section 12)
  gives what software must change.
- The builder queue no longer stores the builder's constant station number
  (82e148d), which sign-off's `rtl` check could not match.
- Flow: tie cells shared by up to eight loads, rebuffer chains removed
  after repair, later clocks for slow capture registers, and the port
  balance counts the registers that a port reaches through any logic, as
  sign-off does.

Release 1.0 is rebuilt from its tag: `git checkout v1.0` and `make
signoff` (run 21 gives its figures and times). Release 1.1 is rebuilt from
its tag in the same way: `git checkout v1.1` and `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--release` (run 26).

## Status

Closed:
- Release 1.0, both revisions, signed off (run 21).
- Release 1.1, both revisions, signed off (run 26, commit `9d1ec10`,
  tag `v1.1`): SIGNOFF PASS with `--release` on the base and on the ECO,
  `record` holding both to `runs/signoff.csv` (written from run 25, the
  closing run, which run 26 repeats), every own check, the hand-off views
  of both revisions and `make eco-check` passing, ECO budgets (5,808
  added, 4,356 moved) from the base's 145,210 instances.
- Release 1.1 function, model (18 self-checks), 30 replay cases,
  testbench (every lane sends words from its own window and momentum
  tables), documents and review rows R15 to R19.
- The flow's IR-drop asymmetry explained (run 23's record, Section 6):
  half the analysis's treatment of decap cells, the rest the `VDD` rail
  ends at the core edges, fed from one side over about 59 um. The grid is
  kept: a `VDD` strap nearer the edges would change the supply pins that
  the chip's floorplan holds, and sign-off reads 0.08% on both rails.

- Release 1.2 function (commit `47dc407` and later): the realignment
  flush, phase-2 words, station segment pairing, removal rules 3 and 4,
  and the core reset's synchronous assertion with the register file's
  synchronous access sequence and the APB side's synchronized view, with
  replay cases that fail on release 1.1 (`realign_backward`,
  `realign_forward`, `realign_traffic`, `realign_phase`,
  `station_pairing`, `copies_lane_chain`, `copies_one_muon`,
  `copies_chain_kept`), 30 model self-checks, the reset race simulation,
  the documents and review rows F1 to F6.
- Release 1.2 pairing limit (RTL commit `3687eb7`): superlayer segments
  whose position bins differ by two or more are split, with replay cases
  `pairing_split_single`, `pairing_split_double` and `pairing_split_lone`
  that fail on the RTL before the limit, three more model self-checks and
  review row F7. Four cases whose scenarios or expected words the limit
  changes were generated again (`fit_sequence`, `store_order`,
  `store_last_crossing`, `builder_deadline`).
- The interface specification's row on one muon found by several lanes,
  with the second example in the integration notes' limitations.

Open:
- Release 1.2 layout. Run 40 (`runs/40_revision_1_2_closing.rst`) is
  its closing run: the base from a clean clone of `ab80745` passes every
  check of its sign-off but the two stale rows of `signoff/pending` (since
  removed), and every own check; the ECO of `9c7f636` (slew margin 35%)
  meets its budgets and utilization (52.77%), setup (+0.049 ns) and hold
  with 60 ps (+0.059 ns fast), but **its sign-off fails electrical**: 16
  pins over 0.8 ns, worst 1.28 ns, on four nets of the base that the ECO
  left untouched, driven by placement buffers (`sg13g2_buf_1` and
  `sg13g2_buf_2`) over 345 to 533 um (`mtf_core_eco:electrical` in
  `signoff/pending`). Their extracted capacitance is 2.1 to 2.9 times the
  base's: the ECO's full reroute detoured them after its repair, which
  no slew margin covers. The ECO revision of 1.2 is therefore not signed
  off. The end of global route
  (`flow/fanout_diodes.tcl`) ended its third round above its 70% aim
  (0.94 of the limit in the estimate); sign-off read 1.132 ns against 1.2.
- The release of 1.2: `runs/signoff.csv` holds run 40's figures of both
  revisions (`--record`). After the ECO's slew miss is mended, one release
  run (`make signoff NUM_CORES=12
  SIGNOFF_FLAGS=--release`, `--record` being refused together with
  `--release`) from a clean checkout, and the tag.
- Mutants of the function checks at `9fb4cc5` (27 of 30 and 19 of 20
  caught, within the bars): survivors 13 and 14 of the design draw
  (release 1.1's 14 and 12), 109 of the control draw, an equivalent
  mutant (integration notes, Section 11), and 7 of the design draw, the
  read strobe of momentum SRAM 0 held at 1. That mutant only adds a read
  to each table write, whose write-through output no stage reads before
  the next read replaces it. The run at `cf3a99f` listed only 13 and 14,
  with one mutant set aside by the tool's rule, whose number was not kept.
  No test catches mutant 7, and no proof was run.
- `signoff/pending` lists the ECO's slew miss of run 40.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated replay cases |
| `tests/reset_x/`, `tests/reset_race/`, `tests/scan_shift/`, `tests/power/` | benches of the own checks |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks and measurements |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review, integration |
| `runs/` | run table, run records, layout picture |

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/mtf_core.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation and its
failing case, the reset race simulation (`make reset-race`) and its failing
case, and side by side the flow through global placement with its
checks, `signoff run --early` on the placed database and the floorplan
check's failing case.

`make signoff` rebuilds the base from a clean checkout to GDS, then runs
two branches side by side: the base's sign-off, hand-off views and own
measurements (`make signoff-base`), and the ECO revision on the routed
base with its sign-off, hand-off views and own checks (`make signoff-eco`).
Run 21 ran it from a clean checkout with `NUM_CORES=14` for the base
flow: the base to GDS took 2 hours 10 minutes (global route 29 minutes,
detailed routing 1 hour), and the ECO branch then took about 2 hours 35
minutes to the end of its sign-off, its own checks following.
Run 26, the release run of 1.1, built the base at 12 threads in 2 hours
20 minutes (run 25: 2 hours 4 minutes, with the same results), and the
whole run took 6 hours 9 minutes, the ECO's sign-off 66 minutes of it. In run 14 two more routing runs beside the two branches made the
kernel end a sign-off for memory, and after run 25 two sign-offs side by
side did the same, so nothing else should run beside it.
`runs/signoff.csv` is written separately with `signoff run
signoff/mtf_core.toml --record` (and the same for
`signoff/mtf_core_eco.toml`). `SIGNOFF_FLAGS=--release` passes the
release bars to both sign-offs of `make signoff`. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make handoff`, `make eco`, `make eco-check`,
`make report-timing`, `make check-floorplan`, `make layout-image`,
`make unit-image`, `make cases` (regenerates `tests/cases` from the model).

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts.
