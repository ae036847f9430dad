==========================================
mtf_core Interface
==========================================

1 Ports
=======

The ports are grouped by edge, following the data flow from west to east.
Every port is synchronous to the clock given, except the resets. ``N`` is
the station, 0 to 3.

=====================  =====  ===  ===========  ===========================================
Port                   Width  Dir  Clock        Function
=====================  =====  ===  ===========  ===========================================
``hitN_data``          32     in   clk_core     hit word of station N (west, station 0
                                                northmost)
``hitN_valid``         1      in   clk_core     hit word present
``trk_data``           64     out  clk_core     track word (east)
``trk_valid``          1      out  clk_core     track word present
``clk_core``           1      in   --           core clock, 120.24 MHz (south)
``clk_apb``            1      in   --           APB clock, 50 MHz, asynchronous
``rst_core_n``         1      in   async        core reset, active low
``rst_apb_n``          1      in   async        APB reset, active low
``bx_sync``            1      in   clk_core     one-cycle pulse, phase 0 of crossing 0
``apb_addr``           16     in   clk_apb      byte address
``apb_sel``            1      in   clk_apb      select
``apb_enable``         1      in   clk_apb      access phase
``apb_write``          1      in   clk_apb      1 for a write
``apb_wdata``          32     in   clk_apb      write data
``apb_rdata``          32     out  clk_apb      read data, valid with ``apb_ready``
``apb_ready``          1      out  clk_apb      transfer done
``apb_slverr``         1      out  clk_apb      transfer failed, valid with ``apb_ready``
``scan_en``            1      in   --           scan shift enable
``test_mode``          1      in   --           test mode, reset bypass
``scan_in``            8      in   clk_core,    chain inputs, chain 7 in clk_apb
                                   clk_apb
``scan_out``           8      out  clk_core,    chain outputs, chain 7 in clk_apb
                                   clk_apb
=====================  =====  ===  ===========  ===========================================

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored.

2 Hit Word
==========

A hit word is sampled in every ``clk_core`` cycle in which ``hitN_valid`` is
1. Its fields are listed in the table below.

=======  ==========  ==============================================
Bits     Field       Meaning
=======  ==========  ==============================================
31:27    reserved    must be 0
26       superlayer  superlayer in the station, 0 or 1
25:24    layer       layer in the superlayer, 0 to 3
23:17    cell        cell, 0 to 95
16:0     tdc         hit time in 1/32 of a crossing within the orbit,
                     0 to 114047
=======  ==========  ==============================================

A word with reserved bits set, a cell above 95 or a time of 114048 or more
is malformed. It is dropped and counted in ``CNT_MALFORMED``. A word whose
time lies more than 22 crossings before its arrival crossing, or after it,
is dropped and counted in ``CNT_WINDOW``. Hit words are discarded, and not
counted, while ``CONTROL.ENABLE`` is 0, while the timebase is not aligned
and while the core is in reset. Those sampled up to a misplaced
``bx_sync`` are discarded after these two checks (Section 6).

The link must deliver each hit within 16 core cycles of its TDC time. A hit
delivered later than that can miss its group.

3 Track Word
============

3.1 Fields
----------

A track word is sent in a cycle in which ``trk_valid`` is 1. Its fields are
listed in the table below.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
63:52    crossing      bunch crossing of the track, 0 to 3563
51:50    station       the lane that found the track, 0 to 3
49:46    mask          stations in the track, bit N for station N, with
                       the bit of the station field always set
45:37    pt            transverse momentum code from the lane's momentum
                       table
36       charge        charge from the lane's momentum table
35:32    quality       quality from the lane's momentum table
31:13    position      position of the lane's own station segment
12:0     slope         slope of the lane's own station segment, signed,
                       clamped to -4096 to 4095
=======  ============  ===================================================

The station field need not be the lowest station of the mask. A higher
lane's track is sent when the lanes below found no track of that muon, or
when their tracks were removed (Section 3.2).

The best track of crossing X leaves in phase 0 of crossing X + 84 and the
second in phase 1 of the same crossing. A crossing with one track left
after the removal of copies (Section 3.2) sends only the first word, and a
crossing with none sends nothing. ``trk_valid`` is 0 in phase 2 and while
the timebase is not aligned. After a misplaced ``bx_sync``, a word
that falls due in phase 2 of the new alignment is not sent and is not
counted in ``CNT_TRACKS`` (specification, Section 9.4).

