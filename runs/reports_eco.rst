================================================
mtf_core ECO Revision: Timing and Power Excerpts
================================================

The eco revision goes to the production run. These excerpts come from the
sign-off output of run 19, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
c9bff43b8346),
``build/mtf_core/results/ihp-sg13g2/mtf_core/eco/6_final.odb`` (sha256
a50ac3f81fd5), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  0.259     0.000     0        40380      pass      --
func   slow_1p08V_125C  hold   0.099     0.000     0        40325      pass      --
func   typ_1p20V_25C    setup  1.773     0.000     0        40380      pass      --
func   typ_1p20V_25C    hold   0.064     0.000     0        40325      pass      --
func   fast_1p32V_m40C  setup  2.456     0.000     0        40380      pass      --
func   fast_1p32V_m40C  hold   0.038     0.000     0        40325      pass      --
shift  slow_1p08V_125C  setup  6.496     0.000     0        40020      pass      --
shift  slow_1p08V_125C  hold   0.099     0.000     0        39969      pass      --
shift  typ_1p20V_25C    setup  7.242     0.000     0        40020      pass      --
shift  typ_1p20V_25C    hold   0.064     0.000     0        39969      pass      --
shift  fast_1p32V_m40C  setup  7.647     0.000     0        40020      pass      --
shift  fast_1p32V_m40C  hold   0.038     0.000     0        39969      pass      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[15]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[14]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.2593   slack (MET)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0991   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.7725   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0644   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.4564   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0378   slack (MET)

  setup, shift, slow_1p08V_125C
    Startpoint: response_data[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[7]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    6.4960   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0992   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: response_data[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[7]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.2418   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0644   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[19]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[19]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.6475   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_frontend.drift_wire[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[6].u_hitbuf.entry_cell[9][5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0378   slack (MET)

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
func   hit_links      input      clk_core           3.3 / 0      1.595             0.134
func   bx_sync        input      clk_core           4.5 / 0      0.615             0.153
func   resets         input      --                 --           7.806             --
func   apb_inputs     input      clk_apb            9 / 0        8.254             0.082
func   apb_outputs    output     clk_apb            8 / 0        10.370            0.161
func   tracks         output     clk_core           3.7 / 0      2.688             0.265
func   scan_inputs    input      clk_apb, clk_core  2 / 0        4.255             0.095
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.360             0.102
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.279            0.134
shift  bx_sync        input      clk_core           4.5 / 0      32.299            0.153
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.254            0.082
shift  apb_outputs    output     clk_apb            8 / 0        30.371            0.161
shift  tracks         output     clk_core           3.7 / 0      34.372            0.265
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.939            0.095
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       28.044            0.102
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.43784 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 3.786, mean 3.348; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.06459 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.7587, mean 0.8233; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.28179 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 2.366, mean 2.084; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.041196 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.4718, mean 0.513; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.21587 ns (at most 0.5), u_frontend.g_drift[1].u_drift.link_valid$_DFF_PN0_/CLK at 1.603, mean 1.387; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.022022 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.3154, mean 0.3375; 0 of 84 port registers over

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
workload, internal        40.68       sign-off power
workload, switching       18.26       sign-off power
workload, leakage         0.06        sign-off power
workload, clock           24.25       sign-off power
workload, sequential      24.66       sign-off power
workload, combinational   10.08       sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  94.46       scripts/idle_power.tcl
cells, idle activity      11.97       scripts/idle_power.tcl
idle share                12.7%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ===============================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
