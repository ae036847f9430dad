=================================================
mtf_core Base Revision: Timing and Power Excerpts
=================================================

The base revision goes to the prototype run. These excerpts come from the
sign-off output of run 10, on the database
``build/run10/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
e088a2ed7675), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  -0.265    -1.429    17       40378      fail      --
func   slow_1p08V_125C  hold   -0.298    -3.552    40       40325      fail      --
func   typ_1p20V_25C    setup  1.777     0.000     0        40378      pass      --
func   typ_1p20V_25C    hold   -0.173    -2.543    54       40325      fail      --
func   fast_1p32V_m40C  setup  2.412     0.000     0        40378      pass      --
func   fast_1p32V_m40C  hold   -0.139    -4.318    131      40325      fail      --
shift  slow_1p08V_125C  setup  6.259     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   -0.298    -3.551    40       39969      fail      --
shift  typ_1p20V_25C    setup  7.121     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   -0.173    -2.544    54       39969      fail      --
shift  fast_1p32V_m40C  setup  7.578     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   -0.139    -4.319    131      39969      fail      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[9]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[15]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.2647   slack (VIOLATED)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.2977   slack (VIOLATED)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7774   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1725   slack (VIOLATED)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.4121   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1389   slack (VIOLATED)

  setup, shift, slow_1p08V_125C
    Startpoint: request_data[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: table_data[30]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    6.2594   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.2977   slack (VIOLATED)

  setup, shift, typ_1p20V_25C
    Startpoint: request_data[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: table_data[30]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    7.1215   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1725   slack (VIOLATED)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.5776   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1389   slack (VIOLATED)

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
func   hit_links      input      clk_core           3.3 / 0      2.082             0.066
func   bx_sync        input      clk_core           4.5 / 0      0.630             0.195
func   resets         input      --                 --           7.670             --
func   apb_inputs     input      clk_apb            9 / 0        8.513             0.084
func   apb_outputs    output     clk_apb            8 / 0        10.367            0.212
func   tracks         output     clk_core           3.7 / 0      2.199             0.281
func   scan_inputs    input      clk_apb, clk_core  2 / 0        3.789             0.119
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.386             0.089
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.766            0.066
shift  bx_sync        input      clk_core           4.5 / 0      32.314            0.195
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.513            0.084
shift  apb_outputs    output     clk_apb            8 / 0        30.367            0.212
shift  tracks         output     clk_core           3.7 / 0      33.883            0.281
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.473            0.119
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.070            0.089
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.49314 ns (at most 0.5), u_frontend.g_hitbuf[2].u_hitbuf.entry_crossing[1][10]$_DFF_P_/CLK at 3.668, mean 3.175; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.073274 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.762, mean 0.8353; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.32911 ns (at most 0.5), u_linker.u_momentum_ram0.write_data[11]$_SDFFE_PN0P_/CLK at 1.649, mean 1.978; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.046816 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.4738, mean 0.5206; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.2405 ns (at most 0.5), u_linker.u_momentum_ram0.write_data[11]$_SDFFE_PN0P_/CLK at 1.077, mean 1.317; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.025851 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.3158, mean 0.3417; 0 of 84 port registers over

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
workload, total           58.96       sign-off power, 58.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        40.63       sign-off power
workload, switching       18.28       sign-off power
workload, leakage         0.05        sign-off power
workload, clock           24.40       sign-off power
workload, sequential      24.74       sign-off power
workload, combinational   9.81        sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.40       scripts/idle_power.tcl
cells, idle activity      11.96       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
