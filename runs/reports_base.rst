=================================================
mtf_core Base Revision: Timing and Power Excerpts
=================================================

The base revision goes to the prototype run. These excerpts come from the
sign-off output of run 21, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
c9bff43b8346), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  0.049     0.000     0        40380      pass      --
func   slow_1p08V_125C  hold   0.081     0.000     0        40325      pass      --
func   typ_1p20V_25C    setup  1.782     0.000     0        40380      pass      --
func   typ_1p20V_25C    hold   0.064     0.000     0        40325      pass      --
func   fast_1p32V_m40C  setup  2.469     0.000     0        40380      pass      --
func   fast_1p32V_m40C  hold   0.046     0.000     0        40325      pass      --
shift  slow_1p08V_125C  setup  6.239     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   0.081     0.000     0        39969      pass      --
shift  typ_1p20V_25C    setup  7.097     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   0.064     0.000     0        39969      pass      --
shift  fast_1p32V_m40C  setup  7.570     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   0.046     0.000     0        39969      pass      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_regfile.state[4]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_linker.u_momentum_ram0.write_data[12]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0494   slack (MET)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.drift_crossing[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_crossing[12][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0808   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7817   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.drift_crossing[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_crossing[12][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0641   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.4690   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.bus_candidate[23]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[1].u_fit.best_delta[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0460   slack (MET)

  setup, shift, slow_1p08V_125C
    Startpoint: response_data[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[13]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    6.2394   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.drift_crossing[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_crossing[12][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0808   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: response_data[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[13]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.0973   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.drift_crossing[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_crossing[12][9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0641   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[13]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[13]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.5703   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.bus_candidate[23]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[1].u_fit.best_delta[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0460   slack (MET)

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
func   hit_links      input      clk_core           3.3 / 0      1.672             0.136
func   bx_sync        input      clk_core           4.5 / 0      0.619             0.171
func   resets         input      --                 --           7.813             --
func   apb_inputs     input      clk_apb            9 / 0        8.026             0.108
func   apb_outputs    output     clk_apb            8 / 0        10.349            0.200
func   tracks         output     clk_core           3.7 / 0      2.754             0.259
func   scan_inputs    input      clk_apb, clk_core  2 / 0        4.302             0.144
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.384             0.140
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.356            0.136
shift  bx_sync        input      clk_core           4.5 / 0      32.303            0.171
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.026            0.108
shift  apb_outputs    output     clk_apb            8 / 0        30.349            0.200
shift  tracks         output     clk_core           3.7 / 0      34.438            0.259
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.986            0.144
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.068            0.140
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.4528 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 3.806, mean 3.353; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.069307 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.7604, mean 0.8297; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.29579 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 2.383, mean 2.088; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.043863 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.4729, mean 0.5168; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.22738 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 1.617, mean 1.39; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.023569 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.3161, mean 0.3397; 0 of 84 port registers over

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
workload, total           58.75       sign-off power, 58.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        40.48       sign-off power
workload, switching       18.21       sign-off power
workload, leakage         0.05        sign-off power
workload, clock           24.27       sign-off power
workload, sequential      24.74       sign-off power
workload, combinational   9.73        sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.00       scripts/idle_power.tcl
cells, idle activity      11.98       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