The output crossing counter of the timebase reads ``(C - 83) mod 3564`` in
every cycle of crossing C. A track word carries in its crossing field the
number that this counter holds in the cycle before the best word of its
crossing is presented, and the second word carries the same number. In
normal operation that is X for the words of crossing X. After a misplaced
``bx_sync``, a word of a readout before the pulse that still leaves is
therefore numbered by the new alignment, or by the old one when its best
word is presented in the cycle right after the pulse.

3.2 Selection of the two words
------------------------------

Station segment j of station t is written t.j. Every lane s can find one
track for each of its station segments s.0 and s.1, so a crossing has up to
eight tracks. The track of segment s.j is
entry 2s + j, and s.j is its reporting segment. The words sent are decided
in the steps below, and the outcome is fixed for every input.

1. Relation. A track holds segment t.k when bit t of its mask is set and its
   segment of station t has index k. For a station other than the lane's
   own, that is the segment that matched (specification, Section 9.1). Two
   tracks of different lanes are related both ways when each holds the
   reporting segment of the other, and one way when only one does. Tracks
   of one lane are never related.
2. Removal of copies, in entry order, by rules 1 to 4 below.

   1. A track can remove others unless an earlier entry is related to it one
      way.
   2. A track is removed when an earlier entry that can remove others is
      related to it, either way.
   3. A track I is also removed when it is related both ways to an earlier
      entry R, and R is removed by rule 2 through an entry K that rule 2
      does not remove (K is before R, can remove others, is related to R
      and is not itself removed by rule 2), where either of the following
      holds. One such K is enough.

      a. R holds the reporting segment of K, and no entry other than K
         that holds the reporting segment of K holds, in a station where R
         also holds a segment, a segment other than R's.
      b. K holds the reporting segment of R, and that segment is the only
         segment of its station in the crossing (R is the track of t.0 and
         station t has no segment 1).

   4. A track I is also removed when it is related both ways to an earlier
      entry R that cannot remove others and that rules 2 and 3 do not
      remove.

   Rules 1 and 2 look at every earlier entry, whether it is removed or not.
   Rules 3 and 4 look only at the removals of rules 2 and 3, without
   recursion.

3. Rank. Of the tracks that are left, the first word carries the one with
   the highest quality, then the highest pT, then the lowest entry (the
   lowest lane, then segment 0 before 1). The second word carries the next
   in that order.

The removed tracks are not counted. The specification, Section 9.3, works
through cases of one muon and of two muons in one crossing.

4 Registers
===========

4.1 Access
----------

All registers and tables are 32 bits wide and lie in the ``clk_core``
domain. An access crosses the clocks (Section 5) and takes about 12 APB
cycles. Addresses are byte addresses and must be word-aligned. An access to
an address not listed, or with ``apb_addr[1:0]`` not zero, completes with
``apb_slverr`` and has no effect. Undefined bits read 0 and ignore writes.

4.2 Register map
----------------

The registers are listed in the table below.

=======  ====================  ======  ==========  =============================================
Offset   Name                  Access  Reset       Function
=======  ====================  ======  ==========  =============================================
0x000    ``ID``                RO      0x4D544602  block identifier; writes complete without
                                                   ``apb_slverr`` and change nothing
0x004    ``CONTROL``           RW      0           bit 0 ``ENABLE``: hit words are taken
0x008    ``STATUS``            RO/W1C  0           bit 0 ``ALIGNED`` (RO), bit 1
                                                   ``SYNC_MISPLACED``, bit 2 ``SYNC_MISSING``
                                                   (sticky, write 1 to clear)
0x00C    ``DRIFT_VELOCITY``    RW      256         bits 9:0 ``VDRIFT``, Q4.6 position units a
                                                   TDC count
0x010    ``INVERSE_VELOCITY``  RW      256         bits 11:0 ``VINV``, TDC counts a position
                                                   unit times 1024
0x014    ``FIT_PHASE``         RW      0           bits 4:0 ``PHASE``, crossing boundary in TDC
                                                   counts
