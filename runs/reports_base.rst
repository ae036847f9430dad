=================================================
mtf_core Base Revision: Timing and Power Excerpts
=================================================

The base revision goes to the prototype run. These excerpts come from the
sign-off output of run 14, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
1e287f4a2aed), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  -0.159    -0.591    10       40378      fail      --
func   slow_1p08V_125C  hold   -0.261    -2.663    34       40325      fail      --
func   typ_1p20V_25C    setup  1.752     0.000     0        40378      pass      --
func   typ_1p20V_25C    hold   -0.152    -1.761    41       40325      fail      --
func   fast_1p32V_m40C  setup  2.397     0.000     0        40378      pass      --
func   fast_1p32V_m40C  hold   -0.132    -2.756    94       40325      fail      --
shift  slow_1p08V_125C  setup  6.330     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   -0.261    -2.663    33       39969      fail      --
shift  typ_1p20V_25C    setup  7.153     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   -0.153    -1.762    41       39969      fail      --
shift  fast_1p32V_m40C  setup  7.602     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   -0.132    -2.756    94       39969      fail      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[1]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[15]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1588   slack (VIOLATED)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.2612   slack (VIOLATED)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7517   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1525   slack (VIOLATED)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.3971   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1317   slack (VIOLATED)

  setup, shift, slow_1p08V_125C
    Startpoint: response_data[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[10]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    6.3303   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.2612   slack (VIOLATED)

  setup, shift, typ_1p20V_25C
    Startpoint: response_data[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[10]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.1534   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1525   slack (VIOLATED)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[5]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.6018   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.g_drift[0].u_drift.next_superlayer$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[1].u_hitbuf.write_enable$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    -0.1317   slack (VIOLATED)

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
func   hit_links      input      clk_core           3.3 / 0      2.111             0.097
func   bx_sync        input      clk_core           4.5 / 0      0.588             0.192
func   resets         input      --                 --           7.726             --
func   apb_inputs     input      clk_apb            9 / 0        8.406             0.088
func   apb_outputs    output     clk_apb            8 / 0        10.316            0.212
func   tracks         output     clk_core           3.7 / 0      2.690             0.167
func   scan_inputs    input      clk_apb, clk_core  2 / 0        3.925             0.104
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.327             0.111
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.795            0.097
shift  bx_sync        input      clk_core           4.5 / 0      32.272            0.192
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.406            0.088
shift  apb_outputs    output     clk_apb            8 / 0        30.316            0.212
shift  tracks         output     clk_core           3.7 / 0      34.374            0.167
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.609            0.104
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.011            0.111
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: fail, 0.60765 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_data[7]$_DFF_P_/CLK at 2.568, mean 3.176; 32 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.067888 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.7613, mean 0.8292; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.3587 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_data[7]$_DFF_P_/CLK at 1.62, mean 1.979; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.043892 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.4731, mean 0.517; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.23902 ns (at most 0.5), u_linker.u_momentum_ram0.write_data[11]$_SDFFE_PN0P_/CLK at 1.078, mean 1.317; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.024282 ns (at most 0.6), apb_ready$_DFF_PN0_/CLK at 0.3154, mean 0.3397; 0 of 84 port registers over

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
workload, total           58.83       sign-off power, 58.83 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        40.54       sign-off power
workload, switching       18.24       sign-off power
workload, leakage         0.05        sign-off power
workload, clock           24.29       sign-off power
workload, sequential      24.74       sign-off power
workload, combinational   9.79        sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.19       scripts/idle_power.tcl
cells, idle activity      11.95       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
