=================================================
mtf_core Base Revision: Timing and Power Excerpts
=================================================

The base revision goes to the prototype run. These excerpts come from the
sign-off output of run 26, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
daa89c39f248), from the hand-off port reports and from the idle-power
measurement, and are written by ``scripts/report_excerpts.py``. A figure
marked as an estimate rests on the SRAM's Liberty model or on the typical
corner alone.

1 Setup and Hold
================

Setup and hold by mode and corner are listed in the table below, with
extracted parasitics. TNS and the endpoint counts cover register and macro
endpoints. A row whose worst path passes an SRAM is an estimate, since the
macro is timed by its Liberty model.

=====  ===============  =====  ========  ========  =======  =========  ========  ========
Mode   Corner           Check  WNS (ns)  TNS (ns)  Failing  Endpoints  Sign-off  Estimate
=====  ===============  =====  ========  ========  =======  =========  ========  ========
func   slow_1p08V_125C  setup  0.180     0.000     0        41156      pass      --
func   slow_1p08V_125C  hold   0.055     0.000     0        41101      pass      --
func   typ_1p20V_25C    setup  1.637     0.000     0        41156      pass      --
func   typ_1p20V_25C    hold   0.049     0.000     0        41101      pass      --
func   fast_1p32V_m40C  setup  2.339     0.000     0        41156      pass      --
func   fast_1p32V_m40C  hold   0.028     0.000     0        41101      pass      --
shift  slow_1p08V_125C  setup  6.023     0.000     0        40796      pass      --
shift  slow_1p08V_125C  hold   0.055     0.000     0        40745      pass      --
shift  typ_1p20V_25C    setup  6.965     0.000     0        40796      pass      --
shift  typ_1p20V_25C    hold   0.049     0.000     0        40745      pass      --
shift  fast_1p32V_m40C  setup  7.478     0.000     0        40796      pass      --
shift  fast_1p32V_m40C  hold   0.028     0.000     0        40745      pass      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: table_station[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_linker.u_momentum_ram0.write_data[2]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1803   slack (MET)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.drift_crossing[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_crossing[6][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0552   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.6375   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.drift_crossing[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_crossing[6][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0489   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.3393   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.g_build[3].u_build.rebase_position[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[0].u_hitbuf.entry_stamp[14][4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0277   slack (MET)

  setup, shift, slow_1p08V_125C
    Startpoint: request_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: u_regfile.state[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    6.0228   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.drift_crossing[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_crossing[6][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0552   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: request_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: u_regfile.state[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    6.9648   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.drift_crossing[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_crossing[6][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0489   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: request_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: u_regfile.state[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    7.4779   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.g_build[3].u_build.rebase_position[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[0].u_hitbuf.entry_stamp[14][4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0277   slack (MET)

2 Port Budgets
==============

The port budgets as sign-off read them (maximum / minimum delay outside the
block, in ns, counted from the mean clock arrival at the registers) and the
worst slack through each group are listed in the table below. Setup is at
the slow corner and hold at the fast corner, from the hand-off's own timing
sessions on the sign-off parasitics.

=====  =============  =========  =================  ===========  ================  ===============
Mode   Group          Direction  Clock              Budget (ns)  Setup slack (ns)  Hold slack (ns)
=====  =============  =========  =================  ===========  ================  ===============
func   hit_links      input      clk_core           3.3 / 0      2.203             0.148
func   bx_sync        input      clk_core           4.5 / 0      0.419             0.190
func   resets         input      --                 --           7.817             --
func   apb_inputs     input      clk_apb            9 / 0        8.700             0.090
func   apb_outputs    output     clk_apb            8 / 0        10.470            0.192
func   tracks         output     clk_core           3.7 / 0      2.269             0.266
func   scan_inputs    input      clk_apb, clk_core  2 / 0        3.895             0.142
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.188             0.188
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.887            0.148
shift  bx_sync        input      clk_core           4.5 / 0      32.103            0.190
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.700            0.090
shift  apb_outputs    output     clk_apb            8 / 0        30.470            0.192
shift  tracks         output     clk_core           3.7 / 0      33.953            0.266
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.579            0.142
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       27.872            0.188
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.38507 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 3.186, mean 3.571; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.053534 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.7255, mean 0.7791; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.25088 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 1.972, mean 2.222; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.034639 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.4519, mean 0.4865; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.17616 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 1.304, mean 1.481; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.018142 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.3049, mean 0.323; 0 of 84 port registers over

3 Power
=======

Power at the typical corner is listed in the table below. Every figure is an
estimate, because it is computed at the typical corner alone, with the SRAMs
from their Liberty models. Sign-off takes the activity of its own workload
run, and the idle share takes the gate-level activity files of
``scripts/power_activity.sh``, so the two workload figures differ.

========================  ==========  ==================================================================================
Figure                    Power (mW)  Source
========================  ==========  ==================================================================================
workload, total           55.36       sign-off power, 55.36 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        37.68       sign-off power
workload, switching       17.63       sign-off power
workload, leakage         0.05        sign-off power
workload, clock           23.51       sign-off power
workload, sequential      22.82       sign-off power
workload, combinational   9.03        sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  95.80       scripts/idle_power.tcl
cells, idle activity      12.26       scripts/idle_power.tcl
idle share                12.8%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
