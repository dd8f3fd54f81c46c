Top clock tree, routing and GDS
===============================

1. Runs
-------

The top was built on the routed slice of S6 with ``make top-final
top-image``: synthesis with the spine stages of the RTL freeze commit, the
floorplan on the slice's LEF, placement with the scan chains stitched after
global placement, the clock tree, global route with repair, detailed route,
fill, extraction and GDS. Both slow and fast corners are loaded from the
clock tree on, with the slices' SS and FF timing views.

2. Clock tree
-------------

In T7 the tree builder's own balance of the slices' insertion delay was first
left on. It inserted 3,719 delay buffers and never finished, so it was turned
off (``-no_insertion_delay``). The tree builder then put the 176 clock gates at
the leaves beside the free flops, and the gated flops came 136 ps after them
(406 ps against 542 ps at SS, estimated wires). Hold repair found 23,053 and
then 14,639 violating endpoints, most of them on SI, since chains stitched by
location changed clock leaf at almost every flop (11,089 changes in the four
core chains). It took 14,673 hold buffers in 30 minutes and still ended at
-50.9 ps.

``flow/top/clock_balance.tcl`` and ``flow/common/scan_restitch.tcl`` were
written for T8. Each clock gate gets a buffer of its own from the net higher
up its branch whose arrival brings its flops nearest the free flops' mean.
The slices' clock pins are kept off the tree and fed by a trunk from the
clock pin north through the channel between slices 1 and 2, with a branch
for each slice and a buffer every 100 um. The top's root is then delayed to
the slices' arrival and the nearer slices at their branch ends. The chains
keep their flops and ports but visit them leaf by leaf. The lines below are
from the T8 clock tree log.

::

  clock_balance: 8330 free flops at 410.6 ps, 11696 gated flops at 551.0 ps, mean 492.6 ps
  clock_balance: 176 clock gates on buffers of their own, gated flops now at 441.6 ps, mean 428.7 ps
  clock_balance: slices 63.9 ps late, 2 delay buffers at the root, top flops now at 494.4 ps
  clock_balance: u_slice4 pin at 274.1 ps, its flops at about 479.5 ps against 494.4 ps
  clock_balance: u_slice2 pin at 322.8 ps, its flops at about 528.2 ps against 494.4 ps
  scan_restitch: leaf changes along the chains from 16173 to 2066

The effect on repair after the tree is listed below.

==========================  ============  ============
Figure after the tree       T7            T8
==========================  ============  ============
Hold endpoints to repair    14,639        3,004
Hold buffers                14,673        4,377
Hold slack, FF              -50.9 ps      +0.2 ps
Setup slack, SS             -130.6 ps     -115.8 ps
==========================  ============  ============

3. Setup misses at the scan ports
---------------------------------

The worst setup paths after the tree of T8 run from the slices' ``scan_out``
pins to the top's ``scan_out`` ports on the east end of the spine, in mode
``func``, where the scan ports keep the budget of 50% of the period
(``-115.8  u_slice0/scan_out[1] -> scan_out[1]``, ``-91.9 u_slice4/scan_out[1]
-> scan_out[9]``). The slice's own arc from its clock pin to ``scan_out[1]``
is 449 ps, because the chain's last flop lies far from the slice's scan pins,
and the wire from the west slices to the east end takes about 350 ps more.
The remedy is to end each slice chain beside its scan pins and to put the
slices' scan ports on the die edge nearest each slice. Neither was done in
this pass.

4. Global route
---------------

In T9 the first global route after the tree spent 2.5 minutes a round on
removing overflow, taking the double-spaced rules off the 2,634 clock nets
one by one (``GRT-0273 Disabled NDR (to reduce congestion)``). The rules are
now taken off ahead of the route, and eight rounds are allowed, with the
detailed router left to clear what remains. The usage after those rounds is
listed below, from the global route log.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1865912        555761           29.78%             3 /  0 / 59
  M4             1884647        640334           33.98%             3 /  0 / 506
  M6             1164482        374185           32.13%             3 /  0 / 125
  Total         10227191       2579398           25.22%             9 /  3 / 710

The overflow lies at the spine cuts beside the hub, which the stage counts
on every horizontal layer (DR-10). The busiest cuts are listed below.

=========  =====  =====  ======  ======  ===========
Cut        M2     M4     M6      Nets    Usable, all
=========  =====  =====  ======  ======  ===========
West, 244  86.8%  93.5%  94.3%   3,089   3,393 (91%)
East, 360  77.1%  85.7%  84.3%   2,782   3,393 (82%)
=========  =====  =====  ======  ======  ===========

