Top Sign-off Record
===================

1. Run
------

The routed top of run T11 (90 um spine, chain ports beside the slices,
Crowfoot-RSP Specification, Sections 7.1 and 7.2) was signed off whole with
``signoff run signoff/crowfoot.toml -j 11 --record``, on the slice views of
run S7, in both modes and at SS, TT and FF. The run took 87 minutes and is
recorded in ``runs/signoff.csv``. It ended with::

  SIGNOFF FAIL crowfoot (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The checks ended as listed below.

==============  ======  =====================================================
Check           Result  Figure or first line
==============  ======  =====================================================
lock            PASS    2 of 2
design          PASS    14 of 14
bench           PASS    14 of 14, 120 s
coverage        PASS    3 of 3, 357 s
mutants         PASS    2 of 2, 876 s
gatesim         FAIL    10 of 20: the synthesized netlist passes every test,
                        the final netlist fails every test
size            OPEN    73,836 cells against at most 51,000
equiv           FAIL    20 of 20,204 registers differ from the synthesized
                        netlist
rtl             FAIL    4 of 6 items, 10,164 registers differ in random runs
structure       PASS    6 of 6
crossings       PASS    7 of 7
placement       PASS    4 of 4
macros          PASS    7 of 7
grid            PASS    7 of 7
routing         PASS    5 of 5, 3,610 s
antenna         N/A     the kit has no antenna rules
power           ERROR   the workload fails on the final netlist
ir              ERROR   the workload fails on the final netlist
drc             PASS    3 of 3, 5,182 s, on 385 of the die's 1,922
                        windows
lvs             PASS    7 of 7 (metal and vias traced to the cells' pins)
corners         PASS    11 of 11
parasitics      PASS    3 of 3
slack           OPEN    setup -19.5 ps at SS, hold -8.5 ps at FF
clocks          FAIL    clock pin slew 73.2 ps at TT against 60 ps (7 pins)
electrical      OPEN    slew over 320 ps on 330 pins at SS, 401 at FF
sdc             PASS    23 of 23
constrained     PASS    19 of 19
exceptions      PASS    3 of 3
levels          PASS    the slice's whole run (S7) on this GDS and RTL
goals           PASS    2 of 2
record          N/A     15 figures written to ``runs/signoff.csv``
==============  ======  =====================================================

2. Functional defect from the chain reordering
----------------------------------------------

The final netlist returned wrong read data in every bench test (``response
for rtag 0x000 ... word 1 is 0xa2b2af0a..., expected 0xa232af0a...``), always
in bit 53 or bit 119 of a data word, and ``equiv`` named the registers behind
them (``20 of 20204 registers' next states differ from the synthesised
netlist: u_hub_egress.g_return[4].u_return_buffer.g_entry[0].word_q[53]
...``). A comparison of the placed and the final netlist, each gate input
traced back through buffers, found two inputs on the wrong flop. The inverter
that drives ``hub_ret_data[565]`` read ``gen_return[4].u_return_stage/q[84]``
in place of ``q[53]``, and the one behind bit 119 of return stage 6 read a
flop of the readout unit. All other differences were swaps of like pins.

Both came from ``flow/common/scan_restitch.tcl``, which reorders the chains
after the clock tree. It found the way from a chain's last flop to its
``scan_out`` port and moved the first buffer on that way to the new last
flop. Where repair had given that buffer functional loads as well (here
``wire5473``, which also drives the inverter), they moved with it. The script
now walks back from the port and cuts the way only where it stops serving
the port alone, so functional loads stay on their flop. Run again on the
T11 placement, the clock-tree stage then gave a netlist whose only
differences from the placed one are swaps of like pins (10 pins), and the
chain flush passed on it (21 chains). The layout was not rebuilt with the
fix in this pass, so ``gatesim``, ``equiv``, ``rtl``, ``power`` and ``ir``
stay failed or unrun for this run. The ``rtl`` check matched 19,833
registers and found 10,164 of them different in random runs, most of them
downstream of the two bad bits. Whether it finds anything else is not known
until the layout is rebuilt.

3. Timing
---------

Setup misses by 19.5 ps at SS on 53 endpoints in the hub, from the return
buffers' counts and the tracker's pick into the readout unit, against -1.2 ps
at global route. Hold misses by 8.5 ps at FF on ``mc0_wdata_ready`` into
slice 0, the window described in the route record (Section 5). Slew is over
the 320 ps limit on 330 pins at SS, up to 530 ps on the return data into
``gen_return[7].u_return_stage``, since no electrical repair runs after the
clock tree. Seven clock pins at the fabric port see 73.2 ps of slew at TT
against 60 ps. All four need a repair stage on the routed database. The port
registers' clock arrivals pass the ``clocks`` check at every corner.

4. Own checks on the final layouts
----------------------------------

==========================  ======  =============================================
Check                       Result  Figure
==========================  ======  =============================================
X after reset, top          PASS    20 control outputs known after a 512-cycle
                                    reset, top final netlist with the slice's
                                    final netlist (Icarus, 271 s)
Scan shift, top             PASS    21 chains flushed on the top's final
                                    netlist (Verilator, 345 s)
Outline                     PASS    die 617.760 x 308.880 um against 616.4 x
                                    308.2 um, 2:1
Slice utilization           FAIL    56.07% against 54 +/- 2%
SLVT share                  PASS    slice 18.13%, top 21.26% (19,921 of 93,702)
Flat timing                 FAIL    setup -27.5 ps (func SS), hold -8.7 ps
                                    (FF, slice to top); shift passes at SS
                                    and TT
Clock insertion and skew    FAIL    insertion 591.5 ps at SS (limit 600), skew
                                    155.4 ps at SS, 133.9 at TT, 123.2 at FF
                                    (limit 100)
==========================  ======  =============================================

The first flat timing run read the top's SPEF from the sign-off run, which
uses ``|`` as the divider, and annotated none of the top's 80,737 loaded
nets, so every run failed (``80737 loaded nets without parasitics``). The
flat session now reads the top from a copy with each ``/`` of a name escaped
and ``/`` as the divider, which annotated every net.

The flat runs (``flow/common/flat_timing.tcl``, OpenSTA with both levels'
final netlists and each slice copy's SPEF) gave the figures below, in ps.

======  ======  ======  ======  ============  ============  ============
Mode    Corner  Setup   Hold    Slice to top  Top to slice  Result
                                hold          hold
======  ======  ======  ======  ============  ============  ============
func    SS      -27.5   +17.7   +28.9         +107.8        FAIL
func    TT      +126.7  -0.6    +12.6         +67.0         FAIL
func    FF      +206.0  -8.7    -8.7          +46.6         FAIL
shift   SS      +822.9  +18.9   +28.9         +107.8        PASS
shift   TT      +878.4  +4.2    +12.6         +67.0         PASS
shift   FF      +895.1  -8.7    -8.7          +46.6         FAIL
======  ======  ======  ======  ============  ============  ============

The worst setup path runs from ``mc7_wdata_ready`` into slice 7, and the
worst hold paths from the slices' ``replay_write_data`` registers into the
top's return stages of slices 5 and 6 (``u_slice6/u_readout.replay_write_data[23]
> gen_return[6].u_return_stage/q[23]``, -8.7 ps at FF). The top's own run,
which times each slice by its Liberty view, passed those hold paths, so the
slices' views are a few picoseconds optimistic at FF against the flat
netlist. Hold at the slice outputs therefore needs that margin in the top's
repair.

The clock runs (``flow/common/clock_insertion.tcl``) found each slice's flops
within 36 ps of each other and the slices' means at 466 to 510 ps at SS,
inside the top's range. The skew comes from the top itself, whose flops
spread from 436.1 ps (``u_replay/g_record[10].record_q``) to 591.5 ps
(``g_return[7].u_return_buffer/count``), so the top's tree needs a finer
balance before the next route.

5. Not run
----------

The DRC deck ran on 385 of the die's 1,922 windows, which the tool draws,
and the other windows were not checked. The tool left 434,233 markers in 18
rules that stock blocks break too unjudged. IR drop and power of the top
were not measured, since both need the workload on the final netlist. The
top's layout was not rebuilt with the reordering fix, and no repair stage on
the routed database exists yet.

6. Run T12
----------

The top of run T12 (Top Route Record, Sections 8 and 9) was judged with
``signoff run signoff/crowfoot.toml -j 12 --only
function,logic,timing,layout,lvs,project``, on the slice views of run S7,
in both modes and at SS, TT and FF. DRC was left out so that the run fitted
beside the layout work (57 minutes), and the run was not recorded in ``runs/signoff.csv``. It
ended with::

  SIGNOFF FAIL crowfoot (not signed off): 20 passed; failed: gatesim, equiv, power, ir, record; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc

gatesim, equiv, power and ir failed only on their pending rows, which no
longer had anything to hold, and record only on ``power_mw`` (367.05 mW),
which no recorded run has yet. The checks ended as listed below.

==============  ======  =====================================================
Check           Result  Figure or first line
==============  ======  =====================================================
gatesim         FAIL    20 of 21: every bench test passes on both
                        netlists; only the stale pending row fails
equiv           FAIL    6 of 7: final netlist equal to synthesis; only the
                        stale pending row fails
power           FAIL    4 of 5: 367.05 mW on the workload; only the stale
                        pending row fails
ir              FAIL    2 of 3: 2.16% on VDD, 1.90% on VSS at the 468 and
                        432 feed points; only the stale pending row fails
rtl             OPEN    10,193 of 19,835 registers differ in random runs, 7
                        slice reset inputs differ
slack           OPEN    setup -27.6 ps at SS (27 endpoints), hold -22.5 ps at
                        FF and -14.7 ps at TT on ``mc0_wdata_ready``
electrical      OPEN    slew over 320 ps on 86 pins at SS, 75 at TT, 207 at FF
clocks          OPEN    clock pin slew 62.3 ps at TT on 1 pin; 1 of 808 port
                        registers 65.1 ps from the mean at SS (limit 52.0)
lvs             PASS    7 of 7
routing         PASS    5 of 5, 3,380 s
record          FAIL    ``power_mw`` not yet in ``runs/signoff.csv``
others          PASS    lock, size, placement, design, bench, structure,
                        crossings, grid, coverage, macros, mutants,
                        parasitics, corners, exceptions, constrained, sdc,
                        levels, goals
drc             none    not run
==============  ======  =====================================================

The chain reordering fix holds. The gate-level bench, the equivalence with
synthesis and the workload pass on the final netlist, and the top's power
and static drop were measured for the first time. The drop is 2.16% on VDD
and 1.90% on VSS against 2.5% at the top; with the slice's own 0.47% (run
S7) each rail stays within 3% (2.63% and 2.37%). DR-12 is closed by this
measurement.

The comparison with the RTL still fails, so its misses were not downstream
of the two wrong bits of T11. The synthesized netlist holds one flop,
``slice_rst_n_q[0]``, where the RTL has eight equal slice reset registers
(``slice_rst_n_q <= {8{core_stage_q}}``). The ``keep`` attribute sits on the
wire and does not stop the flops from being merged. The check starts the
RTL's eight registers from independent random states, so slices 1 to 7 see
a different reset input for the first cycles (``7 of 3496 macro inputs
differ ... u_slice7/sp_rst_n``), and 465 RTL registers in all have no
partner in the netlist, which starts much of the hub apart. The merge also
makes ``slice_rst_n_q[0]`` drive every slice and the hub's packer, and the
worst setup path at SS starts there (-27.6 ps into
``u_packer/free_tag[5]``). Keeping the eight registers through synthesis
needs the top rebuilt from synthesis and was not done in this pass.

Slew misses fell from 330 to 86 pins at SS and from 401 to 207 at FF; they
now sit mostly on the return buffers' word registers in the hub, which the
electrical repair on estimated wires leaves just under its margin. The
clock pin slew at TT fell from 73.2 ps on 7 pins to 62.3 ps on one.

The own checks on the T12 layout ended as listed below.

==========================  ======  =============================================
Check                       Result  Figure
==========================  ======  =============================================
X after reset, top          PASS    20 control outputs known after a 512-cycle
                                    reset (Icarus, 226 s)
Scan shift, top             PASS    21 chains flushed on the final netlist
Outline, top                PASS    die 617.760 x 308.880 um, 2:1
SLVT share                  PASS    top 21.05% (19,977 of 94,896)
Flat timing                 FAIL    setup -32.8 ps (func SS), hold -14.4 ps
                                    (TT) and -19.4 ps (FF); shift passes at SS
Clock insertion and skew    FAIL    insertion 590.1 ps at SS (limit 600), skew
                                    134.6 ps at SS, 103.3 at TT, 91.2 at FF
                                    (limit 100)
==========================  ======  =============================================

The flat runs (``flow/common/flat_timing.tcl``) gave the figures below, in ps.

======  ======  ======  ======  ============  ============  ============
Mode    Corner  Setup   Hold    Slice to top  Top to slice  Result
                                hold          hold
======  ======  ======  ======  ============  ============  ============
func    SS      -32.8   +2.6    +11.5         +99.5         FAIL
func    TT      +115.1  -14.4   +10.0         +58.9         FAIL
func    FF      +167.1  -19.4   -3.6          +36.5         FAIL
shift   SS      +817.6  +6.5    +11.5         +99.5         PASS
shift   TT      +864.5  -9.1    +10.0         +58.9         FAIL
shift   FF      +882.5  -16.3   -3.6          +36.5         FAIL
======  ======  ======  ======  ============  ============  ============

Every failing flat path runs from a media ready input into its slice
(``mc1_wdata_ready`` and ``mc1_cmd_ready`` into slice 1 for setup,
``mc0_wdata_ready``, ``mc7_wdata_ready`` and ``mc4_wdata_ready`` into
``u_write_stage.mc_wdata_valid`` for hold), the window described in the Top
Route Record, Section 9. The slice-to-top hold at FF improved from -8.7 to
-3.6 ps with the top's own hold margin, on the S7 views that still carry the
doubled output load. The S9 views and the slice's faster media ready path
are not in this run.

The clock runs (``flow/common/clock_insertion.tcl``) gave 590.1 ps of
insertion at SS and skew of 134.6 ps at SS, 103.3 ps at TT and 91.2 ps at
FF, against 155.4, 133.9 and 123.2 ps in T11. The slices' flops lie at 512.8
to 587.0 ps and within 36 ps in each slice. The top's own flops lie at 455.5
to 590.1 ps, so the remaining skew is the top's. In the top's own analysis
of T12's extracted wires (derated), gated and free flops have nearly the
same mean (564.6 and 558.1 ps) and each group spreads over 100 ps, so the
spread lies between branches of the tree, which the balance on estimated
wires does not see.

7. Run T13
----------

The top of run T13 (Top Route Record, Section 10), rebuilt from synthesis on
the views of slice run S9, was judged with ``signoff run
signoff/crowfoot.toml -j 12 --record``, DRC included, beside the own checks.
The run took 84 minutes (DRC 4,795 s of it) and ended with::

  SIGNOFF FAIL crowfoot (not signed off): 25 passed; failed: rtl; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The checks ended as listed below.

==============  ======  =====================================================
Check           Result  Figure or first line
==============  ======  =====================================================
rtl             FAIL    7 of 8: every register, output, clock, reset and
                        slice input equal to the RTL; only the pending row,
                        which no longer holds anything, fails
slack           OPEN    setup -33.0 ps at SS (58 of 44,043 endpoints, TNS
                        -845.3 ps), hold -3.5 ps at FF on ``mc0_rdata[51]``
                        (2 endpoints)
electrical      OPEN    slew over 320 ps on 2 pins at SS (413.8 ps), 1 at TT
                        and FF
clocks          OPEN    clock pin slew 153.2 ps at TT on 6 of 20,220 pins
                        (``slice_rst_n_q[3]``); the port-register window
                        passes
gatesim         PASS    20 of 20
equiv           PASS    6 of 6
power           PASS    365.09 mW on the workload
ir              PASS    2.15% on VDD, 1.89% on VSS (2.62% and 2.36% with
                        the slice's 0.47%)
lvs             PASS    7 of 7
drc             PASS    3 of 3, 0 violations on 385 of 1,922 windows
record          N/A     16 figures written to ``runs/signoff.csv``
others          PASS    lock, size (74,495 logic cells), placement, design,
                        bench, structure, crossings, grid, coverage, macros,
                        mutants (90% / 100%), parasitics, corners, routing,
                        exceptions, constrained, sdc, levels, goals
==============  ======  =====================================================

The comparison with the RTL now holds: the reset stage keeps its eleven
registers and the register arrays their RTL names (Top Route Record, Section
10). The gate-level bench, the equivalence with synthesis, power and IR drop
still pass. Slew misses fell from 86 pins at SS to 2, both on
``gen_return[4].u_return_stage``. The worst setup path is 104.5 ps of skew
between the two halves of the clock root (C-3 and C-4). The media write
ready inputs no longer miss; the hold miss moved to ``mc0_rdata[51]`` into
slice 0 (-3.5 ps at FF). Keeping the eight slice reset registers apart
placed each beside its slice, away from the tree's leaves, which gave 6
clock pins up to 153.2 ps of slew at TT.

The own checks on the T13 layout ended as listed below (``make signoff``'s
steps, run one by one beside the sign-off run).

==========================  ======  =============================================
Check                       Result  Figure
==========================  ======  =============================================
Outline, top                PASS    die 617.760 x 308.880 um, 2:1
SLVT share                  PASS    top 21.34% (20,202 of 94,683 cells)
Floorplan and scan          PASS    13 of 13
X after reset, top          PASS    20 control outputs known after a 512-cycle
                                    reset (Icarus, 235 s)
Scan shift, top             PASS    21 chains flushed on the final netlist
Flat timing                 FAIL    setup -33.0 ps at SS, hold -6.3 ps at FF
                                    (``mc0_rdata[51]``), slice to top hold -2.7
                                    ps at FF; top to slice +180.2 ps setup and
                                    +38.6 ps hold; TT passes
Clock insertion and skew    FAIL    insertion 572.8 ps, skew 106.5 ps at SS;
                                    90.5 ps at TT and 85.1 ps at FF pass
==========================  ======  =============================================

8. Run T14
----------

The top of run T14 (Top clock tree, routing and GDS, Section 11), T13's
routed database after the repair stage, was judged with ``signoff run
signoff/crowfoot.toml -j 12 --record``, DRC included, beside the own checks.
The run took 84 minutes and ended with::

  SIGNOFF FAIL crowfoot (not signed off): 23 passed; failed: routing, lvs, parasitics, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not pass are listed below.

==============  ======  =====================================================
Check           Result  Figure or first line
==============  ======  =====================================================
routing         FAIL    140 of 97,727 signal nets open (``clkbuf_near_35_net``
                        first), all made by the repair's edits
lvs             FAIL    the same 140 nets open
parasitics      FAIL    140 loaded nets without parasitics at SS, TT and FF
electrical      FAIL    only the pending row, which no longer holds anything
slack           OPEN    setup -42.0 ps at SS on 26 of 44,043 endpoints (TNS
                        -593.9 ps); hold passes
clocks          OPEN    clock pin slew 61.1 ps at TT on 3 pins
                        (``payload_data[99]``); the reset registers pass
==============  ======  =====================================================

Power (365.2 mW), IR drop (2.15% on VDD, 1.89% on VSS), DRC, equivalence,
the RTL comparison and the gate-level bench pass. Flat timing on this run's
extraction reads setup -42.0 ps at SS and slice to top hold -13.7 ps at FF,
and clock insertion 568.1 ps with skew 101.6 ps at SS, both with 137 loaded
nets unannotated, so neither is a valid figure. Outline, SLVT share (21.33%),
floorplan, X after reset and scan shift pass on the T14 layout. The open nets
come from a defect of the repair stage's route, corrected in the flow and not
yet run again.

9. Run T15
----------

The top of run T15 (Top clock tree, routing and GDS, Section 13), T13's
routed database after the repair stage's two rounds, was judged with
``signoff run signoff/crowfoot.toml -j 12 --record`` (into its own output
folder), DRC included, beside the own checks. The run took 73 minutes and
ended with::

  SIGNOFF PASS crowfoot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A run started 22 minutes earlier on the same layout, with the pending rows
of T14 still in place, was stopped once slack and parasitics had failed only
on those rows; the rows for slack, parasitics, routing, lvs and clocks were
removed and the run above started.

=================  ==========================================================
Check              Figure
=================  ==========================================================
slack              setup +12.8 ps at SS (``u_replay/state[1]`` to
                   ``u_tracker/pick_select[29]``), hold +3.5 ps at FF
clocks             clock pin slew 58.7 ps at TT (at most 60), port register
                   skew 37.2 ps at SS (at most 52.0)
electrical         no slew, capacitance or fanout miss
power, ir          365.2 mW; drop 2.15% on VDD, 1.89% on VSS (at most 2.5%)
routing, drc, lvs  0 of 97,697 nets open, 0 violations; 258 rules, 0
                   violations; LVS passes
size               74,495 logic cells (planned 148,000 at most), 94,793
                   placed
=================  ==========================================================

Own checks on the T15 layout: outline, SLVT share (21.35%), floorplan, X
after reset and scan shift pass. Clock insertion and skew across both levels
pass: insertion 574.3 ps, skew 87.9 ps at SS, 74.4 ps at TT and 72.4 ps at
FF. Flat timing fails one of its six runs: setup -7.0 ps at SS in mode func
(TNS -282.8 ps), on the media ready inputs into slices 4 to 6
(``mc6_cmd_ready`` to ``u_slice6/u_write_stage.pending_last[0][1]`` first),
which the top's run on the slice views passes; hold passes in every run
(+2.7 ps at FF, slice to top). It stays in ``signoff/pending``.

10. Slice views against flat timing on the media ready inputs
-------------------------------------------------------------

Flat timing of T15 missed setup by 7.0 ps at SS from ``mc6_cmd_ready`` to
``u_slice6/u_write_stage.pending_last[0][1]``, where the top's run on the S9
slice views read +29.4 ps on the same input (falling; the flat path rises).
The two were read in sessions of their own on the T15 layout, the flat one
with ``flow/common/flat_session.tcl`` and the views with the top's database,
its SPEF and the S9 Liberty view at SS. The 36.4 ps between them have two
parts.

The reference register. A port budget counts from the register nearest the
mean clock arrival. In the top's run the slices are blocks, so the mean is
taken over the top's 20,046 register clock pins (523.5 ps at SS), and the
reference is ``u_hub_egress/u_tracker/done[13][0]``, at 562.6 ps late. Flat
timing takes the mean over all 50,678 clock pins of both levels (530.6 ps:
the slices' 30,600 flops at 535.2 ps, their 32 SRAMs at 501.5 ps), and its
reference ``u_slice6/u_write_stage.buffer_data[0][0]`` arrives at 566.9 ps
late. The flat input delay thus starts 4.3 ps later.

The views' check arcs. ``write_timing_model`` leaves the session's timing
derates out. The S9 view at SS was written twice in sessions of their own,
once with the slice SDC's 5% early and late derates and once with all
derates set to 1.0, and the two files are the same byte for byte. The top
applies its own derates to the view's delay arcs (clock to output), which
are cell arcs, but not to its setup and hold arcs, which are checks. So the
view's input checks lacked 5% of the slice's own data path (428 ps late
from the pin) and of its capture clock path (176 ps early): the view gave
``mc_cmd_ready`` a setup of 244.6 ps (rising), where the flat path needs
about 275 ps.

The fix is a second set of views, written by
``flow/common/derated_model.tcl``: it writes the view, then times the worst
path from each input, rise and fall, at setup and hold, with the SDC's
derates and without them, takes out the derates' share of the input's own
arrival, and adds the rest to that input's scalar check. On S9 at SS it
raised 1,732 check values, the largest by 29.5 ps (``mc_cmd_ready``, fall,
setup):

==================  ======================  ======================
``mc_cmd_ready``    Plain view (S9, SS)     Derated view
==================  ======================  ======================
setup rise / fall   244.6 / 242.6 ps        273.9 / 272.2 ps
hold rise / fall    51.8 / 8.1 ps           68.7 / 28.2 ps
==================  ======================  ======================

On the derated views the top reads the media command ready inputs at
+2.2, +0.7, -0.2, +2.6 and +1.7 ps of setup at SS (slices 4, 5, 6, 0 and 7),
and at 1.0 ns -19.5 to -21.9 ps; the rest of the 36.4 ps is the reference
register (4.3 ps) and the input slew, which the scalar view does not take.
Views and flat timing now differ by the reference register alone. Which mean
is meant is not settled by the specification's wording ("the mean clock
arrival at the registers"); the sign-off tool and the hand-off SDC take the
top's registers, and flat timing is left at the stricter mean over both
levels.

The derated views go to ``build/crowfoot_slice/abstract/derated`` (and the
1.0 GHz slice's folder), beside the plain ones, with a copy of the LEF.
The top's closing stages (the setup round after the repair, the final
stage, the 1.0 GHz rounds) and both top sign-off configurations read them.
The top's placement, tree, routing and repair round were made on the plain
views (runs T13 to T15) and were not run again: every stage of the top
hashes the slice views, so a change there rebuilds the top from its
floorplan. The hand-off Liberty views (``make views``) are written the same
way, for both levels.

The derated views also raise hold at the slice inputs. The top's hold at FF
on them read -2.1 ps before the setup round (``mc7_wdata_ready`` into slice
7), against +3.5 ps on the plain views. The slice alone has +64.8 ps of
setup on ``mc_cmd_ready`` at SS (S9) and the top takes about 65 ps of it
(its input buffer, the slice's capture clock against the top's mean, and
the derates), so at the slice pin the base revision leaves a window of a
few ps between setup at SS and hold at FF. The round after the repair now
swaps threshold flavours both ways, within that window
(``flow/top/setup_vt.tcl``).

11. Run T16
-----------

T16 is T15's repair round (``build/crowfoot/5_repair.odb``) with the setup
round run again on the slice's derated views (``flow/top/setup_vt.tcl``, 11
min on four threads, nothing routed). Before it the top read setup -27.7 ps
at SS and hold -2.1 ps at FF on those views. The round made 23 SLVT swaps
for setup (two cells barred, whose own hold would have fallen: the input
buffers of ``mc4_cmd_ready`` and ``mc7_cmd_ready``) and one swap to a slower
flavour for hold (``input898`` on ``mc7_wdata_ready``, LVT to RVT, +2.0
ps); two more were barred by setup. It ended at setup -0.1 ps and hold
-0.1 ps in its session, both on the media ready inputs of slices 4 and 7,
with the SLVT share at 21.36%. The count passed (24 cells resized).

``signoff run signoff/crowfoot.toml -j 8 --record --out
build/signoff/crowfoot-t16``, DRC included, took 89 minutes and ended::

  SIGNOFF PASS crowfoot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================  ==========================================================
Check              Figure
=================  ==========================================================
slack              setup +1.7 ps at SS (``mc7_cmd_ready`` into slice 7), hold
                   +0.9 ps at FF (``mc7_wdata_ready`` into slice 7); TT
                   setup +115.9 ps, SS hold +17.0 ps
clocks             clock pin slew 58.7 ps at TT, port register skew 37.2 ps
                   at SS, mean arrival 523.5 ps at SS, skew 87.9 ps at SS
electrical         no slew, capacitance or fanout miss
power, ir          365.2 mW; drop 2.15%
routing, drc, lvs  0 router violations; 0 DRC violations; LVS passes
size               74,495 logic cells, 94,793 placed
=================  ==========================================================

The media ready inputs now lie within 2 ps of failing at both ends, setup
at SS and hold at FF, at the top's pins of slices 4 and 7. The window
between the two comes from the slice: its path from ``mc_cmd_ready`` holds
a 77 ps hold delay cell and 350 ps of logic, and the slice alone meets its
45% budget with 64.8 ps to spare, which the top takes almost all of (its
input buffer, the capture clock against the top's mean arrival and the
derates). The remedy is in the slice (as the 1.0 GHz slice's round 2 does,
Timing ECO Record, Section 7); it was applied to the base slice after this
run, by a closing round that keeps the slice's LEF (Section 12).

The flow's own report after the round reads -20.1 ps on the same inputs,
because it reads the SDC before the extraction, so that the port delays
count from the unextracted clock arrival; the sign-off reads +1.7 ps.

12. Run T17, the top with the closed slice
------------------------------------------

The base slice's closing round (Slice Sign-off Record, Section 7) swapped
five cells behind the media ready inputs to SLVT and kept every pin,
footprint and wire; its LEF is the same file as S9's. The top's database is
therefore T16's: ``make top-final`` reran the closing round's stage (its
stamp predated the refactoring of ``eco/vt_swap.tcl``) and wrote the same
``5_setup_vt.odb`` byte for byte (sha256 ``8045a33d``), and the final stage
stayed up to date, so ``6_final.odb`` is T16's (sha256 ``bd784144``). Only
the GDS stage ran again, to merge the closed slice's layout. Sign-off reads
the closed slice's derated views and GDS.

A first sign-off run beside the 1.0 GHz top's was stopped by the kernel for
want of memory 35 min in (two top runs at 13 and 16 GB with their tools);
it was started again alone with ``signoff run signoff/crowfoot.toml -j 6
--record``, DRC included, which took 188 min beside the 1.0 GHz top's run
and the views and ended::

  SIGNOFF PASS crowfoot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================  ==========================================================
Check               Figure
==================  ==========================================================
slack               setup +12.8 ps at SS (``u_replay/state[1]`` to
                    ``u_tracker/pick_select[29]``, as in T15), hold +0.9 ps at
                    FF (``mc7_wdata_ready`` into slice 7, as in T16)
clocks, electrical  pass; clock pin slew 58.7 ps at TT, skew 87.9 ps at SS
power, ir           365.2 mW; drop 2.15% on VDD, 1.89% on VSS
routing, drc, lvs   0 router violations; 0 DRC violations; LVS passes
==================  ==========================================================

The top's netlist and the SPEF that sign-off extracted are those of T16:
the netlist is the same file, the SPEF the same but for its date line. With
the closed slice the media ready inputs no longer bind setup; the worst
setup path is the tracker's, at T15's figure. Hold on ``mc7_wdata_ready``
stays at +0.9 ps: the closing round swapped cells on the slice's late paths
only.

The own checks of the base ran on the same databases (flat timing and clock
insertion on T16's sign-off netlist and parasitics of the top, which equal
T17's, and S11's of the slice):

==================  ======  =====================================================
Check               Result  Figure
==================  ======  =====================================================
Flat timing         PASS    setup +9.3 ps at SS in mode func (``mc4_wdata_ready``
                            into slice 4; T16 with S9: -5.3 ps), hold +2.7 ps at
                            FF (slice 6's ``sp_done_tag`` into its return stage);
                            TT and mode shift pass
Clock insertion     PASS    574.3 ps, skew 87.9 ps at SS, 74.4 ps at TT, 72.4 ps
                            at FF (as T16 with S9)
Outline             PASS    die 617.76 x 308.88 um; slice utilization 55.05%
SLVT share          PASS    20.34% in the slice, 21.36% in the top
Floorplan           PASS
X after reset       PASS    slice and top, on the closed slice's netlist
Scan shift          PASS    slice and top, on the closed slice's netlist
==================  ======  =====================================================
