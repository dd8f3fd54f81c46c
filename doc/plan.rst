##########################
Crowfoot-RSP Specification
##########################

1. Design
=========

Crowfoot-RSP is a Gen-Z memory-semantic responder that sits between a fabric
link layer and eight media channel controllers of a fabric-attached memory
controller. Request packets arrive as 256-bit beats. Each request is checked
for its ECRC and its access key, split into 64-byte sub-requests and sent to
the slice that owns each media channel. Media read data returns out of order
by tag, lands in the completion memory of each slice and leaves as a response
packet, oldest complete tag first, with its payload in address order. Every
response is copied into a replay memory and held until the link layer
acknowledges it.

The block is built in ASAP7 with two levels of hierarchy. The top level
``crowfoot`` holds the fabric ports, the checks, the splitter, the tag
tracker, the egress packer, replay control and the configuration ring. The
partition ``crowfoot_slice`` is hardened once and placed eight times, one copy
for each media channel. The base revision targets 962 MHz (1039.5 ps). A
second revision at 1.0 GHz (1000 ps) follows from the signed-off base by
timing ECO alone, with RTL, netlist logic, floorplan, macros, pins and clock
tree structure frozen.

The RTL, the constraints, the limits and the flow scripts share the names used
here: the levels and their instances, the clocks and resets (``clk_core``,
``rst_core_n``, ``clk_ring``, ``rst_ring_n``), the modes ``func`` and
``shift``, the port prefixes ``fab_``, ``mc0_`` to ``mc7_``, ``mc_``,
``ring_``, ``scan_`` and ``sp_``, the slice's ``slice_id[2:0]`` pins (tied to
the channel number at the top) and the sizing parameter ``NUM_TAGS``, which
is 48 (Section 10.3).

1.1 Normal Operation
--------------------

A read arrives as a single beat holding its header and ECRC word. The hub
checks both, allocates one of ``NUM_TAGS`` tags and broadcasts the request on
the spine. Each slice that owns part of the request queues a media command,
pairs the returning 64-bit beats into 128-bit words in its completion memory
and reports its piece done. The tag tracker picks the oldest tag whose pieces
are all done, the slices read its words onto their return buses, and the
egress packer forms the response in address order with a new ECRC. A write
allocates its tag at the header, and its payload is staged in the slices until
one combined verdict on key and ECRC, taken at the ECRC word, commits or
aborts it. Every tag gets one response, through the same pick.

Responses carry an 8-bit sequence number and at most 64 are held. The link
layer acknowledges them cumulatively and can ask for a replay. Keys and status
are reached over an 8-bit configuration ring on a separate clock. The formats
and rules seen at the ports are given in the Crowfoot-RSP Interface
specification.

2. Packets
==========

A beat holds two 128-bit words, word 0 in bits [127:0]. A packet starts on a
beat boundary and is a header word, its payload words and one ECRC word. When
the word count is odd, word 1 of the last beat is unused. ``fab_req_last`` and
``fab_rsp_last`` mark the last beat, and request packet boundaries are taken
only from ``fab_req_last``. Addresses are 40 bits and aligned to 16 bytes, and
lengths are 1 to 16 words of 16 bytes.

The header word is one 128-bit word in both directions. The request header
holds the fields below, and its other bits are zero on input and ignored.

=====  ==========================================================
Bits   Request header field
=====  ==========================================================
7:0    Opcode, 0x01 read, 0x02 write, any other value unsupported
19:8   ``rtag``, the requester's tag, echoed in the response
23:20  ``len``, payload words minus one
27:24  Key index, 0 to 15
63:32  Access key
99:64  Address bits [39:4]
=====  ==========================================================

The response header holds the fields below, and its other bits are sent as
zero.

=====  =====================================================================
Bits   Response header field
=====  =====================================================================
7:0    Request opcode OR 0x80
19:8   ``rtag``, echoed
23:20  ``len``, echoed
26:24  Status, 0 OK, 1 ECRC or framing, 2 key, 3 media, 4 unsupported opcode
39:32  ``seq``, the 8-bit response sequence number
=====  =====================================================================

The ECRC word carries a CRC-32 over the bytes of the header and payload words
in order. It uses the IEEE 802.3 parameters: reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. Byte 0 of a word is bits
[7:0], and each byte enters least significant bit first, which puts the bits
of a word in the order 0 to 127. The check value of the ASCII string
"123456789" is 0xCBF43926. The CRC is placed in bits [31:0] of the ECRC word,
and bits [127:32] are zero. The package ``crowfoot_pkg`` holds the update
function for one word (``crc32_update``), with the sizes, opcodes and status
codes.

A read request is one beat. A write with ``len`` + 1 payload words takes
``len`` + 3 words in ceil((``len`` + 3)/2) beats. An unsupported opcode
defines no length, so its packet ends only at ``fab_req_last``. A read
response with status 0 or 3 carries ``len`` + 1 payload words, and any other
response is one beat.

3. Units and Pipeline
=====================

3.1 Units
---------

The units and the level that holds each are listed below.

===============  =========  ===================================================
Unit             Level      Function
===============  =========  ===================================================
Fabric ports     top, west  Port registers, tag and write-data credits, framing
                            by ``fab_req_last``, transport stages to the hub
Ingress check    top, hub   Header decode, ECRC check, key compare against the
                            16-entry table
Splitter         top, hub   Tag allocation, request and write payload
                            broadcast, commit and abort
Tag tracker      top, hub   Piece masks, verdict-pending mark and status per
                            tag, age matrix, one-cycle pick of the oldest
                            complete tag
Egress packer    top, hub   Readout issue, 8-word return buffers per slice,
                            packing in address order, ECRC generation
Replay control   top, hub   Held-response records, sequence numbers,
                            acknowledge, replay
Ring node        top, east  8-bit ring on ``clk_ring``, key writes and register
                            reads across to ``clk_core``
Request unit     slice      Context write, command queue in arrival order,
                            ``mc_cmd_*``
Write staging    slice      16-word input buffer with credits, staging,
                            ``mc_wdata_*`` after commit
Completion unit  slice      Pairs media beats into words, context read,
                            completion writes, done report
Readout, replay  slice      Completion reads onto the return bus, copy into the
                            replay ring, replay reads
===============  =========  ===================================================

3.2 Read Path
-------------

Cycle 0 is the rising edge of ``clk_core`` at which the header beat is
accepted. Each row of the table below names the register that is loaded at
that edge and the work done in the cycle before it.

====  =============  =========================================================
Edge  Place          Work
====  =============  =========================================================
0     top, west end  Header beat into the port registers
1     top, spine     Transport register toward the hub
2     top, hub       Header decode, ECRC sums, key compare
3     top, hub       ECRC and key verdicts, tag allocation, split
4     top, hub       Request broadcast register, with the ``alloc_*`` and
                     ``verdict_*`` registers toward the egress half
5     top, spine     Request stage of the west or east half (Section 5.3)
6     slice          Spine input register
7     slice          Context write, command queue entry
8     slice          ``mc_cmd_*`` output register
====  =============  =========================================================

The ``mc_cmd`` register of an idle channel is therefore loaded at edge 8, and
the testbench sees ``mcK_cmd_valid`` high at edge 9. The limit is 10 (Section
10.5). The fabric port reserves a tag for each header it accepts, and an
accepted header does not wait for a tag in the hub. The key table is read in
cycle 1 and registered, so the compare in cycle 2 uses the table as it stood
at the end of cycle 1.

3.3 Write Path
--------------

