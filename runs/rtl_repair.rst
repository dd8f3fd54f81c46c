RTL Repair Record
=================

1. Latency Run Behind Same-Channel Writes
-----------------------------------------

Every read of the latency run that followed writes went to a channel
without queued writes. The block named for same-channel writes sent its
64-byte writes to channel 0 and its read to channel 5, and the four-channel
block read channels that its writes did not cover. The figure of 9 cycles
so held for idle channels only, while the specification, the interface
notes and the design review reported it for reads behind writes to the
read's own channel.

The run now adds two blocks. Nine rounds send N back-to-back 64-byte writes
to channel k (N = 4, 12 and 40, each on three channels, every ready high)
and then a one-word read of the last write's granule, accepted two cycles
after the last write beat. A second block holds ``mc4_wdata_ready`` low for
280 cycles, sends 12 back-to-back one-word writes to channel 4 and then
three one-word reads of channel 4, and fails a read that has no media
command when the hold ends. A monitor in the media model counts, for every
channel and run, the accepted write commands whose first data beat has not
been offered, against the bound of Interface Section 5.3 (``NUM_TAGS`` by
default, ``+write_wait_limit=N`` to set it).

Run F1 is the testbench of this change on the release 1.0 RTL (commit
``1bf4dad``), under the sign-off tool with ``--only bench``. The latency
run failed with the lines below, and the bench passed 13 of its 14 items.

.. code-block:: text

   ERROR at 2367.559 ns (cycle 2276): rtag 0x00c (op 0x01 len 0 addr 0x005700010 key 0) has no media command 280 cycles into the hold of mc4 write data
   FIGURE read_to_cmd_cycles 278
   BENCH FAIL: 3 errors

Its reads measured the figures below.

==============================================================  =======
Reads                                                           Cycles
==============================================================  =======
``NUM_TAGS`` + 8 back-to-back reads, two rounds                 9
Channel 5 behind 64-byte writes to channel 0                    9
Channels 0, 3 and 6 behind 4 back-to-back 64-byte writes there  9
Channels 1, 4 and 7 behind 12                                   43
Channels 2, 5 and 0 behind 40                                   201
Channel 4 behind 12 writes whose data is held off               278
==============================================================  =======

A write command waits at the head of its channel's queue while the 4-deep
write-data queue is full, and a read queued behind it waits with it. The
channel takes 8 data cycles for a 64-byte write, which the fabric brings
every 3 cycles, so commands back up behind the data.

The same run with ``+write_wait_limit=4``, the bound that the interface
then gave, failed on its first line below. The release 1.0 RTL let five
write commands of a channel wait for their data.

.. code-block:: text

   ERROR at 2100.279 ns (cycle 2019): mc4: 5 accepted write commands wait for their first data beat, more than the limit of 4
   BENCH FAIL: 20 errors, stopped at the limit

2. Write Commands Waiting for Data
----------------------------------

The slice's write stage counted, as room in its 4-deep write-data queue,
the queued commands and the write command in the output register, but not
the command that its data engine had already taken from the queue. The
engine takes the next command as soon as the previous write's last word is
captured, while that write's beats still fill the output stage, so the
taken command has no beat offered and its queue slot is free again. A
fifth, and in the latency run's held-off block a sixth, command was so
released to the controller without data (Section 1).

A bound on waiting write commands cannot by itself keep the read limit.
The channel's data port takes 8 cycles for a 64-byte write and the fabric
brings one every 3 cycles, so a stream of writes to one channel leaves
more and more commands waiting for data, up to the tags that the block
has. A read queued behind the first command that waits for room then waits
for the data of all but the bound's worth of them (43 cycles behind 12,
201 behind 40, Section 1), and without bound while the controller holds
``mcK_wdata_ready`` low.

The repair therefore removes the wait. A write command leaves the queue
like a read, and its tag with its first and last word enters a write-data
queue of ``NUM_TAGS`` entries when the controller accepts it. Each entry
holds a tag that is not free until the write's response has left, so the
queue cannot overflow and needs no room signal. The accepted command is
registered before it enters the queue, so that ``mc_cmd_ready`` drives 11
flops and not the 480 of the queue. The controller must take commands
without waiting for data and hold up to ``NUM_TAGS`` write commands ahead of
their data, as Interface Section 5.3 now states. Section 4.3 of that
specification adds that the read limit also holds behind waiting writes.

The other counted queues were read for the same cause: the slice's readout
queue, the hub's return buffers with their reservation, and the packer's
response queue. None of them frees an entry before its work has started.
The readout queue pops an entry when its last word is read, the reservation
keeps a response's words until they are popped, and the readout issues into
the packer's queue only while that queue is not full. The other bounds at
the ports, tags in use and held responses, are checked by the testbench in
every run.

3. Resets Read Across Domains
-----------------------------

``core_in_ring_n``, the ``clk_ring`` synchronizer of ``rst_core_n``, and
``ring_in_core_n``, the ``clk_core`` synchronizer of ``rst_ring_n``, are
cleared asynchronously, so each falls at any time against the clock that
reads it. The ring node read ``core_in_ring_n`` in ``state_q``,
``req_valid_q`` and ``frame_q[6]`` at one edge, and the ring side of the
crossing in the reset of three flops. A fall inside the setup window could
leave these flops disagreeing, for example ``state_q`` in its unused code,
so that a frame for this node never leaves. On the core side
``ring_in_core_n`` reset ``access_valid_q``, whose output enables all 32
bits of a key entry or all 16 bits of KEY_VALID.

Each synchronizer now feeds one register of its reading clock
(``core_in_ring_q``, ``ring_in_core_q``), and the ring node and both sides
of the crossing read that register. The core reset's path already had
such stages (``core_stage_q``). A ring frame for this node now sees a core
reset at most one ring cycle later, within the 4 cycles of Interface
Section 8.

