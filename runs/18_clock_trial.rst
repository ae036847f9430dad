===================================================
Run 18: Port Registers and Clock Leaves on Run 16
===================================================

1 Run
=====

Run 18 is a trial of the steps between the tree and timing repair, on
run 16's placement and tree (commit ``805e265``). The clock tree stage was
run once to the built tree and its database saved; the repeaters, the leaf
split, the port balance and the estimate that follows were then run on it
with the scripts of commit ``ae3fd0a`` and of ``805e265`` in turn. The
figures are the flow's placement estimate at the slow corner. No timing
repair, routing or sign-off ran in this trial.

2 Causes
========

Run 16's sign-off failed the port skew of ``clk_core`` (0.805 ns, 7 of 254
registers over 0.5 ns) and the output hold of ``scan_out[0]`` (-0.034 ns).
The seven failing registers are first or last registers of scan chains.
The port balance left the scan ports out, so it never measured them. On
run 16's routed database the placement estimate and sign-off's
parasitics gave nearly the same arrivals for them. Both corners were
loaded in that session, so the extracted figures differ slightly from
sign-off's, which read -0.805 ns for the first register below.

===========================================================  =========  =========
Register (port), arrival about the mean at the slow corner   Estimate   Extracted
===========================================================  =========  =========
``g_hitbuf[3]`` ``entry_crossing[15][10]`` (``scan_in[1]``)  -0.826 ns  -0.822 ns
``g_hitbuf[2]`` ``entry_crossing[1][10]`` (``scan_out[0]``)  -0.793 ns  -0.778 ns
``u_momentum_ram3`` ``write_data[7]`` (``scan_out[5]``)      -0.699 ns  -0.718 ns
``g_hitbuf[3]`` ``entry_crossing[3][8]`` (``scan_in[0]``)    -0.611 ns  -0.627 ns
===========================================================  =========  =========

The four clock pins over 150 ps at the typical corner hang on clock nets
that the leaf split had divided but that kept a group of registers beside
the driver. These nets carried the wires to up to five leaf buffers, 1,277
to 1,992 um of summed driver-to-load distance. No register on a net under
1,000 um read over 114 ps at sign-off.

3 Changes
=========

The scan inputs and outputs now count as ports in the balance. Where a
split net would keep more than 1,000 um of driver-to-load wire
(``CLOCK_LEAF_STAR``), its near groups get a leaf buffer too. The first
trial stopped with ``EST-0104`` (inconsistent parasitics state) when
delay stages were inserted right after a clock gate had been moved, so
the estimate is now refreshed between the two.

The table below compares the two script versions on the same tree.

==========================================  ==================  ==================
Figure (flow estimate, slow corner)         ``ae3fd0a``         ``805e265``
==========================================  ==================  ==================
Leaf buffers added                          1,318               1,697
Port registers of ``clk_core`` measured     193                 207
Their spread about the mean                 -0.113 to +0.183    -0.348 to +0.176
Delay stages, gates moved                   0, 7                20, 8
Clock pins over 150 ps                      299                 74
Worst clock-pin transition                  0.234 ns            0.217 ns
==========================================  ==================  ==================

Run 16's older scripts read the chain ends at -0.61 to -0.83 ns, which
the table's first column leaves out. The changes are judged at sign-off
by the clean run that follows. Global-route hold repair now keeps 0.10 ns
instead of 0.08 ns, because run 16 left one fast-corner endpoint at
-0.0055 ns; this trial did not exercise it.
