==========================================
mtf_core Segment and Track Finder
==========================================

.. Section numbers are referenced by the testbench and the reference model.

1 Design
========

``mtf_core`` is the processing core of one sector of the Level-1 muon trigger.
It receives drift-tube hits on four station links, forms superlayer segments,
links them across stations into tracks, assigns momentum, and sends the best
two tracks of every bunch crossing. It is built in IHP SG13G2 with the kit's
standard cells and eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs, and is
implemented flat as one level.

The core clock runs at 120.24 MHz, so one 40.08 MHz bunch crossing lasts
exactly three core cycles, called phases 0, 1 and 2. Every unit works on a
fixed schedule. No unit waits for another, and work that misses its schedule
is dropped and counted. The trigger latency is therefore the same at every
occupancy: every track word of crossing X leaves in crossing X + 84.

Ports, word formats and registers are given in the interface specification
(``doc/interface.rst``). This document gives the function, the schedule and
the implementation plan. The reference model in ``model/`` follows it bit for
bit.

1.1 Notation
------------

All arithmetic is on integers. ``>>`` is a shift towards minus infinity
(floor) on signed values. ``mod`` gives a result in ``[0, m)``.
``clamp(v, lo, hi)`` limits v to the closed range. A crossing number is
taken modulo the orbit length of 3564 crossings.

A *port cycle* is the core cycle in which a word is sampled at an input
port. An output belongs to the port cycle, and so to the phase, of the
``clk_core`` edge at which it is sampled, as an input does. Every timing
rule below is stated in port cycles and crossings of the timebase
(Section 3), so that it does not depend on the depth of a pipeline.

2 Pipeline Overview
===================

The units and their counts are listed in the table below.

=================  =============  ==============================================
Unit               Count          Function
=================  =============  ==============================================
``mtf_timebase``   1              phase and crossing counters, alignment
``mtf_drift``      4              link register, format and window checks,
                                  drift position (3 stages)
``mtf_hitbuf``     8              16 hits of one superlayer, in flops
``mtf_candbuild``  4              one anchor a cycle, 3- and 4-hit groups,
                                  rebasing, output queue of 4
``mtf_dispatch``   1              candidate queue of 8, rotation over
                                  stations, deadline, candidate bus
``mtf_fit``        ``FIT_UNITS``  one left/right combination a cycle, running
                                  best, segment
``mtf_segstore``   1              32 superlayer segments keyed by crossing,
                                  station segments at readout
``mtf_linker``     1              four lanes, window lookup, match, partner
                                  and bend, momentum lookup
``mtf_momentum``   1              removal of copies, best two of up to eight
                                  tracks, track words
``mtf_apb``        1              APB slave, crossing of the clocks
``mtf_regfile``    1              registers, counters and table access in the
                                  core domain
=================  =============  ==============================================

``FIT_UNITS`` is 4. The sustained rate is one 4-hit candidate every
16 / ``FIT_UNITS`` cycles, which is 4.0 cycles with four units, 3.2 with five
and 2.67 with six. The first synthesis gave 125,248 cells, four times the
estimate of 31,000, so ``FIT_UNITS`` stays at the smallest value that meets
the rate goal and the planned size is corrected to the measured one. After
the area pass the synthesized netlist holds about 104,600 cells without
buffers and 19,200 flops (run 02).

The planned size is therefore 105,000 logic cells, and the sign-off
ceiling is twice that. The table below gives each unit's size per instance
against the plan's first estimate. It comes from a hierarchical synthesis
of the RTL of release 1.1 (commit ``56372d6``) with the flow's cells
(``scripts/unit_size.tcl`` and ``scripts/unit_size.py``), which keeps unit
boundaries and so holds 112,749 cells and 20,133 flops, against 107,285
logic cells and 20,079 flops in the flat synthesis of run 23.
Cells, flops and area are per instance, and the totals count every
instance. Release 1.1 adds 1,602 cells to the linker and 1,057 to the
momentum unit, against 110,641 cells in all for release 1.0.

=================  =====  =======  ======  ======  ======  =========  ================================
Unit               Count  Cells    Plan    Flops   Plan    Area um2   Main reason for the difference
=================  =====  =======  ======  ======  ======  =========  ================================
``mtf_drift``      4      1,123    700     193     60      19,626     drift position over three stages
``mtf_hitbuf``     8      4,518    1,100   897     450     86,638     registered due compare, stamp
                                                                      copies and partner picks
``mtf_candbuild``  4      4,406    1,000   770     300     73,199     rebase over two cycles, output
                                                                      queue of four instead of two
``mtf_dispatch``   1      4,260    1,600   999     880     78,204     deadline compare on every queue
                                                                      entry, registered candidate bus
``mtf_fit``        4      6,869    2,300   894     350     105,180    six-stage pipeline of carry-save
                                                                      sums for each combination
``mtf_segstore``   1      11,632   2,200   2,066   1,540   195,996    keyed search over 32 segments,
                                                                      registered readout
``mtf_linker``     1      6,276    2,000   1,440   600     118,363    SRAM address and capture
                                                                      registers of eight macros, bends
                                                                      to six segments in every lane
``mtf_momentum``   1      3,013    900     597     250     55,949     copy removal over 28 pairs, best
                                                                      two of eight tracks
``mtf_apb``        1      1,484    1,000   353     350     28,994     register file and crossing
``mtf_timebase``   1      261      200     54      40      4,543      reset synchronizers
Top level                 90               20              1,789      clock gates and glue
Total                     112,749  32,700  20,133  10,100  1,968,961
=================  =====  =======  ======  ======  ======  =========  ================================

3 Timebase
==========

The timebase holds the phase (0 to 2), the crossing (0 to 3563) and an
*aligned* flag. ``bx_sync`` marks phase 0 of crossing 0: the port cycle in
which ``bx_sync`` is 1 is phase 0 of crossing 0.

The counters are registers that advance by one phase every cycle and wrap
at the end of the orbit without help. In each port cycle they are compared
with ``bx_sync`` as the table below gives. An alignment takes effect from the
next cycle, which is phase 1 of crossing 0.

===============================  ====================================================
Condition in a port cycle        Action
===============================  ====================================================
not aligned, ``bx_sync`` = 1     align: the next cycle is phase 1 of crossing 0 and
                                 is aligned, no error
aligned, ``bx_sync`` = 1 where   realign as above and set ``SYNC_MISPLACED``
the counters do not read
phase 0 of crossing 0
aligned, ``bx_sync`` = 0 where   keep counting and set ``SYNC_MISSING``
the counters read phase 0 of
crossing 0
===============================  ====================================================

A realignment flushes the pipeline up to the segment store. With P the port
cycle that samples the misplaced ``bx_sync``, every hit word sampled up to
and including P, and all work made of it up to the store, is dropped at the
edge that ends P + 2, wherever that work is held:

* drift stages,
* hit buffers, candidate builders and their queues,
* the dispatch queue and the candidate bus,
* fit units, with their combinations in flight and running best,
* the store's offers, and all 32 slots of the segment store.

Hit words sampled from P + 1 on are processed exactly as if the pipeline had
been empty at the pulse. The station rotation of the dispatch keeps its
place.

The format and window checks still count every word sampled up to P in
``CNT_MALFORMED`` and ``CNT_WINDOW``. The events of the units in cycles
P + 1 and P + 2 are not counted: hits dropped at a full buffer, candidates
dropped at a full queue or at the deadline, fit rejects, fits issued, and
store drops of the segments offered in those cycles. Nothing that the flush
drops is counted as a drop.

A readout made in P or earlier still completes, and the tracks that it
gives in the linker and the momentum unit are not flushed. Their words
leave only in phase 0 or 1, and they are numbered by the new alignment, or
by the old one when the best word is presented in the cycle right after the
pulse (Section 9.4). In the 84 crossings after the pulse, track words can
therefore be missing, where the flush dropped their work, or misnumbered.
From 84 crossings after the pulse on, every track word comes from hits
sampled after the pulse.

