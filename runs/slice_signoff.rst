Slice to GDS and whole sign-off
===============================

1. Runs
-------

The slice was built from synthesis to GDS with ``make slice-abstract
slice-image`` and then judged with ``signoff run signoff/crowfoot_slice.toml
-j 6 --record``, in both modes (``func``, ``shift``) and at SS, TT and FF.
Chains are stitched after global placement, the clock tree is built with the
SRAM clock pins on buffers of their own one level above the leaves, and
global route, detailed route, fill, extraction and GDS follow. The timing
views for the top are written from the routed slice, one corner to a session,
from the constraints without driving cells. Three whole runs were made: S5
before the fixes below, S6 after them, and S7 after a bench test was added
for a mutant survivor. S7 gave ``SIGNOFF PASS crowfoot_slice: 27 passed`` and
was recorded in ``runs/signoff.csv``; its verdict lines are in
``runs/slice_signoff.reports.txt``.

The stage times of S6 are listed below, with 4 threads and 8 for the detailed
route.

==============  ========
Stage           Time
==============  ========
Floorplan       14 s
Placement       97 s
Clock tree      94 s
Global route    95 s
Detailed route  1,269 s
Final, GDS      63 s
==============  ========

2. Misses of S5 and their fixes
-------------------------------

The first whole run failed on four items besides the open rows.

The register file was fed from one M5 strap of each net, so its current came
through one via stack and the drop reached 1.86% on VDD and 2.14% on VSS
against the 0.5% of the slice (``drop/VDD: 1.859 % (at most 0.5), 13 mV at
u_context.u_macro``). The macro grid now has its own M5 straps every 1.08 um
over the macros, and the top's M7 straps, which feed the slice, moved from a
10.8 um to a 5.4 um pitch. The sign-off configuration feeds the slice at
the crossings of those M7 straps with its M6 straps (912 points, written by
``flow/slice/power_sources.tcl``).

Routing showed 8,392 ``Min_Area`` markers on M2 and the GDS lacked four wires
of the database (``gds/wires: 4 wires, vias or pins of the database are
missing from the GDS``). Extraction drops the router's patch wires, and the
final stage had written the database after it. The database and the DEF are
now written ahead of extraction.

Seven pins were 4 ps over the kit's 320 ps slew at SS (``worst _22088_/B
0.3243 ns``). Repair now keeps a tenth of margin on slew and load, and hold
repair keeps 15 ps.

The slice was tested in place only by the workload run, which left coverage
at 80.9% of lines and mutants at 15 of 30. All ten bench runs now test it.

3. Results of S6
----------------

The routed slice of S6 and S7 is shown below, with its four SRAM macros and
the filled rows between them (``flow/common/image.tcl`` on
``build/crowfoot_slice/6_final.odb``).

.. image:: slice_routed.png


The figures below are from the sign-off reports of S5 and S6, except the S5
slacks, which are from the flow's own final report of that layout
(``reports/6_final.timing.rpt``).

=========================  ============  ============  =====================
Figure                     S5            S6, S7        Limit or target
=========================  ============  ============  =====================
Setup slack, SS            +70.1 ps      +45.3 ps      at least 0
Hold slack, FF             +1.2 ps       +3.2 ps       at least 0
Router violations          0             0             0
Min_Area markers, M2       8,392         0             0
IR drop                    2.14%         0.47%         at most 0.5%
Clock latency, SS          n/a           203 ps        250 ps (plan)
Clock skew                 n/a           27 ps         within 100 ps
Clock slew                 n/a           34.8 ps       at most 60 ps
Utilization                n/a           56.1%         54%
Cells placed               n/a           20,141
Power                      n/a           41.5 mW       none
Line, branch coverage      80.9%, 81.6%  100%, 100%    90%
Mutants, all / control     15 / 9        25, 26 / 19   26 / 14 of 30 / 20
=========================  ============  ============  =====================

S6 passed every check but mutants and the open rows that no longer fail. S7,
with the same layout, passed every check. The record compares nothing on a
recording run. The utilization of
56.1% is 2.1 points over the target, mostly from 2,943 hold buffers at the
SRAM inputs, which need 50 ps of hold. Hold at FF is only 3.2 ps, and flat
timing can read a block's hold a few picoseconds worse than the block alone.

At 54% the routed slice's 2,890.0 um2 of cells and 54.4 um2 of taps, with
the 4,447.5 um2 of macros, would need a 134.1 x 102.06 um core (13,689 um2),
a 135.2 x 103.1 um slice. With 12 um channels, the 80 um spine, 6 um edge
gaps and 10 um at each row end, the die would be 596.8 x 298.2 um
(0.178 mm2), set by the rows rather than by the 2:1 ratio (596.4 um). The
spine was later raised to 90 um for the top's routing (run T11), and the 2:1
ratio then sets the die at 616.4 x 308.2 um (0.190 mm2) with either slice.
The derivation is in the Crowfoot-RSP Specification, Section 10.1.

