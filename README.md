# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Routed mtf_core, run 06](runs/mtf_core_run06_routed.png)

The block is **not signed off**. The base revision is routed to GDS (run 06)
and the whole sign-off has run on it, with the misses listed in
`signoff/pending`. The ECO revision has not been started.

## Targets and results

The table gives each target against the latest measurement. Figures come
from run 06 (commit `9ec37e6`, RTL frozen at `dd56c89`) unless another run
is named; the runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, sign-off | 8.316 ns, WNS >= 0 | setup WNS -2.03 ns, TNS -521 ns (701 endpoints) | `signoff` slack |
| Core clock, flow estimate | | WNS +0.033 ns after global-route repair, -0.10 ns at placement | run 06 record |
| Hold, every corner | >= 0 | WNS -0.045 ns (fast, SRAM address pins, 7 endpoints) | `signoff` slack |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | bench `+test=workload` |
| Cells | about 31,000 (synthesized <= 93,000) | 105,250 without buffers and ties | `signoff` size |
| Utilization, routed base | 52% | 51.1% | `scripts/utilization.tcl` |
| Flops behind clock gates | >= 90% | 97.1% | `scripts/gate_coverage.tcl` |
| Hold buffers | < 8% of cell area | 2.1% | `scripts/hold_share.tcl` |
| Max transition | 1.2 ns | 2.35 ns on 6,919 pins (slow corner) | `signoff` electrical |
| Clock-net transition | 0.8 ns | 0.35 ns | `scripts/clock_transition.tcl` |
| Clock skew, clk_core | | 1.16 ns slow, 0.49 ns fast (insertion 2.84 to 4.00 ns slow) | `scripts/clock_skew.tcl` |
| Idle power | <= 15% of full load | 17.9% (18.9 of 105.4 mW, cells, extracted parasitics) | `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | 0.07%, fed over every TopMetal1 pin shape | `signoff` ir |
| Power, workload | | 68.1 mW (typical corner) | `signoff` power |
| Routing, DRC, LVS | clean | routing passes (0 router violations); DRC and LVS unfinished on run 06 (LVS passed on run 05) | `signoff` routing, drc, lvs |
| Scan chains | 8, 7 core + 1 APB, balanced | 7 x 2,798 to 2,799 and 1 x 91; shift simulation passes | `scripts/scan_shift.sh` |

## Status

Closed:
- Specification, interface, review table and integration notes in `doc/`,
  with the outline derived for the routed base and RTL freeze at `dd56c89`.
- Bit-true, cycle-exact reference model (`model/`) and the eighteen replay
  cases that it generates (`tests/cases/`).
- Full RTL of every unit with `FIT_UNITS` = 4 (`rtl/`).
- Self-checking testbench of twelve runs (`tb/`). Sign-off's `bench`,
  `coverage` (99.6% of lines, 98.9% of branches), `mutants` (27 of 30 and
  19 of 20) and `gatesim` pass.
- SDC for `func` and `shift`, and the flow from synthesis to GDS with leaf
  clock gates split by placement, scan stitched by placement, a tree
  repaired on re-read constraints, and hand-off views (`make handoff`).
- Own checks: four-state reset simulation, scan shift through every chain,
  floorplan and scan rules, utilization, hold-buffer share, clock-gate
  coverage, skew, clock transition and idle power (`scripts/`).

Open (each is a row in `signoff/pending`):
- Setup at sign-off misses by 2.03 ns, and 6,919 pins exceed 1.2 ns of
  slew at the slow corner. The flow's global-route estimate of wire
  capacitance is about half the extracted one, so repair at global route
  and the flow's own figures missed long nets (run 06 record).
- Size: 105,250 logic cells against the ceiling of 93,000.
- Idle power is 17.9% of the workload's against 15%.
- The rtl check pairs the registers of unpacked arrays by names that differ
  between the netlist and the RTL.
- DRC and LVS of run 06 were stopped before they finished.
- The ECO revision, its sign-off and the hand-off of both revisions.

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

`make signoff` rebuilds the design from a clean checkout to GDS, writes the
hand-off views, runs the whole sign-off and then the own measurements
(`make measure`). It has not yet been run as one command: run 06 ran its
stages with the same targets (about three and a half hours on 8 cores,
most of it detailed routing) and the sign-off in groups side by side
(about an hour and a half). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make handoff`, `make report-timing`, `make check-floorplan`,
`make layout-image`, `make cases` (regenerates `tests/cases` from the
model).