A simulation cannot show a metastable fall, and the sign-off's crossing
check judges where the raw reset goes, not what its synchronizer feeds. The
check ``tests/reset_crossing/run.sh`` elaborates the top's RTL with Yosys,
with the slice as a black box, finds each reset synchronizer whose clock
is not its reset's domain, and counts the flop bits that its last stage
reaches through logic. One is allowed. It runs in CI, with a bad case of
two readers that it must fail. On the release 1.0 RTL it failed as below,
and on the repaired RTL it passes with one flop bit for each synchronizer.

.. code-block:: text

   FAIL $driver$u_core_in_ring_sync.sync_q: rst_core_n in clk_ring reaches 30 flop bits in 8 cells
   FAIL $driver$u_ring_in_core_sync.sync_q: rst_ring_n in clk_core reaches 3 flop bits in 3 cells
   2 synchronizers checked, 2 failed

4. Function Runs of the Repaired RTL
------------------------------------

Run F2 is ``signoff run --only lock,design,bench,coverage,mutants`` of both
levels on the repaired RTL with the testbench of Section 1, and
``tests/formal/run_proofs.sh``. Its results are listed below.

=============================  ========================  ===================
Item                           Top                       Slice
=============================  ========================  ===================
Bench                          14 of 14 items pass       13 of 13 items pass
``read_to_cmd_cycles``         9 over 183 reads          9
Egress payload, two draws      85.85% / 85.87%           85.85% / 85.87%
Line and branch coverage       100% / 100%               100% / 100%
Mutants caught, all / control  28 of 30 / 20 of 20       26 of 30 / 19 of 20
Survivors                      5, 8                      13, 18, 19, 29, 103
=============================  ========================  ===================

In the latency run every read now measures 9 cycles, the reads behind 40
same-channel writes and behind the held-off writes included, with up to 26
write commands of one channel waiting for their data (limit ``NUM_TAGS``).
The waiting count of the other runs stays at 4 or below. The survivors are
the same edits as in release 1.0's draws under other numbers, since the
draw counts the changed write stage. The proofs of ``tests/formal``, with
the write stage's line numbers and the draw numbers brought up to date,
passed 9 of 9 with their 6 negative cases failing as expected (10.8 min).

5. Slice Layout of the Repaired RTL
-----------------------------------

The slice was built again from synthesis with the flow of release 1.0 (run
S12). The write-data queue adds 468 flops and their selects, so the slice
grew as listed below.

===========================  ==================  ==================
Figure                       S9 and S11 (1.0)    S13
===========================  ==================  ==================
Synthesis cells              16,779              19,492
Scan flops                   3,825               4,293
Standard-cell area           2,754.7 um2         3,132.8 um2
Utilization (own check)      55.05%              57.91%
Placed cells, taps aside     17,977              20,560
Detailed route               1,269 s, 0          1,702 s, 0
                             violations          violations
Closing round                5 SLVT swaps        1 SLVT swap
Setup / hold, sign-off       +6.4 / +13.2 ps     +6.4 / +12.4 ps
IR drop VDD / VSS            0.47% / n/a         0.47% / 0.45%
Power                        41.3 mW             42.1 mW
===========================  ==================  ==================

S12's sign-off failed on IR drop alone, with the rest passing:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 859 s
           fail drop/VDD: 0.59414 % (at most 0.5), 4.16 mV at clkbuf_sram_u_replay_u_macro (18.117, 84.51)

