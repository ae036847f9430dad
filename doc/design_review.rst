==========================================
mtf_core Design Review
==========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The fix is in the specification, and the last column names the testbench
run, model case or flow run that covers it. Testbench runs are named by
their plusargs and model cases by their folder under ``tests/cases``.

The findings of the first review are listed in the table below.

====  =========================================  ========  ===========================================  ===========================================
No.   Failing case                               Severity  Fix                                          Covered by
====  =========================================  ========  ===========================================  ===========================================
R1    Two muons in one crossing give station     high      Window and momentum SRAMs read in phases 0   case ``two_muons`` (every station pair)
      segments A0, B0, A1, B1; one lookup a                and 1, APB in phase 2, two station segments
      crossing links only one, one track leaves            a lane per crossing
R2    Hits L1, L3, L2, L4 stored at c, c+1,      high      Partners of a candidate are marked used and  case ``one_candidate``, ``FIGURE
      c+6, c+7 give a 4-hit candidate and a                form no group                                candidate_cycles`` of the workload run
      3-hit candidate from L3, 6.0 cycles a
      candidate
R3    Hits stored in crossings 1002 and 1010     high      Builder rebases each partner to the          case ``drift_spans``
      are referred to different crossings, 264             anchor's reference time, fit converts with
      counts become 8                                      a programmable inverse velocity
R4    A 3-hit group has zero chi-square for six  medium    Combinations with drift outside the cell     case ``three_hit`` (every left/right
      combinations, a wrong one shifts the time            rejected, the fitted time nearest the        pattern)
      by about 10 crossings                                programmed crossing boundary kept
R5    Second track word 10 cycles after the      medium    Best word 8 cycles and second 9 cycles       exact-cycle comparison of every track word
      segment, over the limit of 9                         after the station segment of phase 1         in every replayed case; SVA in
                                                                                                        ``mtf_momentum``, run by the bench
R6    Three hits of a station with equal         high      Hits ordered by port cycle, one anchor a     case ``one_candidate`` (hits in
      arrival crossing give no candidate or                cycle in its own phase, partners are later   consecutive cycles of one crossing)
      three                                                hits
R7    A reset of one domain in mid-transfer      high      Level request, APB-side held registers       runs ``+test=reset_sweep_apb``,
      writes word 0 or replays an access                   without reset, copy at first sight,          ``+test=reset_sweep_core``, ``+test=reset_traffic``
      answered with an error                               withdrawal after ``apb_slverr``, resets of
                                                           at least 200 ns
R8    Scan data in the reset synchronizers       high      Reset taken from the port through a          scan shift simulation through every chain
      resets the chains in ``shift``                       multiplexer after the synchronizer while     (0011 pattern)
                                                           ``test_mode`` is 1
R9    A leaf gate with 48 flops drives 1.0 ns,   high      Base tree built and repaired to 0.8 ns on    clock-net transition in the base run
      which the frozen ECO tree cannot fix                 every clock net; gates with more than 32     record, gate split count in the flow log
                                                           sinks cloned by placement (at most 32 a
                                                           leaf gate)
R10   Counters run 1000 crossings off after a    medium    Aligned flag cleared by reset, no hits or    run ``+test=core_reset_orbit`` (mid-orbit
      core reset in mid-orbit                              tracks until the first ``bx_sync``           no output until the next pulse)
R11   A hit stored in phase 2 reaches its        high      Anchor delay counts the link register and    case ``drift_spans`` (maximum drift
      anchor before a partner with 15.9                    drift stages, partner window covers every    difference in every arrival phase)
      crossings more drift arrives                         phase
R12   An outline at exactly 52% leaves no room   medium    Outline set so that the routed base reads    utilization script on both revisions
      for the ECO's 4% of added instances                  52%, ECO keeps the outline                   (52.09% and 52.95% on run 21)
R13   The sizing rule could only add fit units   medium    Not accepted as stated: 3 to 6 units are     first synthesis count in ``runs/``
                                                           allowed, ``FIT_UNITS`` set within 4 to 6
                                                           nearest 31,000 cells, nothing padded
R14   The APB group has 85 pins, not 86          low       Pin count corrected, south edge 108 pins     floorplan rule check (pin sides and
                                                                                                        counts)
====  =========================================  ========  ===========================================  ===========================================

2 Second Review
===============

A second reading of the plan gave the cases below. Each was settled in the
specification before the RTL was written, so the design never carried the
fault. The cases are listed in the table below.

