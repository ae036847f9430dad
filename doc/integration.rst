==========================================
mtf_core Integration Notes
==========================================

1 Block
=======

``mtf_core`` is delivered as one hard block with its GDS, LEF and Liberty
abstracts, the netlist, the SPEF and the SDC of each mode. It has two clock
inputs, two asynchronous resets and no analog pins. The ports and registers
are given in the interface specification (``doc/interface.rst``).

2 Placement and Pins
====================

The block is a rectangle of 1.5:1, wider than tall. Its pins are placed by
the data flow as listed in the table below.

=====  ===============================================================
Edge   Pins
=====  ===============================================================
West   ``hit0_*`` to ``hit3_*``, station 0 northmost
East   ``trk_data``, ``trk_valid``
South  ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``,
       ``bx_sync``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_*``
North  none
=====  ===============================================================

Signal pins are on Metal2 to Metal5. The supply pins ``VDD`` and ``VSS`` are
TopMetal1 straps across the block. TopMetal2 above the block is free for
the chip's own routing and grid, which joins the block's TopMetal1 straps.

3 Clocks and Resets
===================

``clk_core`` (120.24 MHz) must be phase-aligned with the 40.08 MHz bunch
crossing clock of the system, since three core cycles make one crossing and
``bx_sync`` marks phase 0. ``clk_apb`` (50 MHz) is asynchronous. Both
resets are asserted asynchronously and must be held for at least 200 ns.
They may be asserted and released in any order.

The block synchronizes each reset in its own domain. In test mode the
resets come from the ports directly.

4 Link Requirements
===================

The link receivers deliver hit words in the format of the interface
specification. Every hit must be delivered within 16 core cycles of its TDC
time, which covers the queueing of two muons (16 hits) in one station. A
later hit can miss its group. ``bx_sync`` must be a one-cycle pulse in phase
0 of crossing 0 of every orbit.

5 Software
==========

After a core reset, software loads every word of the window and momentum
tables that the pipeline can read, writes ``DRIFT_VELOCITY``,
``INVERSE_VELOCITY`` and ``FIT_PHASE``, and sets ``CONTROL.ENABLE`` last.
Table contents are kept through a core reset, so a reload is needed only
after power-up. An access that ends with ``apb_slverr`` while the core was in
reset is repeated.

6 Test
======

In scan shift (``scan_en`` and ``test_mode`` at 1) the eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_apb``. Both clocks run at 25 MHz in shift.
The SRAMs are disabled while ``scan_en`` is 1, and their BIST ports are tied
off inside the block.

7 Known Limitations
===================

The limitations below follow from the specified function and are not
faults of the implementation.

* Lane 3 never reports a track, because a track needs two stations and only
  the lane of the innermost station reports it. Momentum table 3 is read
  only over APB.
* A track that crosses a superlayer exactly halfway between the wires gives
  equal drifts in every layer. Two left/right combinations then have zero
  residual, and the first in the combination order is kept, which can place
  the segment about 8 crossings early.
* A 3-hit group has zero residual for every solvable combination. The
  combination nearest the programmed crossing boundary is kept, and
  complementary combinations tie exactly, so the segment can be the mirror
  image of the track.

The gaps below are in the specification or its verification, not in the
function as stated.

* The order in which the segment store reads out two segments of one
  superlayer and crossing with equal positions is not specified. The model
  refuses to write a case that depends on it, so the testbench never
  checks it.
* Three mutants of the RTL survive the testbench: a momentum SRAM's read
  strobe during an APB table write (no output samples that read), the
  fit-issued event flag without reset (one clock edge in reset clears it),
  and a hit buffer gate's test enable inverted (the gate only stays open).