The first alignment needs no flush, because hit words are discarded while
the timebase is not aligned. A missing ``bx_sync`` neither realigns nor
flushes. Core reset clears the aligned flag. While it is clear, hit words
are discarded uncounted and ``trk_valid`` stays 0.

4 Drift Conversion
==================

Each link has one ``mtf_drift`` unit. A word is taken when ``hitN_valid`` is
1, ``CONTROL.ENABLE`` is 1 and the timebase is aligned. Let C be the crossing
of the port cycle and T the word's TDC time (1/32 of a crossing within the
orbit). The word is checked in the order below.

1. Malformed: reserved bits not zero, cell above 95, or T of 114048 or more.
   Dropped and counted in ``CNT_MALFORMED``.
2. Window: the age ``A = (C - floor(T / 32)) mod 3564`` must be 0 to 22.
   Otherwise the word is dropped and counted in ``CNT_WINDOW``.
3. Drift time ``dt = (T - 32 * (C - 38)) mod 114048``, which lies in
   ``[512, 1248)``.
4. Drift position ``p = (dt * VDRIFT) >> 6``, where ``VDRIFT`` is the
   unsigned Q4.6 register ``DRIFT_VELOCITY`` (reset value 256, which is 4.0
   position units a TDC count). p has 15 bits.

A hit is thereby referred to the *reference time* 32 (C - 38) of its own
arrival crossing. The position unit is 1/2048 of a half cell, so the
half-cell width, which is the longest drift, is 2048 units.

A hit carries its superlayer b, layer l, cell c, position p, and its port
cycle (crossing C and phase). Its *wire index* is ``X = 2c + (l mod 2)`` in
half cells, since odd layers are staggered by half a cell.

5 Hit Buffers and Candidate Builder
===================================

5.1 Storage
-----------

Each superlayer has a buffer of 16 entries. A hit with port cycle j is
stored when fewer than 16 stored hits of its superlayer have port cycles in
``[j - 66, j - 1]``. Otherwise it is dropped and counted in
``CNT_BUFFER_FULL``. A stored hit takes the lowest-numbered free entry, and
an entry freed in a cycle can be taken from the next cycle on.

5.2 Anchors
-----------

Every stored hit becomes an *anchor* once, 22 crossings after its port cycle
(the anchor slot, in the same phase). A station has at most one hit a port
cycle, so each builder has at most one anchor a cycle, shared by its two
superlayers. At the anchor slot of a hit with port cycle n, the hits of its
superlayer that can be partners are the stored hits with port cycles in
``[n + 1, n + 65]`` that are not marked *used*. The anchor's entry is freed
at its slot.

* If the anchor is marked used, nothing else happens.
* Otherwise, for each other layer, the partner is the qualifying hit of that
  layer with ``|X - X_anchor| <= 2``. Where several qualify, the one in the
  lowest-numbered buffer entry is taken.
* The group is the anchor and its partners. With three or four layers it
  becomes a candidate and its partners are marked used. With fewer, no
  candidate is formed and no hit is marked.

The 65-cycle window is the spread of one muon's hits on one link: 48 cycles
of drift, one cycle of rounding, and 16 cycles of queueing on the link for
two muons (16 hits) in one station. The block requires the link to deliver
every hit within 16 cycles of its TDC time.

5.3 Rebasing
------------

Each partner's position is referred to the anchor's reference time:
``p' = p + ((k * VDRIFT) >> 1)``, where ``k = (C_partner - C_anchor) mod
3564`` is the difference of arrival crossings (0 to 22). The anchor keeps
``p' = p``. p' has 15 bits (at most 31,201 at the largest ``VDRIFT``).

5.4 Candidate
-------------

A candidate holds the anchor's arrival crossing ``C_a``, station, superlayer,
anchor wire index ``X_a``, the layer mask, and for each present layer the
wire offset ``dx = X - X_a`` (-2 to 2) and p'. It also carries the cycle of
its anchor slot, for the deadline.

Each builder has an output queue of four candidates, which is the burst of
two muons in both superlayers of its station. A candidate that finds the
queue full is dropped and counted in ``CNT_QUEUE_FULL``.

6 Dispatch
==========

6.1 Queues
----------

The dispatcher has a first-in first-out queue of 8 candidates. In every
cycle it does each of the following once.

1. Moves one candidate from the head of a builder queue into its queue, if
   its queue held fewer than 8 at the start of the cycle. The station served
   is the first non-empty one after the station last served, in the order 0,
   1, 2, 3, 0. After reset the last served is station 3.
2. Drops every candidate at the front of its queue that has waited more
   than 60 cycles since its anchor slot, counting each in ``CNT_DEADLINE``.
   If a fit unit is free, the first candidate that has not expired is issued
   to the lowest-numbered free unit over one registered candidate bus.

Expired candidates are dropped in the same cycle in which a fresh one is
issued, so a free unit never waits behind them. With a single drop a cycle
the units were idle in 1% of the cycles of the saturated workload (4.065
cycles a candidate in the reference model), against the goal of 4.0.

A unit issued a 4-hit candidate in cycle c is free again from cycle c + 16
(c + 8 for a 3-hit candidate). The deadline follows from a burst of 16
candidates, two muons in every superlayer: four units start them in four
rounds of 16 cycles, so the last starts 48 cycles after the first, and 12
cycles cover the queues and the bus.

6.2 Schedule
------------

The cycle of every step is fixed, and the reference model follows it. For
an anchor hit with port cycle n, the steps are listed in the table below.

=======================================================  =================
Step                                                     Cycle
=======================================================  =================
Word at the port                                         n
Link register                                            n + 1
Drift stages, written into the buffer at the end         n + 2 to n + 4
Anchor slot: partner selection and used marks (a)        a = n + 70
Candidate enters the builder queue, at the end           a + 2
Earliest move into the dispatch queue                    a + 3
Earliest issue (head of the dispatch queue)              a + 4
Deadline: dropped at the front of the queue in cycle c   c - a > 60
Segment offered to the store, for issue in cycle c       c + 16 + combinations
=======================================================  =================

A builder queue is full when it holds four candidates at the start of the
cycle in which a new one enters, even if the dispatcher moves one out in
that cycle.

7 Fit
=====

7.1 Combinations
----------------

A fit unit evaluates one left/right combination a cycle, 16 for a 4-hit
candidate and 8 for a 3-hit candidate, in the order of the combination index
i. For the present layers taken in increasing order, bit j of i gives the
sign of the j-th hit: 0 gives ``s = +1`` (hit right of the wire) and 1 gives
``s = -1``.

With the layer index as the coordinate z, hit j is measured at
``y_j = 2048 * dx_j + s_j * p'_j``. A straight track ``x = x0 + m z`` with
an unknown time offset δ in position units gives
``y_j = x0 + m z_j + s_j δ``. The least-squares solution for δ is
``δ = N / D`` with ``N = Σ A_j y_j``. The integer coefficients A, the
denominator D and, for 4-hit groups, the residual vector n are constants of
the layer pattern and the combination, given in the tables below. The
combinations in which all signs are equal are singular and never valid.

The 4-hit coefficients (layers 0 to 3) are listed in the table below.

