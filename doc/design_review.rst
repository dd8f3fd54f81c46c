##########################
Crowfoot-RSP Design Review
##########################

1. Findings
===========

Each fault below was found by working concrete cases through the plan or, for
row P-1, by the first placement of the top, and each is settled in the
specification or the flow. Rows DR-1 to DR-12 come from the first review of
the plan and rows R2-1 to R2-6 from a second, as listed below.

=====  ========  ============================================  ========================================  ========================================
ID     Severity  Failing case                                  Fix in the specification                  Test or run, figure
=====  ========  ============================================  ========================================  ========================================
DR-1   high      Random 64-byte-aligned 256-byte reads that    8-word return buffer for each slice in    test=workload and test=aligned64,
                 share a slice with the previous response      the hub.                                  egress_payload_pct 86.13% and 85.95% at
                 wait on a 4-word return buffer and lose 1 to                                            NUM_TAGS 48 (top-level testbench).
                 3 beats (about 84%).
DR-2   high      With every tag allocated, headers already     The port reserves a tag for each header   test=latency, read_to_cmd_cycles 8 over
                 accepted at the west-end port find no tag     it accepts and lowers fab_req_ready when  NUM_TAGS + 8 back-to-back reads,
                 and are lost or wait about 400 cycles.        none is left. Tag hold is 442 cycles, so  including reads behind same-channel
                                                               at least 47 tags.                         writes. Passes.
DR-3   high      The kit's fakeram_256x128 model ORs each      Project models of both macros with a      test=basic, payloads with zero bits and
                 write into the old word, so completion,       plain write, used in every testbench and  tag reuse against the reference model.
                 staging and replay data are corrupted at the  in signoff.                               Passes.
                 first reuse.
DR-4   high      A write aborted after its payload is staged   The abort clears the tag's expected       test=errors, NUM_TAGS + 1 writes with
                 still expects its pieces. It gets no          pieces, and the tag completes at once     bad ECRC, then a read. Passes.
                 response, and after NUM_TAGS such writes      with its error status.
                 ingress stops.
DR-5   high      A 64-cycle core reset ends before the media   The channel controllers are reset with    test=resets, minimum-length core reset
                 data of earlier reads returns, and the stale  rst_core_n, read beats are dropped in     with every tag waiting on media. Passes.
                 beats land on a reused tag.                   reset, and the minimum length is 512
                                                               cycles.
DR-6   high      One slice's replay ring is full and           A picked tag is read out only with ring   test=replay, replay with one slice's
                 acknowledges stop. A picked tag fills the     room in every slice it covers. Room       ring full, no watchdog time-out. Passes.
                 return buffer that the replay needs, and the  follows from 64 held responses x 4 words
                 block deadlocks.                              = 256.
DR-7   medium    300 error responses with acknowledges         At most 64 held, the pick stalls at 64,   test=replay, 300 unmatched-key reads, a
                 withheld. The 257th reuses a held sequence    acknowledges outside the window are       stale acknowledge, a replay and in-order
                 number, and a stale acknowledge moves the     ignored. Headers are rebuilt from a       acknowledges. Passes.
                 oldest pointer past the newest.               33-bit record in the hub.
DR-8   high      A ring reset alone after a key write clears   The crossing is held in reset on both     test=ring and test=resets, ring reset
                 the ring-side toggle. The core sees a change  sides while either reset is active. Held  after a key write and at each core cycle
                 and writes zeros into entry 0.                data has no reset, and the key table      of a handshake, then requests to all 16
                                                               survives a ring reset.                    entries. Pass.
DR-9   high      A 102 um side edge holds one upright 84 um    Staging and replay at the side edges,     Slice trial placement and global route:
                 macro, so only two of the four macros can     completion and context facing a logic     0 overflow. The busiest layer is M3 at
                 stand against the side edges.                 channel of at least 10 um, room for hold  57% in front of the replay memory, and
                                                               buffers.                                  M4, where the macro pins sit, stays
                                                                                                         under 17%. Routed slice (run S7): M3
                                                                                                         at 46.2% in front of the completion
                                                                                                         memory, M4 under 15%, 0 overflow and
                                                                                                         0 routing violations.