====  =========================================  ========  ===========================================  ===========================================
No.   Failing case                               Severity  Fix                                          Covered by
====  =========================================  ========  ===========================================  ===========================================
S1    One muon gives eight candidates at once;   high      Deadline derived from a burst of 16          case ``single_muon_all_stations``, case
      with a deadline of the anchor's crossing             candidates: 60 cycles from the anchor slot,  ``two_muons``
      plus 24, three are dropped and no track              builder queues of 4, readout D = 80
      leaves
S2    Fitted times of X + 1/32 and X - 1/32 in   high      Fitted time less the programmable phase is   case ``boundary_phase``
      the two superlayers of one muon are                  rounded to the nearest crossing for every
      stored under X and X - 1 and never pair              group before storage
S3    Eight simultaneous hits at drift 0 and     high      Partner window of 65 port cycles covers 48   case ``link_queue``
      eight at maximum drift queue on the                  cycles of drift, one of rounding and 16 of
      link; the anchor is processed before the             link queueing, anchor 22 crossings after
      last four arrive                                     its port cycle
S4    ``rst_core_n`` falls just before the       high      Core reset asserted and released through a   run ``+test=reset_sweep_core`` (reset in
      macro's clock edge during a table write;             two-stage synchronizer; every flop that      cycle of a table access, no other word
      address and write enable clear at                    drives an SRAM pin, the enable of the        changed), reset race simulation
      different times and another word is                  SRAM's clock gate and the register file's    ``scripts/reset_race.sh`` (``make
      overwritten                                          access sequence reset synchronously          reset-race``), ``scripts/reset_paths.tcl``
                                                                                                        on the routed database
S5    A noise hit adjacent to the oldest hit     medium    Hits are marked used only when their group   case ``noise_partner``
      forms a 2-layer group, marks it used, and            has three layers or more
      the muon's 3-hit group is lost
====  =========================================  ========  ===========================================  ===========================================

3 Review of Release 1.1
=======================

The change of release 1.1, in which every linker lane reports the track
that it finds and the momentum unit removes the copies, was reviewed in the
same way. Each finding was shown with a failing case, and the fix is in the
specification. Segment j of station t is written t.j, and the track that
lane s finds for segment s.j is written Ts.j, as in the specification,
Section 9.3. The findings are listed in the table below.