The eight cells under 0.5% sat together at the start of a row beside the
replay memory's halo, with the memory's clock buffer and a leaf buffer of
the tree side by side. The core grid's M5 straps, 5.4 um apart, stop at the
halo, so that row end was fed along the M1 and M2 rails from one strap
about 4 um away. Power had risen only 2% over S11, so the drop came from
where the two clock buffers were placed. The fix is at the grid: the M5
straps of the core grid are 2.7 um apart (``flow/slice/pdn.tcl``), so no row
end lies more than 2.7 um from a strap. M5 carries 6.3% of its tracks at
global route with the denser grid, and the worst drop moved to the context
memory's pins at 0.47%. Run S13 is that slice, placed and routed again. Its
pins moved (360 lines of the LEF differ from S12's), so the top was started
again on S13's views.

S13's closing round made one swap and S12's made 95, on the paths from
the media ready inputs into the request unit's command register. S13 gives SIGNOFF PASS (28 passed), with setup +6.4 ps at SS on
the return data outputs and hold +12.4 ps at FF. The utilization check
fails at 57.91% against 54% with its 2-point band, and stands in
``signoff/pending``.

The 1.0 GHz slice (run S13-1G) comes from S13 by the rounds of release 1.0,
which choose their cells by slack: round 1 made 11 SLVT swaps on the
return data outputs and round 2 made 13 behind the media inputs (0.05% and
0.06% of the cells, no flop touched). It gives SIGNOFF PASS (29 passed),
with setup +10.7 ps, hold +12.4 ps and IR drop 0.486%, and SLVT at 17.70%.

.. image:: slice_s13_routed.png

The picture shows run S13 after its closing round (``flow/common/image.tcl``,
signal wires on M4 to M6 over the cells): the replay, completion and
context memories on the west side and staging on the east.

6. Top Layout of the Repaired RTL
---------------------------------

The top was built again from synthesis on the closed slice of S13 (run
T19). Synthesis gave 81,203 cells (20,222 flops, 6,689 buffers), and the
floorplan is release 1.0's (617.76 x 308.88 um). Placement and the clock tree met timing on estimated wires
(setup +0.1 ps, hold +6.1 ps after the tree). At global route, before its
repair, setup read -58.2 ps and hold -22.6 ps, and after it -41.8 ps and
-42.5 ps, with no overflow:

.. code-block:: text

   setup WNS    -41.8 ps  TNS     -381.2 ps  hold WNS    -42.5 ps
   -41.8      4     4  mc7_cmd_ready      u_slice7/mc_cmd_ready
   clkbuf_0_clk_core/A                   320.00  405.51  -85.51 (VIOLATED)

The cause is at the root of the top's tree. The clock balance delays the
top's own tree until it meets the latest slice, here by four BUFx4 at the
clock pin. The last of them drove the 210 um to the tree's root buffer,
whose input then read 405 ps of slew at SS, over the kit's 320 ps, and 190
ps of delay on the global-route wires. The top's flops were thus about 190
ps later against the slices than the tree stage had estimated. Paths from
the slices into the return stages missed hold at FF (-40.9 ps from
``u_slice5/sp_ret_data[5]``), and the media ready inputs, whose budgets
count from the top's clock arrival, missed setup at SS with three hold
buffers each from the repair. Detailed routing of T19 was stopped.

In run T20 the root's delay buffers are spread along the run from the
clock pin to the tree's root (``flow/top/clock_balance.tcl``), so that none
drives more than about 55 um. The tree stage and global route were run
again from T19's placement. The stage's stamp was then written again by
hand, since only a comment of the script had changed after the stage
started, and the stage was not repeated for it.

=================================  ===============  ===============
Figure at global route, after      T19              T20
repair
=================================  ===============  ===============
Setup WNS / TNS, SS                -41.8 / -381.2   +2.5 / 0 ps
Hold WNS, FF                       -42.5 ps         -8.5 ps
Root buffer input slew, SS         405.5 ps         17.8 ps
Clock pin to the tree's root       322.4 ps         268.7 ps
buffer output, SS
``mc7_cmd_ready`` setup, SS        -41.8 ps         +12.2 ps
Overflow                           0                0
Slew or load misses                1                0
Standard-cell area                 n/a              16,336.0 um2
=================================  ===============  ===============

T20's worst hold misses at global route lie on scan paths inside a return
buffer, between flops of two entries that each have a clock gate of their
own (-8.5 ps at FF). They are left to the repair on the extracted routed
top.

T20 was then routed (4,364 s on 12 threads, 0 violations) and taken
through the repair round, the closing round of threshold swaps and the
final stage of release 1.0's flow. The figures below are the flow's own,
on its extraction, at SS for setup and FF for hold, with the slice's plain
views up to the repair and its derated views from the closing round on.

==============================  =================  ========================
Stage                           Setup WNS / TNS    Hold WNS
==============================  =================  ========================
Routed, before the repair       -37.8 / -1,093.4   -26.6 ps
Repair round, routed again      -14.7 / -116.7     -13.8 ps
Closing round (42 SLVT swaps)   +6.1 / 0 ps        -22.0 ps (derated views)
Final                           +6.1 / 0 ps        -22.0 ps
==============================  =================  ========================

The repair round delayed 17 clock pins (the clock pins of slices 1, 4 and 6
by 36.8 ps, and 14 clock-gate buffers by about 30 ps) to bring the
registers at the ports into the clock window, split 2 clock leaves, resized
22 cells and added 186 hold buffers, then routed 992 nets again (2,896 s,
0 violations). The stage took 3,359 s. The final layout holds 95,515 cells
without taps, 16,357.7 um2 of standard cells, and 21.2% SLVT.

The hold misses that are left lie at the slices' media inputs. The slack at
each slice's ready inputs, read on the closing round's database with the
derated views, is listed below.

=======  ============================  ============================
Slice    ``mc_cmd_ready`` setup/hold   ``mc_wdata_ready`` setup/hold
=======  ============================  ============================
0        +24.7 / -5.8 ps               +28.5 / -5.9 ps
1        +27.9 / -1.2 ps               +49.7 / -6.4 ps
2        +28.4 / +5.4 ps               +16.5 / +13.7 ps
3        +25.4 / -6.4 ps               +13.6 / +2.0 ps
4        +22.5 / -22.0 ps              +19.6 / -15.8 ps
5        +26.6 / -6.0 ps               +18.2 / +1.1 ps
6        +23.2 / -15.0 ps              +23.3 / -9.8 ps
7        +6.1 / -10.4 ps               +11.4 / -6.9 ps
=======  ============================  ============================

The read data inputs of slices 4 and 6 miss hold by up to 11.5 ps with
setup to spare, which hold buffers can take. The ready inputs cannot be
mended at the top alone: the slice's derated view asks up to 208.3 ps of
setup at SS and up to 88.8 ps of hold at FF at ``mc_cmd_ready``, and at
slices 4 and 7 the sum of the two slacks is +0.5 and -4.3 ps. Slices 4 and
6 lost 36.8 ps of hold to the repair round's delay of their clock pins. A
trial of the slice's closing round with a target of 110 ps in place of 80
ps (not part of the flow) made 15 swaps, all on the paths from
``mc_wdata_ready`` to the write-data register, and narrowed that input's
setup arc from 235.4 to 219.4 ps. It left ``mc_cmd_ready`` at 208.3 ps,
since every path from it already has more than 110 ps of slack in the slice
alone. The window at these inputs is therefore the open item of the top,
and T20 has not been through the sign-off tool in full.

The sign-off tool was run on T20 with the checks placement, macros, grid,
antenna, electrical, slack, clocks and routing only (``--only``, 6 jobs).
Placement, macros, grid, antenna, electrical, clocks and routing pass. Its
timing reads three misses of each kind, at the media ready inputs:

.. code-block:: text

   fail setup/func/SS: -0.010196 ns (at least 0), mc7_cmd_ready to u_slice7/mc_cmd_ready; 3 of 44047 endpoints miss, by 0.01792 ns in all
   fail hold/func/FF: -0.009314 ns (at least 0), mc4_cmd_ready to u_slice4/mc_cmd_ready; 3 of 44045 endpoints miss, by 0.01478 ns in all

The other setup misses are ``mc7_wdata_ready`` (-4.9 ps) and
``mc3_wdata_ready`` (-2.8 ps), and the other hold misses
``mc4_wdata_ready`` (-3.1 ps) and ``mc6_cmd_ready`` (-2.3 ps). The read
data inputs of slice 6 pass by 1.2 ps. Of the own checks, the top's
outline, the SLVT share (21.22%), X after reset on the top (20 control
outputs known, Icarus) and the scan shift through the top's 21 chains pass
on T20. Flat timing and clock insertion read the netlists and parasitics
of whole sign-off runs and were not run.

.. image:: top_t20_routed.png

The picture shows T20's final layout (``flow/common/image.tcl``, signal
wires on M4 to M7 over the cells): the slices in two rows and the hub in
the spine between them.

