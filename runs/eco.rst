Timing ECO Record
=================

1. Revision
-----------

The 1.0 GHz revision runs ``clk_core`` at 1000 ps instead of 1039.5 ps. It is
made from the base revision's routed databases by timing ECO rounds, with the
RTL, the netlist logic, the floorplan, the macros, the pins and the clock tree
frozen. Each level has its own mode file (``constraints/crowfoot_slice.func_1g.sdc``,
``constraints/crowfoot.func_1g.sdc``) that sets the period and sources the
level's common SDC, so the port budgets stay shares of the period. The shift
mode keeps its 10 ns constraints. The sign-off configurations
``signoff/crowfoot_slice_1g.toml`` and ``signoff/crowfoot_1g.toml`` include the
locked limits of their level, hold a goal of ``period_ns`` at most 1.0, and
compare the final layout with the base revision's routed database in
``[frozen]`` (ports, logic, clock tree, pins, pin order and outline).

A round is an edit script in ``eco/`` that ``eco/round.sh`` runs on the
previous round's database, starting from a copy of the base ``6_final.odb``.
``eco/round.tcl`` reads that database's SPEF at SS and FF, takes the fill out,
applies the edits, legalizes only the new and changed cells with every other
cell locked, takes the wires off the nets whose pins changed and writes the
placed database. ``eco/route.tcl`` then routes those nets in a session of its
own and writes the database and its SPEF. A route that stops with DRT-1231 (a
pin without an access point) is started again in a new session with that
pin's net routed again too, since a stopped route leaves its session's
database without wires. When anything is routed, the scan enable nets are
routed again as well (Top clock tree, routing and GDS, Section 11). The base top's repair stage
uses the same scripts. ``tests/eco_count.tcl`` then counts the round against its input.
The last round's database goes through the flow's own final stage and GDS,
and for the slice through its timing views, one corner a session. The targets
are in ``flow/eco.mk``:

=====================  =================================================  ======================================
Target                 Work                                               Output
=====================  =================================================  ======================================
``slice-1g-final``     copy, rounds with counts, fill, SPEF, GDS          ``build/crowfoot_slice_1g``
``slice-1g-abstract``  slice LEF and Liberty at SS, TT and FF             ``build/crowfoot_slice_1g/abstract``
``top-1g-final``       the same for the top, on the 1.0 GHz slice views   ``build/crowfoot_1g``
``eco-count-test``     bad round that moves a flop, must fail the count   ``build/eco_cases``
=====================  =================================================  ======================================

2. Starting points
------------------

The starting points were timed in sessions of their own, one corner each, with
the 1.0 GHz mode file (``eco/timing.tcl``). The slice is the routed S9
database with the sign-off SPEF of S9. The top is a preview on the routed T12
database with its flow SPEF and the S9 slice views, and T15 on its own
flow SPEF with the 1.0 GHz slice views.

=====  ====================  ===========  ===========  =====  ==========  ===========  =====  =======
Level  Run                   Setup WNS    Setup TNS    Fails  Hold WNS    Hold TNS     Fails  SLVT
                             SS, ps       SS, ps       SS     FF, ps      FF, ps       FF
=====  ====================  ===========  ===========  =====  ==========  ===========  =====  =======
slice  S9 at 1000 ps         -7.4         -8.7         3      +13.2       0            0      20.31%
top    T12 at 1000 ps        -67.2        -4,551.5     195    -9.6        -24.0        6      21.05%
top    T15 at 1000 ps        -26.7        -1,565.5     110    +3.5        0            0      21.35%
=====  ====================  ===========  ===========  =====  ==========  ===========  =====  =======

The T15 row is the routed and repaired base top (run T15, final stage
database and SPEF) read with the 1.0 GHz mode file and the 1.0 GHz slice
views, one corner a session (``eco/timing.tcl``). Its worst endpoints are the
tracker's pick select and picked registers (``u_hub_egress/u_tracker/pick_select[29]``
at -26.7 ps; 14 of the first 30), the packer's next address, tag and opcode
(8), the readout candidate counts and reservations (6) and two return buffer
selects; no port path is among the first 30. Hold
at FF is the base's +3.5 ps. This is the starting point of the top's 1.0 GHz
rounds, which have not been run.

