==========================================
mtf_core Runs
==========================================

Every run that decided something is listed in the table below, with its
record. Timing is setup at the slow corner in ``func``, hold at the fast
corner, both before repair unless stated.

===  =========  ===========  =========  ===========  ========  ========  =====  ==========================
Run  Commit     Stage        WNS (ns)   TNS (ns)     Hold      Overflow  DRC    Area
===  =========  ===========  =========  ===========  ========  ========  =====  ==========================
01   c9efce1    synthesis    --         --           --        --        --     125,248 cells, 2.05 mm2
02   1097b05    placement    -8.41      -11,626      -0.47     5.11%     --     1.757 mm2 cells, 46.8%
03   c6ed37a    placement    -8.44      -6,243       -0.47     5.06%     --     2.41 mm2 placed, 48.8%
04   00f7c57    placement    -4.26      -2,577       -0.48     5.08%     --     2.43 mm2 placed, 49.1%
05   3d2513d    routed       -0.99      -213         -0.03     0         0      2.91 mm2 at route, 56.8%
06   9ec37e6    sign-off     -2.03      -521         -0.045    0         0      2.55 mm2 at route, 51.1%
07   36951c4    repair       -0.211     -8.6         +0.030    --        --     reroute failed, not routed
08   709063d    sign-off     -0.178     -0.22        -0.030    0         0      2.58 mm2 routed, 51.5%
09   7549656    ECO, legal   -0.167     --           +0.030    --        --     2,874 buffers, 1,545 moved
10   effb61b    sign-off     -0.265     -1.43        -0.139    0         0      2.61 mm2 routed, 52.0%
11   e5957f4    ECO, repair  -0.046     --           +0.050    --        --     1,907 cells added, 3,836 touched
12   7643be0    repair       -0.110     -0.24        +0.080    --        0      stopped in antenna round 2
13   7643be0    ECO, repair  +0.153     0            +0.080    --        0      stopped in antenna round 3
14   1ee8a3e    sign-off     -0.159     -0.59        -0.132    0         0      release run; ECO -0.073 / -0.003
15   af8d1c4    ECO routed   +0.083     0            -0.002    --        0      ECO on run 14; 5 pins over 0.8 ns
16   ad8fb66    sign-off     +0.201     0            -0.0055   0         0      2.60 mm2 routed, 51.9%; fitted R
17   f3a83c6    ECO routed   +0.062     0            +0.018    --        0      ECO on run 14; slew and hold pass
18   805e265    tree         --         --           --        --        --     trial on run 16's tree
19   805e265    sign-off     +0.049     0            +0.046    0         0      release run; 2.61 mm2, 52.1%
20   d09bf46    ECO routed   +0.158     0            +0.043    --        0      ECO on run 19 with buf_2; 52.95%
21   4c2228b    sign-off     +0.049     0            +0.046    0         0      release run; base 19, ECO 20 again
22   8c5dad0    placement    --         --           --        --        --     107,421 cells; stopped in GP
23   e9e7a21    sign-off     -0.102     -0.102       +0.052    0         0      release 1.1 trial; 51.71%
24   f9cd808    global rte   +0.12      0            +0.08     0         --     setup skew; 51.56%; not routed
25   27db924    sign-off     +0.180     0            +0.028    0         0      release 1.1 closing run; 51.67%
26   9d1ec10    sign-off     +0.180     0            +0.028    0         0      release run 1.1; run 25 again
27   a9c73b7    sign-off     +0.189     0            +0.021    0         0      release 1.2 first base; 52.59%
28   af75610    tree         -1.04      -47.5        +0.09     --        --     after repair; chains by unit
29   b5b9ebf    global rt.   -0.672     -31.2        --        0         --     after repair; stopped
30   4a55e4c    sign-off     -0.185     -0.632       +0.005    0         0      late launch, scan order; 52.41%
31   c448aad    tree         -0.56      -8.94        +0.08     --        --     after repair; far leaves moved first
32   23155e6    global rt.   -0.242     -13.3        --        0         --     after repair; stopped by session end
33   cf3a99f    tree         -2.13      -98.0        +0.10     --        --     after repair; 20-bit pairing test
34   9ccf72b    global rt.   +0.118     0.0          +0.100    0         --     after repair; 1.2 RTL, bin test
35   4646aca    repair       +0.015     0            +0.030    --        --     on run 34; detailed route stopped
36   bbd44c3    sign-off     +0.119     0            +0.090    0         0      run 34 tree; 52.10%; fails record only
37   4646aca    ECO, repair  --         --           +0.080    --        223    on run 34; stopped in detailed route
38   1c8ef32    sign-off     +0.062     0            +0.082    0         0      clean clone; 52.11%; 17 pins over slew
38   1c8ef32    ECO routed   +0.280     --           +0.080    --        0      5,527 added; 53.06%; sign-off ended (memory)
39   eba32b9    routed       +0.140     --           +0.060    0         0      on run 38; no pin over slew; session figures
40   ab80745    sign-off     +0.104     0            +0.099    0         0      closing base 1.2; 52.11%; record written
40   9c7f636    sign-off     +0.049     0            +0.059    --        0      ECO; 3,838 added; 52.77%; 1.28 ns slew
===  =========  ===========  =========  ===========  ========  ========  =====  ==========================