A write header allocates a tag with its expected pieces and a verdict-pending
mark, and goes out on ``sp_req`` as kind 1. Its key result is taken at the
header and kept until the ECRC word. The payload words follow through the same
stages and are broadcast two per cycle, each with its destination channel and
word index, and the covered slices stage them by tag and word. The verdict is
taken at the ECRC word, or at the beat marked last if that comes first, and
combines the key result with the ECRC. When ECRC, framing and key are good,
COMMIT is broadcast and each covered slice queues a write command. Otherwise
ABORT is broadcast, the tag's expected pieces are cleared and it completes at
once with the error status. Commit and abort carry the write's tag, address
and length. A write therefore never completes before its verdict, and a write
with a bad key and a bad ECRC gets one response. The payload of a write with a
bad key or a bad ECRC is always broadcast and staged, then dropped at the
abort, and no media command is sent. Beats after the expected ECRC beat (a
late last) are not broadcast and take no credits. A write piece is done when
the last beat of its data is accepted on ``mc_wdata``.

A write whose header beat is marked last is rejected at allocation with
status 1. It gets no pieces and no verdict, and nothing is sent on
``sp_req``. Its lane-1 word is still broadcast on ``sp_wd``, because the port
has already taken a write-data credit for it.

A read goes out on ``sp_req`` as kind 0 only when its ECRC, framing and key
are good. A rejected read sends nothing to the slices, and gets a tag with no
pieces and its status (1 or 2), so it is complete at once. Among these checks,
status 1 wins over 2, and a media error (3) can only follow a good request.

An unsupported opcode gets status 4 at its header. It has no key check and no
ECRC check, because an unknown opcode defines no length. Its tag has no pieces
and is complete at once, its beats up to ``fab_req_last`` are dropped, and it
is not counted in ERRORS. Status 4 therefore never meets the other codes.

3.4 Tag Tracker
---------------

For each tag the tracker keeps the mask of slices expected to report a piece,
the mask of pieces done, the pending mark and the status. A tag is complete
when the two masks are equal and it is not pending. The age matrix holds one
bit per pair of tags (1,128 flops at 48 tags), and the pick runs in each cycle
from registered state through it into the picked-tag register, with no stage
inside. A media error on any read beat sets status 3. The status of an abort
is merged into the tag's status by priority rather than written over it.

3.5 Egress and Replay
---------------------

A picked tag is read out only while fewer than 64 held records are in use and
every covered slice has room for its words in its return buffer. The egress
unit reserves return-buffer words when it issues a readout, and needs no
credits back from the slices. Issued responses wait in a 16-entry queue until
the packer starts on them, and issue stalls while that queue is full. The
slices drive the words onto their return buses, and the packer takes them from
the eight return buffers in address order, two words a cycle, and adds the
header and the ECRC word.

Each word read out is also written into the replay ring of its slice. The
header is not stored there. Replay control keeps a 33-bit record for each held
response (``rtag`` 12, ``len`` 4, opcode 8, status 3, address bits [8:4] 5 and
a payload flag 1) and rebuilds the header from it with the sequence number, so
a replayed packet is identical to the first one. The sequence number is
assigned at readout issue, and a replay uses the same number. A response
counts as sent in the cycle after its last beat is accepted. The acknowledge
window is [oldest, sent), and ``held_count`` is sent minus oldest.

The 64-record limit counts from readout issue, so the replay rings cannot
overflow. Records are reused behind the ring tail, which follows an
acknowledge at one record per cycle. After a large acknowledge, new issues can
therefore wait up to one cycle for each released record. One held response
puts at most four words into any one slice, so 64 x 4 = 256 words is the size
of each replay ring, and ring room follows from the limit without a separate
reservation. The hub keeps only each slice's ring tail, and the slice keeps
its own head.

A replay request is taken only while ``replay_active`` is low.
``replay_active`` rises two edges after the request pin and stays high until
the last re-send has left, which covers both the pending and the running
replay. New readouts stop at once, and the drain waits until the packer is
idle, so the responses already read out leave first. The walk then starts at
the oldest held record, skips records that an acknowledge has released and
issues at most one replay read per cycle. A record whose re-send has begun
(its record has been read) is re-sent whole, even if an acknowledge then
releases it. New readouts resume only after every re-send has left. The hub
does not issue a replay read to a slice while readouts are pending there. The
rules seen at the port are in the Crowfoot-RSP Interface specification,
Section 6.

3.6 Hub Structure
-----------------

The hub has an ingress half ``cf_hub_ingress`` (request port, tag pool and
credits, checks, splitter and broadcasts) and an egress half ``cf_hub_egress``
(tracker, readout, return buffers, packer, replay control and response port).
``crowfoot`` instantiates both with the reset synchronizers, ``cf_ring_node``,
``cf_ring_cdc``, ``cf_regs``, the spine stages and the eight slices. Hub
control is reset by ``rst_n``, the synchronized and registered core reset.
The ERRORS counters are updated 2 cycles after the verdict and saturate. The
tags-in-use field of STATUS is the count of tags allocated minus tags freed.

The signals between the two halves are listed below, with their widths.

===========  ===  =============================================================
Group        Dir  Signals
===========  ===  =============================================================
Allocation   in   ``alloc_valid`` 1 and ``alloc_tag`` 6, registered at edge
                  4 of the header, ``alloc_expected`` 8 (slices that will
                  report a piece, 0 for a rejected request), ``alloc_pending``
                  1 (a write waiting for its verdict), ``alloc_status`` 3,
                  ``alloc_opcode`` 8, ``alloc_rtag`` 12, ``alloc_len`` 4,
                  ``alloc_addr`` 5 (address bits [8:4])
Verdict      in   ``verdict_valid`` 1, ``verdict_tag`` 6, ``verdict_ok`` 1 (1
                  keeps the expected pieces, 0 clears them), ``verdict_status``
                  3, registered like the allocation. Never in the cycle of the
                  same tag's allocation.
Done         in   ``done_valid`` 8, ``done_tag`` 48, ``done_error`` 8, slice k
                  in bit k and in ``done_tag[6k+5:6k]``
Return       in   ``ret_valid`` 8, ``ret_data`` 1024, slice k in
                  ``ret_data[128k+127:128k]``
Readout      out  ``rd_valid`` 1, ``rd_tag`` 6, ``rd_addr`` 5, ``rd_len`` 4,
                  toward ``sp_rd_*``
Replay read  out  ``rp_valid`` 1, ``rp_chan`` 3, ``rp_ptr`` 8, ``rp_count`` 2,
                  toward ``sp_rp_*``
Free         out  ``free_valid`` 1, ``free_tag`` 6, one cycle after a
                  response's last beat is accepted
Status       out  ``held_count`` 7 (sent minus oldest), ``replay_active`` 1,
                  for the STATUS register
===========  ===  =============================================================

3.7 Protocol Models
-------------------

The link protocol and the hub pipeline are checked by two Murphi models
(``make model``, rumur, about a minute each). The first holds the messages
between the link layer and the block with 2 requester tags, 2 hub tags, a
limit of 2 held responses and a 3-bit sequence space (13.2 million states).
Requests can be good or bad, responses can be lost on the link, and core
reset can strike both sides at any time. The second follows the hub pipeline
cycle by cycle with 3 tags, 2 slices, a held limit of 2, a 1-word return
buffer and a 2-slot replay ring (0.67 million states after symmetry
reduction). Together they check that every request gets exactly one first
response, that sequence numbers are consecutive, that a tag is never
allocated or freed twice, that words land in the right response, that the
pick takes the oldest complete tag, that a replay re-sends every held response
in order, and that a drain from any state ends idle.

The models leave out write-data credits, media errors, ``fab_rsp_ready``
back-pressure and single-slice reads, and the first model leaves out the hub
pipeline. Their counterexamples set the rules below, which the RTL follows.

* A response counts against the limit of 64 from the cycle its readout is
  issued until it is released, and the pick stalls while 64 are counted.