The slice misses only on three return data outputs, which have 65% of the
period as output delay:

::

  sp_ret_data[70] (output)              540.47  547.91   -7.44 (VIOLATED)
  sp_ret_data[78] (output)              540.47  541.65   -1.17 (VIOLATED)
  sp_ret_data[86] (output)              540.47  540.53   -0.06 (VIOLATED)

At the T12 top the worst setup endpoints are the egress packer and readout
registers (``u_hub_egress/u_packer/free_tag[5]`` at -67.2 ps) and the media
command ready inputs of slices 1, 2, 3 and 6 (-44.9 to -57.3 ps). Hold misses
at FF on ``mc_wdata_ready`` into slices 0, 7 and 4 (-9.6, -5.2 and -1.7 ps) and
on three egress scan inputs (-2.0 to -3.2 ps).

3. Rounds
---------

The rounds made so far are listed below. Slack is from the recorded sign-off
run of the round's final layout; top round 2 was not signed off alone, and
its figures in brackets are read in its own session. For slice round 1, TNS and the SLVT share
are from ``eco/timing.tcl`` on the same layout with the sign-off SPEF; for
the later rounds TNS is the sign-off's total of the misses and the SLVT
share the round's own count. The cell counts are from
``tests/eco_count.tcl``.

=====  =====  =========  =========  ========  ========  =======  =====  =====  =======  ==============
Round  Level  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Resized  Added  Moved  SLVT     Sign-off
              SS, ps     SS, ps     FF, ps    FF, ps
=====  =====  =========  =========  ========  ========  =======  =====  =====  =======  ==============
1      slice  +10.3      0          +13.2     0         6        0      0      20.35%   PASS (S9-1G)
2      slice  +10.3      0          +13.2     0         28       0      0      20.50%   PASS (S10-1G)
1      top    -17.9      -44.5      +0.9      0         98       0      0      21.46%   FAIL (T16-1G)
2      top    (-0.6)     (-0.6)     (-0.1)    0         9        0      2      21.46%   not run alone
3      top    +3.2       0          +1.6      0         4        0      0      21.46%   PASS (T17-1G)
=====  =====  =========  =========  ========  ========  =======  =====  =====  =======  ==============

4. Slice round 1
----------------

Each failing path runs from a return data register through an ``INVx2`` (R)
that drives about 11 fF and two loads, the output buffer, and an ``HB4xp67``
delay cell of 151 ps at SS in front of the pin:

::

  2.7   45.6   77.2  302.8 ^ u_readout.replay_write_data[70]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
 11.1   72.2   41.5  344.3 v _17344_/Y (INVx2_ASAP7_75t_R)
  0.7   13.2   52.0  396.3 v output2207/Y (BUFx2_ASAP7_75t_L)
  5.1  103.4  151.2  547.4 v hold2899/Y (HB4xp67_ASAP7_75t_R)

The delay cells lengthen the return data on purpose, because the top's flat
hold at FF found its return stages short on ``sp_ret_data`` (run T11), so they
were kept. Flops were not touched. The round (``eco/slice_round1.tcl``) tries,
for every endpoint under 10 ps at SS, each other cell of its worst path in
SLVT and keeps the swap that gains most, while the SLVT share stays under 24%
and the worst hold slack above 10 ps. It chose the inverter on all six paths
under the margin:

::

  round 1: swap _17344_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[70]   +17.8 ps
  round 1: swap _17331_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[78]   +16.7 ps
  round 1: swap _17323_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[86]   +16.7 ps
  round 1: swap _28987_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[127]  +18.6 ps
  round 1: swap _17345_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[69]   +15.5 ps
  round 1: swap _17321_  INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL  for sp_ret_data[88]   +15.6 ps

