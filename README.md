# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Routed mtf_core, run 19 (run 21 has the same layout)](runs/mtf_core_run19_routed.png)

This is **release 1.0**, and both revisions are **signed off**. Run 21,
one `make signoff NUM_CORES=14` from a clean checkout of commit `4c2228b`
with `build/` empty, gave SIGNOFF PASS on the base (`signoff/mtf_core.toml`,
30 checks) and on the ECO (`signoff/mtf_core_eco.toml`, 31 checks), with
`record` passing in both, and every own check passed on both (record
`runs/21_release.rst`). `signoff/pending` is empty. Run 21 repeated run 19's
base and run 20's ECO exactly: the same final netlists, and every sign-off
figure equal but the simulation time of `rtl`. `signoff run --release`
from a checkout of `4c2228b` on run 21's databases gave SIGNOFF PASS on
the base (30 checks) and on the ECO (31 checks).
The base revision goes to the prototype run and the ECO revision to
production.

## Targets and results

The base's table gives each target against run 21, with the previous
release run (run 14, commit `1ee8a3e`) beside it, and the ECO's against run
21, with run 19's ECO (every buffer size) beside it. Run 21's base figures
are run 19's and its ECO figures run 20's. The RTL is frozen at `dd56c89`. The
runs are recorded in `runs/`.

### Base revision

