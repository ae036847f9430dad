===================================================
Run 24: Base of the Head to Global Route
===================================================

1 Run
=====

``make final NUM_CORES=9`` ran in its own work folder (``build/r24``) from
commit ``6e9546a``, with the tree step of the next commit
(``flow/setup_skew.tcl``), which the run read when it reached the tree. It
carries the fixes that run 23 called for: ties on macro pins left single,
and a later clock for capture registers of the slowest paths. The session
ended while the run was in detailed routing, so only the figures up to
global route were read. They are the flow's own, with the placement
estimate after the tree and the global-route estimate after it.

2 Figures
=========

The table below compares the two runs at the same stages.

=====================================  ====================  ====================
Figure                                 Run 23                Run 24
=====================================  ====================  ====================
Ties, sg13g2_tiehi and sg13g2_tielo    2,048 and 136         2,312 and 634
Setup-skew stages after the tree       none                  27 (two rounds)
Setup after tree repair                +0.03 ns              +0.02 ns
Hold buffers after the tree            5,348                 3,179
Setup after global-route repair        -0.117 ns             +0.200 ns
Hold buffers at global route           347                   7
Global route, worst setup and hold     -0.10, +0.09 ns       +0.12, +0.08 ns
Global route overflow                  0                     0
Utilization at global route            51.71%                51.56%
=====================================  ====================  ====================

The ties of run 24 follow from the placement log: 14,382 tied loads on
2,048 shared ``sg13g2_tiehi`` and 264 macro pins with one each, and 16
loads on 2 shared ``sg13g2_tielo``, with 624 macro pins and 8 ports
keeping one each. Run 23 shared the macro pins' ties as well.

3 Not Checked
=============

Detailed routing, the final report and sign-off did not run, so the
store path, the port-register skew, the SRAM pin transition and the rtl
check of run 23 are not yet judged on this base. Why run 24 needed fewer
hold buffers after the tree was not examined.