A threshold swap keeps the footprint and the pin shapes, so no net was routed
again and the round took 80 s. The swaps shorten the same outputs at FF by 4.5
to 5.0 ps (``sp_ret_data[70]`` from 129.5 to 124.7 ps of hold slack at the
slice), which comes off the 10 ps that S9 added for the top's flat hold on
these six bits.

5. Routing a round on a saved database
--------------------------------------

A round that changes pins has to route those nets again in a fresh session.
This was tried with the bad round of Section 7, which moves one flop, so that
five nets lose their wires on the slice. Three things were found that make
such a round cost as much as a full route.

The incremental global route drops the detailed wires of every net that its
callbacks saw change. In a first version of round 1, which started the
incremental global route before the edits, it removed the wires of 18 nets
around the six swapped inverters and the buffers tried beside them, although
no pin had moved. ``eco/round.tcl`` therefore starts it only after the
edits and the legalization, and shows it the nets to route again by taking one
pin off each and putting it back. Nets are chosen by their pin shapes, so a
threshold swap routes nothing.

The detailed router treats a database with wires as incremental, and routes
only the nets without wires. Its own schedule still begins with three such
passes, and each builds and checks every region of the die. On the slice,
with five nets to route, the first pass took 10.6 min on three threads
(30.6 min of CPU, 8.4 GB) and ended with 17 violations, and the second
pass started over the whole die again. The round now runs one such pass with
``drt::step_dr`` and then passes in violation repair mode, which visit only
the regions with violations.

Extraction rewrites the wires in the database and drops the router's patch
wires. On the S9 slice the written DEF held 29,235 patch rectangles before
``extract_parasitics`` and none after. A detailed route after extraction in
the same session therefore starts on wires without their patches. The T11
repair trial extracted the top before its route, which probably explains its
660,742 violations in the first pass; that trial was not repeated. A round
reads the SPEF of its input and extracts only after the database is written.

The detailed route times of the slice are compared below (three threads, four
for the S9 route).

=========================================  =========  ==========
Detailed route                             Time       Violations
=========================================  =========  ==========
Full route of S9 (``slice-route``)         2,030 s    0
Router's own schedule, first pass only     636 s      17
One incremental pass and one repair pass   788 s      0
Round 1, no net to route                   0 s        0
=========================================  =========  ==========

The 788 s include pin access for the whole design (about 3 min) and 58 s of
repair. The incremental pass visits the whole die, so at the top it is
expected to cost about as much as one pass of the top's full route.

6. Sign-off of the 1.0 GHz slice
--------------------------------

The slice of round 1 was built with ``make slice-1g-abstract``. A first trial
sign-off run (not recorded) failed power and IR drop, because the workload ran
at the base period (``fail period/clk_core: the workload test=workload runs
clk_core at 1.04 ns, and the mode func signs it off at 1 ns``). The
configuration now passes ``+period_ns=1.0`` to the workload. The recorded run,
``signoff run signoff/crowfoot_slice_1g.toml -j 3 --record`` (run S9-1G, 1,563
s on three cores beside the top's detailed route), ended:

::

  PASS  frozen       6 of 6 items passed, 108 s
  PASS  slack        36 of 36 items passed, 318 s
  PASS  clocks       10 of 10 items passed, 774 s
  PASS  drc          3 of 3 items passed, 1465 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS crowfoot_slice_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are listed below.

==========================  ============================  ==============
Figure                      Round 1                       Limit
==========================  ============================  ==============
Setup slack SS / TT / FF    +10.3 / +106.1 / +160.3 ps    at least 0
Hold slack SS / TT / FF     +24.6 / +22.2 / +13.2 ps      at least 0
Clock latency / skew        205.8 / 27.0 ps               250 / 100 ps
Clock pin slew (TT)         36.3 ps                       60 ps
IR drop                     0.486%                        0.5%
Power (workload at 1.0 ns)  42.1 mW
Mutants, all / control      86.7% / 95.0%                 85% / 70%
Cells resized / added       6 / 0
Period                      1.0 ns                        at most 1.0 ns
==========================  ============================  ==============

The IR drop is 0.014 points under the slice's limit, against 0.47% at the
base period (S9).

7. Slice round 2 on the media inputs
------------------------------------

The slice's views lacked the derates on their input checks (Top Sign-off
Record, Section 10). On the derated views of round 1 the 1.0 GHz top reads
the media command ready inputs at -19.5 to -21.9 ps of setup at SS, the
same as flat timing of the base reads at 962 MHz less the 39.5 ps of period
and plus the 17.8 ps of budget. The slice alone had 43 ps or so on these
paths, and the top takes about 72 ps of it: its input buffer, the capture
clock of each slice against the top's mean, and the derates. The top's only
cell on such a path is its input buffer.

