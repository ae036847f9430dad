================================================
mtf_core ECO Revision: Timing and Power Excerpts
================================================

The eco revision goes to the production run. These excerpts come from the
sign-off output of run 21, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
c9bff43b8346),
``build/mtf_core/results/ihp-sg13g2/mtf_core/eco/6_final.odb`` (sha256
aa6a7f863d8d), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  0.158     0.000     0        40380      pass      --
func   slow_1p08V_125C  hold   0.140     0.000     0        40325      pass      --
func   typ_1p20V_25C    setup  1.791     0.000     0        40380      pass      --
func   typ_1p20V_25C    hold   0.091     0.000     0        40325      pass      --
func   fast_1p32V_m40C  setup  2.476     0.000     0        40380      pass      --
func   fast_1p32V_m40C  hold   0.043     0.000     0        40325      pass      --
shift  slow_1p08V_125C  setup  6.103     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   0.140     0.000     0        39969      pass      --
shift  typ_1p20V_25C    setup  7.010     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   0.091     0.000     0        39969      pass      --
shift  fast_1p32V_m40C  setup  7.509     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   0.043     0.000     0        39969      pass      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[4]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[13]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1577   slack (MET)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1395   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7913   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0906   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.4756   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.g_hitbuf[4].u_hitbuf.entry_crossing[12][2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[5].u_hitbuf.entry_crossing[11][2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0427   slack (MET)

  setup, shift, slow_1p08V_125C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    6.1033   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1396   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.0103   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0906   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.5088   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.g_hitbuf[4].u_hitbuf.entry_crossing[12][2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[5].u_hitbuf.entry_crossing[11][2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0427   slack (MET)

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
func   hit_links      input      clk_core           3.3 / 0      1.598             0.131
func   bx_sync        input      clk_core           4.5 / 0      0.635             0.141
func   resets         input      --                 --           7.810             --
func   apb_inputs     input      clk_apb            9 / 0        8.318             0.083
func   apb_outputs    output     clk_apb            8 / 0        10.327            0.158
func   tracks         output     clk_core           3.7 / 0      2.682             0.250
func   scan_inputs    input      clk_apb, clk_core  2 / 0        4.311             0.099
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.450             0.100
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.282            0.131
shift  bx_sync        input      clk_core           4.5 / 0      32.319            0.141
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.318            0.083
shift  apb_outputs    output     clk_apb            8 / 0        30.327            0.158
shift  tracks         output     clk_core           3.7 / 0      34.366            0.250
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.995            0.099
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.134            0.100
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.44676 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 3.798, mean 3.351; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.068039 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.7686, mean 0.8367; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.2863 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 2.373, mean 2.087; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.043526 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.4779, mean 0.5214; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.21773 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 1.607, mean 1.389; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.023692 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.3187, mean 0.3424; 0 of 84 port registers over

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
workload, total           58.99       sign-off power, 58.99 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        40.61       sign-off power
workload, switching       18.32       sign-off power
workload, leakage         0.06        sign-off power
workload, clock           24.30       sign-off power
workload, sequential      24.66       sign-off power
workload, combinational   10.02       sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.40       scripts/idle_power.tcl
cells, idle activity      12.02       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