S6 left five mutants of the slice's main draw and one of its control draw
alive. One (bit 5 of a channel's queue
count stuck at 0) needed 32 or more commands queued on one channel, and the
latency run now holds each channel's ``cmd_ready`` low in turn while 48 reads
go to it, which catches it (26 of 30). The five left change no output under
the interface specification, by the following reasoning, which was not
proved by a tool:

* Write data reloaded while ``mcK_wdata_valid`` is low (``high_valid`` stuck
  at 1) shows only after a core reset cuts a low beat short, and data carries
  no meaning while its valid is low.
* The context fetch flag (``context_read`` stuck at 1) matters only with a
  gap between the two beats of a media word, which the interface forbids.
* Two reset values of the ``failed`` flags are cleared by the command push of
  every tag before any read beat for it can arrive.
* The readout queue's replay push (``push_replay`` stuck at 1) overwrites only
  the tail slot of a full queue, and the hub reserves at most 8 words a slice,
  so the queue does not fill. The queue depth was not measured.

4. Not run or not judged
------------------------

The SRAMs are black boxes without layout, so DRC and LVS see only their LEF
pins, and ASAP7 has no LVS deck (the tool traces metal and vias to the pins).
The DRC deck ran on 36 of the die's 154 windows. The power and IR figures rest
on the macros' stated power (6 mW and 2 mW), not on a model of their
activity.

5. Hold buffers and views, run S8
---------------------------------

Run S8 rebuilt the slice from the clock tree with three changes and was judged
with ``signoff run signoff/crowfoot_slice.toml -j 4 --record``. It gave
``SIGNOFF PASS crowfoot_slice: 26 passed`` (the lock check had no reference
copy in the checkout it ran from and was not applicable) and replaced the
S7 figures in ``runs/signoff.csv``.

The 2,943 hold buffers of S7 were taken to sit at the SRAM inputs. Every
endpoint under the 15 ps hold margin before repair was listed after the tree
on S7's placement, and the SRAMs hold few of them. Most are inputs at SS,
where the minimum input delay counts from the early arrival of a register
near the mean and the capture flop sits on a late leaf (slice flops span 176
to 236 ps at SS), and scan SI pins where a chain crosses from one leaf to the
next.

==============================  =========  ====================  ============
Paths below 15 ps of hold       Endpoints  Shortfall, sum (ps)   Worst corner
==============================  =========  ====================  ============
Input port to flop D            431        18,225                SS (352)
Scan QN to SI                   942        5,058                 FF
Flop to SRAM input              105        813                   FF
==============================  =========  ====================  ============

An input path of S7 before repair shows the mechanism.

::

   38.2  194.8 ^ clkbuf_leaf_144_clk_core/Y   (reference register, SS)
   20.5  217.0 v input1600/Y (BUFx2_ASAP7_75t_L)
   57.7  233.6 ^ clkbuf_leaf_189_clk_core/Y   (capture)
    7.1  249.3   library hold time
  -32.2  slack (VIOLATED)   mc_rdata[48] -> u_completion_unit.beat_data[48]/D

The changes are these.

* Hold repair may use the kit's HB delay cells (HB4xp67 does the work of about
  two BUFx2 in 1.4 times the area of one). The platform's ``*xp*`` rule bars
  them, so they are allowed only for the hold repair after the tree and at
  global route.
* The SRAM clock buffers are fed one level higher. From two levels above the
  leaf, the buffer and the 25 fF macro clock pin brought the SRAMs in after
  their launching flops at FF (120.5 against 118.1 ps).
* The ``sp_ret_*`` outputs get about 10 ps of extra hold in the slice's own
  repair, since flat timing found the top's return stages 8.7 ps short at FF
  (run T11). Only the repair session sets it; the port budget is unchanged.
* The timing views read the SPEF again after the SDC, whose port budgets time
  the design before the SPEF is read and left the 5 fF output load in every
  output arc, and take 16 ps of clock slew at the pin instead of an ideal
  edge. Both were measured against flat timing of run T11 on the replay
  output ``replay_write_data[23]`` of slice 6 at FF: the view was 12.7 ps
  later than flat timing, 6.2 ps of it from the doubled load, 7.1 ps from the
  view's arcs being the longest path, which the tool writes for hold as well,
  and -2.9 ps from the ideal clock edge.

The figures of S7 and S8 are listed below, from the sign-off runs.

==========================  ===================  ===================
Figure                      S7                   S8
==========================  ===================  ===================
Hold cells                  2,943 BUFx2          1,655 HB4xp67
Cells placed, taps aside    20,141               18,853
Cell area                   2,890.0 um2          2,844.3 um2
Utilization                 56.07% (fails)       55.73% (passes)
Setup, SS                   +45.3 ps             +14.3 ps
Hold, FF                    +3.2 ps              +3.5 ps
Hold, TT                    n/a                  +9.4 ps
Clock latency / skew, SS    203 ps / 27 ps       206 ps / 29 ps
Power                       41.5 mW              41.3 mW
IR drop                     0.47%                0.47%
==========================  ===================  ===================

Setup fell because the smallest step of hold repair on ``sp_ret_data``, one
HB4xp67, is about 40 ps at FF and 130 ps at SS. Those outputs still meet their
port budget, and the top's return stages have over 500 ps of setup slack in
flat timing (run T11). The utilization check allows 2 points over the 54%
target and passes, but 54% itself is not met. Without any hold cell the slice
would be at 54.44%. The top's run T12 used the S7 views, so the S8 views
reach the top only in its next build.

