================================================
mtf_core ECO Revision: Timing and Power Excerpts
================================================

The eco revision goes to the production run. These excerpts come from the
sign-off output of run 26, on the database
``build/mtf_core/results/ihp-sg13g2/mtf_core/base/6_final.odb`` (sha256
daa89c39f248),
``build/mtf_core/results/ihp-sg13g2/mtf_core/eco/6_final.odb`` (sha256
0412dee20e4a), from the hand-off port reports and from the idle-power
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
func   slow_1p08V_125C  setup  0.300     0.000     0        41156      pass      --
func   slow_1p08V_125C  hold   0.149     0.000     0        41101      pass      --
func   typ_1p20V_25C    setup  1.694     0.000     0        41156      pass      --
func   typ_1p20V_25C    hold   0.089     0.000     0        41101      pass      --
func   fast_1p32V_m40C  setup  2.373     0.000     0        41156      pass      --
func   fast_1p32V_m40C  hold   0.032     0.000     0        41101      pass      --
shift  slow_1p08V_125C  setup  6.059     0.000     0        40796      pass      --
shift  slow_1p08V_125C  hold   0.149     0.000     0        40745      pass      --
shift  typ_1p20V_25C    setup  6.986     0.000     0        40796      pass      --
shift  typ_1p20V_25C    hold   0.089     0.000     0        40745      pass      --
shift  fast_1p32V_m40C  setup  7.488     0.000     0        40796      pass      --
shift  fast_1p32V_m40C  hold   0.032     0.000     0        40745      pass      --
=====  ===============  =====  ========  ========  =======  =========  ========  ========

The worst path of each row begins as follows::

  setup, func, slow_1p08V_125C
    Startpoint: u_segstore.staged_group_n[13]$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_segstore.source_now[18]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.3003   slack (MET)

  hold, func, slow_1p08V_125C
    Startpoint: u_frontend.g_hitbuf[3].u_hitbuf.entry_position[8][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_position[6][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1494   slack (MET)

  setup, func, typ_1p20V_25C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    1.6942   slack (MET)

  hold, func, typ_1p20V_25C
    Startpoint: u_frontend.g_hitbuf[3].u_hitbuf.entry_position[8][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_position[6][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0891   slack (MET)

  setup, func, fast_1p32V_m40C
    Startpoint: bx_sync (input port clocked by clk_core)
    Endpoint: u_segstore.window_wraps$_DFF_PN1_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    2.3726   slack (MET)

  hold, func, fast_1p32V_m40C
    Startpoint: u_linker.u_momentum_ram3.address[8]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[0].u_fit.magnitude[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0325   slack (MET)

  setup, shift, slow_1p08V_125C
    Startpoint: request_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: u_regfile.state[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    6.0587   slack (MET)

  hold, shift, slow_1p08V_125C
    Startpoint: u_frontend.g_hitbuf[3].u_hitbuf.entry_position[8][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_position[6][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.1495   slack (MET)

  setup, shift, typ_1p20V_25C
    Startpoint: request_address[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_apb)
    Endpoint: u_regfile.state[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: path delay
    6.9860   slack (MET)

  hold, shift, typ_1p20V_25C
    Startpoint: u_frontend.g_hitbuf[3].u_hitbuf.entry_position[8][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_hitbuf[2].u_hitbuf.entry_position[6][14]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0891   slack (MET)

  setup, shift, fast_1p32V_m40C
    Startpoint: response_data[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: apb_rdata[10]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
    Path Group: path delay
    7.4885   slack (MET)

  hold, shift, fast_1p32V_m40C
    Startpoint: u_linker.u_momentum_ram3.address[8]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.g_fit[0].u_fit.magnitude[18]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    0.0325   slack (MET)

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
func   hit_links      input      clk_core           3.3 / 0      2.261             0.096
func   bx_sync        input      clk_core           4.5 / 0      0.518             0.169
func   resets         input      --                 --           7.800             --
func   apb_inputs     input      clk_apb            9 / 0        8.770             0.072
func   apb_outputs    output     clk_apb            8 / 0        10.482            0.165
func   tracks         output     clk_core           3.7 / 0      2.316             0.229
func   scan_inputs    input      clk_apb, clk_core  2 / 0        3.710             0.105
func   scan_outputs   output     clk_apb, clk_core  2 / 0        4.272             0.169
func   test_controls  input      clk_core           2 / 0        --                --
shift  hit_links      input      clk_core           3.3 / 0      33.945            0.096
shift  bx_sync        input      clk_core           4.5 / 0      32.202            0.169
shift  resets         input      --                 --           --                --
shift  apb_inputs     input      clk_apb            9 / 0        28.770            0.072
shift  apb_outputs    output     clk_apb            8 / 0        30.482            0.165
shift  tracks         output     clk_core           3.7 / 0      34.000            0.229
shift  scan_inputs    input      clk_apb, clk_core  10 / 0       27.394            0.105
shift  scan_outputs   output     clk_apb, clk_core  10 / 0       27.956            0.169
shift  test_controls  input      --                 --           --                --
=====  =============  =========  =================  ===========  ================  ===============

Sign-off's port-register skew in ``func`` reads as follows::

  port_skew/func/slow_1p08V_125C/clk_core: pass, 0.40499 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 3.165, mean 3.57; 0 of 254 port registers over
  port_skew/func/slow_1p08V_125C/clk_apb: pass, 0.052323 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.7171, mean 0.7694; 0 of 84 port registers over
  port_skew/func/typ_1p20V_25C/clk_core: pass, 0.26712 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 1.955, mean 2.222; 0 of 254 port registers over
  port_skew/func/typ_1p20V_25C/clk_apb: pass, 0.033265 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.4468, mean 0.4801; 0 of 84 port registers over
  port_skew/func/fast_1p32V_m40C/clk_core: pass, 0.19017 ns (at most 0.5), momentum_data[114]$_DFF_P_/CLK at 1.291, mean 1.481; 0 of 254 port registers over
  port_skew/func/fast_1p32V_m40C/clk_apb: pass, 0.016665 ns (at most 0.6), request$_DFFE_PN0P_/CLK at 0.3022, mean 0.3189; 0 of 84 port registers over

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
workload, total           55.59       sign-off power, 55.59 mW on the run test=workload, mode func, corner typ_1p20V_25C
workload, internal        37.82       sign-off power
workload, switching       17.71       sign-off power
workload, leakage         0.06        sign-off power
workload, clock           23.52       sign-off power
workload, sequential      22.73       sign-off power
workload, combinational   9.33        sign-off power
workload, macro           0.01        sign-off power
cells, workload activity  96.22       scripts/idle_power.tcl
cells, idle activity      12.29       scripts/idle_power.tcl
idle share                12.8%       scripts/idle_power.tcl, PASS (limit 15%)
========================  ==========  ==================================================================================

Sign-off's note on power: activity comes from a run without cell delays, so
glitch power is left out.
