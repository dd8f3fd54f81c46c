##############################
Crowfoot-RSP Integration Notes
##############################

1. Design
=========

Crowfoot-RSP is a Gen-Z memory-semantic responder placed between a fabric
link layer and eight media channel controllers. The top level ``crowfoot`` is
a 617.760 x 308.880 um block in ASAP7. It holds the hub in a spine between two
rows of four copies of the hardened slice ``crowfoot_slice``, and each slice
holds four SRAM macros. The fabric port lies at the west end of the spine, the
configuration ring at the east end and each media channel beside its slice on
the north or south edge. The behaviour at the ports is given in the
Crowfoot-RSP Interface and the design in the Crowfoot-RSP Specification.

The block comes in two revisions with the same ports, pins and outline. The
base revision runs ``clk_core`` at 1039.5 ps (962 MHz), and the 1.0 GHz
revision runs it at 1000 ps (Section 8). Each measured figure below names the
run that made it. A channel controller must hold up to ``NUM_TAGS`` write
commands ahead of their data (Crowfoot-RSP Interface, Section 5.3). The
slices of both revisions and the base top pass the sign-off tool (runs S16,
S16-1G and T23); the 1.0 GHz top is not yet signed off (Section 10). Figures
of the tops from runs before T22 are of release 1.0, whose RTL differs
(Crowfoot-RSP Specification, Section 12).

2. Ports and Timing Budgets
===========================

2.1 Ports
---------

The ports are listed below by interface, with their bit counts, their clock
and the die edge that holds their pins. Their meanings are given in the
Crowfoot-RSP Interface, Section 2.

==========  ======================================  ===  ====  ========  =======================
Interface   Ports                                   In   Out   Clock     Pins
==========  ======================================  ===  ====  ========  =======================
Fabric      ``fab_req_*``, ``fab_rsp_*``,           269  259   clk_core  West, beside the spine
            ``fab_ack_*``, ``fab_replay_valid``
Media K     ``mcK_cmd_*``, ``mcK_wdata*``,          74   111   clk_core  Beside slice K, south
            ``mcK_rdata*``, for K = 0 to 7                               for K = 0 to 3, north
                                                                         for 4 to 7
Ring        ``ring_in_*``, ``ring_out_*``           9    9     clk_ring  East
Clocks      ``clk_core``, ``clk_ring``              2          own       South centre
                                                                         (x = 308 um), east
Resets      ``rst_core_n``, ``rst_ring_n``          2          none      Beside their clocks
Scan        ``scan_en``, ``scan_in[20:0]``,         22   21    both      Bits 2k and 2k + 1
            ``scan_out[20:0]``                                           beside slice k, others
                                                                         east
==========  ======================================  ===  ====  ========  =======================

In all the block has 896 input and 1,177 output bits.

2.2 Budgets
-----------

Each port is registered next to its pin. A port budget is the share of its
clock's period that lies outside the block, set as the maximum input or output
delay and counted from the mean clock arrival at the block's registers.
The minimum delay of each port is 0, so an input must be held until that mean
arrival, and an output changes no earlier than it. Inputs and outputs of a
group have the same share. The budgets are listed below in ps, for mode
``func`` unless mode ``shift`` is named.

===============================  ========  =====  ========  ========
Ports                            Clock     Share  962 MHz   1.0 GHz
===============================  ========  =====  ========  ========
``fab_*``                        clk_core  40%    415.8     400.0
``mcK_*``                        clk_core  45%    467.8     450.0
``ring_*``                       clk_ring  50%    5,000     5,000
``scan_en``, scan bits 19 to 0   clk_core  50%    519.8     500.0
The same in mode ``shift``       clk_core  50%    5,000     5,000
Scan bit 20, both modes          clk_ring  50%    5,000     5,000
===============================  ========  =====  ========  ========

The block keeps the rest of the period, which also carries the setup
uncertainty. That is 623.7 and 600.0 ps behind the fabric ports and 571.7 and
550.0 ps behind the media ports. The reset inputs have no budget. Their path
to the reset synchronizers is bounded to 1,000 ps in both revisions, and hold
is not checked on it.

2.3 Timing Conditions
---------------------

The budgets are judged at SS (0.63 V, 100 C), TT and FF, with setup closed at
SS. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5%, and the SRAM macros by 10%, since their timing view is
typical only, so any figure that rests on them is an estimate. The inputs are
driven by a ``BUFx4_ASAP7_75t_R`` cell, the outputs drive 5 fF, and no pin of
the design may exceed 320 ps of transition.