The trial global route (T5) read 88% of M4 and M6 at the busiest cut. The
clock tree, 4,377 hold buffers and the spine stages add to it, and the top's
M7 straps at 5.4 um (for the slices' IR drop) take 32% of M7.

With global-route parasitics and before repair, setup was -190.4 ps (TNS
-12,864 ps) and hold -27.2 ps. The worst paths run from the replay state into
the tracker's one-cycle pick (``u_replay/state[0] -> u_tracker/picked[0]``,
-190.4 ps) and from the west slices to the scan ports (-159.3 ps). Repair on
global-route parasitics was still running at the end of this pass, so the
detailed route, GDS and the whole sign-off run of the top are not done.

In T10 the spine's tracks are derated by 15% in place of 25%, since the
router asked for less (``GRT-0704 Try reduce the layer adjustment from 25% to
7%``), and electrical repair at global route is left out, because in T9 it
made no progress in 35 minutes on the first of 96,471 nets. T9 and T10 are
compared below, before repair on global-route parasitics.

=============================  ====================  ====================
Figure at global route         T9                    T10
=============================  ====================  ====================
Overflow, total                710                   231
Overflow on M4 / M6            506 / 125             176 / 49
West cut, M4 / M6 / all        93.5 / 94.3 / 91.0%   100.1 / 95.9 / 89.1%
Setup slack, SS                -190.4 ps             -178.0 ps
Setup TNS                      -12,864 ps            -3,534 ps
Hold slack, FF                 -27.2 ps              -27.6 ps
=============================  ====================  ====================

Setup repair on global-route parasitics in T10 brought setup to -136.2 ps
with 64 endpoints left (``final | ... | -136.171 | -167.5 | -1312.7 | 64 |
scan_out[1]``), the worst at the west slices' scan outputs. Hold repair then
started on 1,283 endpoints (-27.6 ps, ``u_slice7/mc_wdata_ready``) and had not
finished when this pass ended, so the stage wrote no database.

The overflow is still in the spine's M4 and M6 west of the hub, where M4
holds more nets than tracks. Detailed routing was not started, since the
route still overflows and setup is far from met. The next steps are a taller
spine or fewer hub wires across that cut (the fixed-time readout of the
Crowfoot-RSP Specification, Section 11, removes the return buffers' wide read
ports), scan chains that end beside each slice's scan pins, and scan ports on
the die edge nearest each slice.

5. Taller spine and chain ports beside the slices (T11)
-------------------------------------------------------

For T11 the spine is 90 um high in place of 80 um, which makes the die 617.8
x 308.9 um and gives each spine cut 12% more tracks (Crowfoot-RSP
Specification, Section 10.2). Each slice's two chain ports are on the outer
edge beside the slice (Section 7.2). A first try put them under the slice's
own span, and global route then left 5,794 overflows on M3 and M5 on the 32
scan nets, which it ran over the slices where it found no vertical capacity.
In the gaps beside the slices they route around.

The global route after the tree then had no overflow, and the busiest cuts
fell as listed below (from ``reports/5_grt.spine_cuts.rpt``).

=========  =====  =====  ======  ======  ===========
Cut        M2     M4     M6      Nets    Usable, all
=========  =====  =====  ======  ======  ===========
West, 264  69.5%  81.7%  79.1%   2,910   3,815 (76%)
East, 312  50.2%  62.5%  60.4%   2,179   3,815 (57%)
=========  =====  =====  ======  ======  ===========

The scan outputs left the list of failing paths, and the worst setup path
after the tree was inside the hub, so setup met (0.0 ps) and hold met (+0.6
ps) with 3,973 hold buffers. The global-route stage then read the figures
below.

=============================  ====================  ====================
Figure at global route         T10                   T11
=============================  ====================  ====================
Overflow, total                231                   0
Setup slack before repair, SS  -178.0 ps             -48.1 ps
Setup TNS before repair        -3,534 ps             -1,742 ps
Hold slack before repair, FF   -27.6 ps              -8.2 ps
Setup slack after repair, SS   -136.2 ps             -1.2 ps
Hold slack after repair, FF    not finished          -8.2 ps
Hold buffers at global route   not finished          463
=============================  ====================  ====================

The worst setup path left is in the replay walk (``u_replay/walk_mask[6] ->
u_replay/walk_ptr[1][0]``, -1.2 ps, 27 levels). The hold misses left are on
the media ready inputs straight into the slices (``mc4_wdata_ready ->
u_slice4``, -8.2 ps at FF), where hold repair added nothing because setup on
the same path has little to give. An OpenSTA query on the global-route
database gave the window of each of them.

=====  ================  ================
Slice  Setup, SS (ps)    Hold, FF (ps)
=====  ================  ================
0      +26.5             -4.9
1      +17.6             +6.5
2      +17.2             +6.9
3      +3.6              +5.3
4      +12.8             -8.2
5      +20.3             -0.5
6      +17.3             +2.7
7      +6.7              -2.7
=====  ================  ================