====  =========  ====  ================  ===============  ======
i     signs      D     A                 n                RSQ
====  =========  ====  ================  ===============  ======
0     ``++++``   --    singular          --               --
1     ``-+++``   6     -3, 4, 1, -2      0, 1, -2, 1      105
2     ``+-++``   14    4, -7, 2, 1       1, 0, -3, 2      68
3     ``--++``   4     1, -3, 3, -1      1, -1, -1, 1     128
4     ``++-+``   14    1, 2, -7, 4       2, -3, 0, 1      68
5     ``-+-+``   8     -1, 3, -3, 1      1, -1, -1, 1     128
6     ``+--+``   4     1, -1, -1, 1      1, -3, 3, -1     57
7     ``---+``   6     2, -1, -4, 3      1, -2, 1, 0      105
8     ``+++-``   6     -2, 1, 4, -3      1, -2, 1, 0      105
9     ``-++-``   4     -1, 1, 1, -1      1, -3, 3, -1     57
10    ``+-+-``   8     1, -3, 3, -1      1, -1, -1, 1     128
11    ``--+-``   14    -1, -2, 7, -4     2, -3, 0, 1      68
12    ``++--``   4     -1, 3, -3, 1      1, -1, -1, 1     128
13    ``-+--``   14    -4, 7, -2, -1     1, 0, -3, 2      68
14    ``+---``   6     3, -4, -1, 2      0, 1, -2, 1      105
15    ``----``   --    singular          --               --
====  =========  ====  ================  ===============  ======

The 3-hit coefficients are listed in the table below by missing layer. The
numerators A for combination i are ``σ_i * B``, where B is the pattern's
vector and σ_i the sign given.

==============  ============  ===========================================
Layers          B             D and σ for i = 1 to 6 (0 and 7 singular)
==============  ============  ===========================================
1, 2, 3         1, -2, 1      2 -, 4 +, 2 +, 2 -, 4 -, 2 +
0, 2, 3         1, -3, 2      2 -, 6 +, 4 +, 4 -, 6 -, 2 +
0, 1, 3         2, -3, 1      4 -, 6 +, 2 +, 2 -, 6 -, 4 +
0, 1, 2         1, -2, 1      2 -, 4 +, 2 +, 2 -, 4 -, 2 +
==============  ============  ===========================================

7.2 Quantities of one combination
---------------------------------

Each combination gives the following, in this order.

1. ``δ = (N * R_D) >> 16`` with ``R_D = round(65536 / D)``: 32768, 16384,
   10923, 8192 and 4681 for D = 2, 4, 6, 8 and 14.
2. The drift of each hit ``d_j = p'_j - δ``.
3. Valid when the combination is not singular, ``δ >= 0``, and every
   ``d_j`` lies in ``[0, DMAX]`` with ``DMAX = min(2048, 8 * VDRIFT)``: the
   drift is inside the cell and within 16 crossings.
4. The fitted time ``t = (δ * VINV) >> 10`` in TDC counts after the
   reference time, with ``VINV`` from ``INVERSE_VELOCITY`` (reset 256,
   nominally 65536 / ``VDRIFT``).
5. The compare key. A 4-hit group uses the normalized residual
   ``key = (|Σ n_j y_j| * RSQ) >> 8``, which orders combinations as the
   chi-square does (chi-square is ``key²`` in position units squared). A
   3-hit group has zero chi-square and uses the distance to a crossing
   boundary, ``f = (t - PHASE) mod 32`` and ``key = min(f, 32 - f)``, with
   ``PHASE`` from ``FIT_PHASE``.

The unit keeps the first valid combination with the smallest key: a later
one replaces the best only with a strictly smaller key. The key is
registered before the compare, so the compare and update form a one-cycle
loop with nothing else in it.

7.3 Segment
-----------

A candidate with no valid combination gives no segment and is counted in
``CNT_FIT_REJECT``. Otherwise the best combination gives a superlayer
segment.

* Fitted crossing: ``X = (C_a - 38 + ((t - PHASE + 16) >> 5)) mod 3564``.
  The fitted time, less the programmable phase, is rounded to the nearest
  crossing, for 3-hit and 4-hit groups alike, so that two superlayers of one
  muon with fit errors of a few counts either side of a boundary get the same
  crossing.
* Hit positions relative to the anchor's wire: ``x_j = 2048 * dx_j + s_j *
  d_j``. With ``x_f`` and ``x_l`` the first and last present layers,
  ``z_f`` and ``z_l`` their layer numbers and ``span = z_l - z_f`` (2 or 3):
* Position: ``pos = clamp(2048 * X_a + ((x_f + x_l) >> 1), 0, 524287)``
  (19 bits, unsigned).
* Slope over three layers: ``slope = x_l - x_f`` for a span of 3, and
  ``(3 * (x_l - x_f)) >> 1`` for a span of 2 (signed, 15 bits).
* Hit count: 3 or 4.

The segment is offered to the store in cycle c + 16 + 16 for a 4-hit
candidate issued in cycle c, and c + 16 + 8 for a 3-hit one.

8 Segment Store
===============

8.1 Writing
-----------

The store holds four segments for each superlayer, 32 in all, each keyed by
its fitted crossing. A segment offered in a cycle of crossing C is accepted
when ``(C - X) mod 3564 < 80`` and a slot of its superlayer was free at the
start of the cycle. Otherwise it is dropped and counted in
``CNT_STORE_DROP``. Several segments can arrive in one cycle: they take free
slots, lowest first, in the order of their fit units. A slot freed in a cycle
can be taken from the next cycle on.

8.2 Readout
-----------

Crossing K is read out in phase 0 of crossing ``K + 80``, so D = 80, from
the slots that were filled before that cycle. For
every station the store takes the segments with key K in each superlayer,
at most two a superlayer (the lowest slots), and orders each pair by
position, lowest first. Every slot with key K is freed. A third or fourth
segment of one superlayer is dropped and counted in ``CNT_STORE_DROP``.

A realignment frees all 32 slots and drops the store's offers at the edge
that ends P + 2, P being the port cycle of the misplaced ``bx_sync``
(Section 3). A readout made in P or earlier still forms its station
segments, and the next readout, in phase 0 of crossing 1 of the new
alignment, finds the store empty.

The superlayer segments of a station are paired into its station segments
0 and 1 as follows.

* Two segments in one superlayer, a and b with a at the lower position, and
  one segment c in the other: c is taken with the nearer of a and b, with
  a on a tie, that is with a when ``2 * pos_c <= pos_a + pos_b``. The other
  one stands alone. Station segment 0 is then a with c and segment 1 is b,
  or segment 0 is a and segment 1 is b with c.
* Every other case: station segment j is formed from segment j of each
  superlayer.

Two superlayer segments taken together form one station segment only when
their position bins (``pos >> 14``) differ by one at most. Both superlayers
of a station see one straight line of a muon, so the segments of one muon
differ by the fit's error alone, well under a bin, and fall in one bin or
in adjacent ones. Segments whose bins differ by two or more lie at least
16385 apart and come from two muons. A pair that fails this test is split
as below, and a superlayer-1 segment dropped by the split is counted one
cycle after the station segments are formed.

* One segment in each superlayer: station segment 0 is the superlayer-0
  segment alone and segment 1 the superlayer-1 segment alone.
* Otherwise: the superlayer-0 segment of the pair stands alone in its
  station segment, and the superlayer-1 segment is dropped and counted in
  ``CNT_STORE_DROP``.

A station segment is formed from its superlayer segments as below.

* Two, paired: position ``(pos0 + pos1) >> 1``, slope
  ``(slope0 + slope1) >> 1``, quality ``hits0 + hits1``.
* One alone: its position and slope, quality its hit count.

Station segments 0 and 1 follow the order of the pairs above, so they are
in ascending position order unless a pair is split.

8.3 Latency budget
------------------

The readout crossing follows from the latest segment of crossing X, counted
in core cycles from the start of crossing X, as the table below shows.