DR-10  high      A 64 um spine gives about 1,645 usable        90 um spine, 130.3 x 103.1 um slices,     Top global route after the clock tree
                 tracks against about 1,500 signals at the     617.8 x 308.9 um die, about 2,300 usable  (run T11): the busiest cut, west of the
                 cut beside the hub.                           tracks on M4 and M6 at a cut (80 um       hub at x = 264 um, holds 2,910 nets on
                                                               until run T10).                           3,815 usable tracks of M2, M4 and M6
                                                                                                         (76%; M4 81.7%, M6 79.1%), and no
                                                                                                         overflow remains. At 80 um (run T10) the
                                                                                                         same cut held 89%, M4 100.1%, with 231
                                                                                                         overflows.
DR-11  medium    The top's planned structures need about       The first synthesis counts every unit.    First synthesis of both levels, cells
                 28,000 cells at 64 tags against 17,000        NUM_TAGS is 48, the smallest count that   per unit (Section 11 of the
                 planned.                                      meets the throughput goal.                specification). The top is over its
                                                                                                         planned size, and this is open.
DR-12  medium    With 1.45 W/mm2 of macros in each slice, a    0.5% in the slice and 2.5% at the top.    Slice fed under the top's M7 straps (run
                 top fed at points drops more than 2.0%, a     Top supply on M8 and M9, fed at           S7): 0.47%, after M5 straps every 1.08
                 slice about 0.2%.                             pad-sized areas.                          um over the macros (2.1% before). Top at
                                                                                                         its bump feed points (run T12): 2.16% on
                                                                                                         VDD and 1.90% on VSS, 2.63% and 2.37%
                                                                                                         with the slice's drop.
R2-1   high      A corrupted opcode or length moves the end    fab_req_last marks packet ends. A length  Fixed in the specification and the RTL.
                 of a packet. Good requests behind it are      that disagrees with it is status 1, with  test=errors, corrupted opcode and length
                 lost, or payload is decoded as requests.      one response.                             with good requests behind. Passes.
R2-2   high      A write with a bad key and a bad ECRC         One combined verdict at the ECRC word.    Fixed in the specification and the RTL.
                 completes at its header and again at its      The write's tag stays pending until       test=errors, both errors in one write
                 ECRC word, so it gets two responses and its   then.                                     with gaps in the packet. Passes.
                 tag is freed twice.
R2-3   high      After a core reset the link layer continues   rst_core_n also resets the link layer's   Fixed in the specification and the RTL.
                 a packet and expects sequence 100 while the   packet, sequence and acknowledge state.   test=resets, core reset in mid-packet
                 block restarts at 0. Responses are rejected   Both sides restart at a packet boundary   and with responses held. Passes.
                 and the pick stalls.                          and sequence 0.
R2-4   high      Media beats interleaved as A0 B0 A1 B1 are    The two beats of a word arrive in         Fixed in the specification and the RTL.
                 paired into words that mix two tags, under a  consecutive cycles, and tags change only  test=basic and test=workload, media
                 good ECRC.                                    at word boundaries.                       model interleaving tags at word
                                                                                                         boundaries. Pass.
R2-5   high      A replay request meets a response already     New readouts stop, read-out responses     Fixed in the specification and the RTL.
                 read out into the return buffers. The replay  are sent, then every held response is     test=replay, replay requested while
                 either waits behind it forever or sends it    re-sent, those included, and readouts     responses wait in the return buffers.
                 twice.                                        resume.                                   Passes.
R2-6   high      Back-to-back 64-byte writes to one channel    fab_req_ready is low while any slice has  Fixed in the specification and the RTL.
                 fill its input buffer. Accepted beats stall,  fewer than 2 write-data credits.          test=latency, same-channel writes
                 and a read to an idle channel reaches media                                             followed by a read to an idle channel,
                 at about cycle 12.                                                                      read_to_cmd_cycles 8. Passes.
P-1    high      The first top placement missed setup by 1.76  The ECRC generator became one parallel    Top placement of 01:44 (run record
                 ns. The ECRC check and generator formed       XOR matrix per lane, and the egress pick  top_trial_place): worst setup slack
                 chains of about 70 XOR gates, and the         and lane selects were registered as one-  -15.4 ps against the bar of -52 ps.
                 egress selects added 15 to 30 levels.         hot vectors.
M-1    medium    Counted only once sent, the held limit is     The limit counts from readout issue.      test=replay: 64 sent and unacknowledged
                 passed by responses already read out, and a                                             with 24 requests waiting, checked each
                 replay ring overflows (protocol model).                                                 cycle. Passes.