The slice asks for 262.9 ps of setup at SS and 70.6 ps of hold at FF on
``mc_wdata_ready``, since the pin feeds a long path inside it. The port
budgets count from the register that the sign-off tool's SDC helper
(``at_mean_arrival``) finds nearest the mean arrival at every corner. On the
global-route database that register is clocked 42 ps after the top's mean at
SS (529.0 against 486.5 ps) and 22 ps before it at FF (282.3 against 304.3
ps), since no top register stays near the mean at both corners. Every port
path therefore loses about 42 ps of setup at SS and 22 ps of hold at FF
against the mean. The slices' flops come 16 to 59 ps after the top's mean at
SS and 26 to 36 ps after it at FF (slice pins plus the views' internal
latency). Slice 4 has no delay that mends hold at FF and keeps setup at SS,
since a cell adds about twice as much at SS as at FF.

A trial tree with a trunk buffer every 50 um in place of 100 um, judged after
the tree on estimated wires, moved the slices about 21 ps earlier against the
top's mean at both corners, left the difference between the corners as it
was and added 25 ps of insertion, so it was not kept. The remedy lies in the
top's tree, which must keep its registers' order across corners, or in the
slice, whose ``mc_wdata_ready`` path can start at a register.

6. Detailed route (T11)
-----------------------

Detailed routing on 12 threads took 8,643 s (2 h 24 min) and ended with no
violation, at a peak of 26.9 GB. The first pass left 53,375 violations,
mostly end-of-line keep-out, shorts and spacing on M2 and M3 among the
cells, and the count fell as listed below, from the route log.

=========  ==========
Pass       Violations
=========  ==========
0          53,375
1          12,602
2          10,552
3          948
4          255
5          112
6          86
7          21
8 to 10    9
11         0
=========  ==========

The wire is 1,391 mm long, of which 8.3 mm is on M7, with 1,330,251 vias.

7. Sign-off
-----------

The final stage, GDS and the whole sign-off run of this layout, with the
defect that it found in the chain reordering, are in the top sign-off record
(run T11).

8. Clock tree, electrical repair and the corrected chains (T12)
---------------------------------------------------------------

Run T12 rebuilt the top from the clock tree on the T11 placement, with the
corrected chain reordering and the S7 slice views. Four changes went in.

* The tree builder's leaves hold at most 16 flops within 25 um (20 within 40
  um before). In T11 the leaves in the crowded hub spanned up to 96 um, and
  the 7 fabric port flops with 73 ps of clock pin slew at TT sat on them.
* After the clock gates are lifted, every leaf whose flops arrive more than
  15 ps after the top's mean is lifted the same way, onto a buffer of its
  own from a net higher up its branch (183 leaves).
* The delay buffers at the slice ends are counted in steps of 26 ps, which is
  what a BUFx4 gives at SS on estimated wires. In T11 a step was taken as 20
  ps, so the slices overshot by up to 37 ps, and a buffer too many cannot be
  taken back. The top's root is delayed until it meets the latest slice.
* Slew and load are repaired after the tree with repeaters on nets longer than
  160 um, and again at global route on the routes' own lengths with a fifth
  of margin (T11 repaired neither at global route, and its routed spine nets
  reached 530 ps).

The tree's own figures after the balance, on estimated wires, are listed
below, from the clock tree log.

=========================================  ===================  ===================
Figure                                     T11                  T12
=========================================  ===================  ===================
Gated flops after the gates are lifted     437.9 ps             470.8 ps
Free flops, earliest to latest             n/a                  440.6 to 540.0 ps
Delay buffers at the root                  3                    4
Slice flops against the top's mean         -11 to +37 ps        -9 to +12 ps
Chain leaf changes after reordering        2,066                2,199
Hold buffers after the tree                3,973                3,636
Buffers from slew repair after the tree    381 on 190 nets      446 on 223 nets
=========================================  ===================  ===================

Global route kept 0 overflow with the same busiest cut (west of the hub, 2,927
nets on 3,815 usable tracks, 76.7%, M4 81.9%). The repair found 207 slew
misses and 19 long wires and put 303 buffers on 182 nets. Setup went from
-32.8 ps before repair to +0.1 ps, and hold stayed at -24.0 ps, on
``mc4_wdata_ready`` into slice 4, which the repair cannot take without
breaking that input's setup (Section 9).

The clock window at global route, from the report that this run added
(``reports/5_grt.clock_window.rpt``, late arrivals at SS with derates, each
slice as its clock pin plus the internal latency of its view), is listed
below.