6. Chains by leaf and the media write ready, run S9
---------------------------------------------------

Run S9 rebuilt the slice from the clock tree with two more changes and was
judged with ``signoff run signoff/crowfoot_slice.toml -j 4 --record``, which
gave ``SIGNOFF PASS crowfoot_slice: 26 passed`` in 23 minutes.

* The chains are stitched again by clock leaf after the tree, with the same
  script as the top. Leaf changes along the two chains fell from 1,763 to
  211, and the hold cells on SI pins from 976 to 72. The scan shift check of
  the final netlist now reads the chain report of the tree stage; with the
  placement's report the same netlist fails at the first position, as it
  should.
* In the repair session after the tree, ``mc_wdata_ready`` arrives 80 ps later
  than its budget, so that repair shortens its path to the 148 flops behind
  it. The path failed by 27.5 ps against that arrival, and one swap to a
  faster cell fixed it, so the pin's setup time at SS fell by about 40 ps,
  not 80. The fall arc did not change.

The figures of S8 and S9 are listed below, from the sign-off runs and the
timing views (the setup and hold times of ``mc_wdata_ready``, rise and fall).

==================================  =================  =================
Figure                              S8                 S9
==================================  =================  =================
Hold cells (HB4xp67)                1,655              780
Hold cells on scan SI pins          976                72
Cell area                           2,844.3 um2        2,754.7 um2
Utilization                         55.73%             55.05%
Setup, SS                           +14.3 ps           +6.4 ps
Hold, FF                            +3.5 ps            +13.2 ps
mc_wdata_ready setup time, SS       260.5 / 217.0 ps   220.7 / 218.1 ps
mc_wdata_ready hold time, FF        55.0 / 57.7 ps     55.4 / 58.0 ps
==================================  =================  =================

The worst setup path at SS now ends at ``sp_ret_data[70]`` through a delay
cell that the extra hold on the return outputs put there, so the 6.4 ps is
what the top's hold margin costs the slice. The top's check of the scan
chains with the S9 slice report was not run, since the top has not been
built on the S9 views.

7. Closing round on the media ready inputs, run S11
---------------------------------------------------

S9 meets its own 45% budget on the media ready inputs with about 65 ps to
spare, but the top takes almost all of it: the die pin, the top's input
buffers and the capture clock counted against the mean arrival over both
levels. Flat timing of the base top (run T16 with S9) read setup -5.3 ps at
SS on ``mc7_cmd_ready`` into ``u_write_stage.pending_last[0][1]``, and the
top's sign-off on the slice views +1.7 ps (Top Sign-off Record, Section 11).

The closing round (``eco/slice_close.tcl``, ``make slice-close``) runs on a
copy of the routed slice with the base constraints, as a timing ECO round
does (``eco/round.tcl``): it swaps cells to SLVT on the paths from the media
inputs until every endpoint reached from them has 80 ps of setup at SS on
those paths alone, the cell that gains most first, with the SLVT share under
24% and the slice's hold above 3 ps. It found 74 endpoints under 80 ps and
made 5 swaps in 93 s on three threads (extraction and routing check
included, 3 min)::

  slice closing round: swap _21373_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL  for u_write_stage.pending_last[0][1]$_DFFE_PP_/D +23.4 ps
  slice closing round: swap _20935_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL  for u_write_stage.pending_last[0][1]$_DFFE_PP_/D +22.2 ps
  slice closing round: swap place958  BUFx3_ASAP7_75t_L  -> BUFx3_ASAP7_75t_SL  for u_request.mc_cmd_addr[2]$_DFFE_PP_/D +19.1 ps
  slice closing round: swap _19805_   OR3x1_ASAP7_75t_R  -> OR3x1_ASAP7_75t_SL  for u_request.mc_cmd_addr[2]$_DFFE_PP_/D +15.2 ps
  slice closing round: swap place959  BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL for u_request.mc_cmd_addr[35]$_DFFE_PP_/D +18.1 ps
  slice closing round: 5 swaps, 0 barred by hold, SLVT 20.34 %, setup WNS 6.1 ps, hold WNS 13.2 ps
  PASS  eco-count  5 cells changed (0.03 %), no flop touched

A threshold swap keeps the footprint and pins, so no wire was routed again
and the slice's LEF is the same file as S9's. The top's placement, tree,
routing and closing round, made on S9's views, therefore stand; the top's
sign-off, its GDS and the hand-off views read the closed slice
(``build/crowfoot_slice_closed``). The 1.0 GHz slice starts from S9, before
this round; its round 2 swaps the same five cells and 23 more (Timing ECO
Record, Section 7).

Before the round was made part of the flow, the same five swaps were tried
on S9's sign-off netlist against T16's: flat timing then read setup +9.3 ps
at SS (``mc4_wdata_ready`` into slice 4, whose paths in the slice already
had 80 ps) and hold +2.7 ps at FF, in modes ``func`` at SS and FF, the two
corners run.
