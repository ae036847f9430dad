# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Routed mtf_core, run 14](runs/mtf_core_run14_routed.png)

Release 1.0 has not been made, and neither revision is **signed off**.
Run 14 is one `make signoff` from a clean checkout of commit `1ee8a3e`
with `build/` empty (record `runs/14_release.rst`): it rebuilt the base to
GDS and judged it with every sign-off group, then built the ECO revision on
it and judged that with every group of its configuration. The base's verdict is SIGNOFF FAIL: setup, hold and the
port-register skew are open rows in `signoff/pending`, and the `record`
check failed because `runs/signoff.csv` did not exist yet. The ECO's
verdict is SIGNOFF FAIL too (below). The run was
interrupted once: the kernel's out-of-memory killer ended the base's
sign-off while trial runs routed beside it, and the base's sign-off ran
again alone with the same command line.

Since the release run, two changes have been run but not yet through one
`make signoff` from a clean checkout: resistance fitted to extraction in
the flow's estimates (run 16, a new base: setup and nearly all of hold
close, the port-register skew got worse), and an ECO that estimates every
net it makes or changes (run 17, on run 14's base). Their figures are in
"Since the release run" below. Commit `805e265` then brought the scan
chains' end registers into the port balance, which had never measured
them although they were run 16's port-skew and output-hold misses, and
gave the near leaf groups of long clock nets their own buffers (trial
run 18 on run 16's tree, `runs/18_clock_trial.rst`). Run 19, one `make
signoff NUM_CORES=14` from a clean checkout of `805e265`, has started, and
none of its figures are in this README yet.

## Targets and results

The tables give each target against the release run (run 14, commit
`1ee8a3e`, RTL frozen at `dd56c89`), with the previous routed base (run
10) beside it; the runs are recorded in `runs/`. The README's own commit
is the head of `main`.

### Base revision

| Target | Limit | Run 14 (release) | Run 10 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS >= 0 | -0.159 ns on 10 endpoints (TNS -0.59 ns) | -0.265 ns on 17 | `signoff` slack |
| Setup, typical and fast; shift | WNS >= 0 | +1.75, +2.40 ns; shift +6.33 ns slow | +1.78, +2.41; +6.26 | `signoff` slack |
| Hold, every corner and mode | >= 0 | -0.261 slow, -0.152 typical, -0.132 ns fast (up to 94 endpoints) | -0.298, -0.173, -0.139 | `signoff` slack |
| Max transition, capacitance, fanout | 1.2 ns, Liberty | pass | pass | `signoff` electrical |
| Clock-pin slew | 150 ps typical | 140.6 ps, pass | 154 ps on 1 register | `signoff` clocks |
| Port registers to mean arrival | 0.5 ns | 0.608 ns, 32 of 254 over | 0.493 ns, pass | `signoff` clocks |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | 3.998 | `signoff` bench |
| Cells | 105,000 planned, ceiling 210,000 | 105,282 logic cells, pass | same | `signoff` size |
| Die area | 6,348,000 to 6,360,000 um2 | 6,354,109 um2 | same | `signoff` goals |
| Utilization | 52% +/- 1 | 51.99% | 52.03% | `scripts/utilization.tcl` |
| Flops behind clock gates | >= 90% | 97.09% | 97.1% | `scripts/gate_coverage.tcl` |
| Hold buffers | < 8% of cell area | 2.83% | 2.90% | `scripts/hold_share.tcl` |
| Clock-net transition | 0.8 ns | 0.551 ns | 0.550 ns | `scripts/clock_transition.tcl` |
| Clock insertion, clk_core | | 2.33 to 3.74 ns slow, 1.01 to 1.59 ns fast | 2.32 to 3.72, 1.02 to 1.58 | `scripts/clock_skew.tcl` |
| Idle power | <= 15% of full load | 12.7% (11.9 of 94.2 mW) | 12.7% | `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | 0.11% | 0.11% | `signoff` ir |
| Power, workload | | 58.8 mW (typical corner) | 59.0 mW | `signoff` power |
| Routing, antenna | clean | pass | pass | `signoff` routing, antenna |
| DRC, LVS | clean | pass (the kit's main rules) | pass | `signoff` drc, lvs |
| Scan chains | 8, 7 core + 1 APB | shift simulation passes through all 8 | same | `scripts/scan_shift.sh` |
| rtl, equiv, structure, crossings, gatesim, bench, coverage, mutants | pass | pass | pass | `signoff` |

### ECO revision

The ECO revision of run 14 was built by `make signoff` on run 14's base and
judged by every sign-off group of `signoff/mtf_core_eco.toml`: SIGNOFF
FAIL, with 26 checks passed, `slack`, `clocks` and `electrical` open,
`frozen` failed only on a pending row that nothing fails under any more
(removed since), and `record` failed for want of a row in
`runs/signoff.csv`. Run 11 (the ECO on run 10's base) is beside it.

| Target | Limit | ECO on run 14 (release) | Run 11 | Source |
|---|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 | -0.073 ns slow func (1 endpoint); typical +1.76, fast +2.40 ns; shift +6.27 ns slow | pass everywhere | `signoff` slack |
| Hold with 60 ps | >= 0 | +0.123 slow, +0.043 typical, -0.003 ns fast (1 endpoint, both modes) | -0.0028 ns fast (2 endpoints) | `signoff` slack |
| Max transition, slow | 0.8 ns | 30 pins over, worst 1.196 ns | 22 pins, worst 1.09 ns | `signoff` electrical |
| Clock-pin slew, port registers | 150 ps, 0.5 ns | 146.3 ps; 0.598 ns, 33 of 254 over (the base's tree, frozen) | 154 ps; 0.493 ns | `signoff` clocks |
| Frozen: logic, clock tree, pins, order, ports, outline | unchanged | pass (6 of 6 items) | clock tree failed, 40 changes | `signoff` frozen |
| rtl, equiv against the base | pass | pass | pass | `signoff` rtl, equiv |
| Cells added | 4% of the base (6,151) | 2,310 (sign-off); 2,528 with 218 antenna diodes, 1.64% | 2,111, 1.37% | `signoff` goals, `scripts/eco_budget.tcl` |
| Cells moved | 3% of the base (4,613) | 738, 0.48% | 1,250, 0.81% | `signoff` goals, `scripts/eco_budget.tcl` |
| New flops | none | none | none | `scripts/eco_budget.tcl` |
| Utilization, hold buffers | 52% +/- 1, < 8% | 52.65%, 3.17% | 52.59%, 3.01% | own scripts |
| Idle power | <= 15% | 12.7% (12.0 of 94.5 mW) | 12.7% | `scripts/idle_power.tcl` |
| Power, IR drop | | 59.0 mW typical; 0.11% | -- | `signoff` power, ir |
| DRC, LVS, routing, antenna | clean | pass | -- | `signoff` |

The ECO's timing folder carries the ECO's 0.06 ns hold uncertainty and
0.8 ns maximum transition (`effective.sdc`). The slew misses come from
nets that the ECO's repair made and saw without wire; commit `7643be0`
gives them a wire load from their half-perimeter, and with it the ECO
session on run 10's base read no pin over the limit (run 13, stopped
before its routing ended). The ECO's own checks above ran with `make
eco-check` on the release run's databases while its sign-off ran.

### Since the release run

Trial runs after run 14, judged by every sign-off group with `-D work=`
on their own folders (not clean checkouts, so they do not replace the
release figures above). Records: `runs/15_eco_run14_wire_loads.rst`,
`runs/16_fitted_resistance.rst`, `runs/17_eco_estimates.rst`.

| Figure | Limit | Run 14 base | Run 16 base (`ad8fb66`) |
|---|---|---|---|
| Setup, slow func | >= 0 | -0.159 ns | +0.201 ns, pass |
| Hold, slow / typical | >= 0 | -0.261 / -0.152 ns | +0.064 / +0.032 ns, pass |
| Hold, fast | >= 0 | -0.132 ns, 94 endpoints | -0.0055 ns on 1 scan-input endpoint; scan_out[0] output hold -0.034 ns |
| Clock-pin slew, typical | 150 ps | 140.6 ps | 162.2 ps on 4 pins |
| Port registers to mean, slow | 0.5 ns | 0.608 ns, 32 over | 0.805 ns, 7 over (typical 0.518 ns, 1 over) |
| Electrical, DRC, LVS, routing, antenna, rtl, equiv | pass | pass | pass |
| Insertion, clk_core slow | | 2.33 to 3.74 ns | 2.34 to 4.02 ns |
| Utilization, hold buffers, gate coverage | | 51.99%, 2.83%, 97.09% | 51.93%, 2.80%, 97.09% |
| Power, IR drop | | 58.8 mW, 0.11% | 58.7 mW, 0.09% |

| Figure | Limit | ECO run 14 | ECO run 15 (`af8d1c4`) | ECO run 17 (`f3a83c6`) |
|---|---|---|---|---|
| Setup, slow func | >= 0 | -0.073 ns | +0.083 ns, pass | +0.062 ns, pass |
| Hold with 60 ps, fast | >= 0 | -0.003 ns | -0.002 ns, 1 endpoint | +0.018 ns, pass (slow +0.145, typical +0.078) |
| Pins over 0.8 ns, slow | 0 | 30, worst 1.196 ns | 5, worst 0.873 ns | none, largest 0.790 ns |
| Port registers to mean | 0.5 ns | 0.598 ns | 0.557 ns | 0.629 ns, 32 over (the base's tree) |
| Cells added, moved | 6,151, 4,613 | 2,310, 738 | 2,311, 742 | 4,077, 1,510 |
| Utilization | 52% +/- 1 | 52.65% | 52.66% | 53.26% (sign-off), over the target |

Run 15 is the ECO with the new nets' wire loads; its slew misses are on
nets the ECO left, whose routes moved when every net was routed again,
and its hold miss on a net whose loads repair had split while the session
kept the net's old extracted wire. Run 17 adds the fix for both, and its
slack and electrical checks pass every item: the ECO's own misses are
closed on run 14's base, though not yet in one `make signoff` from a
clean checkout.

## Status

Closed:
- Specification, interface, review table and integration notes in `doc/`,
  with the outline derived for the routed base, RTL freeze at `dd56c89`,
  the size by unit against the plan and the implementation margins.
- Bit-true, cycle-exact reference model (`model/`) and the eighteen replay
  cases that it generates (`tests/cases/`).
- Full RTL of every unit with `FIT_UNITS` = 4 (`rtl/`).
- Self-checking testbench of twelve runs (`tb/`). Sign-off's `bench`,
  `coverage`, `mutants` and `gatesim` pass.
- SDC for `func` and `shift`, and the flow from synthesis to GDS: layer RC
  fitted to extraction with sign-off's corner scaling, repair margins and a
  wire bound, timing-driven placement, SRAM pin registers at the pins, unit
  clock gates at the root, wide clock leaves split, port registers
  balanced, decap before detailed routing.
- One `make signoff` from a clean checkout (run 14, `1ee8a3e`), with the
  base's sign-off run a second time after the kernel ended it for memory.
  On its base, 27 sign-off checks pass, among them electrical, clock-pin
  slew, rtl, equiv, DRC and LVS (the kit's main rules; the extra rules,
  which a release of this size leaves out, passed on run 06 in 8.1 hours).
- `runs/signoff.csv`, written by `signoff run --record` on run 14's base.
- Hand-off views of both revisions of run 14 (`make handoff-base`, and
  `make handoff-eco` within `make signoff`) and their committed report
  excerpts (`runs/reports_base.rst`, `runs/reports_eco.rst`).
- The ECO on run 14: routed with no router or antenna violation, its
  frozen clock tree, pins, ports, logic and outline unchanged, equivalent
  to the base netlist, and within its budgets (own checks).
- Own checks: four-state reset simulation, scan shift through every chain,
  floorplan and scan rules, utilization, hold-buffer share, clock-gate
  coverage, skew, clock transition, idle power, and the ECO's budgets.

Open (each is a row in `signoff/pending`, with its figure):
- `mtf_core:slack`: on run 16 (estimates with resistance fitted to
  extraction) setup passes (+0.201 ns) and hold passes at slow and
  typical; hold misses by 0.0055 ns at fast on one scan-input endpoint,
  and scan_out[0]'s output hold by 0.034 ns. The release run 14 read setup
  -0.159 ns and hold -0.261 ns.
- `mtf_core:clocks`: on run 16 the port registers sit up to 0.805 ns from
  the mean arrival at slow (7 of 254 over 0.5 ns), all seven first or last
  registers of scan chains that the port balance did not measure, and 4
  clock pins read 150 to 162 ps at typical on split leaf nets that kept a
  long wire; run 14 read 0.608 ns (32 over) and passed the clock-pin slew.
  Both causes are addressed in `805e265` (run 18), not yet signed off.
- `mtf_core_eco:clocks`: the base's frozen tree; port registers 0.629 ns
  from the mean on run 17, 0.557 ns on run 15, 0.598 ns on run 14 (the
  ECO's reroute moves clock wires, not clock cells).
- The ECO's setup, hold and slew (formerly `mtf_core_eco:slack` and
  `mtf_core_eco:electrical`) pass on run 17, on run 14's base; the rows
  were removed because sign-off found nothing failing under them. They
  still need the release run on the final base.
- ECO utilization: run 17's wider slew margin took the ECO to 53.26% of
  the core at sign-off, over the 52% +/- 1 target of
  `scripts/utilization.tcl` (run 15: 52.66%); 4,077 cells added and 1,510
  moved stay within their budgets.
- `record` failed on both configurations in run 14 because
  `runs/signoff.csv` did not exist; it has been written since from run 14's
  databases by `signoff run --record` (18 figures of the base, 9 of the
  ECO), so later runs are held to them.
- Release 1.0: not made, since both configurations have open rows;
  `signoff run --release` was therefore not run.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated replay cases |
| `tests/reset_x/`, `tests/scan_shift/`, `tests/power/` | benches of the own checks |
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
failing case, and side by side the flow through global placement with its
checks, `signoff run --early` on the placed database and the floorplan
check's failing case.

`make signoff` rebuilds the base from a clean checkout to GDS, then runs
two branches side by side: the base's sign-off, hand-off views and own
measurements (`make signoff-base`), and the ECO revision on the routed
base with its sign-off, hand-off views and own checks (`make signoff-eco`).
Run 14 ran it from a clean checkout at `NUM_CORES=10` for the base flow:
the base to GDS took 3 hours 6 minutes (detailed routing 2 hours 4
minutes, beside two trial runs), and the ECO branch then took 3 hours 34
minutes to the end of its sign-off. With the base's sign-off and the ECO's routing side by side
the machine read 29 GB of its 47 GB in use; with two more routing runs
beside them, the kernel ended the sign-off, so nothing else should route
beside it. `runs/signoff.csv` is written separately with `signoff run
signoff/mtf_core.toml --record`. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make handoff`, `make eco`, `make eco-check`,
`make report-timing`, `make check-floorplan`, `make layout-image`,
`make unit-image`, `make cases` (regenerates `tests/cases` from the model).

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts.
