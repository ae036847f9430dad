# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Routed mtf_core, run 23 (release 1.1 trial)](runs/mtf_core_run23_routed.png)

**Release 1.0** (tag `v1.0`, commit `4c2228b`) is signed off on both
revisions: run 21, one `make signoff` from a clean checkout, gave SIGNOFF
PASS on the base (30 checks) and on the ECO (31 checks), and
`signoff run --release` passed on both.

**Release 1.1 is in progress and not signed off.** In it every linker lane
reports the track that it finds, so window SRAM 3 and momentum SRAM 3 now
serve the trigger, and the momentum unit removes the copies of one muon by
their reporting segments (specification, Section 9). The RTL, model, cases,
testbench and documents of 1.1 are in place at this commit. Its first
routed base, run 23 (a trial in a work folder of its own, not a clean
checkout), fails sign-off on four checks and record, listed in
`signoff/pending`; its ECO has not been built. Run 24, with the fixes that
run 23 called for, read +0.12 ns of setup and +0.08 ns of hold at global
route (flow estimate) and 51.56% utilization, and was not routed before
the session ended (`runs/24_setup_skew_trial.rst`).

## Targets and results

The table below gives each target of the base revision against run 23 of
release 1.1 and run 21 of release 1.0. Run 23 ran the RTL of `94df6dc` with
the flow of `e9e7a21`; the head differs from it in the momentum unit's
same-lane terms and in the fixes named in `signoff/pending`.

| Target | Limit | Release 1.1, run 23 | Release 1.0, run 21 | Source |
|---|---|---|---|---|
| Setup, slow corner, func | WNS >= 0 | **-0.102 ns on 1 endpoint** (store readout) | +0.049 ns | `signoff` slack |
| Setup, typical and fast; shift | WNS >= 0 | +1.89, +2.49 ns; shift +6.25 ns | +1.78, +2.47; +6.24 ns | `signoff` slack |
| Hold, every corner and mode | >= 0 | +0.070 slow, +0.071 typical, +0.052 ns fast | +0.081, +0.064, +0.046 ns | `signoff` slack |
| Max transition, capacitance, fanout | 1.2 ns, Liberty | **1 SRAM pin over its 0.476 ns** (shared tie) | pass | `signoff` electrical |
| Clock-pin slew | 150 ps typical | 124.2 ps | 120.1 ps | `signoff` clocks |
| Port registers to mean arrival | 0.5 ns | **0.623 ns slow**, 3 of 254 over; 0.401 typical | 0.453 ns | `signoff` clocks |
| RTL against final netlist | pass | **16 registers unmatched** | pass | `signoff` rtl |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | 3.998 | `signoff` bench |
| Cells | 105,000 planned, ceiling 210,000 | 107,265 logic cells | 105,282 | `signoff` size |
| Utilization | 52% +/- 1 | 51.71% | 52.09% | `scripts/utilization.tcl` |
| Idle power | <= 15% of full load | 13.2% (12.8 of 96.5 mW) | 12.7% | `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | 0.14% VDD, 0.07% VSS | 0.07% | `signoff` ir |
| Power, sign-off workload | | 56.0 mW (typical) | 58.7 mW | `signoff` power |
| DRC, LVS, routing, antenna | clean | pass | pass | `signoff` |
| equiv, structure, crossings, gatesim, bench, coverage, mutants | pass | pass | pass | `signoff` |

The ECO revision of release 1.1 is not built. Release 1.0's ECO (run 20,
repeated in run 21) passed with setup +0.158 ns, hold with 60 ps +0.043 ns,
no pin over 0.8 ns and 52.95% utilization; its figures are in
`runs/reports_eco.rst`.

## Status

Closed:
- Release 1.0, both revisions, signed off (run 21). It is rebuilt from its
  tag with `git checkout v1.0` and `make signoff`.
- Release 1.1 function: linker lane 3 with match, bend and momentum logic,
  partner above or below, outer-minus-inner bend, class of the three other
  stations, copy removal in lane order in the rank's stage (`rtl/`).
- Model and cases of 1.1: eighteen self-checks, among them both chains of
  review R15, and thirty replay cases (`make cases`).
- Testbench of 1.1: the workload run fails unless every lane sends a word
  from its own window and momentum tables. `bench`, `coverage` (99.58% of
  lines, 98.71% of branches) and `mutants` (28 of 30, 19 of 20) pass.
- Documents of 1.1: specification Section 9 and freeze table, interface
  table addresses, integration notes' revision history, full-load power for
  the crate budget and IR drop, review rows R15 to R19.
- Flow: tie cells shared by up to eight loads (1.5 points of core
  recovered), rebuffer chains removed after repair, capture registers of
  the slowest paths clocked later where hold allows.
- The flow's IR-drop asymmetry explained (run 23's record, Section 6): half
  of it the analysis's treatment of decap cells, the rest the `VDD` rail
  ends at the core edges.

Open (`signoff/pending` gives each with its figure):
- Base of 1.1: setup on the store readout, port-register skew, the SRAM
  tie pin's transition and the rtl check; record to be written from the
  closing run.
- ECO revision of 1.1, its budgets (5,793 added, 4,345 moved, from run 23's
  base) and utilization.
- The `VDD` rail ends at the two core edges, fed from one side over about
  59 um (1.66% vectorless, within the 3% limit). Metal4 straps there took
  it to 0.47% in a trial on run 23's database but break the grid's layer
  rule; an extra `VDD` strap on TopMetal1 would add supply pin shapes, and
  that choice is open.
- One clean `make signoff` of release 1.1, `--record`, `--release`, hand-off
  views and excerpts, and the tag `v1.1`.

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