Round 2 (``eco/slice_round2.tcl``) therefore swaps cells to SLVT on the
slice's own paths from the media inputs, timed from those inputs alone,
until every endpoint reached from them has 80 ps at SS (72 ps for the top
and 8 ps of margin), with the SLVT share under 24% and neither the
design's worst hold nor a swapped cell's own hold under 3 ps (or lower than
it was). It found 93 endpoints under 80 ps and made 28 swaps in 113 s, none
barred by hold; nothing was routed again. The endpoints ended between 80.1
and 113.7 ps; the largest gains:

::

  slice round 2: swap _21373_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL   for u_write_stage.pending_last[0][1]   +23.4 ps
  slice round 2: swap _20935_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL   for u_write_stage.pending_last[0][1]   +22.2 ps
  slice round 2: swap _27281_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL   for u_write_stage.pending_tag[1][0]    +40.8 ps
  slice round 2: swap place958  BUFx3_ASAP7_75t_L  -> BUFx3_ASAP7_75t_SL   for u_request.mc_cmd_addr[2]           +19.1 ps
  slice round 2: swap _20637_   NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL  for u_write_stage.mc_wdata[1]          +26.7 ps
  slice round 2: 28 swaps, 0 barred by hold, SLVT 20.50 %, setup WNS 10.1 ps, hold WNS 13.2 ps

The eighteen ``NOR2x1`` swaps sit behind ``mc_wdata_ready`` on the write
data registers. The round's own extraction read setup +7.3 ps and hold +11.7
ps; its count passed (28 cells resized, 0.16%, no flop).