7. Window Rounds at the Media Ready Inputs
------------------------------------------

The slice's view times ``mc_cmd_ready`` and ``mc_wdata_ready`` with one
setup arc (its worst setup path from the pin, at SS) and one hold arc (its
shortest path, at FF). A hold buffer at the top costs about twice as much
setup at SS as it gives hold at FF, so T20's window could not be mended at
the top. In the slice alone (S13's closed slice) the shortest paths end in
single registers: from ``mc_cmd_ready`` at ``u_request.mc_cmd_valid``
(+16.9 ps of hold at FF, against +32.6 ps at the next register), from
``mc_wdata_ready`` at ``u_write_stage.beat_last`` (+33.1 ps against
+45.0 ps), each with over 200 ps of setup from the pin. The worst setup
paths run into the request unit's queue head (+122.5 ps at SS) and the
write-data register behind a 112-load buffer (+95.5 ps).

The window rounds (``eco/window.tcl``) widen both sides inside the slice,
on a copy of the closed slice (``make slice-window``,
``build/crowfoot_slice_window``):

- round 1 (``eco/slice_window1.tcl``) swaps cells to SLVT on the paths from
  each pin until every endpoint has 145 ps (``mc_cmd_ready``) or 120 ps
  (``mc_wdata_ready``) of setup on them: 5 and 18 swaps (0.11% of the
  cells). A threshold swap keeps every wire, so nothing is routed again;
- round 2 (``eco/slice_window2.tcl``) puts BUFx2 delay buffers in front of
  each register under 45 ps of hold from a pin, one at a time, while the
  register keeps its setup from the pin 30 ps above that pin's setup
  margin: 12 buffers at 7 registers and the context memory's read enable,
  routed in 1,254 s with 0 violations. ``mc_cmd_valid`` stops at two
  buffers (+39.2 ps).

The first trial made both sides in one round. Its incremental global route
dropped the wires of every net at a swapped cell and routed them again:
the 112-load net of the write data's ready lost up to 32 ps at its far
loads, and a buffer placed at the memory's origin cost 59 ps at its read
enable. Both setup arcs then came out worse than before. The rounds were
split, and a buffer now stands at the pin that it drives. The trial's
folder was removed.

The slice's LEF is unchanged, byte for byte, so the top keeps T20's
placement, tree, routing and repair round; only its closing round and final
stage read the new derated views. The derated arcs, in ps (rise / fall):

==========================  =================  =================  ==============
Arc                         Closed slice       Window slice       1.0 GHz slice
                            (S13)              (S14)              (S14-1G)
==========================  =================  =================  ==============
``mc_cmd_ready`` setup, SS  208.3 / 174.3      182.1 / 185.1      158.7 / 158.4
``mc_cmd_ready`` hold, FF   88.8 / 78.6        66.4 / 60.4        71.4 / 62.4
``mc_wdata_ready`` setup,   235.4 / 215.7      211.4 / 200.0      177.8 / 168.9
SS
``mc_wdata_ready`` hold,    68.0 / 72.8        55.5 / 61.4        55.6 / 61.5
FF
==========================  =================  =================  ==============

Run S14, the window slice, gives SIGNOFF PASS (28 passed), with setup
+6.3 ps at SS, hold +12.8 ps at FF and IR drop 0.472% on VDD and 0.448% on
VSS. Its cell area is 3,133.7 um2 (S13: 3,132.8 um2).

The 1.0 GHz slice takes the same two rounds as its rounds 3 and 4
(``eco/slice_round3.tcl``, ``eco/slice_round4.tcl``), with setup margins of
150 and 130 ps, since the top's setup window on these inputs is about 22 ps
narrower at 1.0 GHz: 104 swaps (0.51% of the cells), then 13 buffers,
routed in 1,260 s with 0 violations. ``mc_cmd_valid`` and the context
memory's read enable stop at +33.9 and +40.8 ps of hold. Rounds 1 and 2
ran again on the same inputs and made the same 11 and 13 swaps. Run
S14-1G gives SIGNOFF PASS (29 passed), with setup +10.2 ps, hold +12.8 ps
and IR drop 0.486%.

Run T21 is T20's layout with the window slice: ``make top-final`` ran again
only the stages that read the slice's derated views, the closing round of
threshold swaps (561 s: 26 swaps for setup and 4 for hold, SLVT 21.20%)
and the final stage (312 s), then the GDS with S14's layout. Placement,
tree, routing and the repair round are T20's, since the slice's LEF and
plain views are unchanged. The flow's own final report reads setup +8.7 ps
at SS and hold -11.5 ps at FF, on ``mc6_rdata`` into slice 6; the flow's
hold at the slice pins reads about 12 ps below the sign-off tool's (Section
6).

The sign-off tool's run of T21 (``signoff run signoff/crowfoot.toml -j 10
--record``) gives SIGNOFF PASS (29 passed):

.. code-block:: text

   pass setup/func/SS 0.008653 ns (at least 0), u_hub_egress/u_packer/cur_word[3]$_DFFE_PP_/QN to u_hub_egress/g_return[6].u_return_buffer/bypass1$_SDFF_PN0_/D
   pass hold/func/FF 0.001188 ns (at least 0), mc6_rdata[25] to u_slice6/mc_rdata[25]
   pass drop/VDD 2.1913 % (at most 2.5), 15.3 mV at u_slice2 (380.052, 56.247)
   pass slew/func/TT 49.462 ps (at most 60), u_request_stage_west/q[131]$_DFF_P_/CLK; 0 of 20222 pins over
   pass deck ran 258 rules
   SIGNOFF PASS crowfoot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of the same layout was stopped after 840 s: every check that
had ended passed, but each failed on its row in ``signoff/pending``, which
still listed the misses of T20. The rows were removed and the run started
again. The slack at each slice's ready inputs in T21's sign-off run, setup
at SS and hold at FF:

