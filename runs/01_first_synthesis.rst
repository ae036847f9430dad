==========================================
Run 01: First Synthesis of the Full RTL
==========================================

1 Purpose
=========

The first synthesis counts the full RTL of every unit, with ``FIT_UNITS`` at
4, against the plan's estimate of about 31,000 cells and 9,500 flops and the
sign-off ceiling of 93,000 logic cells (1.5 times the locked 62,000).

2 Run
=====

Yosys 0.69, ``read_slang`` of the ``design.json`` file list, generic
``synth``, ``flatten``, ``dfflibmap`` and ``abc`` to
``sg13g2_stdcell_slow_1p08V_125C``, with no clock-gate insertion. The
figures are from commit ``c9efce1``. The totals are listed in the table
below.

=========================  ==========  ==========
Figure                     Plan        Run 01
=========================  ==========  ==========
Cells                      32,600      125,248
Flops                      9,500       19,317
Standard-cell area, mm2    0.94        2.05
Leaf clock gates           --          20 (unit gates only)
=========================  ==========  ==========

The units synthesized alone gave the figures below (cells and flops of one
copy).

=================  =====  ===========  ==========  ===========  ==========
Unit               Count  Plan cells   Run cells   Plan flops   Run flops
=================  =====  ===========  ==========  ===========  ==========
``mtf_drift``      4      700          1,119       60           197
``mtf_hitbuf``     8      1,100        4,364       450          770
``mtf_candbuild``  4      1,000        4,157       300          668
``mtf_dispatch``   1      1,600        4,063       880          998
``mtf_fit``        4      2,300        10,523      350          1,114
``mtf_segstore``   1      2,200        16,538      1,540        2,244
``mtf_linker``     1      2,000        4,748       600          1,229
``mtf_momentum``   1      900          2,939       250          569
=================  =====  ===========  ==========  ===========  ==========

3 Diagnosis
===========

The fit units carry full candidate contexts and wide products through every
stage, the hit buffers and builders repeat their read multiplexers for each
superlayer, and the segment store has a full multiplexer from every fit unit
into every slot. About 9,000 of the cells are enable multiplexers that clock
gating removes later.

4 Decision
==========

The design is 1.35 times the sign-off ceiling, so ``FIT_UNITS`` stays at the
smallest value that meets the throughput goal (4) and an area pass follows
that keeps the behaviour at the ports cycle for cycle, checked by a
differential simulation against this version.