Records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_timing_pass.rst``, ``04_partner_chain.rst``,
``05_first_tree_and_route.rst``, ``06_timing_closure.rst``,
``07_routed_repair.rst``, ``08_extraction_fitted_flow.rst`` (with the ECO
on run 08, routed and judged), ``09_eco_trial.rst``, ``10_clock_leaves.rst``, ``11_eco_run10.rst``,
``12_routed_repair_run10.rst``, ``13_eco_wire_loads.rst``,
``14_release.rst``, ``15_eco_run14_wire_loads.rst``,
``16_fitted_resistance.rst``, ``17_eco_estimates.rst``,
``18_clock_trial.rst``, ``19_release.rst``,
``20_eco_small_buffers.rst``, ``21_release.rst``,
``22_revision_1_1_synthesis.rst``, ``23_revision_1_1_base.rst``,
``24_setup_skew_trial.rst``, ``25_revision_1_1_closing.rst``,
``26_release_1_1.rst``, ``27_revision_1_2_base.rst``,
``28_stitch_trial.rst``, ``29_revision_1_2_tree.rst``,
``30_revision_1_2_late_launch.rst``, ``31_tree_trials.rst``,
``32_far_leaves_after.rst``, ``33_pairing_distance_tree.rst``,
``34_revision_1_2_base.rst``, ``35_post_route_repair.rst``,
``36_repair_after_antennas.rst``, ``37_eco_kept_routes.rst``,
``38_revision_1_2_clean_base.rst``, ``39_slew_after_antennas.rst`` and
``40_revision_1_2_closing.rst``. Overflow
is the share of global-placement tiles that overflowed up to run 04, and global
route overflow from run 05. DRC is the detailed router's count. Run 05's
timing is the flow's after global-route repair; run 06's is sign-off's
with extracted parasitics (the flow read +0.033 ns). Runs 07 and 09 give
the repair session's own figures on run 06's base before rerouting, and
run 08 sign-off's on its routed base (the flow read +0.072 ns at global
route with the fitted layer RC and sign-off's corner scaling). Run 10
reuses run 08's placement; its hold at the slow corner is -0.298 ns.
Run 11 gives the ECO session's figures on run 10's base with 60 ps of hold
uncertainty, before rerouting. Runs 12 and 13 give their sessions'
figures after repair; both were stopped before their routed results.
Run 14 is the release run, one ``make signoff`` from a clean checkout;
its ECO reads setup -0.073 ns and hold -0.003 ns (fast) at sign-off.
Run 15 is the ECO with the new nets' wire loads on run 14's base, with
sign-off's figures (hold with 60 ps). Run 16 is a new base with the
estimates' resistance fitted to extraction; it is not a clean checkout. Run 17 is the ECO with changed nets estimated
on run 14's base. Run 18 ran only the steps between the tree and timing
repair on run 16's tree, and gives no timing. Run 19 is the second
release run, one ``make signoff`` from a clean checkout. Run 20 is the
ECO branch of ``make signoff`` on run 19's base, with sign-off's figures
(hold with 60 ps). Run 21 is the third release run, one ``make signoff`` from a
clean checkout, which gave SIGNOFF PASS on both revisions; its base is run
19's and its ECO run 20's (setup +0.158 ns, hold +0.043 ns with 60 ps).
Runs 22 and 23 are the first of release 1.1. Run 22 stopped at global
placement and gives the synthesis and tie-cell counts. Run 23 is a trial
base in a work folder of its own, with sign-off's figures; its ECO stopped
in repair. Run 24 gives the flow's figures at global route (estimate); the
session ended while it was routed. Run 25 is the closing run of release 1.1 in a work
folder of its own: its base passes every check of sign-off, and its
figures are those of ``runs/signoff.csv``. Run 26 is the release run of 1.1, one ``make
signoff`` from a clean checkout with ``--release`` on both sign-offs; it
repeats run 25 byte for byte in the routed databases and final netlists,
and both revisions give SIGNOFF PASS. Run 27 is the first
base of release 1.2 (RTL ``a9c73b7``), with sign-off's figures: every
check passed but ``record``, whose figures the mends move. The own check
``reset_paths`` failed on it and led to ``47dc407``; its ECO was not
reached. Run 28 changed the order of the scan
chains and was stopped after the tree, with setup after repair at -1.04
ns (estimate); its stitch was taken back. Run 29 is a base of the present
RTL with run 27's flow, stopped in global route at -0.672 ns after repair
(estimate); its record also gives six trials of the tree step on its
placement. Run 30 is a base with the late launch step and the
scan order of the tree stage, on run 29's placement (not a clean
checkout), with sign-off's figures. Runs 31 and 32 are trials of the
tree step on run 30's placement; run 32 was stopped in detailed routing
by the end of a session, and its last figures are from global route.
Run 33 built the first form of the pairing limit of the segment store and
was stopped after the tree, where the limit's carry chain stood at -2.13
ns. Run 34 is the first base of the present RTL, from a clean clone
with ``make signoff``. Run 35 repaired run 34's routed database on its
own extraction (the session's figures after repair) with scripts that were
not committed, and its detailed route of the changed nets was stopped. Run 36 is a base with the global-route stage of ``bbd44c3`` on run
34's tree, with sign-off's figures. Run 37 is the ECO with a slew margin
of 35% and kept global routes on run 34's base, with the session's hold
after repair (60 ps) and the router's count when it was stopped; its
scripts were not committed. Run 38 is the base of ``1c8ef32`` from a clean clone with
``make final`` and the two branches of ``make signoff``, with sign-off's
figures for the base; its ECO row gives the ECO session's figures after
repair, since the ECO's sign-off was ended by the kernel for memory. Run
39 is ``eba32b9``'s end of global route on run 38's database, routed,
with the figures of a session's extraction. Run 40 is the closing run of
release 1.2, base from a clean clone of ``ab80745`` with sign-off's
figures, and its ECO (``9c7f636``) with sign-off's, hold with 60 ps.