M-2    medium    With nothing held, a window test on the       With nothing held every acknowledge is    test=replay: acknowledges 255, 0 and 128
                 pointers alone treats the empty window as     ignored.                                  with nothing held, then a replay re-sends
                 the whole space (protocol model).                                                       all 3 held reads. Passes.
M-3    medium    An acknowledge more than 191 behind the       The link layer never acknowledges more    test=replay: three acknowledges exactly
                 newest aliases into the window after the      than 191 behind the newest it received.   191 behind with 64 held release nothing.
                 8-bit count wraps (protocol model).                                                     Passes.
M-4    high      Without a pick bypass every tag is read out   The pick leaves out the tag taken that    test=errors: one response for a bad-key
                 twice; with a wrong one a younger tag         cycle and keeps a stalled pick oldest.    write, then 48 reads outstanding, and
                 overtakes a stalled older one (model).                                                  older read first in 8 trials. Passes.
M-5    high      An acknowledge between the replay reads of    A response whose turn has come is         test=replay: acknowledge 0 to 10 cycles
                 one response leaves egress waiting for words  re-sent whole.                            after a replay request, re-sent whole or
                 that never come (protocol model).                                                       not at all, no hang. Passes.
=====  ========  ============================================  ========================================  ========================================

Under the sign-off tool the bench ran all ten runs at ``NUM_TAGS`` 64, and
every one passed. The rows that name a test refer to that run, except for the
throughput figures of DR-1, which come from the top-level testbench at
``NUM_TAGS`` 48. Rows marked not run yet have no result.

2. Cases that Held
==================

The read path held for a read of an idle channel. It loads the media
command register at edge 7, which the testbench sees at edge 8, and a read
behind writes to its own channel measures the same 9 cycles (Crowfoot-RSP
Specification, Section 10.5). The one-cycle pick, the completion memory's size and bandwidth and packing in
address order held as well. The 596 x 298 um die, derived again from the
resized slice, the SRAM clock-to-output with derate, one cycle for about 310
um of spine wire, the pin windows and the insertion split held as estimates
until the layouts are measured.

3. Closure Findings
===================

The sign-off runs S7 and T11 left the misses below, grouped by class. Each row
gives the failing case, the fix at its cause and the run that shows the
result, which for the top is run T15 (T13's routed database after the repair
stage) on the S9 slice views, and T13 or T12 where named. Rows still open
are listed in ``signoff/pending``.

=====  ============================================  ========================================  ============================================
ID     Failing case                                  Fix                                       Run, figure, state
=====  ============================================  ========================================  ============================================
C-1    gatesim, equiv and rtl fail on the top's      The chain reordering after the tree cuts  T13: gatesim, equiv, rtl, power and IR
       final netlist (T11): 20 registers differ,     only the part of a chain's way to         pass. T12 still failed rtl (10,193
       bits 53 and 119 of return data; power and IR  scan_out that serves the port alone.      registers): the reset stage registers were
       cannot run on it.                             Synthesis keeps the reset stage           merged and the arrays renamed. Fixed.
                                                     registers apart, maps the register
                                                     arrays before memory_share, and keeps
                                                     cur_header[7].
C-2    330 pins over 320 ps of slew at SS, up to     Repair of slew and load after the tree    T15: electrical passes at every corner
       530 ps on the return data into gen_return[7]  with repeaters on nets over 160 um, and   (T13: 2 pins at SS, 1 at TT and FF; T12:
                                                                                               86, 75, 207). Fixed.
       (T11).                                        at global route on the routes' own
                                                     lengths with 40% slew margin (T12's
                                                     routed slew reached 1.5 times the
                                                     estimate).
C-3    Skew across both levels 155.4 ps at SS        Leaves of at most 16 flops within 25 um,  T15 flat: skew 87.9 ps at SS, 74.4 at TT,
       against 100 ps; the top's flops spread 436    late leaves lifted, slice ends matched    72.4 at FF, insertion 574.3 ps (T13: 106.5,
       to 591 ps; clock pin slew 73.2 ps at TT on 7  in 26 ps steps. After detailed route      90.5, 85.1). Clock pin slew passes (T15
       fabric port flops (T11).                      the earliest branches (the return buffer  sign-off clocks, 16 of 16). Fixed.
                                                     and replay clock gates) are delayed on
                                                     the extracted arrivals within an 85 ps
                                                     window, the slice clock pins matched, a
                                                     far reset register gets a buffer of its
                                                     own, and a leaf over 66 ps of clock pin
                                                     slew at SS is split.