0x020    ``CNT_MALFORMED``     WC      0           malformed hit words
0x024    ``CNT_WINDOW``        WC      0           hit words outside the time window
0x028    ``CNT_BUFFER_FULL``   WC      0           hits dropped at a full hit buffer
0x02C    ``CNT_QUEUE_FULL``    WC      0           candidates dropped at a full builder queue
0x030    ``CNT_DEADLINE``      WC      0           candidates that missed the fit deadline
0x034    ``CNT_FIT_REJECT``    WC      0           candidates with no valid combination
0x038    ``CNT_STORE_DROP``    WC      0           segments dropped by the segment store
0x03C    ``CNT_TRACKS``        WC      0           track words sent
0x040    ``CNT_FITS``          WC      0           candidates issued to fit units
=======  ====================  ======  ==========  =============================================

Counters (WC) are 16 bits in bits 15:0 and stop at 65535. A write of any
value clears the counter. Reads do not clear a counter. An event in the same
cycle as the clearing write is lost. Configuration written while hits flow
takes effect for words that reach the changed step after the write, so
software changes it only while ``CONTROL.ENABLE`` is 0 and the pipeline is
empty (84 crossings).

4.3 Tables
----------

The eight tables are mapped as listed in the table below. Word w of a table
lies at its base plus 4w, for w from 0 to 511.

===============  ==========================================  ===========
Base             Table                                       Reset
===============  ==========================================  ===========
0x8000 + 0x800s  window table of station s, s = 0 to 3       undefined
0xA000 + 0x800s  momentum table of station s, s = 0 to 3     undefined
===============  ==========================================  ===========

Table contents are undefined at power-up and are kept through a core reset,
so a reload is needed only after power-up and after scan test. Scan test
leaves every flop in any state, and when ``scan_en`` falls with the clocks
running before the resets are asserted, the table pins can write a word.
Software loads every word that the pipeline can read before it sets
``CONTROL.ENABLE``. That is every word of the window tables and words 64 to
511 of the momentum tables. The word formats are those of the
specification, Sections 9.1 and 9.2. A table word reads back all 32 bits as
written.

4.4 Momentum table address
--------------------------

Lane s reads momentum table s at word ``64 * class + (bend mod 64)``, that
is ``{class[2:0], bend[5:0]}`` with the bend in two's complement. Each class
bit stands for one of the three other stations, in increasing order, and is
1 when that station matched. The partner is the lowest matched station
above the lane or, where none above matched, the highest matched station
below it. The class bits and the order in which the partner is chosen are
listed for each lane in the table below.

====  ===========  ===========  ===========  =========================
Lane  Class bit 0  Class bit 1  Class bit 2  Partner, first matched of
====  ===========  ===========  ===========  =========================
0     station 1    station 2    station 3    1, 2, 3
1     station 0    station 2    station 3    2, 3, 0
2     station 0    station 1    station 3    3, 1, 0
3     station 0    station 1    station 2    2, 1, 0
====  ===========  ===========  ===========  =========================

The bend is ``clamp((outer - inner) >> 8, -32, 31)``, where outer and inner
are the slopes of the outer and inner station of the pair, taken from the
lane's own station segment and the segment that matched in the partner
station, and the shift rounds towards minus infinity. With the partner
above the lane it is the partner's slope minus the lane's, and with the
partner below it is the lane's minus the partner's. A muon of one charge
therefore gives the same sign in every lane. Class 0 is never read, because
a track has at least one matched station.

5 Timing of an Access
=====================

An access follows APB3. ``apb_ready`` is 0 in the access phase until the
core has answered. The APB side then lowers its request and waits for the
acknowledge to fall before it launches the next access, during which
``apb_ready`` stays 0 in the access phase of the next transfer.

A table access is carried out in phase 2 of the crossing after the core
takes the request. A register write takes effect in the cycle after the core
takes the request.

6 Outcomes Where Requests Meet
==============================

The outcome wherever two requests meet on one address or resource is given
in the table below.

============================================  ================================================
Case                                          Outcome
============================================  ================================================
APB table write and pipeline read of the      The pipeline reads in phases 0 and 1, the APB in
same word in one crossing                     phase 2, so the pipeline sees the old word. It
                                              sees the new word from the next crossing on.