===========  ===================================
Sinks        Arrival at SS, global-route wires
===========  ===================================
Top flops    500.9 to 655.6 ps, mean 578.3 ps
Slices       581.9 to 616.3 ps
Window       154.7 ps
===========  ===================================

The slices now lie within 35 ps of each other and within 40 ps of the top's
mean, but the top's own flops still spread 155 ps, about as in T11 (155.4 ps
in flat timing). A trim of the leaves on the global routes was tried: clock
gates and leaves more than 30 ps late were lifted again (48 gates, 142
leaves) and early leaves delayed (24). It made the spread wider (500.9 to
733.3 ps), because the lifted buffers load the upper tree nets and slow every
branch below them, and the script stopped on an inconsistent parasitics state
(EST-0104) before repair. The trim was taken out and T12 went on from the
global route above.

Detailed routing of T12 took 8,978 s on 12 threads (beside other runs) and
ended with no violation. The first pass left 42,376, and the last 26 took
three passes to clear. The final stage read setup -27.6 ps and hold -28.3 ps
on the flow's own extraction; the sign-off figures are in the Top Sign-off
Record, Section 6.

A repair stage on the routed database was also tried on the T11 layout. It
read the routed top, extracted it, found 152 slew misses and inserted 169
buffers and 54 hold buffers (309 cells added, resized or moved, 566 nets to
route again), and then started the detailed router on the saved database. The
router took every net again: its first pass stood at 660,742 violations at a
tenth of the die after 6 minutes on 4 threads and 26.9 GB. Run again in the
router's own session on a small design, the second detailed route still
passed over every net (41 s against 64 s for the first). A repair after
detailed routing therefore costs about a full detailed route of the top
(about 2.4 h), and T12 does its electrical and timing repair before detailed
routing.

9. Port timing of the media write ready
---------------------------------------

``mcK_wdata_ready`` runs from its die pin straight to slice K, where it enables
the write stage's output registers. In the slice's routed netlist (run S7) it
reaches 148 flops. Its longest path inside the slice took 445 ps at SS: two
input buffers, an OR2 on 26 loads, a BUFx10 on 99 loads, then a NOR2x1 at 129
ps with 114 ps of input slew. Its shortest path, to ``mc_wdata_valid``, took
about 100 ps. The slice's timing view therefore gives the pin a setup time of
262.9 ps at SS and a hold time of 70.6 ps at FF against the slice clock pin.

At the top, the input's budget counts from the register that
``at_mean_arrival`` picks, which lay 42 ps after the mean at SS and 22 ps
before it at FF in run T11, and the slice's clock pin lies its internal
latency ahead of its flops. What is left between the two checks is a few
picoseconds plus the wire from the die pin:

* setup at the slice pin has about 74 ps plus the slice's offset from the
  mean, less the wire delay at SS (-4.6 ps on ``mc6_wdata_ready`` after the
  tree in T12);
* hold has the wire delay at FF less the slice's offset from the mean (-8.5
  ps on ``mc0_wdata_ready`` in T11, -24.0 ps on ``mc4_wdata_ready`` at global
  route in T12, where the hold repair could not add delay without breaking
  setup).

The fix at the source has two parts. The slice's own repair after the tree
is to see ``mc_wdata_ready`` about 80 ps later than its budget, so that it
shortens the 445 ps path while the sign-off constraints keep the budget. The
top's clock balance is to keep each slice's flops near the top's mean, so
that the reference register sits near the mean at every corner. A hold buffer
on the top's net between the die pin and the slice pin then has room. Neither
is in T12, which reads the S7 views and keeps the 155 ps spread of the top's
own flops; the slice part has not been built yet.

10. Register names, slice views of S9 and repair outside the incremental router (T13)
--------------------------------------------------------------------------------------

Run T13 rebuilt the top from synthesis on the views of slice run S9. Three
changes went in, each from a report of T12 or of a trial.

* Synthesis keeps the reset stage's eleven registers (``ingress_rst_n_q``,
  ``egress_rst_n_q``, ``regs_rst_n_q`` and ``slice_rst_n_q[7:0]``) apart. In
  T12 they were merged into ``slice_rst_n_q[0]``, so the RTL comparison
  started the units from independent reset states and 10,193 registers and 7
  slice reset inputs differed. The small register arrays (``credit_q``, the
  tracker's ``done``, ``expected`` and ``status``, the readout's
  ``reserved`` and others) are mapped to registers before ``memory_share``,
  which had widened ``credit_q`` from 8 words of 5 bits into 2 of 20 and so
  renamed their registers, and ``cur_header[7]``, loaded only with the
  constant response opcode bit, is mapped to a library flip-flop so that it
  is not replaced by that constant. The netlist has 81,199 cells (80,689 in
  T12).
* Slew and load are repaired at global route with 40% and 30% of margin (a
  fifth in T12, whose routed top read up to 1.5 times the estimated slew).