=====================================================  ============
Step                                                   Cycle, at most
=====================================================  ============
Last hit's TDC time (drift under 16 crossings)         48
First hit of the group on the port, with 16 cycles
of link queueing and one of rounding                   66
Anchor slot, 22 crossings later                        132
Anchor processed after link register and drift stages  136
Fit issued (deadline 60 cycles)                        196
Last combination                                       212
Segment offered to the store                           228
Readout, phase 0 of crossing X + 80                    240
Station segments in the linker, crossing X + 81        243
Best track word, phase 0 of crossing X + 84            252
=====================================================  ============

9 Linker
========

9.1 Lanes
---------

The linker has four lanes, one for each source station s, and every lane
reports the track that it finds. Segment j of station t is written t.j
below. Station segment 0 of every station is presented to all lanes in
phase 0 of crossing K + 81 and segment 1 in phase 1. Lane s takes the
segments of its station in those phases and, for each segment s.j, reads
window table s in the same phase.

* Window address: ``{slope_bin[3:0], pos_bin[4:0]}`` with
  ``pos_bin = pos >> 14`` and ``slope_bin = clamp((slope >> 10) + 8, 0,
  15)``.
* Window word: for the three other stations in increasing order, a, b and c,
  bits [4:0] and [9:5] are the lowest and highest position bin of a, [14:10]
  and [19:15] those of b, [24:20] and [29:25] those of c. Bits [31:30] are
  ignored. A field whose lowest bin is above its highest matches nothing.
* Match: in each other station t, the first of its station segments (0, then
  1) that is present and whose position bin lies in the window of t. The
  index of that segment is the track's segment index for t.
* Track: lane s reports a track for s.j when at least one other station
  matched.
* Station mask: s and every matched station. The segment index of s is j.

The segment s.j is the track's reporting segment. A muon seen in several
stations is found by several lanes, and the momentum unit removes the
copies (Section 9.3).

9.2 Momentum
------------

The partner of lane s is the lowest matched station above s. Where no
station above s matched, it is the highest matched station below s. The
partner's segment is the one that matched in that station. The bend is the
slope of the outer station of the pair minus that of the inner one, so a
muon of one charge gives the same sign in every lane.

* Partner above s: ``bend = clamp((slope_partner - slope_s) >> 8, -32, 31)``.
* Partner below s: ``bend = clamp((slope_s - slope_partner) >> 8, -32, 31)``.

The class has one bit for each of the three other stations in increasing
order, bit 0 for the lowest, and a bit is 1 when its station matched. Every
track therefore has a class from 1 to 7. The interface specification lists
the stations of the class bits in each lane.

Momentum table s is read in phase 0 (segment 0) or 1 (segment 1) of the next
crossing at ``{class[2:0], bend[5:0]}``, with the bend in two's complement.
The momentum word holds pT in bits [8:0], the charge in bit 9 and the
quality in bits [13:10]. Bits [31:14] are ignored.

9.3 Removal of copies
---------------------

The momentum unit holds the tracks of one crossing in eight entries. Entry
2s + j holds the track of lane s and segment s.j, written Ts.j. A track
holds a segment t.k when its mask has station t and its segment index for t
is k. Two tracks of different lanes are related when one holds the
reporting segment of the other. They are related both ways when each holds
the other's, as copies of one muon are, and one way when only one does, as
a wrong pairing of two close muons in one station is. Two tracks of one lane
are never related.

A track's segment in station t is its reporting segment when its lane is
t, else the segment that matched in t, when its mask has t. Copies are
removed in entry order by the four rules below, so that the copy of the
lowest lane is kept and the pT sent does not depend on which copy measured
highest.

1. A track can remove others unless a track before it is related to it one
   way.
2. A track is removed when a track before it that can remove others is
   related to it, either way.
3. A track I is also removed when it is related both ways to a track R
   before it, and R is removed by rule 2 through a track K that rule 2 does
   not remove (K is before R, can remove others, is related to R and is not
   itself removed by rule 2), where either of the following holds. One such
   K is enough.

   a. R holds K's reporting segment, and no track other than K that holds
      K's reporting segment holds, in a station where R also holds a
      segment, a segment other than R's.
   b. K holds R's reporting segment, and that segment is the only segment
      of its station in the crossing (R is Tt.0 and station t has no
      segment 1).

4. A track I is also removed when it is related both ways to a track R
   before it that cannot remove others and that rules 2 and 3 do not
   remove.

Rules 1 and 2 look at every earlier track, whether it is removed or not.
Rules 3 and 4 look only at the removals of rules 2 and 3, without
recursion. A copy whose only relation is a two-way one to a track that
cannot remove others and that rule 3 removes is therefore kept. Rule 3
removes the copy I of a removed track R where the segments tie R to K as
one muon: in (a) R holds K's own segment and no other track that holds it
pairs it differently, and in (b) K holds the one segment of R's station.
Rule 4 removes the copies of a track that stays although it cannot remove
others.

A track that is related one way to an earlier one removes nothing by
rule 2. Unless rule 2 or 3 removes it, it still removes its own copies by
rule 4. A wrong pairing can still remove a second muon whose only track is
held by an earlier track that can remove others, because that input is the
same as one muon seen in every station (case 7). Rule 3 can also remove a
second muon where its tracks are the same as those of one muon. In the same
way, one muon whose tracks the windows link only one way, in a chain, can
leave twice, because that input is the same as two muons of which one lane
pairs wrongly (case 8).

The worked cases are given in the table below. Each track is listed with
the segments that it holds, its reporting segment first.

====  ===============================  ================================================  ==============
No.   Case                             Tracks and relations                              Kept
====  ===============================  ================================================  ==============
1     One muon in stations 0 to 3,     T0.0, T1.0, T2.0 and T3.0 each hold 0.0, 1.0,     T0.0
      found by every lane              2.0 and 3.0. All are related both ways, and
                                       T0.0 removes the others.
2     One muon in stations 2 and 3.    T3.0 (3.0, 2.0). Lane 2 finds no track.           T3.0
      Lane 2's window for 2.0 misses
      3.0.