=======  ============================  ============================
Slice    ``mc_cmd_ready`` setup/hold   ``mc_wdata_ready`` setup/hold
=======  ============================  ============================
0        +10.6 / +32.7 ps              +23.6 / +22.3 ps
1        +25.0 / +33.9 ps              +57.3 / +17.6 ps
2        +15.8 / +43.9 ps              +11.5 / +41.8 ps
3        +11.2 / +32.1 ps              +18.0 / +27.0 ps
4        +19.6 / +13.1 ps              +27.2 / +8.2 ps
5        +16.7 / +31.6 ps              +13.3 / +29.3 ps
6        +20.3 / +20.1 ps              +27.6 / +15.3 ps
7        +19.5 / +20.7 ps              +15.8 / +18.1 ps
=======  ============================  ============================

The worst hold is now at slice 6's read data inputs (+1.2 ps at FF), as in
T20, and the worst setup is on the packer's path into return buffer 6
(+8.7 ps). T21's layout has T20's wires, so the picture of Section 6 shows
it too.

The 1.0 GHz top's rounds (``make top-1g-final``, ``eco/top_round1.tcl`` to
``eco/top_round3.tcl``) were started on T21 with S14-1G's views (run
T21-1G). Round 1 made 110 SLVT swaps and left setup at -31.0 ps at SS
(TNS -245.5 ps), on the same path from the packer into return buffer 6,
which the swaps could not shorten further. Round 2 upsized 11 cells on
that path and on the readout's paths, +0.5 ps in its session on round 1's
extraction. Its detailed route, with every scan enable net routed again,
reached 26 GB and was ended twice by the kernel's out-of-memory killer,
while the base top's sign-off run (about 20 GB) ran beside it. The round
was not started again, since its route and the sign-off run after it need
more time than was left, so the 1.0 GHz top is not laid out.

The own checks were run on S14 and T21 one at a time, with the commands of
``tests/run_signoff.sh`` (not through that script, whose sign-off runs had
been made already). The outline check passes the top and fails the slice's
utilization (57.92% against 54% with its 2-point band); the SLVT share
(17.69% and 21.20%), X after reset on both levels, scan shift through both
levels' chains and flat timing pass. Flat timing reads setup +8.7 ps at SS
and hold +6.2 ps at FF over every mode and corner. The clock insertion
check fails on skew:

.. code-block:: text

   Latency by level, rising edge, ps (SS)
     level        sinks  earliest      mean    latest    spread
     top          20047     491.4     530.7     586.4      95.0
     u_slice2      4298     465.6     510.4     528.7      63.1
   insertion, latest sink             586.4 ps   limit 600
   skew over all sinks                120.8 ps   limit 100
   FAIL: skew 120.8 ps over 100

At TT and FF the skew is 85.7 and 81.1 ps. The latest sinks are registers
of the hub's readout and replay units, and the earliest the slices' memory
clocks. The flow's own timing of T21 at SS (one corner, its extraction)
traces the latest, ``u_readout_issue/issue_status[1]``, through
``clkbuf_late_178``: a leaf that the tree stage lifts when it lies more
than 15 ps after the mean (``flow/top/clock_balance.tcl``), judged there on
placement estimates, and hung on the ``clkbuf_3_1_1_clk_core`` branch. On
the routed wires that branch's two buffers take 68.2 and 73.1 ps with the
late derate, against 27.0 to 50.9 ps for the buffers above them, so the
lifted leaf ends about 55 ps after the top's mean. The mend is at the tree
stage, which the whole top's layout follows, and was not made. The miss
stands in ``signoff/pending``.

8. Write Command Records and the Top's Clock Lifts
--------------------------------------------------

The repaired RTL of Section 4 held every accepted write command in a flop
queue of ``NUM_TAGS`` entries, each a tag with its first and last word, and
the command queue kept a write flag beside each tag. That made the slice
larger than in release 1.0 (Section 5, run S14: 57.92% utilization and
20,572 placed cells against 55.05% and 17,977), and the design 260,091
placed cells against 238,609. The records now lie in the staging memory,
in the 64 rows of the tags 48 to 63, which hold no write data: a record is
written in the cycle after the controller accepts its command, ahead of
every other staging access, and read when the data engine is free. The
write flag moved into bit 40 of the tag context, which the command queue
already reads for every entry but a lone one (Crowfoot-RSP Specification,
Sections 5.2 and 10.4). The rules of Sections 1 and 2 are unchanged: no
write command waits for data, and up to ``NUM_TAGS`` can wait for theirs.

Run F3 is ``signoff run --only lock,design,bench,coverage,mutants`` of the
top on this RTL, with ``tests/formal/run_proofs.sh``. The bench passes 14 of
14 items, every read of the latency run measures 9 cycles, and up to 28
write commands of one channel waited for their data (26 before, since a
record read takes the engine one cycle more per write). Coverage is 100% on
lines and branches, the top's draw catches 28 of 30 mutants and 20 of 20
control mutants (survivors 5 and 8), and the proofs pass 9 of 9 with their
6 negative cases failing as expected. The slice's draw in its sign-off
catches 27 of 30 and 19 of 20; its survivors 14 and 20 are the edits of
the proofs ``slice_14`` and ``slice_20``. The proofs of three edits that
earlier draws left alive stay in ``tests/formal``.

The slice was laid out again from synthesis (run S15), followed by the
closing round and the window rounds at the media ready inputs, and the
1.0 GHz slice by rounds 1 to 4 on S15 (run S15-1G). Every round found work
on the new layout, as listed below, and changed at most 1.1% of the cells
with no flop touched.

===========================  ==================  ==================  ==================
Figure                       S11 (release 1.0)   S14                 S15
===========================  ==================  ==================  ==================
Synthesis cells              16,779              19,492              16,354
Scan flops                   3,825               4,293               3,762
Standard-cell area           2,754.7 um2         3,133.7 um2         2,704.5 um2
Utilization (own check)      55.05%              57.92%              54.66%
Placed cells, taps aside     17,977              20,572              17,564
Detailed route               1,269 s, 0          1,702 s, 0          1,435 s, 0
                             violations          violations          violations
