==========================================
Run 35: Repair on Run 34's Routed Database
==========================================

1 Setup
=======

Run 35 tried a repair stage ahead of fill on run 34's routed database
(``5_2_route.odb``), so that the base would mend its own sign-off misses
without a full reroute. The stage extracted the routed database, repaired
design and hold on the extracted parasitics, legalized the new cells, and
routed again only the nets that repair had changed. It ran as
``do-5_3_fillcell`` at 12 threads in a work folder of its own, with the
earlier stages copied from run 34. Its scripts were never committed.

2 Repair
========

The session's extraction read run 34's sign-off figures: setup +0.015 ns
(slow corner, ``clk_core``), hold -0.031 ns (fast corner) and 3 pins over
the slew limit. The timer also reported 28 drivers over the fanout limit
of 8, counting antenna diodes as loads (section 4).

=============================  ==============  ==============
Figure                         Before repair   After repair
=============================  ==============  ==============
Setup, slow corner             +0.015 ns       +0.015 ns
Hold, fast corner              -0.031 ns       +0.030 ns
Hold, slow corner              --              +0.184 ns
Slew violations                3               0
Fanout violations              28              0
=============================  ==============  ==============

Design repair resized 8 cells and inserted 37 buffers in 30 nets, and
hold repair 11 buffers for 44 endpoints. Repair touched 60 instances and
changed 116 nets, and the incremental global route of 107 nets passed.

3 Detailed Routing
==================

The first try stopped at once with DRT-1010 (a wire that is not
orthogonal) on 37 nets at SRAM pins, whose pins lie at y = 202.55 um and
1861.33 um, and on the port ``trk_data[51]``. Run 07 had stopped on the
same message. The second try also removed the wires of all 1,809 nets at
SRAM pins and ports. Its first iteration ended with 2,640,063 violations
(shorts and minimum area on Metal2 to Metal5) on a wire length close to
the routed database's, and it was stopped in the second iteration.

The cause of the mass of violations was not found. Detailed routing on a
routed database of this size is therefore not used, and the base has to
meet its limits at global route.

4 Cause of the Fanout Misses
============================

Every driver over the fanout limit drives antenna diodes, which the timer
counts as loads. Run 34's global-route database already held 22 such
nets, with up to 6 diodes on a net of 6 gates, since antenna repair comes
after the last design repair there. Detailed routing added 82 diodes on
its own. Sign-off's electrical check counts diodes as capacitance and not
as fanout (its note on run 36), so these drivers were misses of the
timer's reports and of this session's repair, not of sign-off. Run 36
repairs again after the antenna repair of global route.