3. Clocks
=========

3.1 Clocks and Modes
--------------------

The constraints define two clocks and no generated clock. Their periods are
listed below in ps.

==========  =====================================  ========  ========  ======
Clock       Drives                                 962 MHz   1.0 GHz   shift
==========  =====================================  ========  ========  ======
clk_core    Hub, fabric port, slices and the 32    1,039.5   1,000     10,000
            macros
clk_ring    Ring node, ring side of the crossing   10,000    10,000    10,000
==========  =====================================  ========  ========  ======

The two clocks are asynchronous. Key writes and register reads cross between
them by a toggle handshake through 2-flop synchronizers, and each crossing is
bounded to 1,000 ps without a hold check. The 176 clock gates of the hub's
egress half take ``scan_en`` on their test enable and define no further
clock. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1.

3.2 Insertion
-------------

A trunk of buffers carries ``clk_core`` from its pin north through the channel
between slices 1 and 2, with a branch to each slice. The top's own flops and
clock gates hang on a separate tree, which is delayed at its root to meet the
slices. The insertion from the pin to any flop or macro, through the slices,
is budgeted at 600 ps with 100 ps of skew across both levels, and no useful
skew is used (Crowfoot-RSP Specification, Section 7.4).

The budget and the measured figures are listed below. The figures across
both levels come from the clock insertion check (``flow/common/clock_insertion.tcl``)
on the sign-off extraction of run T16 with the slice of run S9, at SS unless
a corner is named.

============================  ======  =================================  ====
Segment or figure             Budget  Measured                           Run
============================  ======  =================================  ====
Slice clock pin to flops      250 ps  206 ps with 27 ps of skew, slice   S9
                                      alone
All sinks of both levels              486.4 to 574.3 ps; the slices'     T16
                                      latest 557.0 ps
Latest sink                   600 ps  574.3 ps, 25.7 ps of the 50 ps     T16
                                      margin left
Skew across both levels       100 ps  87.9 ps, 74.4 ps at TT, 72.4 ps    T16
                                      at FF
Clock pin slew at TT          60 ps   58.7 ps                            T16
============================  ======  =================================  ====

The earliest branches of the top's tree were delayed after detailed routing
on the extracted arrivals, within an 85 ps window (Top clock tree, routing
and GDS, Section 13). The tree structure is frozen for the 1.0 GHz revision,
and no clock cell changed in its rounds: its sign-off run (T16-1G) reads the
same clock pin slew and skew. ``clk_ring`` has a small separate tree at the
east end, whose insertion the run records do not give.

3.3 Balance of the Link Layer and Channel Controllers
-----------------------------------------------------

The link layer and the channel controllers must be balanced to the same 600 ps
insertion as the block (Crowfoot-RSP Specification, Section 7.4). The port
budgets count from the mean clock arrival at the block's registers, so any
difference between that mean and the arrival at the outside flops is taken
from the budget. On the sign-off extraction of run T16 the mean arrival at
the top's registers is 523.5 ps at SS, 399.4 ps at TT and 329.8 ps at FF;
the sign-off takes the slices as blocks, so their flops do not enter the
mean, which over both levels is 530.6 ps at SS (Top Sign-off Record, Section
10). The registers on port paths lie within 37.2 ps of the mean at SS,
against the sign-off limit of 52.0 ps (5% of the period).

4. Resets
=========

4.1 Synchronizers and Lengths
-----------------------------

Both resets are active low. Each is asserted asynchronously at its pin and
released through a 2-flop synchronizer in each domain that it reaches, and the
flops behind take it synchronously, because the ASAP7 scan flops have no
asynchronous reset. The core reset then passes two registered stages in the
hub, and the slice reset ``sp_rst_n`` is registered beside each slice and again
inside it. The eight synchronizer flops stay outside the scan chains.

The minimum lengths are listed below. The clock of each domain must run for
the whole length, since the flops are reset at its edges.

==============  ========  ==========  ========  ========
Reset           Clock     Minimum     962 MHz   1.0 GHz
==============  ========  ==========  ========  ========
``rst_core_n``  clk_core  512 cycles  532.2 ns  512 ns
``rst_ring_n``  clk_ring  8 cycles    80 ns     80 ns
==============  ========  ==========  ========  ========

The core length exceeds the 400-cycle media latency, so that no read beat of
a command issued before the reset can land on a reused tag (Crowfoot-RSP
Specification, Section 6.2).

4.2 Sequence
------------