Closing round                5 SLVT swaps        1 SLVT swap         102 SLVT swaps
Window rounds                none                23 swaps, 12        169 swaps, 2
                                                 buffers             buffers
Setup / hold, sign-off       +6.4 / +13.2 ps     +6.3 / +12.8 ps     +4.6 / +12.8 ps
IR drop VDD / VSS            0.47% / n/a         0.47% / 0.45%       0.47% / 0.45%
Power                        41.3 mW             42.1 mW             41.2 mW
SLVT share                   n/a                 17.69%              18.1%
===========================  ==================  ==================  ==================

S15 gives SIGNOFF PASS (28 passed). The picture shows it before its
closing round (``flow/common/image.tcl``, signal wires on M4 to M6 over
the cells), with the four memories placed as in Section 5.

.. image:: slice_s15_routed.png

S15-1G's round 1 took the base from
-9.4 ps (TNS -38.4 ps) to +10.4 ps at 1.0 ns with 14 SLVT swaps on the
return data outputs, round 2 made 191 swaps behind the media inputs, round
3 167 at the ready inputs and round 4 added 2 delay buffers. S15-1G gives
SIGNOFF PASS (29 passed), with setup +10.6 ps, hold +12.8 ps, IR drop
0.486% and SLVT at 18.6%. The outline check passes both slices at 54.66%.

The top's clock tree stage (``flow/top/clock_balance.tcl``) lifts clock
gates and late leaves onto buffers of their own from a tree net higher up
their branch. On T21 the estimate with every lift in place, which the
stage computed and did not use, already spread the top's flops over
103.7 ps, and on the routed wires they spread from 525.9 to 630.2 ps in the
flow's own timing at SS with the late derate. The routed arrival of each
lifted branch was within 5.8 ps (one sigma) of that estimate, so the
estimate was sound and the judgement was not:

* The model of the lift buffer and its wire, 35 ps and 0.25 ps/um, left
  the lifted leaves 27.9 ps later than wanted on average. The routed
  wires fit 34.1 ps and 0.44 ps/um.
* Each lift was chosen on arrivals before the other lifts. Up to 74 lifts
  hung on one upper net, whose driver then came up to 41 ps later.
* The late leaves were judged against a mean taken before the clock gates
  were lifted, 455.4 ps against 466.7 ps after.

The stage now takes 34 ps and 0.40 ps/um, measures the mean again after
the clock gates, lifts every leaf more than 10 ps after it, and then judges
every lifted branch once more on the estimate with all lifts in place. A
branch more than 10 ps from the mean moves to the latest candidate driver
that brings it no later than 10 ps after the mean, and BUFx4 cells at its
gate or leaf make up what it then lies early. Since the slices' SRAM clocks
come about 65 ps before their latest flops (S15's view: 144.7 and
209.1 ps), the slices' latest flops are brought to 10 ps after the top's
mean or up to one delay buffer later, not to the mean itself. The stage
prints its estimate over both levels:

.. code-block:: text

   clock_balance: pass 1 judged the lifts again, 307 branches changed, 317 delay buffers, mean now 484.6 ps
   clock_balance: pass 2 judged the lifts again, 0 branches changed, 0 delay buffers, mean now 484.6 ps
   clock_balance: top flops 508.5 to 584.7 ps, both levels 493.7 to 584.7 ps, skew about 91.0 ps

The earlier judgement, replayed on T21's placement, estimated the top's
flops at 497.6 to 601.4 ps and the slices' latest flops from 539.6 ps, so
about 130 ps over both levels with the slices' SRAM clocks 64 ps before
their latest flops, where T21 measured 120.8 ps routed.
The tree stage's hold repair added 4,610 hold buffers and left
``u_slice4/mc_cmd_ready`` at -9.0 ps for the repair round on the routed
top (run T22).

Run T22 is the top laid out again on S15's views from placement, with the
tree stage above and the clock trim of the repair round bringing the
slices' SRAM clocks into its 85 ps window (``flow/top/trim.tcl``). Its
stages took 219 s (placement), 618 s (tree), 1,833 s (global route, 0
overflow), 5,353 s (detailed route, 0 violations), 4,854 s (repair round,
303 cells new, resized or moved, 80 of them hold buffers, 0 violations
after its route), 579 s (closing round, 20 SLVT swaps) and the final stage.
The trim read the top's flops at 502.9 to 604.6 ps on the extracted wires
and delayed six slice clock pins by one buffer (36.5 ps each) and one clock
gate. The flow's final reading on the window slice's derated views is:

.. code-block:: text

   setup WNS     12.2 ps  TNS        0.0 ps  hold WNS    -37.0 ps
   -37.0   slack (VIOLATED)   mc7_cmd_ready -> u_slice7 (FF)
   -31.1   slack (VIOLATED)   mc4_cmd_ready -> u_slice4 (FF)

The window slice's hold arc on ``mc_cmd_ready`` is 58.9 ps at FF in its
derated view. S15's second window round found one endpoint for each ready
pin under its target of 45 ps of hold from the pin (``mc_cmd_valid`` of the
request unit at 36.4 ps, raised to 47.4 ps by one delay buffer), against 12
buffers in S14, so the target that served S14 leaves this top short. The
top's repair round did not take these two pins either. The top is
therefore not closed: the window at ``mc_cmd_ready`` must be widened in the
slice or the slices' clocks moved for slices 4 and 7 before T22 can be
signed off. The top has 97,955 placed cells without taps, so the design
has 8 x 17,564 + 97,955 = 238,467 against release 1.0's 238,609.

.. image:: top_t22_routed.png

A sign-off run of T22 with only its parasitics, slack and clocks checks
(``signoff run signoff/crowfoot.toml --only parasitics,slack,clocks``, 26
min on 12 threads) confirms the miss and passes the rest of slack and the
clock checks:

.. code-block:: text

   fail hold/func/FF: -0.020282 ns (at least 0), mc7_cmd_ready to u_slice7/mc_cmd_ready; 4 of 44045 endpoints miss, by 0.04501 ns in all
   figures: period_ns=1.0395 setup_slack_ns=0.012217 hold_slack_ns=-0.020282