====  =========================================  ========  ===========================================  ===========================================
No.   Failing case                               Severity  Fix                                          Covered by
====  =========================================  ========  ===========================================  ===========================================
R15   Muons A (0.0, 1.0) and B (0.1, 1.1), lane  high      Tracks related one way or both ways by       cases ``pairing_chains`` (both chains, both
      0's window for 0.1 matching only 1.0.                their reporting segments, copies removed in  muons in the track words) and
      Removal by any shared reporting segment              lane order by the rules of the               ``lane1_wrong_pairing``, the model's
      lets T1.0 remove T0.1 and T0.1 remove                specification, Section 9.3; a track related  self-checks
      T1.1, so only A leaves. In the same way              one way to an earlier track removes only
      B in stations 2 and 3 is lost when lane              its own copies
      0 of a three-station muon A takes B's
      station 2 segment
R16   The first latency estimate (readout at     medium    The specification's budget holds, and        latency assertions of release 1.0 kept
      D = 48, words in X + 51) stood beside the            release 1.1 keeps the linker's 8 cycles to   unchanged: SVA in ``mtf_momentum``
      specification's (D = 80, X + 84), so a               the best word and 9 to the second            (run by the bench) and the exact-cycle
      testbench could expect crossing 1051 or                                                           comparison of every track word
      1084 for crossing 1000
R17   Lane 1 with stations 0 and 3 matched: the  medium    Partner is the lowest matched station        case ``partner_below``, the class and
      nearest station gives partner 0, the                 above the lane, else the highest below,      partner table of the interface
      lowest above gives 3, and a table loaded             with class bits and bend sign listed for     specification (Section 4.4)
      for one pair is read for the other                   every lane
R18   A four-station muon with 8, 9 and 12 GeV   medium    Copies removed in lane order, so lane 0's    case ``lane_pt``
      from lanes 0, 1 and 2 leaves at 12 GeV               track is kept as in release 1.0, the best
      if copies are removed by rank                        two then ranked as before
R19   About 2,000 added cells take the routed    medium    Not accepted as a new outline, because the   utilization script: run 25's base 51.67%
      base from 52.1% to about 52.9%, and the              chip's floorplan holds the block's           and its ECO 52.56% (release 1.0: 52.09%
      ECO's 0.9 points take it to about 53.7%              abstract. Area is recovered where the base   and 52.95%)
                                                           wasted it: the floorplan gave every tied
                                                           input a tie cell of its own (15,294 cells,
                                                           1.8% of the core), and one tie now serves
                                                           up to eight neighbouring loads. The ECO's
                                                           slew repair is unchanged
====  =========================================  ========  ===========================================  ===========================================

4 Faults of Release 1.1
=======================

Release 1.1 carried the faults below, which release 1.2 mends. F1 to F4
and F7 were seen in simulation at the ports. F5 and F6 are races of the
core reset that a zero-delay simulation cannot show, and the simulation
that covers them delays the asynchronous clear on part of the registers
concerned. Each fix is in the specification, and segments and tracks are
written as in Section 3. The faults are listed in the table below.

====  =========================================  ========  ===========================================  ===========================================
No.   Failing case                               Severity  Fix                                          Covered by
====  =========================================  ========  ===========================================  ===========================================
F1    Muons of crossings 100 to 102 wait in the  high      A realignment flushes the pipeline up to     cases ``realign_backward``,
      segment store when a misplaced                       the segment store and frees every slot two   ``realign_forward``, ``realign_traffic``,
      ``bx_sync`` realigns the counters at                 cycles after the pulse, without counting     ``realign_phase``
      crossing 160; a word of old crossing 100             what it drops; hits after the pulse are
      leaves about 185 crossings later. After a            processed exactly as if the pipeline had
      forward jump the old keys hold every slot            been empty
      of a superlayer for almost an orbit
F2    One muon in crossing K and a misplaced     medium    A word is sent only when it is sampled in    cases ``realign_phase``,
      ``bx_sync`` 1, 4, 7 or 10 cycles after               phase 0 or 1; a word due in phase 2 is       ``realign_traffic``
      its readout; its best word leaves in                 dropped and not counted in ``CNT_TRACKS``
      phase 2 of the new alignment
F3    Station 0 holds muons A (bin 4) and B      high      Where one superlayer has two segments and    case ``station_pairing``
      (bin 14) in superlayer 0 and B alone in              the other one, the lone segment is paired
      superlayer 1; station segment 0 is the               with the nearer of the two, and the other
      mean of A's and B's segments, at bin 9,              stands alone
      and A leaves with that position
F4    Worked case 3 with B also in station 2;    high      Rules 3 and 4 of the specification, Section  cases ``copies_lane_chain``,
      T2.0 is related both ways to the removed             9.3: a copy of a track that rule 2 removes   ``copies_one_muon``, ``copies_chain_kept``,
      T1.1 alone and stays, so B leaves twice              goes too where the segments tie that track   the model's self-checks
      and A not at all. One muon in stations 0             to its remover as one muon (cases 5 and 6),
      to 2 whose windows take one station each             and a copy of a track that cannot remove
      leaves twice                                         others and stays goes (case 8); worked
                                                           cases 1 to 4 keep their tracks
F5    ``rst_core_n`` falls just before the       high      Core reset asserted and released through     reset race simulation
      ``clk_core`` edge that ends step 0 of a              the two-stage synchronizer, and the          ``scripts/reset_race.sh``, run by
      table write; the registers that feed the             register file's access sequence reset        ``make reset-race``;
      SRAM pin registers clear inside its setup            synchronously, so no SRAM write enable is    ``scripts/reset_paths.tcl`` on the routed
      window, and the write can land on another            reached through a register that the core     database (run 27, before the access
      word                                                 reset clears                                 sequence's synchronous reset: 1.59 ns
                                                                                                        late at a write enable)
F6    ``rst_core_n`` falls just before the       high      The APB side's view of the core reset is a   reset race simulation
      ``clk_apb`` edge that completes an                   two-stage ``clk_apb`` synchronizer of the    ``scripts/reset_race.sh``, run by
      answered read; the APB side's view of the            reset that the core sees, cleared by         ``make reset-race``
      core reset switches inside its setup                 neither reset
      window, and the read can complete without
      error and with data that never existed
F7    Station 0 holds muon A alone in            high      Superlayer segments are taken together only  cases ``pairing_split_single``,
      superlayer 0 and muon B alone in                     when their position bins differ by one at    ``pairing_split_double``,
      superlayer 1, 13 bins apart; station                 most; a failing pair is split into           ``pairing_split_lone``, the model's
      segment 0 is their mean, at bin 11, and              station segments 0 and 1 when each           self-checks
      one word leaves with that position. Two              superlayer has one segment, and otherwise
      segments in each superlayer, or a lone               its superlayer-1 segment is dropped and
      segment of a third muon, average two                 counted in ``CNT_STORE_DROP``
      muons as well
====  =========================================  ========  ===========================================  ===========================================