Round 2's slice was built with ``make slice-1g-abstract`` and judged with
``signoff run signoff/crowfoot_slice_1g.toml -j 4 --record`` (run S10-1G, 18
min on four cores beside the top's rounds):

::

  SIGNOFF PASS crowfoot_slice_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +10.3 ps at SS and hold +13.2 ps at FF, as in S9-1G, since the
worst paths lie elsewhere (the return data outputs). The frozen figures
over both rounds are 34 cells resized, 0 added, 0 removed and 0 moved.
Power is 42.1 mW at the workload. The base slice (S9) was not given the same
round: every stage of the base top hashes the slice's views, so a changed
base slice rebuilds the top from its floorplan.

8. Count check
--------------

``tests/eco_count.tcl`` compares a round's output with its input by instance
name, fill, decaps, taps and end caps aside. It counts cells added, removed,
resized and moved, and any cell with a clock pin (flop, latch or clock gate)
among them. A round fails when a flop is touched or when more than 3% of the
input's cells change, and the check fails when a database cannot be read or
holds no cells. Round 1 passed (``PASS  eco-count  6 cells changed (0.03 %),
no flop touched``).

The bad round ``tests/eco_cases/move_flop.tcl`` moves the first scan flop by
name 20 sites to the right and goes through the whole round, routing included.
``make eco-count-test`` passes only when the count
fails that round for the flop. It took 14 min 20 s and gave:

::

  moved          1
  changed        1 of 17977 cells, 0.01 % (limit 3.0 %)
  flops          1
    _29136_ moved from 74088 21330 to 75168 21870
  FAIL  eco-count  1 flops, latches or clock gates touched
  eco-count-test: PASS, the flop move was caught

9. Top round 1
--------------

The 1.0 GHz top starts from the base top of run T16 (``build/crowfoot/6_final.odb``
and its SPEF), read with the 1.0 GHz mode file and the derated views of the
1.0 GHz slice of round 2. It read setup -26.7 ps at SS (TNS -1,566.0 ps) and
hold -0.1 ps at FF there. Round 1 (``eco/top_round1.tcl``, 21 min on eight
threads, nothing routed) swaps cells to SLVT on the paths under 5 ps of
setup, with the SLVT share under 24% and hold above 3 ps over the design
and at each swapped cell, then swaps cells to slower flavours on the paths
under 3 ps of hold. It found 140 endpoints and made 96 SLVT swaps (31 in the
replay unit, 22 in the readout, 18 in the return buffers, 13 in the packer,
9 in the tracker), none barred, and 2 hold swaps (the input buffers of
``mc4_cmd_ready`` and ``mc7_cmd_ready``, LVT to RVT):

::

  top round 1: 96 swaps, 0 barred by hold, SLVT 21.46 %, setup WNS -17.9 ps, hold WNS -0.1 ps
  top round 1 hold: 2 swaps, 0 barred by setup, SLVT 21.46 %, setup WNS -17.9 ps, hold WNS -0.1 ps
  PASS  eco-count  98 cells changed (0.10 %), no flop touched

The greedy loop stops on an endpoint once no cell of its worst path gains
0.5 ps from SLVT. On the readout's reservation registers that left -17.9 ps:
the path from return stage 2 through return buffer 2 and the packer has an
``OR4x1`` (LVT) driving 6.4 fF at 84.5 ps of slew, two ``BUFx4f`` repeaters
(LVT) across the hub and a ``NOR2x2`` driving 24.5 fF at 144.5 ps of slew,
which need a larger drive rather than a lower threshold.

``signoff run signoff/crowfoot_1g.toml -j 8 --record`` on round 1's layout
(run T16-1G, about 95 min on eight cores beside other runs) ended with slack
failing alone:

::

  FAIL  slack        35 of 36 items passed, 1343 s
        fail setup/func/SS: -0.017929 ns (at least 0), gen_return[2].u_return_stage/q[128]$_DFF_P_/QN to u_hub_egress/u_readout_issue/reserved[3][3]$_SDFF_PN0_/D; 6 of 44043 endpoints miss, by 0.04454 ns in all
  SIGNOFF FAIL crowfoot_1g (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

Hold is +0.9 ps at FF (``mc7_wdata_ready``, as in the base), setup at TT
+107.3 ps. The clock pin slew is 58.7 ps at TT and the skew 87.9 ps at SS,
as in the base, since no clock cell changed. Power is 373.0 mW at the
workload and the drop 2.19%. Routing, DRC (0 violations), LVS, equivalence,
the frozen comparison (98 cells resized, none added, removed or moved), the
gate-level bench and the mutants pass.

A second round that sizes those cells was tried. The resizer's
``repair_timing`` could not run on this database: with the incremental
global route started before the edits it stopped on a net whose stored
guides reached two of its four pins (``RSZ-0074`` on
``u_readout_issue/_1780_``; the stored guides are those of the base route,
and the base's repair round changed that net), and without it, its first
pin swap and then its first resize crashed in the global router's net
callback (``grt::GlobalRouter::addDirtyNet``, signal 11).

10. Top rounds 2 and 3, run T17-1G
----------------------------------

Round 1 left setup at -17.9 ps on six endpoints, which needed a larger drive
rather than a lower threshold. Round 2 (``eco/top_round2.tcl``) sizes the
cells on each late endpoint's worst path one drive step up, same function
and threshold, by the swap loop of ``eco/vt_swap.tcl``, since the resizer
could not run on the ECO database (Section 9). Round 3
(``eco/top_round3.tcl``) then swaps thresholds on round 2's routed
extraction, both ways, and routes nothing. ``make top-1g-final`` runs the
three rounds (``ECO_TOP_ROUNDS`` in ``flow/eco.mk``).

- Round 2 made 9 resizes on 17 endpoints under 5 ps (``OR4x1`` to ``OR4x2``
  in the packer, ``BUFx4f``/``BUFx6f`` repeaters one step up, a ``NOR2x1``
  to ``NOR2x2`` in the readout) and read setup -0.6 ps and hold -0.1 ps in
  its session; 2 cells moved in legalization (count: 11 cells, 0.01%, no
  flop). Its 23 changed nets and the 536 scan enable nets were routed again
  in 129 min on eight threads (one restart on DRT-1231), ending with 0
  violations.
- Round 3 read round 2's extraction at setup +1.5 ps and hold +0.2 ps, made
  4 SLVT swaps on the 4 endpoints under 5 ps, and read setup +3.2 ps and
  hold +0.2 ps in its session (SLVT 21.46%; count: 4 cells, no flop).

The route session's own reading after each of the two rounds was setup
-9.1 ps (TNS -31.9 ps): that session reads the SDC before the extraction,
so its port paths count from unextracted clock arrivals, as the flow's
final report does (Top Sign-off Record, Section 11).

``signoff run signoff/crowfoot_1g.toml -j 8 --record`` on round 3's layout
(run T17-1G, 161 min on eight cores beside the base's runs, DRC ending
last) ended with:

::

  SIGNOFF PASS crowfoot_1g: 30 passed; not applicable: antenna, rebuilt, faults, record

========================  ======================================================
Check                     Figure
========================  ======================================================
slack                     setup +3.2 ps at SS (return stage 3's ``q[128]`` to
                          ``u_readout_issue/reserved[7][3]``), hold +1.6 ps at
                          FF (``mc7_wdata_ready`` into slice 7); TT setup
                          +106.3 ps, SS hold +17.4 ps
clocks                    clock pin slew 58.9 ps at TT, skew 87.8 ps at SS, port
                          register skew 37.1 ps at SS, mean arrival 523.8 ps
electrical                no slew, capacitance or fanout miss (worst slew 287 ps
                          at SS against 320 ps)
frozen                    ports, logic, clock tree, pins, pin order and outline
                          unchanged; 111 cells resized, 2 moved, none added or
                          removed, 2,072 nets routed again (rounds 1 to 3)
power, ir                 373.0 mW; drop 2.19% on VDD, 1.93% on VSS
routing, drc, lvs         pass; 0 DRC violations (258 rules); LVS passes
========================  ======================================================

The 1.0 GHz top is signed off. Its setup margin is thin (+3.2 ps, the
readout's reservation registers fed from return stage 3), and so is hold
at FF on the media ready inputs (+1.6 ps), the window that the 1.0 GHz
slice leaves there.

11. Own checks of the 1.0 GHz revision
--------------------------------------

The own checks were run on the layouts of S10-1G and T17-1G, the flat ones
on their sign-off runs' netlists and parasitics (as ``tests/run_signoff.sh``
runs them):

==================  ======  =====================================================
Check               Result  Figure
==================  ======  =====================================================
Flat timing         PASS    setup +2.6 ps at SS in mode func (``mc4_wdata_ready``
                            into slice 4), +3.2 ps on the readout's reservation
                            registers as in the sign-off; hold +2.6 ps at FF
                            (slice 6's ``sp_done_tag`` into its return stage);
                            TT and mode shift pass
Clock insertion     PASS    574.5 ps, skew 87.8 ps at SS, 74.4 ps at TT, 72.7 ps
                            at FF (round 2's resizes moved no clock cell; the
                            0.2 ps against T16-1G is in the loads)
Outline             PASS    die and slice utilization (55.05%) as the base
SLVT share          PASS    20.50% in the slice, 21.46% in the top
==================  ======  =====================================================

Flat timing and the top's sign-off on the derated views agree on the
1.0 GHz top within 0.6 ps at SS: both read the readout paths at +3.2 ps,
and flat timing reads the media write ready input of slice 4 at +2.6 ps,
where the sign-off counts from the top's mean arrival alone. On T16-1G,
after round 1, both read -17.9 ps on the same readout paths.