* With no response held, every acknowledge is ignored.
* The link layer never acknowledges a sequence number more than 191 (256 - 64
  - 1) behind the newest it has received, because an older one can alias into
  the held window after wrap-around.
* The pick leaves out the tag that readout takes in the same cycle, and a
  picked tag whose readout stalls stays the oldest candidate.
* Once a held response's turn in a replay has come, it is re-sent whole even
  if an acknowledge releases it meanwhile.

4. Memories
===========

Each slice holds four macros, 32 in the design. The tag context is a
``fakeregfile_64x64`` (1R1W), and the other three are ``fakeram_256x128``
(1RW) macros, which take one access per cycle. All are clocked by ``clk_core``
and sit behind the wrappers ``cf_sram_256x128`` and ``cf_regfile_64x64``,
which instantiate the macro by its kit name. Their use and port arbitration
are given below.

=============  ============  ==================================================
Memory         Address       Use and port rule
=============  ============  ==================================================
Tag context    tag           Command fields and write flag of the tag's piece,
                             written at each covered read and at each commit.
                             The completion
                             unit has the read port first, and the command
                             queue head is read in the cycles it leaves free.
                             A queued tag is never written, so a read and a
                             write of one address do not meet.
Write staging  {tag, word}   Written from the input buffer, read toward
                             ``mc_wdata``. The rows of tags 48 to 63 hold the
                             write command records. A record write comes
                             first, then a record read and a data engine
                             read, and the buffer writes in the cycles left.
                             The data engine needs one word every two cycles,
                             and a record write and read come once per write
                             command.
Completion     {tag, word}   Written with paired media beats in any order, read
                             at readout. Media words always win. Beats have no
                             ready and come at most one per cycle, so a word
                             arrives at most every other cycle and readout
                             takes the free cycles.
Replay         ring pointer  Written in the cycle a read-out word is registered
                             onto the return bus, read on replay, freed as the
                             ring tail passes its record. Replay reads are
                             issued only when no readouts are pending in the
                             slice, and the two do not meet.
=============  ============  ==================================================

The kit's model of ``fakeram_256x128`` ORs each write into the old word and
its ``fakeregfile_64x64`` model does not match the LEF pins. The project
therefore models both macros and uses these models in all testbenches and in
the signoff configuration. The 256x128 model writes ``wd_in`` on a rising
``clk`` with ``ce_in`` and ``we_in``, and returns the old word on ``rd_out``
in every enabled cycle, holding it while ``ce_in`` is low. The 64x64 model
writes the bits of ``wdata_in`` where ``wmask_in`` is 1 on a rising ``wclk``
with ``wen_in``, and loads ``rdata_out`` on a rising ``rclk`` with ``ren_in``,
returning the old word when the same address is written in that cycle. Both
clocks are tied to ``clk_core``.

The fields of a tag context word are listed below. The completion unit
reads bits [3:0].

=======  ======================================================
Bits     Field
=======  ======================================================
1:0      Last word of the piece within its granule
3:2      First word of the piece within its granule
37:4     Granule address (address bits [39:6])
39:38    Length, words minus one
40       Write flag, set for a commit
63:41    Zero
=======  ======================================================

The macros have typical timing views only. They are derated by 10%, and every
figure below that depends on them is an estimate. The clock-to-output of the
256x128 macro is 218 ps in that view, 240 ps with the derate, and each macro
output is registered before any compare or multiplexer.

5. Spine Interface
==================

The slice connects to the hub through the ports below. Each spine signal is
registered at both ends. The hub drives it from a flop and the slice registers
it on entry, and the slice drives its outputs from flops that the hub
registers on entry. The request, write-data, readout and replay buses are
broadcast along the spine, and each slice decides from ``slice_id`` whether it
is covered. The ports are listed below by bus, with their widths.

============  =======  ========================================================
Bus           Dir      Signals
============  =======  ========================================================
Clock, reset  in       ``clk_core`` 1, ``sp_rst_n`` 1 (synchronous, active low,
                       from a hub register), ``slice_id`` 3 (channel number,
                       tied at the top)
Scan          in, out  ``scan_en`` 1, ``scan_in`` 2, ``scan_out`` 2 (tied low
                       until insertion)
Media         in, out  ``mc_*``, as ``mcK_*`` of the top
Request       in       ``sp_req_valid`` 1, ``sp_req_kind`` 2 (0 good read, 1
                       write header, 2 commit, 3 abort), ``sp_req_tag`` 6,
                       ``sp_req_addr`` 36 (byte address [39:4] of the first
                       word), ``sp_req_len`` 4 (words minus one)
Write data    in       ``sp_wd_valid`` 2 (bit j for lane j), ``sp_wd_data`` 256
                       (lane 0 in [127:0], lane 1 in [255:128]), ``sp_wd_chan``
                       6 (destination channel, lane 0 in [2:0], lane 1 in
                       [5:3]), ``sp_wd_index`` 4 (word within its granule, lane
                       0 in [1:0], lane 1 in [3:2]), ``sp_wd_tag`` 6 (both
                       lanes)