The clock insertion check, run by hand in mode ``func`` on that run's
netlist and parasitics with S15's, passes at every corner, against 120.8 ps
of skew at SS on T21 with S14:

.. code-block:: text

   mode   corner  sinks  insert_ps  earliest_ps  skew_ps  top_ps  slices_ps  result
   func   SS      50183      566.0        471.5     94.5   566.0      565.1  PASS
   func   TT      50183      435.9        343.0     92.9   426.5      435.9  PASS
   func   FF      50183      364.1        271.0     93.0   348.3      364.1  PASS

Mode ``shift`` has the same tree and was not run. The full sign-off run,
flat timing, the other own checks on the top, the tops' views and the
1.0 GHz top were not run on this layout.

9. Hold at the Media Ready Inputs
---------------------------------

The top's media ready inputs run from the die pin through one RVT input
buffer to the slice pin. Their budgets count from the mean clock arrival
at the top's registers (284.3 ps at FF on T22), while the slices' clock
pins see the clock up to 35 ps earlier (249.1 ps at slice 7), and the slice
view's hold arc at ``mc_cmd_ready`` was 58.9 ps. A threshold swap cannot
slow such a path: the input buffer is RVT already. The repair round, made
against the routed slice's plain views, did not see the derated arc.

T22's own final reading gave 18.4 ps more miss than the sign-off: the final
stage read the SDC before its extraction, so the input delays came from the
clock arrivals without wires (265.9 against 284.3 ps at FF). It now reads
the SDC again after the SPEF, then the SPEF once more (as the views are
made), and its figures below are on the extracted wires. The rounds'
"extracted" lines in the logs (``eco/route.tcl``) still read the SDC before
extraction and show that offset; the repair round and the closing and hold
stages judge on the SPEF read before the SDC and do not.

Two changes close the window from both sides, each wherever its cause
occurs:

* The slice's second window round (``eco/slice_window2.tcl``, and round 4
  of the 1.0 GHz slice) now brings every short branch from
  ``mc_cmd_ready`` to 62 ps of hold and from ``mc_wdata_ready`` to 75 ps,
  up from 45 ps. The endpoint that caps ``mc_cmd_ready`` is the context
  memory's read enable (``u_context.u_macro/ren_in``, 62.3 ps): its setup
  from the pin, 114.2 ps at SS, is the pin's setup arc, so it takes no
  buffer. On ``mc_wdata_ready`` the next endpoint lies at 81.5 ps.
* A hold stage after the top's closing round (``flow/top/hold.tcl``, and
  round 4 of the 1.0 GHz top, ``eco/top_round4.tcl``) gives BUFx2 delay
  buffers to each endpoint still under 5 ps of hold, at its own pin, while
  its setup slack stays at least 30 ps before each buffer
  (``eco/hold_buffers.tcl``). Its incremental global route starts before
  the edits, so it is a round of its own after the threshold swaps.

Trial on T22 in a session of its own, before the window change: each such
buffer gave 9.6 to 10.7 ps of hold at FF and took 25.5 to 27.9 ps of setup
at SS; with an 8 ps margin, 31 buffers on 28 endpoints, and
``u_slice4/mc_cmd_ready`` still -2.9 ps at 34.9 ps of setup. The slice
change was therefore made first.

Runs S16 and S16-1G are S15 and S15-1G with the new window targets (the
closing round and 1.0 GHz rounds 1 to 3 ran again on the new scripts'
comments and gave the same databases, byte for byte):

.. code-block:: text

   slice window mc_cmd_ready: slice_window_mc_cmd_ready_buffer_3 before u_request.mc_cmd_valid$_SDFFE_PN0P_/D    hold   58.6 ->   69.7 ps, setup from the pin  196.6 ->  168.8 ps
   slice window mc_cmd_ready: slice_window_mc_cmd_ready_buffer_4 before u_request.fetched$_SDFF_PN0_/D           hold   58.6 ->   69.6 ps, setup from the pin  284.0 ->  255.9 ps
   slice window mc_wdata_ready: slice_window_mc_wdata_ready_buffer_3 before u_write_stage.mc_wdata_valid$_SDFFE_PN0P_/D hold   66.4 ->   77.5 ps, setup from the pin  233.4 ->  209.2 ps
   slice round 4 mc_cmd_ready: u_request.mc_cmd_valid$_SDFFE_PN0P_/D left at 58.6 ps of hold, its setup from the pin is 174.9 ps

S16 has 7 window buffers (S15: 2) and S16-1G 6 (S15-1G: 2): at 1.0 GHz
``mc_cmd_valid`` keeps 58.6 ps, since a third buffer would take its setup
from the pin under the 180 ps that the round keeps.

===========================  ==================  ==================
Figure                       S16                 S16-1G
===========================  ==================  ==================
Sign-off                     SIGNOFF PASS (28)   SIGNOFF PASS (29)
Setup / hold                 +4.6 / +12.8 ps     +10.5 / +12.8 ps
IR drop VDD / VSS            0.47% / 0.45%       0.49% / 0.46%
Power                        41.2 mW             42.0 mW
Cell area                    2,704.9 um2         2,704.8 um2
Placed cells, taps aside     17,569              17,568
Utilization (outline check)  54.67%, PASS        54.67%, PASS
SLVT share                   18.06%              18.64%
===========================  ==================  ==================

X after reset and scan shift pass on S16's netlist. S16-1G's utilization and
SLVT share were read by the outline and SLVT checks run by hand on its
database beside the base top's.

Run T23 is T22's routed and repaired top (Section 8) with the closing
round, the new hold stage and the final stage run again on S16's derated
views, and S16 in its GDS. The closing round made 20 SLVT swaps and three
input buffers RVT, which left ``u_slice7/mc_cmd_ready`` at -3.8 ps. The
hold stage (2,267 s, its route stopped once on a pin without access,
DRT-1231, and routed again: 0 violations) gave:

.. code-block:: text

   top hold: top_hold_buffer_1      before u_slice7/mc_cmd_ready                    hold   -3.8 ->    6.0 ps, setup   75.0 ->   48.7 ps
   top hold: top_hold_buffer_2      before u_slice4/mc_cmd_ready                    hold    2.1 ->   11.9 ps, setup   61.0 ->   34.7 ps
   top hold: top_hold_buffer_3      before u_slice7/mc_rdata[33]                    hold    3.9 ->   13.5 ps, setup  189.0 ->  163.6 ps
   top hold: top_hold_buffer_4      before u_slice7/mc_rdata[55]                    hold    4.0 ->   14.6 ps, setup  199.3 ->  172.6 ps
   top hold: top_hold_buffer_5      before u_slice7/mc_rdata[59]                    hold    4.4 ->   14.0 ps, setup  186.2 ->  160.4 ps
   top hold: 5 buffers, 0 endpoints left under the margin, setup WNS 12.2 ps, hold WNS 5.4 ps

The final stage reads setup +12.2 ps and hold +5.4 ps. The sign-off run
(``signoff run signoff/crowfoot.toml -j 8 --record``, 68 min) gives
SIGNOFF PASS (29 passed):

.. code-block:: text

   slack setup/func/SS   0.012217 ns (at least 0), u_hub_egress/u_replay/walk_mask[6]$_DFFE_PP_/QN to u_hub_egress/u_replay/walk_ptr[3][1]$_DFFE_PP_/D
   slack hold/func/FF    0.003684 ns (at least 0), mc7_rdata[11] to u_slice7/mc_rdata[11]
   clocks slew/func/TT   57.577 ps (at most 60), u_request_stage_west/q[227]$_DFF_P_/CLK; 0 of 20222 pins over
   clocks port_skew/func/SS/clk_core 0.051209 ns (at most 0.051975), u_hub_egress/u_packer/fab_rsp_data[172]$_DFFE_PP_/CLK at 0.5661, mean 0.5149; 0 of 808 port registers over
   ir drop/VDD           2.1424 % (at most 2.5), 15 mV at u_slice2 (380.052, 56.247)
   ir drop/VSS           1.8877 % (at most 2.5), 13.2 mV at u_slice3 (522.18, 55.863)
   power total           366.8 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS crowfoot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold endpoint is now a read data input of slice 7 at +3.7 ps,
under the hold stage's 5 ps margin in the sign-off's reading though not in
the stage's own (the stage reads its endpoints on the closing round's
extraction). The port skew of ``clk_core`` at SS is 0.8 ps inside its
limit.

The top has 97,960 placed cells without taps (the SLVT check's count), so
the design has 8 x 17,569 + 97,960 = 238,512 against release 1.0's
238,609. The own checks on T23 and S16: outline and utilization pass
(54.67%), SLVT share 20.72% on the top and 18.06% on the slice, X after
reset and scan shift pass on the top's final netlist with S16's.

.. image:: top_t23_routed.png

The clock insertion check (``flow/common/clock_insertion.tcl``, on the
sign-off run's netlists and parasitics of T23 and S16) passes in both
modes, against 120.8 ps of skew at SS on T21 with S14:

.. code-block:: text

   mode   corner  sinks  insert_ps  earliest_ps  skew_ps  top_ps  slices_ps  result
   func   SS      50183      566.0        471.5     94.5   566.0      565.1  PASS
   func   TT      50183      435.9        343.0     92.9   426.5      435.9  PASS
   func   FF      50183      364.1        271.0     93.0   348.3      364.1  PASS
   shift  SS      50183      566.0        471.5     94.5   566.0      565.1  PASS
   shift  TT      50183      435.9        343.0     92.9   426.5      435.9  PASS
   shift  FF      50183      364.1        271.0     93.0   348.3      364.1  PASS

Flat timing (``flow/common/flat_timing.tcl``, the top and eight slices read
flat from the same runs) passes every corner and mode:

.. code-block:: text

   mode   corner     setup_ps      hold_ps  top>slice_s  top>slice_h  slice>top_s  slice>top_h      slice_s      slice_h  result
   func   SS           12.2         13.1        151.8        104.9        321.3         13.1        154.0         36.8  PASS
   func   TT          123.9         14.0        372.6         50.0        507.3         14.0        393.0         23.1  PASS
   func   FF          178.2          4.3        504.5         19.8        601.0          4.3        517.2         12.8  PASS

Mode ``shift`` passes with the same hold figures and at least 808.9 ps of
setup.

The base top's hand-off views (``make views-962mhz-crowfoot``, one corner a
run, the three side by side) took 1,674 s (SS), 1,593 s (TT) and about 40
min (FF) for the Liberty view on two threads each. In the SS view 3,568
check values were raised, the largest by 46.1 ps (``fab_rsp_ready``).

Run T23-1G is the 1.0 GHz top made from T23 by its rounds, on S16-1G's
derated views:

=====  ===============================================  =======  ==================
Round  Edits                                            Time     Setup / hold after
=====  ===============================================  =======  ==================
1      69 SLVT swaps, 1 slower flavour for hold         716 s    -15.6 / +3.6 ps
2      6 cells one drive up on the packer paths         4,158 s  +4.9 / +3.5 ps
3      none                                             395 s    +4.9 / +3.5 ps
4      1 delay buffer before ``u_slice3/mc_cmd_ready``  1,657 s  +4.9 / +3.5 ps
=====  ===============================================  =======  ==================

Before round 1 the base top read -27.3 ps (TNS -1,371.4 ps) at 1.0 ns.
Round 2's route (0 violations after two repair passes) ran a second time:
its first start, beside T23's sign-off run, was stopped by the kernel's
out-of-memory killer at 27.9 GB. Round 4 left ``u_slice7/mc_cmd_ready`` at
+3.5 ps of hold, since its setup slack, 25.1 ps, is under the 30 ps that a
buffer needs. Each round's count passes (70, 6, 0 and 1 cells changed, no
flop touched). The final stage reads setup +4.9 ps and hold +3.5 ps. The
top has 97,961 placed cells without taps, so the 1.0 GHz design has
8 x 17,568 + 97,961 = 238,505. The outline check passes, and the SLVT
share is 20.79% on the top and 18.64% on the slice.