The resets may be asserted at any time and released in any order. The channel
controllers and the link layer's packet, sequence and acknowledge state at
this port must be reset by ``rst_core_n`` as well, so that both sides restart
at a packet boundary with sequence number 0. A start from power-up takes the
steps below.

====  ======================================================================
Step  Action
====  ======================================================================
1     Start ``clk_core`` and ``clk_ring`` and assert both resets.
2     Hold both resets for their minimum lengths.
3     Release both resets, then wait 4 ``clk_ring`` cycles before the first
      ring frame.
4     Write the keys (KEY0 to KEY15), then set their bits in KEY_VALID.
      Requests get status 2 until their key entry is valid.
5     Start the fabric traffic once ``fab_req_ready`` is high.
====  ======================================================================

A core reset alone clears all core state, the key table included, and drops
everything in flight without a response. A ring reset alone leaves the core
serving traffic. The cycle bounds at the ports are given in the Crowfoot-RSP
Interface, Section 8. On the final netlists of run T16 with the slice of
run S9 all 20 control outputs were known after a 512-cycle core reset.

5. Configuration Ring
=====================

Keys and status are reached over an 8-bit ring on ``clk_ring``. A frame is 8
bytes on 8 consecutive cycles with ``ring_in_valid`` high, with valid low for
at least one cycle between frames. Byte 0 is a hop count, 0 for the node that
serves the frame. Byte 1 holds the write flag in bit 7 and the register
address in bits 6:0, bytes 2 to 5 the data (little-endian), byte 6 the status
and byte 7 zero. The node forwards each frame within 32 ``clk_ring`` cycles
of its last byte, and a served frame leaves with byte 0 set to 0xFF. The
status is 0x00 when done, 0x01 while the core is in reset and 0x02 for an
address without a register. A write has taken effect in the core before its
frame leaves the node, and the master sends a frame only after the previous
one has come back. The full rules are given in the Crowfoot-RSP Interface,
Section 7.

The registers are listed below. All are core state, so a core reset clears
them and a ring reset leaves them.

============  =============  ======  ==========================================
Address       Name           Access  Contents
============  =============  ======  ==========================================
0x00 to 0x0F  KEY0 to KEY15  W       32-bit key of entry k, read as 0
0x10          KEY_VALID      R/W     Valid bits of entries 15 to 0 in bits 15:0
0x11          STATUS         R       Tags in use in bits 6:0, responses held in
                                     bits 14:8, replay in progress in bit 16
0x12          ERRORS         R       Rejections with status 1 in bits 15:0 and
                                     with status 2 in bits 31:16, saturating
0x13          ID             R       0x43524631
0x14 to 0x7F  none                   Answered with status 0x02
============  =============  ======  ==========================================

6. Scan
=======

All flops but those of the reset synchronizers are scan flops. The chains are
stitched by location after placement and reordered by clock leaf after the
clock tree, and each holds the flops of one clock. They are listed below with
their lengths (Crowfoot-RSP Specification, Section 6.3), which the reordering
keeps.

===============  =============  ========  ===================  ===================
Chain            Scan bits      Clock     Flops                Pins
===============  =============  ========  ===================  ===================
Slice k, 0 to 7  2k and 2k + 1  clk_core  1,913 and 1,912      Beside slice k
Top, core        16 to 19       clk_core  5,007, 5,007, 5,007  East edge
                                          and 5,005
Top, ring        20             clk_ring  170                  East edge
===============  =============  ========  ===================  ===================

That makes 21 chains and 50,796 scan flops. ``scan_en`` is shared, and slice
k's ``scan_out`` drives the top's ``scan_out[2k+1:2k]`` directly. Each clock
gate takes ``scan_en`` on its test enable, so the gated flops shift as well.
The ASAP7 scan flop has only a QN output, so every stage inverts, and a
chain's polarity follows its length and the inverters on it. In mode
``shift`` both clocks run at 10 ns (100 MHz), so the longest chain loads in
50.07 us.

The scan shift check flushes a pseudo-random pattern through every chain of a
final netlist, with ``scan_en`` and both resets held high. Its results are
listed below.

=====  ======  ======  =====================================================
Level  Chains  Result  Run
=====  ======  ======  =====================================================
Slice  2       pass    S9, against the chain report of the clock tree stage
Top    21      pass    T16, with the slice of run S9
=====  ======  ======  =====================================================

The check simulates two states without delays. It finds connection, order,
polarity, enable and clock-gate faults, but not hold or lockup timing, which
the sign-off runs judge in mode ``shift``. The top has not yet been checked
with the slice chains of run S9.

7. Supply
=========