* Timing repair at global route runs outside the incremental router, and the
  repaired placement is routed globally again. Inside it, the first attempt of
  this run stopped in setup repair with ``GRT-0228 Horizontal edge usage
  exceeds the maximum allowed. (143, 305) usage=65535``, an underflow of the
  router's edge usage.

The RTL comparison of the sign-off tool was run on the synthesised netlist
(after scan insertion, as the floorplan stores it) at each step, with a
scratch configuration that points the layout at the floorplan database. Its
register items are listed below.

==================================  ==========================  ===================
Synthesis                           Registers that differ       Unpaired registers
==================================  ==========================  ===================
T12 (routed)                        10,193 of 19,835            465 RTL, 450 netlist
Reset stage kept                    2,998 of 19,861             328 RTL, 290 netlist
Arrays mapped before memory_share   1 of 20,049 (beat_low[7])   1 RTL (cur_header[7])
Header bit mapped early             0, PASS (7 of 7 items)      none
==================================  ==========================  ===================

The stages of T13 are listed below with their times (four threads, detailed
route on twelve, beside the slice's 1.0 GHz sign-off run) and figures on the
flow's own parasitics at SS.

=============  ======  =================================================
Stage          Time    Result
=============  ======  =================================================
Synthesis      279 s   81,199 cells
Placement      445 s   setup +28.8 ps, hold +11.9 ps (ideal clocks)
Clock tree     814 s   setup +1.1 ps, hold +15.0 ps; 3,033 hold buffers
Global route   1444 s  0 overflow; before repair setup -42.6 ps and hold
                       -0.8 ps; 707 slew misses, 888 buffers on 572 nets;
                       after repair and the second global route setup
                       -19.0 ps (TNS -125.0 ps), hold +5.7 ps
Detailed       7932 s  54,261 violations after the first pass, 0 at the
route                  end
Final          408 s   setup -33.0 ps (TNS -845.3 ps), hold +2.0 ps;
                       slew over 320 ps on 2 pins (413.8 ps on
                       gen_return[4].u_return_stage/q[23]), 230 in T12
=============  ======  =================================================

The busiest spine cut at global route is the same as in T12 (west of the hub,
2,872 nets on 3,815 usable tracks, 75.3%, M4 82.8%). The clock window at
global route narrowed from 154.7 ps (T12) to 124.9 ps: the top's flops lie at
516.9 to 641.7 ps (mean 581.4 ps) and the slices at 568.5 to 590.8 ps.

The worst setup path of the final stage runs from the tracker's
``pick_select[16]`` to the readout's ``cand_counts[16]`` through 24 cells
(about 950 ps). Its launch flop is clocked at 571.3 ps on one half of the
tree (``clkbuf_1_1_*``, whose upper buffers drive 36 and 33 loads) and its
capture flop at 466.8 ps on the other (``clkbuf_1_0_*``), so 104.5 ps of the
path is skew between the two halves of the root (C-3, C-4).

The clock tree and its balance were not changed in T13. The spread of the
top's flops in T12 was read again per clock gate, from the routed T12
database with its extraction at SS (arrival at every flop's clock pin, and
the driver chain up to the root). The 176 clock gates of the egress half
carry 11,696 flops, the free leaves 8,334. Each gate's own flops lie within
5.4 ps of each other (median, 33.5 ps at most), but the gates' means spread
143 ps, and by unit, as listed below.

=====================  =====  ===========================
Gates                  Count  Mean arrival of their flops
=====================  =====  ===========================
Return buffer entries  64     493.2 to 586.7 ps
Replay memories        64     524.3 to 605.5 ps
Readout info entries   48     613.1 to 636.4 ps
Free leaves            n/a    524.1 to 619.7 ps
=====================  =====  ===========================

The balance lifts late gates and leaves onto higher nets but cannot delay an
early one, and the readout's gates are late by a subtree of their own. The
cause of C-3 is therefore between gates, not inside a branch: the next tree
must delay the early gates at their clock input and lift the readout's
gates, each to the mean, after the tree is built.

11. Repair on the extracted routed top (T14)
--------------------------------------------

Run T14 keeps the placement, tree and routes of T13 and adds a stage after
detailed route (``make top-repair``). The routed database is extracted in a
session of its own (``flow/top/extract.tcl``), since extraction drops the
router's patch wires from the database in memory. One ECO round
(``eco/round.sh`` with ``flow/top/repair.tcl``) then trims the clock window
and repairs setup, slew and hold on the extracted wires, the changed nets are
routed, and the final stage runs on the result.

The repair works on the routed figures because the estimates before routing
differ from them leaf by leaf. Each clock leaf's mean flop arrival at SS
(late, derated) was read on the T13 database with three kinds of parasitics,
and set against the extracted one.

===========================  ===================  ==========  =========
Parasitics                   Offset against       Spread      Largest
                             extraction (mean)    (1 sigma)
===========================  ===================  ==========  =========
Placement estimate           +115.7 ps            7.8 ps      +171.5 ps
Global route estimate        +22.5 ps             6.4 ps      +66.3 ps
===========================  ===================  ==========  =========

On the extracted wires the top's clk_core flops lay at 502.7 to 619.1 ps
(late arrival at SS) and the slice clock pins at 339.6 to 367.4 ps.

The trim closes the window from below. The latest top flop stays where it
is, and every flop more than 70 ps before it is delayed at the highest node
of the tree whose flops all fit under the latest one, by a chain of BUFx4
cells on that node's clock input. A BUFx4 adds 29 to 41 ps there. The slices'
clock pins are brought to the latest slice pin. All delays are planned on the
extracted arrivals before the first edit, because an edited net loses its
extracted wire in the session. The slice reset register ``slice_rst_n_q[3]``,
107.8 um from its leaf, gets a clock buffer of its own beside it (C-3, clock
pin slew).

============================================  =====  ===================
Clock pins delayed                            Count  Chain delay (SS)
============================================  =====  ===================
Slice clock pins (``u_slice1``, 2 and 5)      3      36.5 ps
Third-level tree buffers (``clkbuf_3_*_0``)   6      35.7 to 41.3 ps
Return buffer and replay clock gates          25     28.5 to 33.0 ps
============================================  =====  ===================

Setup, slew and hold are then repaired on the same wires, with SLVT cells
barred so that the share stays for the 1.0 GHz revision: 4 buffers for slew,
100 cells resized (34 up, 66 to a faster threshold within LVT and RVT), 1
clone and 7 pin swaps for setup, and 100 HB delay cells for hold. The round
reported setup +5.5 ps and hold -1.1 ps (``u_slice7/mc_wdata_ready`` at FF)
on the extracted wires, with the edited nets unannotated.

The first two route attempts stopped in the router's first pass with
``[ERROR DRT-1231] Pin u_hub_egress/u_replay/g_record\[15\].record_q\[1\]$_DFF_P_/SE
does not have access point`` and then on ``g_entry\[1\].word_q\[99\]``'s SE
pin, both on scan enable nets that had kept their wires. A net without wires
routed past the same pin. The router is therefore run in a fresh session for
each attempt (a stopped detailed route leaves the session's database without
any wires), a pin that stops it sends its net to be routed again, and when
anything is routed the scan enable nets (536) are routed again too.

The stage's times and figures are listed below (twelve threads, figures at
SS on the stage's own extraction).

=====================  ======  ==============================================
Step                   Time    Result
=====================  ======  ==============================================
Extraction             111 s   97,587 nets
Edits and placement    433 s   setup +5.5 ps, hold -1.1 ps (edited nets
                               without extraction)
First pass             1642 s  846 nets without wires (310 changed, 536 scan
                               enable), 10,586 violations
Repair passes          3269 s  3,882, 297, 11, then 0 violations
Extraction and save    about   setup -42.0 ps (TNS -593.9 ps), hold +0.4 ps
                       400 s
Final                  426 s   setup -42.0 ps, hold +0.4 ps
=====================  ======  ==============================================

The repair cost setup. The worst path after it runs from
``gen_return[1].u_return_stage/q[128]`` through the return buffer and the
packer's select logic to ``g_return[6].u_return_buffer/select1[5]``: its
launch flop sits behind ``clkbuf_3_0_0_clk_core``, whose chain
(``clkdly_trim_15``) adds 50.0 ps once routed against the 36.5 ps planned, and
its capture flop behind ``clkbuf_3_6_0_clk_core`` was not delayed. Setup repair
in the same session saw +5.5 ps, because every net that the edits touched had
lost its extracted wire and so read faster than it routed. A trim that
delays a launching branch therefore needs its setup repaired on extracted
wires, in a round of its own after the changed nets are routed.

T14 is not a usable layout. Flat timing on its sign-off extraction found 137
drivers with loads and no parasitics, and the routed database holds 140 nets
with two or more pins and no wires, every one made by the edits: 55 hold
buffer nets, 25 clock gate and 6 tree buffer chain nets, 3 slice clock pin
chain nets, 21 port input nets behind hold buffers, and the new reset
register buffer's net, among others. The route had run in a fresh session,
where the incremental global router has no guides for a net it did not see
made, and the detailed router skips a net without guides and reports no
violation for it. The incremental global route now runs in the edit session
again, before the placed database is written, and ``eco/route.tcl`` stops
with an error on any net left without wires. The repair stage has not been run
again.

12. Trim in a round of its own (T15a)
-------------------------------------

Run T15a split the repair into two rounds on T13's routed database: a trim
round (the clock trim and the reset register's buffer, ``flow/top/trim.tcl``)
and a setup, slew and hold round on the trim's own extraction, so that no
setup repair would read an edited net without its extracted wire. Only the
trim round ran. Its edits were those of T14, as planned on the same
extraction (34 clock pins delayed, one buffer for ``slice_rst_n_q[3]``, four
slew buffers); 52 nets were to be routed again and 39 cells were new, resized
or moved.

The scan enable nets were no longer all routed again. A new setting of
``eco/route.tcl`` (``ECO_ENABLE_REROUTE``) takes only those with a scan enable
pin within a distance of a cell that the round changed; at 10 um that was 79
of 536. The router still stopped twice in its first pass, each time on a
scan enable pin of a net that had kept its wires:

::

  [ERROR DRT-1231] Pin u_hub_egress/g_return\[5\].u_return_buffer/g_entry\[1\].word_q\[99\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_request_stage_west/q\[33\]$_DFF_P_/SE does not have access point

The first flop lay 51.7 um from the nearest changed cell, so the stop does not
come from a changed neighbour's placement; it comes where the first pass
tears up a kept scan enable net that crosses a region with new wires.
``eco/round.sh`` sent each net to be routed again, and the third attempt
routed (first pass 1,717 s with 1,664 violations, then 632, 46 and 0; 4,014 s
of detailed routing on twelve threads, beside a three-thread slice round).
Each stop cost 8 to 25 minutes of a first pass. The top's rounds therefore
route every scan enable net again (``ECO_ENABLE_REROUTE=all``), as T14 did,
which routed without a stop.

The round then failed on the check added after T14:

::

  Error: route.tcl, 185 eco: 39 nets left without wires, first clkdly_trim_u_slice1_1_net

Every one of the 39 was a net made by the edits (the trim chains' nets and
the new buffer's). The incremental global route had run in the edit session,
but its guides stay in memory: the saved database holds the guides of the
base route only, and the router skips a net without guides without a
message. A test on the slice with one new buffer showed more: the guides
that ``write_guides`` wrote after the incremental route had none for the new
net, because the router learns of a net only through a callback while it runs,
and it was started after the edits. Two changes follow, both tried on that
slice case:

- ``eco/round.tcl`` starts the incremental global route before the edits
  when ``ECO_EARLY_GRT`` is 1 (the top's rounds), and writes its guides to a
  file beside the placed database; ``eco/route.tcl`` reads them. The new
  net then had guides.
- ``eco/route.tcl`` stops before routing when a net to route has no guides.
  On the slice case before the first change it stopped with
  ``eco: 1 nets to route have no guides, first test_guide_net``. The check
  of nets left without wires after the route, which stopped T15a, stays.

With the router started before the edits, ``repair_timing`` on the slice
also no longer stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` (on a resize) or
``grt::GlobalRouter::getPinGridPositions`` (on a buffer removal estimate),
which it did on all four slice trials without it. The cause was not traced
further. T14's round on the top had not met it.

A second round would cost about 90 min more of routing, so run T15 is one
round again: trim and repair in one session, with the trim narrowed to the
earliest branches (section 13).

13. Trim and repair in one round (T15)
--------------------------------------

Run T15 is one ECO round on T13's routed database (``make top-repair``,
``flow/top/repair.tcl``, which sources ``flow/top/trim.tcl``), with the
incremental global route started before the edits and its guides handed to
the route, and every scan enable net routed again. It differs from T14 in
three ways:

- The trim window is 85 ps instead of 70 ps on the same late SS arrivals
  (502.7 to 619.1 ps). Only the earliest branches move: 15 return buffer and
  replay clock gates (``clkbuf_gate_9`` to ``16`` and ``33`` to ``40``) get
  one BUFx4 each (28.5 to 33.0 ps), and the slice clock pins of ``u_slice1``,
  2 and 5 are matched to the latest slice pin as before (36.5 ps). The six
  third-level tree buffers that T14 delayed, one of which launched its worst
  path, are left alone, as are the gates at 524.5 to 530.7 ps.
- A clock leaf with a flop over 66 ps of clock pin slew at SS is split: its
  farther half of flops moves to a copy of the leaf buffer at their centre,
  fed from the leaf's input net. On T14's layout the flops' clock pin slew
  at SS was 1.20 to 1.42 times their slew at TT (23 pins over 40 ps at TT,
  read in one session a corner on T14's final database), and the three pins
  over 60 ps at TT hung on ``clkbuf_leaf_460_clk_core`` (61.1 ps at TT,
  73.7 ps at SS). Split were ``clkbuf_leaf_460_clk_core`` (16 flops, 74.3 ps
  at SS) and ``clkbuf_leaf_386_clk_core`` (15 flops, 95.3 ps at SS, read
  with the extracted wire that still led to the reset register moved to its
  own buffer).
- Setup is repaired with 10 ps of margin instead of 5, since the chains'
  nets read without extraction in the session.

The round's own figures (twelve threads; slack at SS and FF on T13's
extraction, edited nets unannotated):

=========================  ======  ===============================================
Step                       Time    Result
=========================  ======  ===============================================
Edits and placement        566 s   18 clock pins delayed, 1 reset register
                                   buffer, 2 leaves split, 4 slew buffers;
                                   setup -31.8 ps on 73 endpoints before repair,
                                   +10.7 ps after (157 cells resized: 50 up, 107
                                   to a faster threshold within LVT and RVT; 7
                                   pin swaps, 1 clone); hold 95 endpoints, 84 HB
                                   cells, +2.2 ps (RSZ-0064, margin 10 ps not
                                   reached on ``u_slice7/mc_wdata_ready``)
Nets to route              n/a     278 changed, 232 cells new, resized or moved;
                                   1,061 nets without wires with the 536 scan
                                   enable nets and those whose wires the router's
                                   callbacks dropped
First pass                 1790 s  12,435 violations
Repair passes              3794 s  5,032, 302, then 0 violations
Extraction and save        403 s   setup -27.7 ps (TNS -407.0 ps), hold +3.5 ps
Whole round                6570 s
=========================  ======  ===============================================

The route left no net open and the guides check passed. The round cost
more routing than T14's (12,435 violations after the first pass against
10,586). Of the 1,061 nets without wires, 247 were neither changed nor scan
enable nets: the router's callbacks had dropped their wires, most likely
those of the 107 cells swapped to another threshold (not traced net by
net).

Setup again read better in the edit session than routed: +10.7 ps there,
-27.7 ps extracted. The worst path is no longer behind a trim chain. It runs
from ``u_hub_egress/u_packer/cur_word[3]`` through the packer's select logic
and two wire buffers across the spine into
``g_return[6].u_return_buffer/select0[0]``, launched at 590.9 ps behind
``clkbuf_3_1_1_clk_core`` and captured at 479.3 ps (early arrival) behind
``clkbuf_3_6_0_clk_core``; 28.7 ps of the 111.6 ps between them is given back
as reconvergence pessimism. Of the 938 ps of data path, about 400 ps are in
LVT and RVT cells. Setup is therefore repaired in a second round on the
round's own extraction, by threshold swaps alone (``flow/top/setup_vt.tcl``,
``eco/vt_swap.tcl``): a swap keeps the cell's footprint and pins, so no net
is routed again and the slack read in the session is the extracted one.

The setup round reads the repair round's database and extraction
(``make top-repair``, stage ``setup-vt``, four threads). With a margin of 5
ps it made 8 swaps and read +5.1 ps in the session, but -0.8 ps on the
round's own extraction afterwards; with 12 ps (kept) it made 15 swaps, all
on the packer to return buffer select paths of return buffers 6 and 2, the
readout candidate counts and the packer's next address (three of the swap
lines, shortened, and the round's summary lines):

::

  top setup: swap u_hub_egress/u_packer/wire10084 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL (select0[0] of return buffer 6) +19.0 ps
  top setup: swap u_hub_egress/g_return\[2\].u_return_buffer/_4616_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL (select0[0] of return buffer 2) +16.5 ps
  top setup: swap u_hub_egress/u_readout_issue/wire2423 BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL (cand_counts[13]) +20.8 ps
  top setup: 15 swaps, SLVT 21.35 %, hold WNS 3.5 ps
  eco: 5_setup_vt after edits: setup WNS 12.8 ps TNS 0.0 ps, hold WNS 3.5 ps
  eco: 0 nets to route again, 97679 nets keep their wires
  eco: 5_setup_vt extracted: setup WNS -0.8 ps TNS -0.8 ps, hold WNS 3.5 ps

No net was routed again (401 s for the round). The one endpoint left at
-0.8 ps in the flow's own report is not on a swapped path: it is the scan
input ``scan_in[16]`` through five wire buffers to
``u_request_stage_west/q[134]/SI``, an input port path whose budget counts
from a register's clock arrival. ``eco/route.tcl`` and
``flow/common/final.tcl`` read the SDC before the extraction, so that
arrival, and with it the port delay, is taken on unextracted clock wires; the
sign-off tool computes the port delays itself. The final stage reports setup
-0.8 ps and hold +3.5 ps (``build/crowfoot/reports/6_final.timing.rpt``),
with 16,306.5 um2 of standard cells.