3     Muons A (0.0, 1.0) and B (0.1,   T0.0 (0.0, 1.0), T0.1 (0.1, 1.0), T1.0 (1.0,      T0.0 (A) and
      1.1). Lane 0's window for 0.1    0.0), T1.1 (1.1, 0.1). T0.0 and T1.0 are related  T0.1 (B)
      matches only 1.0.                both ways. T0.1 is related one way to T1.0 and
                                       to T1.1, so neither of them can remove. T0.0
                                       removes T1.0 and T0.1 removes T1.1.
4     Muons A (0.0, 1.0, 2.1) and B    T0.0 (0.0, 1.0, 2.0), T1.0 (1.0, 0.0, 2.1),       T0.0 (A) and
      (2.0, 3.0). Lane 0's window      T2.0 (2.0, 3.0), T2.1 (2.1, 0.0, 1.0), T3.0       T3.0 (B)
      for 0.0 takes B's 2.0 in         (3.0, 2.0). T0.0 is related one way to T2.0 and
      station 2.                       to T2.1, so neither of them can remove. T0.0
                                       removes T1.0, T2.0 and T2.1. T3.0 is related
                                       both ways to T2.0 alone, which cannot remove.
                                       Rules 3 and 4 keep T3.0: T2.0 does not hold
                                       0.0, station 2 has a segment 1, and rule 2
                                       removes T2.0.
5     Muons A (0.0, 1.0) and B (0.1,   T0.0 (0.0, 1.0), T0.1 (0.1, 1.0), T1.0 (1.0,      T0.0 (A) and
      1.1, 2.0). Lane 0's windows for  0.0), T1.1 (1.1, 0.1, 2.0), T2.0 (2.0, 1.1). As   T0.1 (B)
      0.0 and 0.1 take only 1.0,       in case 3, T0.0 removes T1.0 and T0.1 removes
      lane 1's for 1.1 takes 0.1 and   T1.1. T2.0 is related both ways to T1.1 alone,
      2.0, lane 2's for 2.0 takes      and T1.1 holds 0.1, the reporting segment of
      only 1.1.                        T0.1, which no other track holds, so rule 3 (a)
                                       removes T2.0.
6     One muon (0.0, 1.0, 2.0).        T0.0 (0.0, 1.0), T1.0 (1.0, 2.0), T2.0 (2.0,      T0.0
      Lane 0's window takes only       1.0). T0.0 is related one way to T1.0 and
      station 1, lane 1's only         removes it. T2.0 is related both ways to T1.0
      station 2, lane 2's only         alone. T0.0 holds 1.0, the only segment of
      station 1.                       station 1, so rule 3 (b) removes T2.0.
7     One muon in stations 0 to 3, or  T0.0 (0.0, 1.0, 2.0), T1.0 (1.0, 0.0), T2.0       T0.0
      muons A (0.0, 1.0) and B (2.0,   (2.0, 3.0). T0.0 is related both ways to T1.0
      3.0). Lane 0's window for 0.0    and one way to T2.0, and removes both. One word
      takes 1.0 and 2.0, lane 1's      is right for one muon, and B is lost if there
      only 0.0, lane 2's only 3.0,     are two.
      lane 3's nothing.
8     One muon in stations 0 to 3, or  T0.0 (0.0, 1.0), T1.0 (1.0, 2.0), T2.0 (2.0,      T0.0 and T2.0
      muons A (0.0, 1.0) and B (2.0,   3.0), T3.0 (3.0, 2.0). T1.0 is related one way
      3.0). Lane 0's window takes      to T0.0 and to T2.0, so neither T1.0 nor T2.0
      only 1.0, lane 1's only 2.0,     can remove. T0.0 removes T1.0. No track that
      lane 2's only 3.0, lane 3's      can remove others is related to T2.0, so it
      only 2.0.                        stays. T3.0 is related both ways to T2.0, and
                                       rule 4 removes it. Two words are right for two
                                       muons, and one muon leaves twice.
====  ===============================  ================================================  ==============

In cases 3 and 5, B leaves as T0.1, so its mask and its momentum come from
the pairing of 0.1 with 1.0. Without rule 1, T2.0 would remove T3.0 in
case 4 and B would be lost. Rule 3 keeps T3.0 in case 4, where A's own 2.1
shows that station 2 holds a second muon, and removes T2.0 in case 6, where
every station has one segment. The condition of rule 3 (a) on the other
tracks that hold K's reporting segment keeps a second muon whose track holds
that segment through a wrong pairing. With muons A (0.0, 1.0) and B (1.1,
2.0), where lane 1's window for 1.1 also takes 0.0, T1.0 holds 0.0 and 1.0
where T1.1 holds 1.1, so rule 3 does not remove T2.0 and B leaves.

9.4 Track words
---------------

The best two of the kept tracks are sent, ranked by the highest quality,
then the highest pT, then the lowest lane, then segment 0 before 1. The
best leaves in phase 0 of crossing K + 84 and the second in phase 1, 12 and
13 cycles after the readout. A word is sent only when it is sampled in
phase 0 or 1. After a realignment, a word whose 12 or 13 cycles end in
phase 2 of the new alignment is dropped and is not counted in
``CNT_TRACKS``. A word's station field is the lane that found the track,
its mask holds the track's stations, and its position and slope are those
of the reporting segment. The word format is in the interface
specification.

The output crossing counter of the timebase reads ``(C - 83) mod 3564`` in
every cycle of crossing C. A track word carries the crossing number that
this counter holds in the cycle before the best word of its crossing is
presented, and the second word carries the same number. In normal
operation that is X for the words of crossing X. After a misplaced
``bx_sync``, a word of a readout before the pulse that still leaves is
therefore numbered by the new alignment, or by the old one when its best
word is presented in the cycle right after the pulse.

Relations, removal and rank are formed from pairwise terms in the one
registered stage of the rank, so the latency is that of release 1.0. The
best word leaves 8 cycles and the second 9 cycles after the station segment
of phase 1 in the linker, and the RTL asserts this.

10 Memories
===========

Each SRAM has one reader in the pipeline, at fixed phases. The roles are
listed in the table below.

==================  ===========================  ================  =============
SRAM                Address                      Pipeline reads    APB access
==================  ===========================  ================  =============
window s            slope bin, position bin      phases 0 and 1    phase 2
momentum s          class, bend                  phases 0 and 1    phase 2
==================  ===========================  ================  =============

An APB table access is carried out in phase 2 of the first crossing after
the core takes the request, so a pipeline read in the same crossing sees the
table as it was before the write. Every lane reads both of its tables in
the pipeline, lane 3 included, and the data of every read can reach a track
word. Every SRAM sits behind
``mtf_sram_512x32``, which ties the BIST inputs to 0, ``A_DLY`` to 1 and the
bit mask to all ones, and holds the macro disabled while ``scan_en`` is 1.
Read data is captured in a register next to the macro's pins with no logic
in between. The slow-corner clock-to-output of about 6.4 ns leaves under
1 ns of the 8.316 ns period for wire and skew.

The core reset changes only just after a ``clk_core`` edge (Section 11.2),
so the asynchronous clear of every core register is timed by recovery and
removal checks. The clear itself and the logic behind a cleared register
can still take longer than a cycle over the whole die, so the registers
that decide a table write do not take it. Every flop that drives an SRAM
pin, the enable of the SRAM's clock gate, and the register file's access
sequence (state, step, address, direction and data) are reset
synchronously from the synchronized core reset. A write enable of an SRAM
pin register is then reached by no path through a register that the core
reset clears, and ``scripts/reset_paths.tcl`` checks this on the routed
database. Whatever cycle ``rst_core_n`` falls in, each SRAM pin register
therefore holds its old value or takes the whole of the access under way,
and a table write is made on its own word or not at all.

11 Clocks, Resets and Modes
===========================

11.1 Clocks
-----------

The clocks are listed in the table below.

============  ==============================  ================
Clock         Functional (``func``)           Scan (``shift``)
============  ==============================  ================
``clk_core``  120.24 MHz, 8.316 ns            25 MHz
``clk_apb``   50 MHz, asynchronous            25 MHz
============  ==============================  ================

11.2 Resets
-----------

The core reset is asserted and released through a two-stage synchronizer
in ``clk_core``, so the core sees it change only just after a ``clk_core``
edge. The APB reset is asserted asynchronously and released through a
two-stage synchronizer in ``clk_apb``. The minimum length of each reset is
200 ns, which covers both synchronizers and the withdrawal of an APB
request. The effect of each reset alone is given in the table below.

================  ============================================================
Reset             Effect
================  ============================================================
``rst_core_n``    Clears the core: registers, counters, buffers, queues,
                  alignment. Hit words are discarded and ``trk_valid`` is 0.
                  An APB access to any register or table completes with
                  ``apb_slverr``. Table contents are kept.
``rst_apb_n``     Clears the APB interface. ``apb_ready`` is 0 while it is
                  active. The core keeps running with its configuration.
================  ============================================================

The core is cleared from the second ``clk_core`` edge after
``rst_core_n`` falls, or from the third when the fall lies within about
0.5 ns before an edge. Until then it runs on, so ``trk_valid`` sampled at
the first three ``clk_core`` edges after the fall can still be 1, and from
the fourth on it is 0. Hit words sampled after the fall are discarded with
all that the core derives from them.

The APB side sees the core in reset (Section 11.3) from the second
``clk_apb`` edge after the core's reset takes effect, or from the third
when that lies close to a ``clk_apb`` edge. The bounds below were measured
in RTL simulation at the nominal clocks, over a sweep of the fall of
``rst_core_n`` in 0.1 ns steps over 16,000 points, with zero delay and with
the first stages of the synchronizers resolving 0.5 ns late.

An APB access in progress when ``rst_core_n`` falls completes by the fifth
``clk_apb`` edge after the fall, with ``apb_slverr``, or normally when the
core answered it before its reset took effect. An access that waits for the
acknowledge of the previous access to fall completes with ``apb_slverr`` by
the seventh ``clk_apb`` edge after the fall. An access that begins later
while ``rst_core_n`` is low completes with ``apb_slverr`` after one wait
state, or by these bounds if they are later. An access that the core had
already answered when ``rst_core_n`` fell can complete normally. It was
carried out in full. An access that the core answers in the ``clk_core``
edges before its reset takes effect can also complete normally, and it was
carried out in full.

Hit words and ``bx_sync`` sampled at the first two ``clk_core`` edges after
``rst_core_n`` rises are discarded, those at the third may be, and those
from the fourth on are taken. The interface specification, Section 6,
gives the ``clk_apb`` cycles after which an access completes normally.

11.3 Register access across the clocks
--------------------------------------

An access crosses the clocks by a level (four-phase) request. The APB side
holds address, data and direction in registers without reset that change
only when an access is launched, and raises the request. The core side
copies them when it first sees the request, carries out the access, and
raises the acknowledge with the read data and error. The APB side completes
the access, lowers the request, and launches no new access until it has seen
the acknowledge fall.

While the APB side sees the core in reset, an access completes with
``apb_slverr`` and any request standing is withdrawn. The APB side's view of
the core reset is a two-stage synchronizer in ``clk_apb`` of the core reset
as the core sees it, after its synchronizer and the test-mode multiplexer.
Neither reset clears the view, so an access in the first cycle after an APB
reset sees the core running, and the view changes only at ``clk_apb``
edges. At the completing edge every APB register therefore takes the core's
answer in full or the error answer in full. The core's answer (read data
and error) is held without reset and changes only when an answer is loaded,
so it crosses with the acknowledge as one word. An access is thus done in
full or not at all, whichever reset falls in whichever cycle of it. An
access that ends with ``apb_slverr`` because of a core reset may have been
carried out in full, and software repeats it.

11.4 Modes
----------

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 40 ns, and every clock gate is open
through its test enable. While ``test_mode`` is 1, each domain's reset is
taken from its port through a multiplexer after the synchronizer, so scan
data in the synchronizer flops cannot reset the chains.

The scan ports are timed against the clock of their chain. Their budgets
are 10 ns for input and output delay in ``shift``, a quarter of the 40 ns
shift period, and 2 ns in ``func``, where they carry no data. The other
ports keep their ``func`` budgets in ``shift``.

12 Clock Gating and Power
=========================

Flops are gated at two levels. Leaf gates (``sg13g2_slgcp_1``) come from the
register enables at synthesis. A unit gate near the root stops each hit
buffer, builder, fit unit and linker lane while it has no work. A unit
gate's enable comes straight from a flop and is computed one cycle ahead,
because the gate's clock arrives a full insertion delay before the enable's
own register clock. A lane's unit gate also opens for every APB access to
its SRAMs, so the capture register is clocked. With no hits every unit gate
is closed. While the core reset is held every unit gate stands open, so the
flops behind it are clocked and take their reset, and the gates close in the
first cycle after release. Lane 3's gate works as the other lanes' gates
do. From release 1.1 it also clocks lane 3's match, bend and momentum
registers, where in release 1.0 it clocked only the registers of its two
SRAMs.

A leaf gate drives at most 32 sinks. Synthesis gives one gate to each
enable, so the flow clones every larger leaf gate after global placement,
one copy for each group of up to 32 nearby sinks, and the tree is built
below the copies. The 20 unit gates are never cloned. Each stands just
inside the core beside its clock port, and a root buffer of their own
feeds them apart from the rest of the tree, so that the whole branch of a
unit, its trunk included, stops when its gate closes. Their wires to the
units carry an ``sg13g2_buf_8`` every 300 um. Every clock net is built and repaired to a transition of 0.8 ns
at the slow corner, so that the frozen tree already meets the slew limit of
the ECO revision.

Once the tree is built, two steps follow before timing repair. A clock net
whose registers span more than 450 um, or lie more than 450 um from its
driver, has its registers grouped into parts of at most 200 um and eight
registers. Each part more than 200 um from the driver gets its own
``sg13g2_buf_4`` (``flow/clock_leaves.tcl``), so that no register hangs at
the end of a long leaf wire. The near parts get one too where the net
would otherwise keep more than 1,000 um of wire, summed over its loads'
distances from the driver, because on run 16 every clock pin over 150 ps
sat on such a net. Then the port registers, those that a port reaches
through buffers alone or that drive a port so, the scan inputs and outputs
included, are brought within
0.35 ns of the mean arrival of all registers of their clock where delay can
do it: each one earlier than that gets ``sg13g2_buf_4`` stages on its clock
pin, and the clock gate above a group that arrives later is hung on an
earlier net of its own clock path, skipping tree buffers
(``flow/port_balance.tcl``).

The slowest paths come next (``flow/setup_skew.tcl``). A launch register
of a path with less than 0.30 ns of setup slack that arrives more than
0.15 ns after the mean has its clock gate, or else its leaf buffer, hung
on an earlier net in the same way, so long as every register below that
node keeps the shift plus 0.10 ns of setup slack on its data inputs and
none comes more than 0.30 ns before the mean. Then a capture register of
such a path whose hold and onward paths allow it takes one
``sg13g2_buf_4`` stage more on its clock pin, in up to three rounds. The tree builder balances
gated branches against the free tree only coarsely, and the store's
readout, about 30 gates from a slot register to the source select, cannot
be shortened by repair.

After the scan order below, a buffer that drives registers alone and whose
wires to them sum to more than 1,000 um is moved to the centre of its
registers, because on run 30 the two clock pins over 150 ps hung on a leaf
whose buffer the tree builder had left 240 um from them.

13 Scan
=======

There are eight chains, seven in ``clk_core`` and one in ``clk_apb``,
balanced within each domain, with ``scan_in[i]`` and ``scan_out[i]``. Chain 7
is the APB chain. No chain ends on a synchronizer's first stage. The RTL
ties ``scan_out`` low and the flow stitches the chains after global
placement, each through a vertical stripe of its domain's flops in rows
20 um high. Once the clock tree is built, each window of 32 consecutive
flops of a chain is taken again one clock net at a time, the nets in order
of falling mean arrival (``flow/scan_reorder.tcl``). A scan input clocked
later than its predecessor needs hold buffers, and in this order a chain
steps to a later clock only from one window to the next. No cell moves,
and the first and last flop of each chain stay.

14 Floorplan
============

The outline is a rectangle of 1.5:1, wider than tall. The SRAMs stand in two
rows along the long edges with their pins facing the logic between them:
window SRAMs 0 to 3 in the north row in orientation R0 and momentum SRAMs 0
to 3 in the south row mirrored (MX), each row in station order from west to
east. Macros keep at least 60 um between them, with placement blockages over
the channels, and a 20 um halo. The south row leaves a gap of at least 150 um
in its middle for the south pins.

Hit links enter on the west edge, station 0 northmost, tracks leave on the
east edge, and clocks, APB, ``bx_sync`` and scan are on the south edge.
Signals use Metal2 to Metal5. The power grid uses Metal1 rails, Metal5
straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that
carry the block's supply pins. TopMetal2 is left to the chip.

The outline gives 52% utilization on the routed base. It is derived from
the cell area after scan replacement and ties (the floorplan stage, before
any repair), and from the growth that placement repair, the clock tree, hold
and setup repair and global-route repair added in run 05, as the table below
shows. Run 05 grew the cells from 2.283 to 2.908 mm2 by global route
(27.4%), of which 0.339 mm2 were a tree of ``sg13g2_buf_16``. The tree is
now built of ``sg13g2_buf_8`` at most, about half that area, which leaves a
growth of 20.2%.

=============================================  ==========
Item                                           mm2
=============================================  ==========
Cells after scan and ties (run 06)              2.181
Growth to global route, 20.2%                  0.441
SRAMs, 8 x 416.64 x 191.34 um                  0.638
Total                                          3.260
Core at 52%                                    6.27
=============================================  ==========

The core of 3058.56 by 2041.20 um (6.24 mm2, 6372 sites by 540 rows, 1.5:1)
is within 0.5% of that figure and is kept. The die of 3078.72 by 2063.88 um
(6,354,109 um2) leaves a margin of 21 sites and 3 rows for the pins. The
outline is fixed at RTL freeze.

Release 1.1 keeps this outline. Its added logic takes about 0.8 point of
the core, which is recovered in the tie cells. The kit has no flop without
a reset pin, so every register without a reset has ``RESET_B`` tied high,
and the floorplan gives each tied input a cell of its own (15,294 cells
and 111,000 um2 on run 22). After global placement one tie serves up to
eight neighbouring loads, the cells' fanout limit, except on macro pins,
whose ties the SRAM's pin limits keep single. Run 23's routed base reads
51.71% of the core.

15 RTL Freeze
=============

The RTL is frozen at commit ``dd56c89``, whose units met setup at global
route in run 06. The outline and the pin order are fixed with it. After
freeze, an RTL change needs a reason from a report, a review or a failing
test, and the reason is recorded in the commit that makes it.

The changes made after freeze are listed in the table below.

=========  =======  ======================================  ======================================
Commit     Release  Change                                  Reason
=========  =======  ======================================  ======================================
8c5dad0    1.1      Every linker lane reports the track     The review of release 1.0 found that
                    that it finds, lane 3 included, with    window SRAM 3 and momentum SRAM 3 did
                    the partner, class and bend of          no work for the trigger. A track was
                    Section 9.2. The momentum unit holds    reported only by its innermost lane,
                    eight tracks and removes copies by      so lane 3's window data was dropped
                    their reporting segments (Section       and momentum SRAM 3 was never read by
                    9.3). Latency is unchanged.             the pipeline. The requirements give
                                                            one window SRAM to each source station
                                                            and four momentum SRAMs addressed by
                                                            the bend, and every cell must serve
                                                            the function.
958d2d1    1.1      ``ID`` reads 0x4D544602.                The momentum tables of release 1.1
                                                            have another layout, and software must
                                                            tell the releases apart.
db46f01    1.1      The momentum unit's relation terms on   Icarus did not elaborate two variable
                    one vector. Proved equal to 8c5dad0's.  indices into a packed array, and the
                                                            four-state reset simulation failed.
ca61ffa    1.1      Each track is compared with the tracks  Two tracks of one lane never hold each
                    of earlier lanes only.                  other's reporting segment, so the
                                                            same-lane terms had no function.
82e148d    1.1      The builder queue holds every field of  Run 23's rtl check failed on 16
                    a candidate but the station number,     dispatch queue registers: the queue
                    which the head takes from the           registers of the station number held
                    builder's parameter. Function           a constant without a reset, synthesis
                    unchanged.                              replaced them by constants, and the
                                                            check found no partner for them.
a49e0e2    1.2      The core reset is asserted and          A core reset falling inside the setup
                    released through the two-stage          window of an edge cleared the
                    synchronizer, and the APB side          registers that feed the SRAM pin
                    synchronizes the core reset as data     registers between edges, and switched
                    (Sections 10 and 11).                   the inputs of the APB answer
                                                            registers, so a table write could
                                                            land on another word and a read could
                                                            complete with a mixed answer (reset
                                                            race simulation).
b75a2e4    1.2      Track words sampled in phase 2 are      After a misplaced ``bx_sync`` a word
                    dropped. Removal rules 3 and 4          could leave in phase 2, and one muon
                    (Section 9.3), with each station's      could leave twice or crowd out
                    segment 1 presence from the linker.     another (replay cases).
a9c73b7    1.2      A realignment flushes the pipeline      Words of the old alignment left long
                    up to the store (Section 3). A lone     after a misplaced ``bx_sync``, a
                    superlayer segment joins the nearer     forward jump blocked the store for an
                    of two (Section 8.2).                   orbit, and a station segment could
                                                            average two muons (replay cases).
47dc407    1.2      The register file's access sequence     On run 27's routed base the core
                    takes a synchronous reset (Section      reset reached the SRAM write enables
                    10).                                    through cleared registers 1.59 ns
                                                            after the next edge (own check
                                                            ``reset_paths``).
=========  =======  ======================================  ======================================

Releases 1.1 and 1.2 keep the outline, the pins, the macros, the clock
structure and the constraints of release 1.0, because the chip's floorplan
holds the block's abstract.

16 Implementation Margins
=========================

The flow estimates wire parasitics with layer and wire RC fitted to the
kit's extraction by ``scripts/layer_rc_fit.py`` (``flow/parasitics.tcl``).
Run 06's fit covered capacitance only: the platform's Metal5 value is half
of the extracted one, and long nets route mostly on Metal4 and Metal5, so
the flow had repaired them at about half their load. Run 14's fit, from
its routed base and extraction, adds resistance. Extraction gives 0.43 to
0.44 ohm a micron on every routing layer and 20 ohm a via; the platform's
values read long nets and clock trunks slow and short nets fast. On run
14's global routes the platform's resistance read the worst hold slack
at +0.002 ns (slow corner) and the worst store path at +0.277 ns, where
sign-off read -0.261 and -0.159 ns; the fitted resistance read -0.197 and
+0.075 ns. Like sign-off, the slow corner takes 12% more capacitance and
the fast corner 12% less.

=======  ==============  ==============  ===============  ===============
Layer    Platform fF/um  Fitted fF/um    Platform ohm/um  Fitted ohm/um
                         (run 14)                         (run 14)
=======  ==============  ==============  ===============  ===============
Metal2   0.169           0.142           2.535            0.432
Metal3   0.183           0.166           1.543            0.441
Metal4   0.166           0.164           0.631            0.435
Metal5   0.086           0.190           0.684            0.440
Via      -               -               2 a via          20.1 a via
=======  ==============  ==============  ===============  ===============

The placement estimate has no layers or vias. Its wire RC is the total
extracted resistance and capacitance over the total routed length:
1.488 ohm and 0.175 fF a micron for signal nets, 1.457 ohm and 0.161 fF
for clock nets (the platform's: 2.073 and 0.173, 2.486 and 0.145). Against
run 14's extracted clock arrivals, the estimate after the tree spread its
error over 0.123 ns (standard deviation) with the platform's values and
over 0.077 ns with the fitted ones.

Timing repair after the tree keeps 0.20 ns of setup and 0.10 ns of hold
in hand, and repair at global route 0.20 ns of setup and 0.15 ns of hold
(0.08 ns on run 16 left one fast-corner endpoint at -0.0055 ns, and 0.10
ns on run 34 left nine scan inputs at -0.031 ns).
On run 08 the flow read +0.072 ns and +0.080 ns at global route where
sign-off read -0.178 ns (one store path) and -0.030 ns (registers on a
wide clock leaf). The setup margin at global route covers the 0.23 ns
that the fitted estimate still left between its reading of run 14's store
path and sign-off's.

Setup repair can string buffers one behind another on a single net and
then fail on the path it made (run 23: 40 ``rebuffer`` cells, 4.4 ns, on a
store path after the tree, and -0.54 ns). Chains of more than three are
removed after each repair. The store's readout path is launched behind a
gated branch that the tree builder delays to match the free tree, 0.47 ns
after its capture on run 23, and sign-off read -0.102 ns on one endpoint.
After the tree, a capture register within 0.30 ns of failing takes one
``sg13g2_buf_4`` stage more on its clock, about 0.11 ns, where its data
input keeps 0.25 ns of hold and its onward paths 0.55 ns of setup. Port
registers and SRAM pin registers keep their clock.

Design repair works with a slew margin of 30% and a load margin of 20%, so
that data nets are held under 0.84 ns where the limit is 1.2 ns. At global
route a second design repair follows the antenna repair with a slew
margin of 40% (0.72 ns), because run 34's one slew miss (1.30 ns) was a
net of 407 um whose extracted load was 2.6 times the estimate for that
length. The timer counts antenna diodes as loads against the fanout
limit of 8 (sign-off's electrical check counts them as capacitance only),
so this repair also buffers the nets that diodes put over it (run 34: 23
drivers in sign-off's timing reports), and the timing repair and the
antenna repair run again after it. The stage ends with rounds of design
repair at the 40% margin, legalization and antenna repair, until no net
is over the fanout limit and the worst slew in the estimate is within 70%
of its limit, since the antenna rounds and their incremental routes can
lengthen a net after the last repair (run 38: one scan enable net at 1.78
ns in the estimate and 1.60 ns at sign-off). A wire of
length L on the platform's average signal RC (2.07 ohm and 0.173 fF per
um) adds about 1.1 r c L^2 of transition, 0.3 ns at 800 um, so longer nets
are buffered; with the fitted 1.49 ohm a micron the same bound gives about
0.2 ns.

A repair stage on the routed database exists but is off
(``ROUTED_REPAIR = 1`` turns it on): it extracts the routed design with
the kit's rules, reads it at each corner with sign-off's scaling, repairs
design rules, setup (margin 0.10 ns) and hold (margin 0.08 ns), legalizes
only the cells it touched and routes the whole design again, since
rerouting only the changed nets failed on run 07. The margins cover the
move between the session's figures and sign-off's after the reroute,
which was 0.05 ns of hold on run 11. The ECO revision uses the same
procedures, and buffers at its driver every net that design repair leaves
over the slew limit.

Nets that repair makes or changes have no extracted parasitics of their
own in the session. With no estimate source set, the resizer saw new nets
with their pins' load alone (run 11: one such net read 1.09 ns of
transition once routed), and kept the extracted wire of a changed net's
old pins (run 15: 110 fF for two loads where 29 fF were routed, and a
hold miss of 0.002 ns). Once the extraction is read, the placement
estimate is therefore the source for every net that repair makes or
changes, each net whose pins differ from the record is estimated again,
and each new net gets, for the maximum only, a wire load from its
half-perimeter that brings it to the 90th percentile of run 11's
extracted new nets (0.26 fF/um with the slow corner's 12%, of which the
estimate gives 0.175). Design repair runs again until it makes no new
net, and the loads are taken off before the constraints are written. The
ECO's design repair keeps 35% of the 0.8 ns limit in hand (0.52 ns),
because its reroute also moves the nets it leaves: with these estimates
the largest transition after the reroute stood 0.19 to 0.24 ns above the
repair's target of 0.48 ns on runs 20 and 25, so 0.52 ns leaves 0.28 ns
for the reroute. A margin of 40% inserted 5,222 buffers on run 38's base
and took the ECO revision to 53.06% of the core. The ECO's design repair adds
``sg13g2_buf_2`` alone. On run 19's base, the same repair with every
buffer size added 65,962 um2 of cells and the ECO ended at 53.22% of the
core, while with ``sg13g2_buf_2`` alone it added 49,094 um2, and run 20
ended at 52.95% with no pin over 0.67 ns.

Decoupling cells are placed before detailed routing. The target is a tenth
of one cycle's supply charge within 60 mV: 57 mA at the typical corner over
8.316 ns is 0.47 nC, which gives 0.79 nF. The cells' capacitance is taken
from their gate area at 13 fF/um2, 37 fF for ``sg13g2_decap_8`` and 18 fF
for ``sg13g2_decap_4``.

The registers that drive or capture an SRAM pin are placed beside the pins
after global placement, found through the nets. Repair sees 0.26 ns of
extra hold uncertainty on the SRAM clock pins, because the placement
estimate read up to 0.29 ns more hold slack on the address pins than
extraction did in run 06. The committed SDC, which sign-off reads, keeps
0.04 ns.

17 ECO Revision
===============

The base revision goes to the prototype run and the ECO revision to
production. The ECO allows for end-of-life threshold shift with more hold
margin and a lower transition limit. It is a scripted stage on the base's
routed database, so the RTL, the base's constraints and its flow stay as
they are and rebuild the base.

17.1 Constraints
----------------

The ECO's constraints for ``func`` and ``shift`` are the base's with the two
changes listed in the table below.

================================  ===========================  ==========
Constraint                        Base                         ECO
================================  ===========================  ==========
Hold uncertainty, both clocks     0.04 ns                      0.06 ns
Maximum transition                1.2 ns (0.8 ns on clocks)    0.8 ns
================================  ===========================  ==========

Setup slack must stay non-negative in every mode and corner, hold must be
met at the slow, typical and fast corners, and every net must meet 0.8 ns
at the slow corner. Idle standard-cell power must stay within 15% of the
workload's, and hold buffers below 8% of cell area. The outline and the die
are the base's.

17.2 Allowed Changes
--------------------

Function, clock tree, macros and pins are frozen, and no flop is added.
Cells can be resized, buffers can be added up to 4% of the base's
instances, and at most 3% of the base's cells can move. Both budgets count
every instance of the base other than filler and decap cells, which the ECO
removes and places again. A cell that is removed counts as moved, and so
does a resized cell that the legalizer has to move. The table below gives
the counts of the closing base of release 1.1 (run 25) and of the closing
base of release 1.2 (run 40).

===========================================  ===========  ===========
Item                                         Run 25 base  Run 40 base
===========================================  ===========  ===========
Logic cells                                  144,694      149,194
Antenna diodes                               508          639
SRAMs                                        8            8
Instances counted                            145,210      149,841
Filler and decap cells, not counted          747,198      740,010
Added cells, at most 4%                      5,808        5,993
Moved or removed cells, at most 3%           4,356        4,495
===========================================  ===========  ===========

Run 25's ECO added 4,818 cells (5,022 with the antenna diodes that the
ECO's routing placed) and moved 1,055 (sign-off's ``goals``, and ``make
eco-check``).

The ECO's sign-off configuration bounds ``cells_added`` and ``cells_moved``
by the last two figures of the present base, run 40's, and these are
derived again whenever the base is rebuilt.

17.3 Procedure
--------------

One round of the ECO reads the base's routed database with its extracted
parasitics (sign-off's for each corner where they are newer than the
base, else an extraction of its own with the kit's rules, as in ``make
signoff``, where both sign-offs run side by side), takes out the plain
fillers and
repairs slew, setup (margin 0.15 ns) and hold (margin 0.08 ns) with the
ECO's constraints, with the wire loads on new nets of section 16. The
clock tree's
nets and buffers are marked dont_touch and every sequential cell is kept
out of use, so the tree and its sinks keep their cells. Only new and
resized cells are legalized, with every other cell locked until the
reroute has ended (on run 11 antenna repair moved five clock gates after
the lock was lifted earlier). Every signal
wire is then destroyed and the design is routed again, globally and in
detail, because rerouting only the changed nets failed on run 07 (the
detailed router rejected its own kept wires at the SRAM pins); the clock
tree keeps its cells and connections, and only its wires are drawn again.
The round ends with antenna repair, fill and the GDS.

The ECO netlist is proved equivalent to the RTL and to the base's final
netlist.