The block has one supply pair, VDD and VSS, in one voltage domain. Static IR
drop is limited to 3% per rail, of which 0.5% falls inside a slice and 2.5% in
the top. Each 256x128 macro is taken at its stated 6 mW and each 64x64 macro at
2 mW, so the drops below are estimates. The grids are given in the
Crowfoot-RSP Specification, Section 8. The top routes signals up to M7, and
its M8 and M9 straps, 1.6 um wide at an 8.0 um pitch, carry supply only.

The top is fed at an array of bumps that stands for the package. The bumps are
16 um squares in rows 50 um apart, alternating VDD and VSS every 25 um along a
row, so each rail has its own square array at a 50 um pitch, centred on the
die. Each bump feeds every M9 strap of its net under it at three heights 6 um
apart. On the present die the 78 VDD bumps give 468 feed points and the 72 VSS
bumps give 432.

The slice's drop is judged with its supply fed where the top's M7 straps
cross its M6 straps, at 912 points for both nets. The drops hold only for
these feeds, so a package with other bump positions needs the top's drop
analysed again. The measured drops are listed below.

===========================  =====  ==========================  ==========
Level and feed               Limit  Drop                        Run
===========================  =====  ==========================  ==========
Slice, under the M7 straps   0.5%   0.47% on VDD, 0.45% on VSS  S16
Top, at the bumps            2.5%   2.14% on VDD, 1.89% on VSS  T23
Both levels                  3%     2.62% on VDD, 2.36% on VSS  T15 and S9
1.0 GHz slice                0.5%   0.49% on VDD, 0.46% on VSS  S16-1G
1.0 GHz top                  2.5%   2.18% on VDD, 1.92% on VSS  T23-1G
===========================  =====  ==========================  ==========

T16, whose swaps keep every cell's footprint, reads 2.15% as T15 did. The
top's sign-off run measured 365.2 mW on the workload (run T16) and 373.0 mW
at 1.0 GHz (runs T16-1G and T17-1G); the slice's measured 41.3 mW (runs S9
and S11) and 42.1 mW at 1.0 GHz (run S10-1G). The present slice measures
41.2 mW (run S16) and 42.0 mW at 1.0 GHz (run S16-1G), and the present tops
366.8 mW (run T23) and 374.6 mW at 1.0 GHz (run T23-1G).

8. Revisions
============

The 1.0 GHz revision is made from the base by timing ECO on the base's routed
databases. The RTL, the netlist logic, the floorplan, the macros, the
pins and the clock tree structure are frozen, so both revisions have the same
ports, pin positions and outline. The port shares, the ring clock and the
shift period are those of the base. The revisions are listed below.

========  ========  ======  ==================================  ======================
Revision  clk_core  Folder  Sign-off configurations             State
========  ========  ======  ==================================  ======================
962 MHz   1,039.5   962mhz  ``signoff/crowfoot_slice.toml``     Slice (S16) and top
(base)    ps                ``signoff/crowfoot.toml``           (T23) SIGNOFF PASS
1.0 GHz   1,000 ps  1ghz    ``signoff/crowfoot_slice_1g.toml``  Slice (S16-1G)
                            ``signoff/crowfoot_1g.toml``        SIGNOFF PASS; top
                                                                (T23-1G) SIGNOFF
                                                                FAIL on port skew
========  ========  ======  ==================================  ======================

A revision is selected by its sign-off configurations and its views folder
(Section 9.2). ``make signoff`` builds the base and then applies the ECO rounds
of the 1.0 GHz revision.

9. Views
========

9.1 Slice Views
---------------

The slice is hardened once and placed eight times, in R0 in the south row and
in MX in the north row. The top reads its LEF, which blocks M1 to M6 over the
whole slice, from floorplan to GDS, and its Liberty views at SS and FF in the
flow and at SS, TT and FF in the sign-off. The slice's GDS is merged into the
top's GDS for DRC and LVS. Each corner's Liberty view is written from the
routed slice in a separate session, because with several corners loaded
every view would get the slow corner's clock to output. The views are written
without driving cells, read the extracted parasitics again after the
constraints, and take 16 ps of clock slew at the pin. Views of the placed
slice, on estimated wires, serve the top's trial runs.

The Liberty writer leaves the timing derates out, so a plain view's setup
and hold checks at the slice inputs lack the 5% derates of the slice's own
data and capture clock paths (29.5 ps of setup at SS on ``mc_cmd_ready``).
Its delay arcs get the reading level's derates as any cell arc does. A
derated set, whose input checks carry the derates
(``flow/common/derated_model.tcl``), is written beside the plain one under
``abstract/derated``. The top's closing stages and its sign-off read the
derated set; its placement, clock tree, routing and repair round were made
on the plain set (Top Sign-off Record, Section 10).