Credit        out      ``sp_wd_credit`` 1, one word has left the input buffer
Readout       in       ``sp_rd_valid`` 1, ``sp_rd_tag`` 6, ``sp_rd_addr`` 5
                       (byte address [8:4] of the response's first word),
                       ``sp_rd_len`` 4
Replay read   in       ``sp_rp_valid`` 1, ``sp_rp_chan`` 3 (the one slice that
                       acts), ``sp_rp_ptr`` 8 (ring address of the first word),
                       ``sp_rp_count`` 2 (words minus one)
Done          out      ``sp_done_valid`` 1, ``sp_done_tag`` 6,
                       ``sp_done_error`` 1 (a media error was seen on the
                       piece)
Return        out      ``sp_ret_valid`` 1, ``sp_ret_data`` 128
============  =======  ========================================================

5.1 Piece Computation
---------------------

Each slice computes its piece of a request from ``sp_req_addr`` and
``sp_req_len`` (and of a readout from ``sp_rd_addr`` and ``sp_rd_len``) as
follows, with W the word address and L = len + 1.

* c0 = W[4:2] is the first channel, and k = (``slice_id`` - c0) mod 8 is the
  slice's granule within the request.
* E = W[1:0] + L - 1 (0 to 18) is the last word counted from the first
  granule, and N = E/4 + 1 (integer division) is the number of granules.
* The slice is covered when k < N. Its granule word address is
  {W[35:2] + k, 2'b00}, its start word is s = W[1:0] when k = 0 and 0
  otherwise, its end word is e = E[1:0] when k = N - 1 and 3 otherwise, and
  its word count is e - s + 1.

A readout needs only W[4:0]. One request covers at most five granules on five
different channels, so a slice holds at most one piece of a tag. The slice
registers ``slice_id`` once on entry (``channel``), so the piece arithmetic
starts from a flop.

5.2 Slice Behaviour
-------------------

The slice acts on the spine buses as described below.

=============  ================================================================
Event          Action in a covered slice
=============  ================================================================
Read           Write the tag context, clear the tag's received-word count and
               error flag, and queue the tag with its write flag clear.
Write header   Nothing is required. Staging is driven by the write-data bus.
Commit         Write the tag context and queue the tag with its write flag
               set.
Abort          Nothing. Staging is addressed by tag and is overwritten by a
               later use.
Write data     Lane j with ``sp_wd_valid[j]`` and ``sp_wd_chan`` equal to
               ``slice_id`` enters the 16-word input buffer, then staging at
               {tag, index}.
Command issue  The queue head's fields are loaded into the ``mc_cmd`` output
               register. With one entry queued they come straight from a
               register filled at queue entry, and with two or more they are
               read from the tag context, so commands then leave at most one
               every two cycles. A write command never waits for write data.
               When the controller accepts it, its record (tag, s and e) is
               written in the next cycle into a ring of 64 staging rows, those
               of tags 48 to 63, which hold no write data. Each record holds a
               tag that is not yet free, so the ring cannot overflow.
Data engine    When free, the data engine reads the oldest record and loads it
               in the next cycle. It counts the words then in the input buffer
               and waits until they have drained into staging. It then reads
               staging words s to e and sends the low then the high 64 bits of
               each.
Read data      Two beats are paired into a word. The context is read on the
               low beat, so its registered output is ready when the high beat
               arrives, and an idle gap between the two beats is tolerated. The
               word index is s plus the received count, and the word is written
               into completion at {tag, index}. When the count reaches the
               piece's word count, ``sp_done`` is sent with the error flag ORed
               over its beats.
Write done     ``sp_done`` is sent when the last data beat is accepted. When a
               read done falls in the same cycle, the read done goes first and
               the write done one cycle later.
Readout        The piece (tag, s, count) is queued. Completion words are read
               in free cycles, registered, driven on ``sp_ret`` and written
               into the replay ring at the head pointer (8 bits, plus one per
               word, reset to 0).
Replay read    In the slice named by ``sp_rp_chan``, ring words ``sp_rp_ptr``
               to ``sp_rp_ptr`` + ``sp_rp_count`` (mod 256) are read and driven
               on ``sp_ret``, in order with readouts, through one return queue
               of 8 commands.
=============  ================================================================

The command queue has ``NUM_TAGS`` entries in arrival order, and each holds
only a tag in flops. The hub keeps at most 8 return words
outstanding in a slice, which the return queue holds. A replay read does not
check for a readout word written into the replay ring in the same cycle, and
if ``sp_rd`` and ``sp_rp`` arrive in one cycle the readout takes the slot. The
hub never issues either case.

5.3 Transport Stages
--------------------

The request and write-data broadcasts pass one spine stage between the
splitter's registers and the slice's input register. The stage is built twice,
``u_request_stage_west`` for slices 0, 1, 4 and 5 and ``u_request_stage_east``
for slices 2, 3, 6 and 7, and each is placed between the hub and its half of
the spine. Both buses share the stage, so write data keeps its cycle against
the request, commit and abort that it belongs to, and every slice sees a
broadcast in the same cycle. Readout and replay commands pass one spine stage
between the egress unit's output flop and the slice. Done reports,
return words and write-data credits pass one hub input stage for each slice.
The spine stages have no reset, and their valid bits are flushed during the
512-cycle minimum reset. Each spine bus is a pipe, and a stage can be added or
removed without changing the protocol.

6. Clocks, Resets and Modes
===========================

6.1 Clocks
----------

``clk_core`` clocks the hub, the slices and all 32 macros. It runs at 1039.5
ps in ``func`` (1000 ps in the ECO revision) and at 10 ns in ``shift``.
``clk_ring`` clocks the ring node at 10 ns in both modes and is asynchronous
to ``clk_core``.

Key table writes cross from the ring with a toggle handshake and held data
(address, write flag and 32-bit data), and register reads cross back with a
toggle and held read data. Each toggle passes a 2-flop synchronizer
(``cf_sync``, which has no reset) in its destination domain, and held data is
captured into a register on the receiving side once its toggle has been
synchronized. The crossings and the reset inputs are
bounded by ``set_max_delay 1.0`` ns with ``-ignore_clock_latency`` and
``set_false_path -hold``, because their timing is set by the synchronizers and
not by the clock relation.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``cf_clock_gate``, with
``scan_en`` on their SE pin. They are used only in the egress half, one for
each return-buffer entry (64), each held record (64) and each tag's request
fields (``NUM_TAGS``). The ingress units and the slices have none.

6.2 Resets
----------

Both resets are active low, asserted asynchronously at the pin and released
through a 2-flop synchronizer in the reset's domain (``cf_reset_sync``). Flops
use synchronous reset from there, because the ASAP7 scan flops have no
asynchronous reset. The core reset then passes two registered stages in the
hub, and ``sp_rst_n`` is registered in the hub beside each slice and again
inside it. Each reset is also synchronized into the other domain, and that
synchronizer feeds one register of the reading clock before any logic uses
it. Its output falls at any time against that clock, so flops that read it
directly at one edge could disagree, and the register lets only one flop
sample the fall. The ring node and the ring side of the crossing read the
registered core reset, and the core side of the crossing reads the
registered ring reset. The core side of the crossing is reset by the core
synchronizer output or by the registered ring reset, and the ring side by
either reset. Held crossing
data, the ``cf_sync`` flops and the spine stages have no reset.

The effect of each reset is listed below.

====================  =========================================================
Reset                 Effect
====================  =========================================================
``rst_core_n`` alone  Clears all core state: tags, tracker, held responses,
                      sequence numbers, key table, KEY_VALID and the error
                      counters. The channel controllers and the link layer's
                      packet, sequence and acknowledge state at this port are
                      reset by the same pin. Media read beats are dropped. The
                      ring keeps running and answers frames for this node with
                      status 0x01.
``rst_ring_n`` alone  Clears the ring node and both sides of the crossing. The
                      key table and all core state survive, and the core keeps
                      serving traffic. ``ring_out_valid`` is low.
Both                  Clears everything. They may be asserted and released in
                      any order.
====================  =========================================================

No port accepts a transfer while the logic behind it is in reset.
``fab_req_ready`` is cleared from the core synchronizer output, two cycles
before the port logic enters reset, and rises 2 cycles after the hub reset
releases. The ring node leaves reset through its 2-flop synchronizer, so the
first frame may start 4 ``clk_ring`` cycles after ``rst_ring_n`` rises. The
cycle bounds at the ports are given in the Crowfoot-RSP Interface
specification, Section 8.

The minimum lengths and their reasons are given below.

=====  ==========  ============================================================
Reset  Minimum     Reason
=====  ==========  ============================================================
Core   512 cycles  Longer than the 400-cycle media latency, so that no read
                   beat of an earlier command can arrive after the reset and
                   land on a reused tag. It also covers the 2 + 2 + 1 reset
                   stages, all pipelines between the ports (under 20 cycles)
                   and, at 532 ns or about 53 ring cycles, the ring side of the
                   crossing behind its synchronizer.
Ring   8 cycles    The node's synchronizer, the core side of the crossing
                   (cleared within about 4 ns) and the ring-side synchronizers
                   of the core's toggles are clear after at most 3 ring cycles.
                   Eight cycles give more than twice that and equal one frame
                   time.
=====  ==========  ============================================================

6.3 Modes and Scan
------------------

The ``func`` mode holds ``scan_en`` at 0 and the ``shift`` mode holds it at 1,
by case analysis in the constraints. Flops are replaced by scan flops after
synthesis (the ASAP7 scan flop has only a QN output, so every stage of a chain
inverts), and chains are stitched by location after global placement with one
clock domain to a chain. Each clock's flops are cut into equal strips by x,
one for each chain, and each strip is walked in a serpentine of 5 um bands. No
chain ends on the first stage of a synchronizer. Every clock gate takes
``scan_en`` on its test enable, so the gated registers shift too.

The chains and their ports are listed below, with the lengths stitched in the
placement stage of each level (``NUM_TAGS`` 48).

========  =======  =====  =====================================================
Chain     Bits     Clock  Length
========  =======  =====  =====================================================
Slice k   2k+1:2k  core   1,913 and 1,912 flops, the slice's two halves
Top core  19:16    core   5,007, 5,007, 5,007 and 5,005 flops of the hub and
                          the fabric port
Top ring  20       ring   170 flops of the ring node and the ring side of the
                          crossing
========  =======  =====  =====================================================

The bits are those of ``scan_in`` and ``scan_out``, and ``scan_en`` is shared.
Slice k's ``scan_out`` drives ``scan_out[2k+1:2k]`` of the top directly. The
reset synchronizers' flops have an asynchronous reset and no scan twin, so
they are left out of the chains. A scan shift simulation flushes a
pseudo-random pattern through every chain of each level's final netlist.

7. Floorplan and Clocking
=========================

7.1 Outline
-----------

The die is a 2:1 rectangle with the slices in two rows of four and the top's
spine between them. Slice utilization is the area of standard cells, taps and
macros over the core area, the same figure that the sign-off tool reports,
and each slice core is sized for 54%. The outline derived in Section 10.1 is
listed below. Its figures are planned, and the floorplan rounds them to the
site and row grid.

================================  =============================================
Item                              Planned
================================  =============================================
Die                               616.4 x 308.2 um
Slice                             130.3 x 103.1 um, a 129.2 x 102.06 um core
                                  inside margins of 0.54 um
South row                         Slices 0 to 3, west to east, R0, media pins
                                  facing south, y = 6 to 109.1
North row                         Slices 4 to 7, west to east, MX, media pins
                                  facing north, slice 4 + k above slice k, y =
                                  199.1 to 302.2
Slice columns                     x = 29.6, 171.9, 314.2 and 456.5 um
Channels between slices           12 um
Row ends                          29.6 um at the west and east edges (at
                                  least 10 um)
Gap to the north and south edges  6 um
Spine                             90 um band between the rows, full width
================================  =============================================

The spine holds the fabric registers at the west end, the hub at the centre
and the ring node at the east end. Slices route signals on M1 to M6 and the
top on M1 to M7.

7.2 Pins
--------

Pins follow the data flow, as listed below.

=====  ========================================================================
Edge   Pins
=====  ========================================================================
West   ``fab_*``, beside the spine
South  ``mc0_*`` to ``mc3_*``, each below its slice with the slice's chain
       ports (``scan_in`` and ``scan_out`` bits 2k and 2k + 1 for slice k),
       and ``clk_core`` and ``rst_core_n`` at the die centre (x = 308 um) in
       the channel between slices 1 and 2
North  ``mc4_*`` to ``mc7_*`` and the chain ports, each above its slice
East   ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_en`` and the top's own
       chain ports (bits 16 to 20)
Slice  ``mc_*`` on the outer edge (south in R0), and ``sp_*``, ``clk_core``,
       ``slice_id`` and ``scan_*`` on the inner edge facing the spine
=====  ========================================================================

7.3 Macros in the Slice
-----------------------

The 256x128 macro is 16.72 x 84 um with its pins on its west edge (M4), and
the 64x64 register file is 8.36 x 28 um, pins likewise. A 102.06 um side edge
takes one upright 256x128 macro, and two of them stand against the side edges
while the other two memories form an inner column, back to back. The placement
in slice coordinates (R0) is given below.

=============  =======  =======================================================
Memory         Orient.  Place
=============  =======  =======================================================
Replay         MY       Upright against the west edge, pins facing east into
                        the west channel
Completion     R0       Inner column, east of the 16 um west channel, pins
                        facing west into it
Tag context    MY       Inner column, back to back with the completion memory,
                        pins facing east into the east channel
Write staging  R0       Upright against the east edge, pins facing west into
                        the east channel
=============  =======  =======================================================

The readout reads the completion memory and writes the replay ring, so those
two face each other across the west channel, which holds the completion and
readout units. The east channel holds the request queue and the write input
buffer between the context register file and the staging memory. The west
channel is 16 um wide so that its rows, between the macro halos, stay longer
than the 14 um below which a row beside a macro is removed.
The macros ask for about 50 ps of hold, and each macro pin edge keeps room for
a few hold cells on each input. Halos keep standard cells off the other
edges.

7.4 Clock Tree
--------------

``clk_core`` enters at the south centre, runs north in the channel between
slices 1 and 2 and branches along the spine as a balanced tree to the eight
slice clock pins and the top's register groups. The SRAM clock pins hang on
the register tree, not on a tree of their own. Insertion from the pin to any
flop, through the slices, is at most 600 ps, and skew is at most 100 ps across
both levels. The insertion is split as 300 ps in the top from the pin to the
slice clock pins (about 370 um of trunk and spine to the farthest slice), 250
ps inside the slice from its clock pin to its flops and macros, and 50 ps of
margin at SS. The link layer and the channel controllers are balanced to the
same 600 ps. Flat timing of run T12 (S7 slices) measured, at SS, 320 to 360 ps
from the pin to the slice clock pins, about 205 ps inside each slice (36 ps
between its earliest and latest flop), 455.5 to 590.1 ps to the top's own
flops, and 590.1 ps at the latest sink, which leaves 10 ps of the margin.

The top's leaves are balanced to the slices' internal latency, which keeps the
hub's flops and the slice flops within the 100 ps skew. The insertion cap
leaves no room for useful skew, and none is used. ``clk_ring`` has a small
separate tree at the east end.

The trees are built as follows. In the slice, the tree builder clocks the
flops, and each SRAM's clock pins hang on a buffer of their own, fed from
three levels above the nearest leaf buffer, so that the SRAMs are clocked
about 15 ps ahead of their launching flops at FF and their inputs meet the
macros' 50 ps hold time with few hold cells. At the top, the tree builder clocks the flops and the
clock gates, which it puts at the leaves beside the free flops, so a gated
flop would come a gate and a subtree later (about 140 ps). Each clock gate is
therefore fed by a buffer of its own from the tree net higher up its branch
whose arrival brings its flops nearest the free flops' mean. The slices' clock
pins are kept off that tree. A trunk of buffers every 100 um runs from the
clock pin north through the channel between slices 1 and 2, and a branch
leaves it for each slice. The top's tree is then delayed at its root until it
meets the latest slice, and the nearer slices at their branch ends in steps
of one delay buffer (about 26 ps), until every slice's flops arrive at the
mean arrival of the top's flops, with the slice's internal latency taken from
its timing view (``max_clock_tree_path``). The top's leaves hold at most 16
flops within 25 um, and a leaf whose flops arrive more than 15 ps after the
top's mean is lifted onto a buffer of its own higher up its branch. The
balance works on estimated wires, and in run T12 the top's own flops still
spread 135 ps between branches after routing, so the 100 ps skew is not yet
met.

8. Power
========

The static IR drop limit is 3% per rail, with 6 mW for each 256x128 macro and
2 mW for each 64x64 macro. The macros alone put 3 x 6 + 2 = 20 mW into a slice
of 130.3 x 103.1 um, about 1.5 W/mm2 before logic. Drops add through the
hierarchy, so the limit is shared out: 0.5% inside a slice and 2.5% for the
top. A slice fed over its M6 straps drops about 0.2%, while a top fed at
points drops more than 2.0% (both first estimates, not yet run), which is why
the top takes the larger share.

The slice's own drop is judged with its supply fed where the top's M7 straps
cross its M6 straps, 912 points for the two nets. At that feed the slice
drops 0.47% (slice sign-off run S7). A first grid, with only the 5.4 um M5
straps over the macros and M7 at 10.8 um, dropped 2.1% at the register file,
whose current came through one via stack.

The grid of each level is listed below.

=====  ========================================================================
Level  Grid
=====  ========================================================================
Slice  M1 and M2 rails along the rows, M5 and M6 straps at a 5.4 um pitch,
       and M5 straps every 1.08 um over the macros, which take the macros' M4
       supply bars. The M6 straps are the slice's supply pins.
Top    M1 and M2 rails with M5 and M6 straps in the spine, M7 straps at a
       5.4 um pitch over the slices onto their M6 pins, and M8 and M9 straps
       that carry supply only,
       since signal routing stops at M7. The top is fed at a regular array of
       pad-sized areas on M9 that stands for the chip's bumps.
=====  ========================================================================

9. Timing Budgets
=================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty and a 5% OCV derate. Each port is
registered next to its pin, and port budgets count from the mean clock
arrival. Standard cells may use LVT, RVT and SLVT, with SLVT at most 25% of
the cells at each level.

The port budgets give the share of the port clock's period that lies outside
the block. The slice is hardened alone, and has separate budgets for its spine
ports, in which ``sp_rst_n`` and ``slice_id`` count as inputs. Both are listed
below.

==========  ===================  ===================  =============  =======
Level       Ports                Outside              962 MHz        1.0 GHz
==========  ===================  ===================  =============  =======
top         ``fab_*``            40%                  415.8 ps       400 ps
top, slice  ``mcK_*``, ``mc_*``  45%                  467.8 ps       450 ps
top         ``ring_*``           50% of ``clk_ring``  5 ns           5 ns
top, slice  ``scan_*``           50%                  5 ns in shift  5 ns
slice       Spine inputs         60%                  623.7 ps       600 ps
slice       Spine outputs        65% (leave by 35%)   675.7 ps       650 ps
==========  ===================  ===================  =============  =======

The spine budgets follow from a hub flop and about 300 um of spine wire, with
a flop's clock-to-output at about 50 ps, a setup time of about 20 ps and up to
100 ps of skew between hub and slice (planning figures). An input's outside
share of 624 ps holds the hub flop (50 ps), the skew (100 ps) and 474 ps of
wire, and the 416 ps inside holds the input flop's setup, the uncertainty and
the route from the pin. An output's 364 ps inside holds the output flop, its
route to the pin and the uncertainty, and the 676 ps outside holds the skew,
the hub flop's setup and 556 ps of wire. The return and done buses, which run
to the egress unit, get the longer wire budget. The top global route must show
the spine wires inside these budgets.

10. Derivation of Sizes and Margins
===================================

10.1 Slice and Die Outline
--------------------------

The slice trial placement (``NUM_TAGS`` 48) holds 2,631.8 um2 of standard
cells and 44.6 um2 of taps and end caps, about 2,676 um2 in all. The macros
take 3 x 16.72 x 84 + 8.36 x 28 = 4,447.5 um2. At 54% utilization the core
needs (2,676 + 4,447.5) / 0.54 = 13,190 um2.

The core height is 378 rows of 0.27 um, that is 102.06 um, which takes an
upright 84 um macro with 18 um to spare for the spine registers. The width is
then 13,190 / 102.06 = 129.2 um. It is set as 2,083 sites of 0.054 um plus one
macro width, 2,083 x 0.054 + 16.72 = 129.2 um, so that the east macro stands on
the site grid and flush with the east core edge. The core of 129.2 x 102.06 =
13,186 um2 is filled to 54.0%, and margins of 0.54 um make the slice 130.3 x
103.1 um. The slice floorplan stage on this outline reports 53.8% with the
synthesized cells and taps, before placement.

The die's height is two slices, the 90 um spine (Section 10.2) and two 6 um
edge gaps, H = 2 x 103.1 + 90 + 2 x 6 = 308.2 um. A 2:1 die is then W = 2 x
308.2 = 616.4 um wide.
The rows need four slices and three 12 um channels, 4 x 130.3 + 3 x 12 = 557.2
um, and at least 10 um at each end. The rows would fill the width exactly only
if 4w + 56 = 2(2h + 102), that is w = h + 37, and this slice is 130.3 - 103.1 =
27.2 um wider than high. The height therefore sets the die at 616.4 x 308.2 um
(0.190 mm2), and each row end gets (616.4 - 557.2) / 2 = 29.6 um.

The routed slice (slice sign-off run S7) holds 2,890.0 um2 of standard cells
and 54.4 um2 of taps, hold and clock buffers included, which puts it at 56.1%
of the present core. At 54% it would need (2,890.0 + 54.4 + 4,447.5) / 0.54 =
13,689 um2 of core, 134.1 x 102.06 um at the same height, and the slice would
be 135.2 x 103.1 um. The height of the die is unchanged at 308.2 um. The rows
then need 4 x 135.2 + 3 x 12 + 2 x 10 = 596.8 um, less than the 2:1 width, so
the die stays 616.4 x 308.2 um (0.190 mm2) with row ends of 19.8 um. The
floorplan builds 617.8 x 308.9 um from the present slice after rounding to the
row and slice grids. The slice keeps its present outline. Run S9, with
delay cells for hold and the chains stitched again by clock leaf after the
tree, holds 2,754.7 um2 of cells, 55.1% of the core, within the 2 points
that the utilization check allows but above 54%. At 54% those cells would
need a 131.7 x 102.06 um core.

10.2 Spine Tracks
-----------------

The spine's horizontal routing uses M4 (48 nm pitch) and M6 (64 nm pitch).
Over 80 um that is 80 / 0.048 = 1,667 tracks on M4 and 80 / 0.064 = 1,250 on
M6, of which the supply straps take about 175, leaving 1,075. With the
router's 25% reduction the spine has (1,667 + 1,075) x 0.75 = 2,056 usable
tracks.

The first global route of the top after the clock tree (run T10) found the
cut west of the hub fuller than this estimate, because the hub's own nets
spread along the spine. The cut held 3,022 nets on M2, M4 and M6 against
3,393 usable tracks (89%), M4 alone at 100%, and 231 overflows remained with
the tracks derated by 15%. The spine is therefore 90 um high, which gives the
cut 12% more tracks (1,875 on M4 and 1,406 on M6 before the straps).

The busiest cut is beside the hub on the west side. It carries the broadcast
buses (``sp_req`` 49, ``sp_wd`` 274, ``sp_rd`` 16, ``sp_rp`` 14 and the reset,
354 signals), the point-to-point buses of four slices (``sp_wd_credit`` 1,
``sp_done`` 8 and ``sp_ret`` 129, 4 x 138 = 552) and the fabric buses between
the west-end port and the hub (528), about 1,430 signals in all. Taken as
1,500, the cut leaves about 550 tracks for the hub's local nets. Each slice
has about 500 spine pins.

10.3 Tag Count and Throughput
-----------------------------

The egress payload share is payload bytes over 32 bytes per cycle. A 256-byte
read response is 18 words in 9 beats, so its ceiling is 8/9 = 88.9% against
the goal of 85%. A one-word header is what keeps it there, since a second
header word would cap the share at 8/10 = 80%.

A 256-byte read holds its tag for about 443 cycles (planned) at a media
latency of 400 cycles: 3 for the tag reservation at the fabric port, 8 to the
media command, 400 of latency, 8 beats of the piece on the channel, about 15
from the last beat to the pick and 9 beats of response. The goal needs one
response every 8 / 0.85 = 9.4 cycles, so 443 / 9.4 = 47 tags must be
outstanding, and 48 tags give 8 x 48 / 443 = 86.7% (planned). Tags are freed
when the response leaves, because the replay data is kept apart from the tag.

The measured shares (``egress_payload_pct``) are listed below. The workload
(test=workload) streams 256-byte reads to random 16-byte-aligned addresses at
a media latency of 400 cycles, and test=aligned64 uses 64-byte-aligned
addresses.

==========  =============  ==============  ==================================
NUM_TAGS    test=workload  test=aligned64  Run
==========  =============  ==============  ==================================
40          70.92%         70.98%          Top-level testbench
48          85.85%         85.87%          Bench run under the sign-off tool
64          88.28%         87.15%          Top-level testbench
==========  =============  ==============  ==================================

``NUM_TAGS`` is 48. Of the counts run, it is the smallest that keeps the
workload at or above 85%, in line with the 47 tags derived above. The cell
count of the top (Section 11) alone would argue for 40 tags, but 40 gives up
the throughput goal to save about 1% of the cells.

10.4 Buffer Depths
------------------

The depths of the buffers and queues are derived below. All but the first are
per slice.

===================  =========  ===============================================
Buffer               Depth      Derivation
===================  =========  ===============================================
Return buffer        8 words    Held in the hub for each slice. A slice gives a
                                response at most 4 words, which leave in 2
                                cycles, and a refill takes about 5 cycles. With
                                4 words a response that shares a slice with the
                                previous one loses 1 to 3 beats (random
                                64-byte-aligned streams fall to about 84%). Two
                                granules let the next piece wait while the
                                current one drains.
Input buffer         16 words   The credit loop, from acceptance to the
                                returned credit seen by ``fab_req_ready``, is
                                about 12 cycles (24 words) with the request
                                stage of Section 5.3. A stream of
                                256-byte writes sends one slice at most two
                                pieces (8 words) in that time, and the ready
                                rule of Section 10.5 holds back up to 6 more.
Replay ring          256 words  64 held responses x at most 4 words in one
                                slice
Command queue        48         ``NUM_TAGS``. A tag has at most one piece in a
                                slice, so the queue never fills and needs no
                                ready toward the hub. An entry is a tag, and
                                the command fields and write flag stay in the
                                tag context.
Write command        48         ``NUM_TAGS``. Each accepted write command is
records                         kept until the data engine takes it, so that no
                                command waits for write data. A record is a tag
                                with its first and last word, 10 bits in a
                                staging row of the unused tags 48 to 63.
Return queue         8          At most 8 return words are outstanding, at
                                least one per command
Completion, staging  256 words  The macro's size, 64 tags x 4 words, of which
                                48 x 4 = 192 hold data. Staging keeps the write
                                command records in the other 64
===================  =========  ===============================================

10.5 Read Latency
-----------------

The read path of Section 3.2 loads the ``mc_cmd`` register of an idle channel
at edge 8, and the testbench sees ``mcK_cmd_valid`` high one edge later, so a
read of an idle channel measures 9 cycles against the limit of 10. A write
command never waits for write data (Section 5.2), so a read queued behind
writes to its own channel leaves as soon as their commands have left. The
bench's latency run (test=latency, ``NUM_TAGS`` 48) measures 9 cycles for
every read, behind 4, 12 and 40 back-to-back 64-byte writes to the read's
channel and behind 12 one-word writes whose data the controller holds off
included. One of the spine stages allowed by the limit
is taken by the request stage of Section 5.3, which leaves one cycle for
further stages.

Accepted beats never stall on the way, because a tag is reserved for every
header at the port and ``fab_req_ready`` holds back beats that the slices
could not take. ``fab_req_ready`` is registered, so it is computed ahead of
the beats it admits. It is high only when every slice has write-data credits
for the words of the beat in the port register, plus 2 for a beat that may be
accepted at the next edge, plus 2 for the beat being admitted. A tag must also
be unreserved whenever the admitted beat could be a header, so with no tag
free the payload of a write can stall at the port until a tag is freed.

10.6 Cell Count
---------------

The requirement estimated the design at about 193,000 placed cells, 8 x
22,000 in the slices and 17,000 in the top. The top's share left out the
return buffers and the tag tracker, so the top is sized again below from its
structures at ``NUM_TAGS`` 48. Its size is given in logic cells, which are all
standard cells but buffers, tie cells and taps. The layout adds buffers and
leaves the logic as synthesized.

The cost of each structure is taken from its mapping in the ASAP7 synthesis
of the flow (no ABC restructuring), as listed below.

======================  ====================  ===============================
Structure               Cells                 Mapping
======================  ====================  ===============================
Flop                    2                     The scan flop has only a QN
                                              output, so each flop drives an
                                              inverter
Flop read only through  1                     The read gate takes QN directly
one-hot select gates                          (return buffer words)
One-hot multiplexer     0.75 per input bit    An OAI22 or AO22 for each pair
                                              of inputs and an OR for each
                                              four pairs, 6 cells for each
                                              output bit of an 8:1 port
Read by address         1.5 per input bit     Decoded selects with NAND2,
                                              OA211 and OR3 trees
CRC-32 matrix           Half the 2-input      Synthesis shares sub-sums
                        XORs of the plain     between the 32 outputs
                        form
Hold mux, counter,      Counted per unit      Hold muxes 1 cell per bit
compare, decode         from the RTL
======================  ====================  ===============================

The structures of the large units are as follows.

* Each return buffer holds 8 words of 128 bits (1,024 flops) and 28 flops of
  pointers, count and one-hot selects. Its two 8:1 read ports of 128 bits
  have 2 x 128 x 8 = 2,048 input bits and take 1,536 cells, more than the
  words themselves.
* The tag tracker holds 22 flops per tag (expected and done masks, the
  allocated, picked and pending marks and the status), the age matrix of 48
  x 47 / 2 = 1,128 flops and a 55-flop pick register. The pick ANDs each
  tag's complete bit with 47 age bits (2,256 terms, which map like a
  one-hot select), and each tag compares the eight done tags.
* Replay control holds 64 records of 33 bits (2,112 flops), read by sequence
  number at three ports of 33, 10 and 10 bits, each 64:1.
* The readout unit holds 29 bits of header fields per tag (1,392 flops),
  read at the pick through a 48:1 one-hot select of 32 bits with the status.
* The egress packer selects its low lane 8:1 and its high lane 16:1 over 128
  bits, and holds the beat, skid and output registers of 256 bits and a
  16-entry queue of 15 bits.
* The ingress check holds two 256-bit beat stages and the CRC sums. Its
  CRC-32 matrices over one and two words (1,963 and 3,944 XORs in plain
  form) and the state advance by one and two words (523 and 448) come to
  3,439 shared XOR cells, and the sum updates and compares add about 220.
* The ECRC generator has one matrix per lane, 160 and 288 inputs to 32
  outputs (2,518 and 4,424 XORs in plain form, 3,470 shared).
* The key table holds 16 keys of 32 bits with their valid bits, read by
  index into a 33-bit register.
* The spine transport stages hold 2 x 323 bits for the request and write-data
  broadcast, 30 for readout and replay and 8 x 138 for the return, done and
  credit buses, 1,780 flops.
* The ring node, the crossing and the registers hold 244 flops, with an 8:1
  register read of 32 bits.

The planned count of each unit is listed below, with the count measured in
the top synthesis of run T11 beside it, buffers and tie cells aside. Mux
counts input bits (output bits times ways). The replay records and the key
table are read by address, and the other multiplexers are one-hot. Other
holds the hold muxes, counters, compares and decode.

=============================  ======  ======  =====  =====  =======  ========
Unit                           Flops   Mux     XOR    Other  Planned  Measured
=============================  ======  ======  =====  =====  =======  ========
Return buffers (8)             8,416   16,384  0      320    21,250   21,680
Tag tracker                    2,239   2,256   0      3,110  9,280    9,859
Replay control                 2,360   3,392   0      400    10,210   10,174
Readout issue                  1,518   1,536   0      250    4,440    4,887
Egress packer                  1,183   3,624   0      1,490  6,570    6,803
Ingress check                  757     128     3,660  200    5,470    5,135
ECRC generator                 32      0       3,470  380    3,910    3,725
Key table                      561     528     0      540    2,450    2,891
Spine stages (11)              1,780   0       0      0      3,560    3,560
Fabric port                    606     0       0      350    1,560    1,645
Splitter                       484     80      0      250    1,280    1,460
Piece maps (3)                 0       0       0      660    660      678
Ring node, crossing, regs      244     256     0      300    980      1,105
Clock gates (176), resets      24      0       0      186    230      234
Total                          20,204  28,184  7,130  8,436  71,850   73,836
=============================  ======  ======  =====  =====  =======  ========

The units add up to about 72,000 logic cells, and run T11 measured 73,836,
within 3%. The largest difference is in the key table, which measured 18%
over its planned count. The return buffers, the tracker and replay control
hold 41,713 of the measured cells (56%). The planned size of the top is set
at 74,000 logic cells, the measured count rounded up, and its cell limit is
148,000, twice that. The measured counts of both levels and of the whole
design are given in Section 11.

11. Measured Sizes
==================

The slice is within its planned size, and the top's logic is within the
planned size of Section 10.6. The whole design is over the requirement's
first estimate because of the top. The figures below come from the synthesis
and layout runs of each level in the ASAP7 flow, and each names its run.

The first slice RTL kept a 64-entry command queue of 45 bits in flops. The
present RTL keeps the command fields in the tag context and has a one-hot
input-buffer head, with ``NUM_TAGS`` 48. The slice counts are listed below.

===================  ==================================  ======================
Slice                Cells                               Run
===================  ==================================  ======================
First RTL            27,100                              Slice synthesis (Yosys
                                                         count)
Present RTL          15,500                              Slice synthesis (Yosys
                                                         count)
Present RTL, placed  16,942 and 1,529 taps, with 3,825   Slice trial placement
                     scan flops
Present RTL, routed  20,141 and 1,865 taps, with 3,825   Slice sign-off run S7
                     scan flops and 4,681 buffers
Repaired RTL         19,492                              Slice sign-off run S13
                                                         (synthesis count)
Repaired, routed     20,560 and 1,865 taps, with 4,293   Slice sign-off run S13
                     scan flops
===================  ==================================  ======================

The routed slice holds 15,458 logic cells (buffers and tie cells aside), in
line with the 15,500 of its synthesis.

The first top RTL (``NUM_TAGS`` 64, run T1) held 108,173 cells at synthesis
and missed setup at placement by 1.76 ns on the ECRC trees and the egress
selects. The ECRC generator was then rewritten as one parallel XOR matrix per
lane and the egress selects were registered as one-hot vectors (run T2). The
cells of the present top at ``NUM_TAGS`` 48 are listed below, from the
synthesis and the final netlist of run T11, with the slices as black boxes.

====================  ==========  ===========
Cells                 Synthesis   Final
====================  ==========  ===========
Flops                 20,204      20,204
Clock gates           176         176
Inverters             9,157       9,157
Other logic           44,299      44,299
Logic cells           73,836      73,836
Buffers               6,705       19,829
Tie cells             7           37
All but taps          80,548      93,702
Taps and end caps                 13,644
====================  ==========  ===========

Scan insertion replaces 20,196 of the flops one for one, and the 8 flops of
the reset synchronizers stay plain. The layout of run T11 added 13,124
buffers and 30 tie cells and no logic, so the top's 73,836 logic cells are
within the planned 74,000 of Section 10.6 and half the limit of 148,000. The
sign-off size check of run T11 ran against the earlier limit of 34,000 (twice
the first estimate of 17,000) and its bar of 51,000, and reported the count
as over that bar. Against the corrected limit the size check of run T12
passes.

The top's 16,014.3 um2 of standard cells (run T11) fill 19% of the 82,382 um2
of core beside the slices, so the larger top fits the outline of Section
10.1. The die is 617.8 x 308.9 um, 190,838 um2 against the goal of at most
190,900 um2.

The whole design is compared below with the requirement's first estimate.
Placed cells are all standard cells but taps and end caps.

==========  ==============  ========  =====================================
Level       First estimate  Measured  Run
==========  ==============  ========  =====================================
Slice       22,000          20,141    Slice sign-off run S7
Slices (8)  176,000         161,128   Slice sign-off run S7
Top         17,000          93,702    Top sign-off run T11
Design      193,000         254,830   Runs S7 and T11
==========  ==============  ========  =====================================

The design is 254,830 placed cells, 8 x 20,141 in the slices and 93,702 in
the top, which is 61,830 (32%) over the first estimate. The slices are 14,872
cells under theirs, and the top is 76,702 over. The first estimate of the top
left out the return buffers and the tag tracker, which hold 31,539 of its
logic cells and 3,576 of its 6,705 synthesis buffers (run T11). A possible
recovery of most of the return buffers' cells is described in Section 13.

12. RTL Freeze
==============

The RTL was frozen at commit ``edc9be0`` (spine stages for the request and
write-data broadcast), with 100% line and branch coverage at both levels.
After freeze, an RTL change
needs a reason from a report, a review or a failing test, and its commit
gives that reason. Changes to the testbench, the constraints and the flow are
not RTL changes.

Release 1.0 was built from the frozen RTL (commit ``1bf4dad``). The RTL
changes since then are listed below, each with its reason (RTL Repair
Record).

==============================  ===============================================
Change                          Reason
==============================  ===============================================
Write commands no longer wait   A read behind writes to its own channel missed
for write-data room, and up to  the 10-cycle limit (43 cycles behind 12 writes,
``NUM_TAGS`` accepted write     278 behind writes whose data was held off), and
commands are kept for the data  a fifth write command could wait for data
engine (commit ``7e68941``)     against the bound of four
Write command records in        A flop queue of ``NUM_TAGS`` records and a
staging rows of unused tags,    write flag in each command queue entry raised
write flag in the tag context   slice utilization to 57.92% and the design to
                                260,091 placed cells, over release 1.0's
                                55.05% and 238,609
Cross-domain reset              The ring node and the crossing read the
synchronizers feed one          synchronizer of the other domain's reset in
register of the reading clock   several flops at one edge, where its
(commit ``7e68941``)            asynchronous fall could leave them disagreeing
==============================  ===============================================

13. Open Items
==============

The items below are not yet decided or measured.

* The hub area reduction described below, a possible area recovery outside
  the base revision.
* The 1.0 GHz top on the present RTL (run T23-1G), whose ``clk_core`` port
  registers spread 51.2 ps at SS against 5% of its 1.0 ns period, and whose
  flat timing reads -4.5 ps at SS on port paths.
* The slice's utilization, 54.67% against 54%, within the outline check's
  2-point band (run S16).
* Any figure that rests on the typical-only SRAM views remains an estimate.

The hub area reduction would read the completion memories at a fixed time
before each beat leaves, so that a small beat buffer in the hub replaces the
eight return buffers. It changes the RTL of both levels (the slice readout,
the readout issue, the return buffers and the packer), so it is not part of
the base revision, whose RTL is frozen (Section 12), nor of the 1.0 GHz
revision. The readout unit would issue each completion read so that its word
reaches the hub one cycle before its beat leaves. That cycle covers the one
cycle that a read can wait behind a media word at the completion memory
(Section 4). The beat buffer holds two beats of 256 bits and takes the words
from the eight return stages directly.

The saving is estimated below from the return buffers' count measured in
run T11 (Section 10.6) and the planned size of the beat buffer, with the
structure costs of Section 10.6.

=================================================  ==========
Item                                               Cells
=================================================  ==========
Return buffers (8), measured                       -21,680
Beat buffer, 512 flops read through a 2:1 select   +1,000
of 256 bits, with its control
Lane selects, 8:1 per lane from the return         -800
stages in place of the packer's 8:1 and 16:1
Net                                                -21,500
=================================================  ==========

The net saving is about 21,500 logic cells, 29% of the top's 73,836. The
2,312 synthesis buffers of the return buffers would go with them. The
layout's buffers and the readout's return-buffer reservation are not
counted, and the estimate has not been checked by synthesis.