C-4    Setup -19.5 ps at SS on 53 hub endpoints      The worst path launched from a late hub   T15: setup +12.8 ps at SS (sign-off; worst
       (T11).                                        leaf (611 ps) and was captured at 477     u_tracker/pick_select[29]). Repair in the
                                                     ps: about 130 ps of clock skew, the rest  trim round read +10.7 ps and routed -27.7
                                                     22 cells. Fixed with C-3, setup repair    ps; 15 SLVT swaps on the packer to return
                                                     after the route, and SLVT swaps on the    buffer select paths closed it (T13 -33.0
                                                     repair's own extraction.                  ps, T14 -42.0 ps). Fixed.
C-5    Hold -8.5 ps at FF on mc0_wdata_ready into    The media ready inputs run from the die   T23 with S16: top setup +12.2 ps at SS, hold
       slice 0; flat setup -27.5 ps at SS into       pin through one input buffer to the       +3.7 ps at FF (sign-off; worst
       slice 7 (T11).                                slice pin, so the window lives in the     mc7_rdata[11]), five hold buffers at the
                                                     slice: its closing and first window       top. Fixed; hold narrow.
                                                     rounds take setup behind the pins by
                                                     SLVT swaps, its second window round
                                                     brings the short branches to 62 ps
                                                     (mc_cmd_ready) and 75 ps
                                                     (mc_wdata_ready) of hold with delay
                                                     buffers, and the top's hold stage
                                                     buffers an input still under 5 ps of
                                                     hold.
C-6    Flat hold -8.7 ps at FF from slice 6's        Views read the SPEF again after the SDC   T15 with S9: slice to top hold +2.7 ps at
       replay_write_data into the top, which the     (the 5 fF load was counted twice, 6.2     FF flat. Flat setup -7.0 ps at SS on
       top passes on the slice views (T11).          ps) and take 16 ps of clock slew; the     mc6_cmd_ready where the views read +29.4
                                                     slice leaves 10 ps of hold on sp_ret_*;   ps: the views' check arcs lacked the
                                                     the top repairs hold with a 10 ps         derates (a view written with and without
                                                     margin. Derated views: the input checks   them was the same file). T16 on the
                                                     carry the slice's own derates (+29.5 ps   derated views: +1.7 ps setup, +0.9 ps
                                                     on mc_cmd_ready setup at SS); the top's   hold; flat -5.3 ps, of which 4.3 ps is
                                                     closing stages and sign-off read them.    flat timing's mean over both levels.
                                                     The slice's closing round takes the       T17 with S11: flat setup +9.3 ps at SS,
                                                     setup the top needs on the media ready    hold +2.7 ps at FF, every corner and
                                                     inputs from the slice (S11), LEF kept.    mode. Fixed.
C-7    Slice utilization 56.07% against 54% (S7).    The 2,943 hold buffers sat on inputs and  S16: 54.67%, within the check's 2-point
                                                     scan paths, not at the SRAMs: HB delay    tolerance (passes); 54% itself not met.
                                                     cells for hold, chains stitched again by
                                                     clock leaf after the tree.
C-8    Top IR drop not measured (DR-12).             Power runs again with C-1; drop at the    T12: 2.16% on VDD, 1.90% on VSS; with the
                                                     bump-like feed points on M9 with the 6    slice's 0.47%, 2.63% and 2.37% against 3%.
                                                     mW and 2 mW macro figures.                T13: ir passes. Fixed.
C-9    Mutant survivors, top 3 and slice 4 (and 1    Miter proofs of each against the          tests/formal: 9 of 9 proved, 6 negative
       of the slice's control draw), argued          original unit under the specified reset   cases fail as expected, in CI. Slice 103
       unobservable.                                 (abc pdr, k-induction for slice 103),     rests on the hub's limit of 8 return
                                                     each with an observable negative case.    words a slice, assumed. The present
                                                                                               draws leave top 5 and 8 and slice 14
                                                                                               and 20, all proved (run F3). Fixed.
=====  ============================================  ========================================  ============================================