| Target | Limit | Run 21 (`4c2228b`) | Run 14 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS >= 0 | +0.049 ns | -0.159 ns on 10 endpoints | `signoff` slack |
| Setup, typical and fast; shift | WNS >= 0 | +1.78, +2.47 ns; shift +6.24 ns slow | +1.75, +2.40; +6.33 | `signoff` slack |
| Hold, every corner and mode | >= 0 | +0.081 slow, +0.064 typical, +0.046 ns fast | -0.261, -0.152, -0.132 | `signoff` slack |
| Output hold, fast | >= 0 | +0.140 ns (`scan_out[0]`) | pass | `signoff` slack |
| Max transition, capacitance, fanout | 1.2 ns, Liberty | pass | pass | `signoff` electrical |
| Clock-pin slew | 150 ps typical | 120.1 ps | 140.6 ps | `signoff` clocks |
| Port registers to mean arrival | 0.5 ns | 0.453 ns slow, 0.296 typical, 0.227 fast | 0.608 ns, 32 of 254 over | `signoff` clocks |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | 3.998 | `signoff` bench |
| Cells | 105,000 planned, ceiling 210,000 | 105,282 logic cells | same | `signoff` size |
| Die area | 6,348,000 to 6,360,000 um2 | 6,354,109 um2 | same | `signoff` goals |
| Utilization | 52% +/- 1 | 52.09% | 51.99% | `scripts/utilization.tcl` |
| Flops behind clock gates | >= 90% | 97.09% | 97.09% | `scripts/gate_coverage.tcl` |
| Hold buffers | < 8% of cell area | 2.94% | 2.83% | `scripts/hold_share.tcl` |
| Clock-net transition | 0.8 ns | 0.596 ns | 0.551 ns | `scripts/clock_transition.tcl` |
| Clock insertion, clk_core | | 2.35 to 3.98 ns slow, 0.99 to 1.69 ns fast | 2.33 to 3.74, 1.01 to 1.59 | `scripts/clock_skew.tcl` |
| Idle power | <= 15% of full load | 12.7% (12.0 of 94.0 mW) | 12.7% | `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | 0.07% | 0.11% | `signoff` ir |
| Power, workload | | 58.7 mW (typical corner) | 58.8 mW | `signoff` power |
| Routing, antenna | clean | pass | pass | `signoff` routing, antenna |
| DRC, LVS | clean | pass (the kit's main rules) | pass | `signoff` drc, lvs |
| Scan chains | 8, 7 core + 1 APB | shift simulation passes through all 8 | same | `scripts/scan_shift.sh` |
| rtl, equiv, structure, crossings, gatesim, bench, coverage, mutants | pass | pass | pass | `signoff` |

Read with the ECO's constraints, the base has 1,069 pins between 0.8 and
1.2 ns at the slow corner, which the ECO repairs.

### ECO revision

Run 21's ECO is the ECO branch of its `make signoff`. Only the ECO script
differs from run 19's, whose ECO is beside it.

| Target | Limit | Run 21 (`4c2228b`) | Run 19 (`805e265`) | Source |
|---|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 | +0.158 ns slow func; typical +1.79, fast +2.48 ns; shift +6.10 ns slow | +0.259 ns slow; shift +6.50 ns | `signoff` slack |
| Hold with 60 ps | >= 0 | +0.140 slow, +0.091 typical, +0.043 ns fast | +0.099, +0.064, +0.038 ns | `signoff` slack |
| Max transition, slow | 0.8 ns | no pin over, largest 0.669 ns | largest 0.786 ns | `signoff` electrical |
| Clock-pin slew, port registers | 150 ps, 0.5 ns | 134.7 ps; 0.447 ns | 121.9 ps; 0.438 ns | `signoff` clocks |
| Frozen: logic, clock tree, pins, order, ports, outline | unchanged | pass | pass | `signoff` frozen |
| rtl, equiv against the base | pass | pass | pass | `signoff` rtl, equiv |
| Cells added | 4% of the base (6,151) | 4,682 (sign-off); 4,890 with antenna diodes, 3.17% | 3,569; 3,780, 2.45% | `signoff` goals, `scripts/eco_budget.tcl` |
| Cells moved | 3% of the base (4,613) | 1,046, 0.68% | 1,502, 0.97% | `signoff` goals, `scripts/eco_budget.tcl` |
| New flops | none | none | none | `scripts/eco_budget.tcl` |
| Utilization | 52% +/- 1 | 52.95% | 53.22%, over the target | `scripts/utilization.tcl` |
| Hold buffers | < 8% | 3.03% | 3.01% | `scripts/hold_share.tcl` |
| Idle power | <= 15% | 12.7% (12.0 of 94.4 mW) | 12.7% (12.0 of 94.5 mW) | `scripts/idle_power.tcl` |
| Power, IR drop | | 59.0 mW typical; 0.07% | 59.0 mW; 0.07% | `signoff` power, ir |
| DRC, LVS, routing, antenna | clean | pass | pass | `signoff` |

The ECO's timing folder carries the ECO's 0.06 ns hold uncertainty and
0.8 ns maximum transition (`effective.sdc`). Its design repair keeps 40%
of the slew limit in hand, against the movement of nets that the reroute
leaves (run 15), and adds `sg13g2_buf_2` alone. With every buffer size
(run 19) the same margin took utilization to 53.22%, over the target of
the own check (`runs/20_eco_small_buffers.rst`).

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
- One `make signoff` from a clean checkout (run 21, `4c2228b`): SIGNOFF
  PASS on the base (30 checks) and on the ECO (31 checks), `record`
  passing in both against `runs/signoff.csv`, and every own check passing
  on both. Among the checks are slack in both modes at every corner,
  clocks, electrical, rtl, equiv, frozen, the ECO's budgets, DRC and LVS
  (the kit's main rules; the extra rules, which a release of this size
  leaves out, passed on run 06 in 8.1 hours).
- `runs/signoff.csv`: the base's figures of run 19 and the ECO's of run
  20, written by `signoff run --record` on the groups that give them (the
  base's wire length, within 0.9% of run 14's, was not renewed). Run 21
  repeats them.
- `signoff run --release` from `4c2228b` on run 21's databases: SIGNOFF
  PASS for the base (30 checks) and the ECO (31 checks), `record` passing
  in both (as before on run 19's base and run 20's ECO).
- Release 1.0: the base and the ECO of run 21.
- Hand-off views of both revisions of run 21 (`make handoff-base` and
  `make handoff-eco` within their branches of `make signoff`) and their
  committed report excerpts (`runs/reports_base.rst`,
  `runs/reports_eco.rst`).
- Own checks: four-state reset simulation, scan shift through every chain,
  floorplan and scan rules, utilization, hold-buffer share, clock-gate
  coverage, skew, clock transition, idle power, and the ECO's budgets.

Open:
- `signoff/pending` is empty; no sign-off item is open.
- Nothing else: the known limitations of the block are listed in
  `doc/integration.rst`.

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
Run 21 ran it from a clean checkout with `NUM_CORES=14` for the base
flow: the base to GDS took 2 hours 10 minutes (global route 29 minutes,
detailed routing 1 hour), and the ECO branch then took about 2 hours 35
minutes to the end of its sign-off, its own checks following.
In run 14 two more routing runs beside the two branches made the kernel
end a sign-off for memory, so nothing else should route beside it. `runs/signoff.csv` is written separately with `signoff run
signoff/mtf_core.toml --record`. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make handoff`, `make eco`, `make eco-check`,
`make report-timing`, `make check-floorplan`, `make layout-image`,
`make unit-image`, `make cases` (regenerates `tests/cases` from the model).

Sign-off is the installed `signoff` command; only its SIGNOFF PASS counts.