The base slice that the top holds is the window slice
(``build/crowfoot_slice_window``): the routed slice after a closing round of
SLVT swaps behind the media ready inputs (``eco/slice_close.tcl``), then two
window rounds at ``mc_cmd_ready`` and ``mc_wdata_ready`` (``eco/window.tcl``):
SLVT swaps on the setup paths from those pins, then delay buffers in front of
the registers at the end of their shortest paths. The rounds keep every pin
and the outline, so the slice's LEF is the routed slice's. The top's
placement, clock tree, routing and repair round are made on the routed
slice's plain views (before these rounds); its closing round, hold stage,
final stage, GDS, sign-off and hand-off views read the window slice's. The
second window round brings the short branches from ``mc_cmd_ready`` to 62 ps
of hold and from ``mc_wdata_ready`` to 75 ps, where the context memory's
read enable (62.3 ps) and the next register (81.5 ps) stand. The top's hold
stage (``flow/top/hold.tcl``) then buffers the ready and read data inputs
still under 5 ps of hold (run T23: five buffers). The 1.0 GHz slice has the
same two rounds as its rounds 3 and 4 (``eco/slice_round3.tcl``,
``eco/slice_round4.tcl``).

9.2 Hand-off Views
------------------

``make views`` writes the hand-off views of both revisions and both levels
under ``build/views/<revision>/<level>/``, where the revision is ``962mhz`` or
``1ghz`` and the level ``crowfoot_slice`` or ``crowfoot``. Each folder holds
the views below.

===========  ========  ================================
View         Format    One for each
===========  ========  ================================
Layout       GDS       level
Abstract     LEF       level
Timing       Liberty   corner, SS, TT and FF
Netlist      Verilog   level
Parasitics   SPEF      corner
Constraints  SDC       mode, ``func`` and ``shift``
===========  ========  ================================

The Liberty views' input checks carry the level's own derates, as the
slice's derated set does (Section 9.1): in the top's view of run T16 at SS
3,568 check values were raised, at most by 43.7 ps (``fab_rsp_ready``).
Both levels' views are written from the routed databases of each revision.
In release 1.0 they came at 962 MHz from T17's database with the closed
slice S11, at 1.0 GHz from T17-1G's database with S10-1G. For the present
RTL, the views of both levels and revisions are built (S16, S16-1G, T23 and
T23-1G); the 1.0 GHz top's come from a layout that fails the sign-off's port
skew item (Section 10). In the 1.0 GHz top's view at SS 3,568 check
values were raised, at most by 43.7 ps (``fab_rsp_ready``).

10. Open Items
==============

The design is not signed off as a whole. Its slices pass the sign-off tool
at both revisions (runs S16 and S16-1G), and the base top passes it (run
T23). The 1.0 GHz top (run T23-1G) fails one sign-off item, the port skew
of ``clk_core`` (Section 10); its other figures are listed where measured,
and those of earlier runs are of release 1.0. The
items below are open or narrow, each with the run that showed it.

==============================  ==============================================  ==========
Item                            Figure                                          Run
==============================  ==============================================  ==========
Port skew, 1.0 GHz              ``clk_core`` port registers spread 51.2 ps at   T23-1G
                                SS against 50.0 ps (5% of the period); 7 of
                                808 over; SIGNOFF FAIL
Flat timing, 1.0 GHz            -4.5 ps at SS on ``fab_rsp_ready`` into the     T23-1G,
                                packer, -4.3 ps on ``mc4_cmd_ready`` into       S16-1G
                                slice 4 (port paths; sign-off +3.8 ps)
Media input hold, base          Hold +3.7 ps at FF from ``mc7_rdata[11]``       T23, S16
                                into slice 7 (sign-off)
Port skew, base                 ``clk_core`` port registers spread 51.2 ps at   T23
                                SS against 52.0 ps
Clock skew, base                94.5 ps at SS across both levels, against       T23, S16
                                100 ps (own clock insertion check)
Flat timing definition          Flat timing counts port budgets from the mean   T16
                                over both levels' registers, the sign-off
                                over the top's (4.3 ps apart at SS)
Slice utilization               54.67% against 54%, inside the check's 2        S16
                                points
Slice IR drop                   0.47% on VDD against 0.5%                       S16
==============================  ==============================================  ==========