APB table read and pipeline read of one       Both complete. The APB read returns the word as
SRAM                                          it is in phase 2.
Counter event and clearing write in one       The counter reads 0 after the write and the
cycle                                         event is lost.
``SYNC_MISPLACED`` or ``SYNC_MISSING`` event  The bit stays set.
in the cycle of the write that clears its
bit
``rst_core_n`` in any cycle of an access      The access completes by the fifth ``clk_apb``
                                              edge after the fall of ``rst_core_n``, or by the
                                              seventh when it waits for the acknowledge of the
                                              previous access to fall (measured at the nominal
                                              clocks, specification, Section 11.2). It
                                              completes with ``apb_slverr`` and may have been
                                              carried out in full, never in part. Software
                                              repeats it after the reset. An access that the
                                              core had already answered when ``rst_core_n``
                                              fell can complete normally. It was carried out
                                              in full. An access that the core answers in the
                                              ``clk_core`` edges before its reset takes
                                              effect, at the second or third after the fall,
                                              can also complete normally, and it was carried
                                              out in full.
``rst_apb_n`` in any cycle of an access       The access is lost on the APB side. If the core
                                              had taken the request it is carried out in full,
                                              otherwise not at all.
Access in the first cycle after               Completes with ``apb_slverr`` until the APB side
``rst_core_n`` ends                           has seen the core leave reset, within three
                                              ``clk_apb`` cycles of the rise of
                                              ``rst_core_n``. Later accesses complete normally.
Access in the first cycle after               ``apb_ready`` stays 0 until the APB reset
``rst_apb_n`` ends                            synchronizer has released, two APB cycles, then
                                              the access completes normally.
Hit word during ``rst_core_n``, before the    Discarded, not counted.
first ``bx_sync`` or with ``ENABLE`` 0
Hit buffer full                               The new hit is dropped, ``CNT_BUFFER_FULL``.
Builder queue full                            The new candidate is dropped, ``CNT_QUEUE_FULL``.
Candidate past its deadline                   Dropped at the head of the dispatch queue,
                                              ``CNT_DEADLINE``.
Segment store full or segment late            Dropped, ``CNT_STORE_DROP``.
More than two segments of one superlayer      The two in the lowest slots are used, the rest
and crossing at readout                       are dropped, ``CNT_STORE_DROP``.
Superlayer segments of a station whose        Not combined. The superlayer-1 segment becomes
position bins differ by two or more           station segment 1 where each superlayer has one
                                              segment, and is otherwise dropped,
                                              ``CNT_STORE_DROP``.
One muon found by several lanes               The copies are removed by the rules of Section
                                              3.2, in lane order, so that the track of the
                                              lowest lane that found the muon is kept. A
                                              track of the muon that no rule removes also
                                              leaves, for example one of two tracks that
                                              share only a segment that is the reporting
                                              segment of neither, or a track that the
                                              windows link to the others one way, in a chain
                                              (specification, Section 9.3, case 8).
More than two tracks left in a crossing       The best two are sent, the rest are not counted.
Two tracks of equal quality and pT            The lower lane, then segment 0, is sent first.
Two hits of a station in one cycle            Impossible: one link carries one word a cycle.
``bx_sync`` misplaced                         The counters realign and ``SYNC_MISPLACED`` is
                                              set. With P the port cycle of the pulse, every
                                              hit word sampled up to and including P and all
                                              work made of it up to the segment store, all 32
                                              store slots included, is dropped at the edge
                                              that ends P + 2. Hit words from P + 1 on are
                                              processed exactly as if the pipeline had been
                                              empty at the pulse, and the station rotation of
                                              the dispatch keeps its place. ``CNT_MALFORMED``
                                              and ``CNT_WINDOW`` still count the words sampled
                                              up to P. In P + 1 and P + 2, hits dropped at a
                                              full buffer, candidates dropped at a full queue
                                              or at the deadline, fit rejects, fits issued and
                                              store drops of the segments offered are not
                                              counted. Nothing that is dropped is counted as a
                                              drop. A readout made in P or earlier still
                                              completes, and its words leave only in phases 0
                                              and 1, numbered as Section 3.1 gives. Track
                                              words of the next 84 crossings may be lost or
                                              misnumbered.
``bx_sync`` missing                           The counters keep running and ``SYNC_MISSING``
                                              is set.
Malformed hit word                            Dropped, ``CNT_MALFORMED``.
============================================  ================================================

7 Resets
========

Each reset must be held for at least 200 ns. The effect of each reset alone
is given in the specification, Section 11.2. Both resets may be asserted
and released in any order and in any cycle.
