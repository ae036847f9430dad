================================================
mtf_core ECO Revision: Timing and Power Excerpts
================================================

The eco revision goes to the production run. These excerpts come from the
sign-off output of run 14, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
1e287f4a2aed),
``build/mtf_core/results/ihp-sg13g2/mtf_core/eco/6_final.odb`` (sha256
c63bf9751846), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  -0.073    -0.073    1        40378      fail      --
func   slow_1p08V_125C  hold   0.123     0.000     0        40325      pass      --
func   typ_1p20V_25C    setup  1.764     0.000     0        40378      pass      --
func   typ_1p20V_25C    hold   0.043     0.000     0        40325      pass      --
func   fast_1p32V_m40C  setup  2.400     0.000     0        40378      pass      --
func   fast_1p32V_m40C  hold   -0.003    -0.003    1        40325      fail      --
shift  slow_1p08V_125C  setup  6.271     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   0.123     0.000     0        39969      pass      --
shift  typ_1p20V_25C    setup  7.110     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   0.043     0.000     0        39969      pass      --
shift  fast_1p32V_m40C  setup  7.571     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   -0.003    -0.003    1        39969      fail      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[13]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[15]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.0726   slack (VIOLATED)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1228   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7640   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0429   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.4000   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.0031   slack (VIOLATED)

  setup, shift, slow_1p08V_125C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    6.2707   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1227   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.1100   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0429   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.5710   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.g_fit[0].u_fit.candidate_position[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[3].u_fit.missing[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.0031   slack (VIOLATED)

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
func   hit_links      input      clk_core           3.3 / 0      1.909             0.108
func   bx_sync        input      clk_core           4.5 / 0      0.625             0.134
func   resets         input      --                 --           7.728             --
func   apb_inputs     input      clk_apb            9 / 0        8.366             0.078
func   apb_outputs    output     clk_apb            8 / 0        10.384            0.168
func   tracks         output     clk_core           3.7 / 0      2.489             0.184
func   scan_inputs    input      clk_apb, clk_core  2 / 0        3.982             0.086
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.379             0.070
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.593            0.108
shift  bx_sync        input      clk_core           4.5 / 0      32.309            0.134
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.366            0.078
shift  apb_outputs    output     clk_apb            8 / 0        30.384            0.168
shift  tracks         output     clk_core           3.7 / 0      34.173            0.184
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.666            0.086
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.063            0.070
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: fail, 0.59762 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_data[7]$_DFF_P_/CLK at 2.59, mean 3.187; 33 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.066108 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.7671, mean 0.8332; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.34679 ns (at most 0.5), u_linker.u_momentum_ram0.write_data[11]$_SDFFE_PN0P_/CLK at 1.643, mean 1.989; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.042384 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.4777, mean 0.5201; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.25397 ns (at most 0.5), u_linker.u_momentum_ram0.write_data[11]$_SDFFE_PN0P_/CLK at 1.073, mean 1.327; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.022991 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.3188, mean 0.3417; 0 of 84 port registers over

3 Power
=======

Power at the typical corner is listed in the table below. Every figure is an
estimate, because it is computed at the typical corner alone, with the SRAMs
from their Liberty models. Sign-off takes the activity of its own workload
run, and the idle share takes the gate-level activity files of
``scripts/power_activity.sh``, so the two workload figures differ.

========================  ==========  ===============================================================================
Figure                    Power (mW)  Source
========================  ==========  ===============================================================================
workload, total           59.00       sign-off power, 59 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        40.65       sign-off power
workload, switching       18.30       sign-off power
workload, leakage         0.06        sign-off power
workload, clock           24.30       sign-off power
workload, sequential      24.69       sign-off power
workload, combinational   10.00       sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.46       scripts/idle_power.tcl
cells, idle activity      11.97       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ===============================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
