# mtf_core

`mtf_core` is the muon drift-tube segment and track finder of one sector of a
Level-1 trigger ASIC. It takes hit words from four station links, fits
superlayer segments, links them across stations, assigns momentum from
lookup tables and sends the best two tracks of every bunch crossing, at a
fixed latency of 84 crossings. It runs at 120.24 MHz (three cycles a
40.08 MHz crossing) in IHP SG13G2 with eight 512x32 SRAMs, and has an APB3
port for registers and tables.

![Placed mtf_core, run 04](runs/mtf_core_run04_placed.png)

The block is **not signed off**. It is placed but not yet routed, and its
timing and size are open (see below).

## Targets and results

The table gives each target against the latest measurement. Figures come
from the runs named, on the commit that each run record gives (run 04 is
commit `00f7c57`); the runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.316 ns, WNS >= 0 | WNS -4.26 ns, TNS -2,577 ns after placement, no repair | run 04 |
| Sustained fit rate | <= 4.0 cycles a candidate | 3.998 | bench `+test=workload` |
| Cells | about 31,000 (ceiling 62,000, synthesized <= 93,000) | 226,738 with 117,008 buffers, 109,730 without | run 04 |
| Utilization, routed base | 52% | 49.1% placed, before tree and repair (`scripts/utilization.tcl`) | run 04 |
| Flops behind clock gates | >= 90% | 93.2% placed (98.8% in run 02) | run 04, `scripts/gate_coverage.tcl` |
| Hold buffers | < 8% of cell area | not yet run (no hold repair) | |
| Idle power | <= 15% of full load | not yet run (no routed netlist) | |
| Max transition | 1.2 ns base, 0.8 ns clock nets | not yet run (no clock tree) | |
| Static IR drop | 3% per rail | not yet run | |
| Setup uncertainty | 0.25 ns core, 0.6 ns APB | in the SDC | |
| Port budgets | hit 3.3, bx_sync 4.5, APB 9/8, tracks 3.7 ns | in the SDC, early sign-off | |
| Scan chains | 8, 7 core + 1 APB, balanced | 7 x 2,913 to 2,914 and 1 x 91 | run 04 |

## Status

Closed:
- Specification, interface, review table and integration notes in `doc/`.
- Bit-true, cycle-exact reference model (`model/`) and thirteen replay cases
  that it generates (`tests/cases/`).
- Full RTL of every unit with `FIT_UNITS` = 4 (`rtl/`).
- Self-checking testbench of twelve runs (`tb/`), all passing on the RTL,
  also from random start states and all ones. Sign-off's `bench`,
  `mutants` (26 of 30 and 19 of 20 caught) and `coverage` pass, and
  `signoff run --early` passes on the placed database.
- SDC for `func` and `shift` (`constraints/`), and the flow through detailed
  placement on a designed floorplan (`flow/`, `Makefile`).
- Own checks: four-state reset simulation, scan shift through every chain,
  floorplan and scan rules, utilization, hold-buffer share, clock-gate
  coverage, skew, clock transition and idle power (`scripts/`).

Open:
- Timing: setup misses by 4.26 ns at placement (run 04, from -8.41 ns in
  run 02). The remaining causes are listed in the run 04 record.
- Size: the synthesized netlist is above the sign-off ceiling of 93,000
  logic cells, so the sign-off check `size` fails.
- Clock tree, routing, GDS, the full sign-off run and the ECO
  revision have not been run.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated replay cases |
| `tests/reset_x/`, `tests/scan_shift/` | benches of the own checks |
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
lock,design,bench,mutants`, the four-state reset simulation and its failing
case, and side by side the flow through global placement with its checks,
`signoff run --early` on the placed database and the floorplan check's
failing case.

Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make layout-image`, `make cases` (regenerates
`tests/cases` from the model).
