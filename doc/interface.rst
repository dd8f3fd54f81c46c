#######################
Crowfoot-RSP Interface
#######################

1. Design at the Ports
======================

Crowfoot-RSP takes Gen-Z memory-semantic requests from a fabric link layer as
256-bit beats, checks their ECRC and access key, and serves them from eight
media channel controllers. Read data returns from the channels out of order by
tag and leaves as response packets with the payload in address order. Each
response carries an 8-bit sequence number and is held until the link layer
acknowledges it, so that it can be replayed. Keys and status are reached over
an 8-bit configuration ring on ``clk_ring``.

A valid/ready handshake transfers one item at a rising edge at which both are
high. The sender holds valid and its data stable until the transfer. Ready may
change in any cycle and does not wait for valid. Data outputs carry no meaning
while their valid is low.

2. Ports
========

2.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed below.

==============  ===  =====  ===================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===================================================
``clk_core``    in   1      Core clock, 1039.5 ps (1000 ps in the 1.0 GHz
                            revision), 10 ns in ``shift``
``rst_core_n``  in   1      Core reset, active low, asynchronous assertion, at
                            least 512 ``clk_core`` cycles
``clk_ring``    in   1      Ring clock, 10 ns, asynchronous to ``clk_core``
``rst_ring_n``  in   1      Ring reset, active low, asynchronous assertion, at
                            least 8 ``clk_ring`` cycles
``scan_en``     in   1      0 in ``func``, 1 in ``shift``
``scan_in``     in   21     Chain inputs. Bits [2k+1:2k] feed slice k, [19:16]
                            the top's ``clk_core`` chains and [20] the top's
                            ``clk_ring`` chain. Bits [20:16] are unused until
                            scan insertion.
``scan_out``    out  21     Chain outputs, in the order of ``scan_in``. Bits
                            [20:16] are tied low until scan insertion.
==============  ===  =====  ===================================================

2.2 Fabric Ports
----------------

The fabric ports are listed below. All are clocked by ``clk_core``.

====================  ===  =====  =============================================
Port                  Dir  Width  Meaning
====================  ===  =====  =============================================
``fab_req_valid``     in   1      A request beat is offered
``fab_req_ready``     out  1      The block takes a beat (Section 4.1)
``fab_req_data``      in   256    Word 0 in [127:0], word 1 in [255:128]
``fab_req_last``      in   1      Last beat of a request packet
``fab_rsp_valid``     out  1      A response beat is offered
``fab_rsp_ready``     in   1      The link layer takes the beat
``fab_rsp_data``      out  256    Word 0 in [127:0], word 1 in [255:128]
``fab_rsp_last``      out  1      Last beat of a response packet
``fab_ack_valid``     in   1      Cumulative acknowledge, one per cycle that it
                                  is high, always accepted
``fab_ack_seq``       in   8      Sequence number acknowledged
``fab_replay_valid``  in   1      Replay request, one per cycle that it is
                                  high, always accepted
====================  ===  =====  =============================================

2.3 Media Channel Ports
-----------------------

Each of the eight channels K = 0 to 7 has the ports below, clocked by
``clk_core``.

===================  ===  =====  ==============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==============================================
``mcK_cmd_valid``    out  1      A command is offered
``mcK_cmd_ready``    in   1      The controller takes the command
``mcK_cmd_write``    out  1      1 write, 0 read
``mcK_cmd_addr``     out  36     Byte address [39:4] of the first 16-byte word
``mcK_cmd_len``      out  2      Words minus one, 1 to 4 words inside one
                                 64-byte granule
``mcK_cmd_tag``      out  6      Tag of the command
``mcK_wdata_valid``  out  1      A write data beat is offered
``mcK_wdata_ready``  in   1      The controller takes the beat
``mcK_wdata``        out  64     Write data beat
``mcK_rdata_valid``  in   1      A read data beat arrives, with no ready
``mcK_rdata``        in   64     Read data beat
``mcK_rdata_tag``    in   6      Tag of the command that the beat answers
``mcK_rdata_error``  in   1      The media reports an error on this beat
===================  ===  =====  ==============================================

2.4 Ring Ports
--------------

The ring ports are listed below. All are clocked by ``clk_ring``.

==================  ===  =====  ====================
Port                Dir  Width  Meaning
==================  ===  =====  ====================
``ring_in_valid``   in   1      A frame byte arrives
``ring_in_data``    in   8      Frame byte
``ring_out_valid``  out  1      A frame byte leaves
``ring_out_data``   out  8      Frame byte
==================  ===  =====  ====================

3. Packets
==========

3.1 Beats and Framing
---------------------

A packet is a header word, its payload words and one ECRC word, packed in
order two to a beat from word 0 of its first beat. When the word count is odd,
word 1 of the last beat is unused. The block sends zero there and ignores it
on input. The last beat is marked by ``fab_req_last`` or ``fab_rsp_last``, and
the block takes request packet boundaries only from ``fab_req_last``. Either
side may leave idle cycles between the beats of a packet.

The packet sizes are listed below, with L = ``len`` + 1 payload words.

============================  =====  ===============
Packet                        Words  Beats
============================  =====  ===============
Read request                  2      1
Write request                 L + 2  ceil((L + 2)/2)
Read response, status 0 or 3  L + 2  ceil((L + 2)/2)
Any other response            2      1
============================  =====  ===============

3.2 Request Header
------------------

The request header is word 0 of the first beat. Its fields are listed below,
and its other bits (31:28 and 127:100) are ignored.

=====  ==================================================================
Bits   Field
=====  ==================================================================
7:0    Opcode. 0x01 read, 0x02 write, any other value is unsupported.
19:8   ``rtag``, the requester's tag, echoed in the response
23:20  ``len``, payload words minus one (1 to 16 words of 16 bytes)
27:24  Key index, 0 to 15
63:32  Access key
99:64  Address bits [39:4] of the first word. Addresses wrap modulo 2^40.
=====  ==================================================================

A read carries no payload, and ``len`` gives the length of the data to be
read. A write carries L payload words, written from the address upward.

3.3 ECRC Word
-------------

The ECRC word holds a CRC-32 over the bytes of the header and payload words in
order, with the IEEE 802.3 parameters (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). Byte 0 of a word is bits
[7:0] and enters least significant bit first. The check value of the ASCII
string "123456789" is 0xCBF43926. The CRC is in bits [31:0]. Bits [127:32] are
zero in responses and ignored in requests.

3.4 Response Header
-------------------

The response header is word 0 of the first beat. Its fields are listed below,
and its other bits are zero.

=====  ==============================================
Bits   Field
=====  ==============================================
7:0    Request opcode OR 0x80 (0x81 read, 0x82 write)
19:8   ``rtag`` of the request
23:20  ``len`` of the request
26:24  Status (below)
39:32  ``seq``, the response sequence number
=====  ==============================================

The status codes are listed below. When a read or write fails more than one
check, status 1 wins over 2 and 2 over 3. Status 4 is given only to an
unsupported opcode, which takes no other check, so it never meets the other
codes.

====  ===========================  ====================================
Code  Meaning                      Payload
====  ===========================  ====================================
0     OK                           L words for a read, none for a write
1     ECRC error or framing error  none
2     Key error                    none
3     Media error on a read beat   L words
4     Unsupported opcode           none
====  ===========================  ====================================

The payload of a read response is the L words from the request's address
upward, in address order. A media error does not suppress the payload, whose
words are those that the controllers returned.

3.5 Examples
------------

The examples below are given in hexadecimal, a word written from bit 127 down.
A read of 16 words (``len`` 15) from byte address 0x12345670 with ``rtag``
0x123, key index 3 and key 0x5EED1234 is the single beat below.

=========  ===================================
Word       Value
=========  ===================================
0, header  00000000_01234567_5EED1234_03F12301
1, ECRC    00000000_00000000_00000000_7BCE9E3C
=========  ===================================

The header holds address bits [39:4], here 0x1234567. If key entry 3 does not
match, the response with ``seq`` 5 is the single beat below.

=========  ===================================
Word       Value
=========  ===================================
0, header  00000000_00000000_00000005_02F12381
1, ECRC    00000000_00000000_00000000_8B7A1C5D
=========  ===================================

A write of 2 words (``len`` 1) to address 0x1F0 with ``rtag`` 0x456, key index
0 and key 0x5EED1234, whose payload bytes count up from 0x00, is the two beats
below.

============  ===================================
Beat, word    Value
============  ===================================
0, 0 header   00000000_0000001F_5EED1234_00145602
0, 1 payload  0F0E0D0C_0B0A0908_07060504_03020100
1, 0 payload  1F1E1D1C_1B1A1918_17161514_13121110
1, 1 ECRC     00000000_00000000_00000000_A7619311
============  ===================================

4. Requests
===========

4.1 Acceptance
--------------

A header beat is accepted at the edge called cycle 0 of its request.
``fab_req_ready`` is registered, so it is set one cycle ahead and leaves room
for beats that are already on their way. It is high only when all of the
following hold:

* The core has been out of reset for at least two cycles (Section 8).
* Every slice has free words in its 16-word write input buffer for the beat
  held in the port register, plus 2 for a beat that may be accepted at the
  next edge, plus 2 for the beat that the ready admits.
* An unreserved tag is left for any beat that could be a header.

A header beat reserves one of ``NUM_TAGS`` tags, which is released at the edge
after the one that accepts the last beat of its response. ``NUM_TAGS`` is 48,
set in the package ``crowfoot_pkg``. The number of accepted requests whose
response has not yet left whole therefore stays at or below ``NUM_TAGS``. A
payload word takes a credit of its destination slice when its beat is
accepted, and the credit returns when the slice moves the word into staging.
As a result, ``fab_req_ready`` can fall during a stream of writes to one
channel, and while no tag is free it can also fall inside a write's payload.
Accepted beats never stall inside the block.

4.2 Checks and Verdicts
-----------------------

The expected length of a packet is 1 beat for a read and ceil((L + 2)/2) beats
for a write. A read or write whose beat marked last comes earlier or later
than expected has a framing error. It gets status 1, and framing resumes after
the beat marked last. A write whose header beat is marked last is rejected at
its header. For a late last the verdict is taken at the expected ECRC word,
and the beats after it, up to the one marked last, are dropped.

An unsupported opcode defines no length. Its request gets status 4 at its
header, without a key check or an ECRC check, and its beats up to the one
marked last are dropped.

A request matches its key when entry [key index] of the key table is valid and
its 32-bit key equals the header's key field. The table is read in cycle 1 of
the request, so the compare in cycle 2 uses the entry as it stood at the end
of cycle 1.

Every request gets exactly one response, unless a core reset discards it
(Section 8). A request with status 1, 2 or 4 sends nothing to media and gets a
one-beat error response. Each request rejected with status 1 or 2 adds one to
the matching count of the ERRORS register, and unsupported opcodes are not
counted.

4.3 Reads
---------

A read with a good ECRC and a matching key is split into commands for the
channels that hold its words (Section 5.1). The first command is offered
within 10 cycles of cycle 0 while the controllers keep ``mcK_cmd_ready`` high
(``read_to_cmd_cycles``, Section 10), also behind earlier writes of the same
channel whose data has not yet been taken. The response leaves after all its
words have returned, with status 3 if any of its beats carried ``mcK_rdata_error``.

4.4 Writes
----------

A write takes its tag at the header, and its payload is staged in the slices.
One combined verdict on ECRC, framing and key is taken at the ECRC word, or at
the beat marked last if that comes first. A write never completes before its
verdict, so a write with a bad key and a bad ECRC gets one response, with
status 1, even when its packet has gaps. A write that passes sends a command
and its data to each channel it covers. A write that fails sends no command
and no data, and its error response can leave as soon as the verdict is taken.
The response to a good write has status 0 and is sent when the controllers
have accepted the last data beat of each piece.

5. Media Channel Port
=====================

5.1 Split into Commands
-----------------------

A request's words are split at 64-byte granule boundaries, and the words of
each granule go to the channel given by address bits [8:6]. With W the word
address (address bits [39:4]) and L the word count, the granules are numbered
k = 0 to N - 1, where E = W[1:0] + L - 1 and N = E/4 + 1 (integer division).
Granule k goes to channel (W[4:2] + k) mod 8. Its first word is W[1:0] in
granule 0 and 0 in the others, its last word is E[1:0] in granule N - 1 and 3
in the others, and its granule address is W[35:2] + k. The command for granule
k carries ``mcK_cmd_addr`` = {W[35:2] + k, first word} and ``mcK_cmd_len`` =
last word - first word. A request covers at most five granules, on different
channels.

The read example of Section 3.5 (W = 0x1234567, L = 16, E = 18, N = 5) gives
the commands below.

=======  ================  ===============  =====
Channel  ``mcK_cmd_addr``  ``mcK_cmd_len``  Words
=======  ================  ===============  =====
1        0x1234567         0                1
2        0x1234568         3                4
3        0x123456C         3                4
4        0x1234570         3                4
5        0x1234574         2                3
=======  ================  ===============  =====

The write example gives a command with address 0x1F and length 0 on channel 7
and one with address 0x20 and length 0 on channel 0.

5.2 Commands
------------

Each channel's commands leave in the order in which their requests reached the
slice, a read at its header and a write at its verdict. The controller must
execute the commands of one channel in order for any one address. A tag has at
most one command in a channel, and it is used again only after its response
has left. Two outstanding commands on one channel therefore do not share a
tag. A channel can have up to ``NUM_TAGS`` commands outstanding.

5.3 Write Data
--------------

Each write command is followed on ``mcK_wdata`` by 2 x (``mcK_cmd_len`` + 1)
beats, the low 64 bits of each 16-byte word first, and the data of successive
write commands follows in command order. A write's data is offered only after
its command has been accepted, and it may lag the command by any number of
cycles. A command never waits for the data of an earlier write, so every
command that a channel has outstanding, up to ``NUM_TAGS``, can be an accepted
write whose first data beat has not yet been offered. The controller must
therefore take commands without waiting for data, and hold up to ``NUM_TAGS``
write commands ahead of their data. In the write example, channel 7 receives
0x0706050403020100 and then 0x0F0E0D0C0B0A0908.

5.4 Read Data
-------------

A read command is answered by 2 x (``mcK_cmd_len`` + 1) beats on
``mcK_rdata``, each with the command's tag on ``mcK_rdata_tag``. The
controller must keep to the rules below.

* The low 64 bits of a word come first, and the two beats of a word arrive in
  consecutive cycles.
* The words of one command arrive in address order.
* Words of different commands may interleave only at word boundaries, in any
  order of tags.
* At most one beat arrives per cycle, and there is no ready.

``mcK_rdata_error`` on any beat gives the response status 3. Beats that arrive
while the core is in reset are dropped.

6. Responses, Acknowledge and Replay
====================================

6.1 Responses
-------------

The block sends the responses of complete requests, oldest first by the cycle
in which their tags were allocated. A rejected request is complete at once,
and a read is complete when all its words have returned, so responses need not
follow request order, and a testbench should match them by ``rtag``. The block
does not interpret ``rtag``.

A request takes part in this order 5 cycles after the edge that takes its last
read beat, 4 cycles after the edge that accepts its last write data beat (5
when the same channel took the last beat of a read piece one cycle earlier),
and 6 cycles after the edge that accepts the beat on which it is rejected. A
request that completes at the ports in an earlier cycle than a younger one
always leaves first, but two that complete in the same cycle may leave in
either order.

Sequence numbers are 8 bits, 0 after a core reset, and increase by one for
each response sent for the first time. A response counts as sent in the cycle
after its last beat is accepted, and is held until it is acknowledged. At most
64 responses are read out and not yet released, so at most 64 are ever sent
and not acknowledged.

6.2 Acknowledge
---------------

``fab_ack_valid`` with ``fab_ack_seq`` = s acknowledges every held response up
to and including s, when s lies in the held window, from the oldest held
response to the newest response sent, taken modulo 256. An acknowledge outside
the window, or with nothing held, is ignored. The link layer acknowledges only
responses that it has received whole, and never a sequence number more than
191 behind the newest one it has received, since an older number can alias
into the held window after the 8-bit count wraps.

6.3 Replay
----------

``fab_replay_valid`` asks the block to re-send every held response. The block
then acts in the order below.

1. It stops reading out new responses.
2. It finishes the response being sent and sends the responses already read
   out, at most 21 in all, each whole and for the first time.
3. It re-sends each response that is still held when its turn comes, oldest
   first, with its original sequence number, header, payload and ECRC.
4. It resumes reading out new responses after the last re-sent beat has left.

STATUS bit 16 is set two cycles after the request and stays set until the
replay ends. A replay ends at the edge after the one that accepts its last
re-sent beat, or 4 cycles after its request when nothing is held or read out.
Each held response that an acknowledge releases shortly before or during the
replay can delay its end by up to 3 cycles. A replay request is ignored from
the cycle after a taken one until the replay ends, and is taken from then on.
An acknowledge during a replay releases responses at once, and a released
response whose turn has not come is not re-sent. A response whose re-send has
begun is sent whole, even if an acknowledge releases it before its first beat
leaves. An acknowledge and a replay request in the same cycle are taken in
that order.

7. Configuration Ring
=====================

7.1 Frames
----------

A frame is 8 bytes on 8 consecutive ``clk_ring`` cycles with ``ring_in_valid``
high, and valid is low for at least one cycle between frames. The node counts
the bytes of a frame afresh after every cycle in which valid is low, and it
drops a run of fewer than 8 bytes, such as a frame cut short by a reset
upstream, without effect. The ring master sends a frame only after the previous
one has come back. The bytes are listed below.

======  =======================================================================
Byte    Field
======  =======================================================================
0       Hop count. 0 means this node, 0xFF means already served, and any other
        value is decremented as the frame passes.
1       Bit 7 is 1 for a write and 0 for a read, bits 6:0 are the register
        address.
2 to 5  Data, little-endian (byte 2 is bits 7:0). The value to write, or in a
        served read the register's value.
6       Status set by the serving node. 0x00 done, 0x01 core in reset and
        access not done, 0x02 no such register. When both 0x01 and 0x02
        apply, 0x01 is set.
7       Zero from the master, passed unchanged
======  =======================================================================

7.2 Node
--------

The node forwards each frame on ``ring_out``, starting at most 32 ``clk_ring``
cycles after the frame's last byte arrived, with ``ring_out_valid`` high for 8
consecutive cycles. Counted from the ``clk_ring`` edge that samples a frame's
last byte to the edge that drives its first byte on ``ring_out``, a frame
leaves after 3 cycles when it passes or the node answers it itself, and after 8
cycles when a core register serves it (fewer when a core reset ends the wait).
A frame with hop count 0xFF passes unchanged, and one with any other non-zero
hop count passes with the count decremented and the other bytes unchanged. The
node serves a frame with hop count 0 and sends it on with byte 0 set to 0xFF
and byte 6 set to the status. A read answered with status 0x00 carries the
register value in bytes 2 to 5. Any other served frame, a failed read included,
keeps its data bytes. Addresses above 0x13 are answered by the node itself,
without a crossing into the core. A write to STATUS, ERRORS or ID is ignored
and answered with status 0x00. A write has taken effect in the core before its
frame leaves the node.

7.3 Registers
-------------

The registers are listed below, with their values after a core reset.

============  =============  ======  ==========  ==============================
Address       Name           Access  Reset       Contents
============  =============  ======  ==========  ==============================
0x00 to 0x0F  KEY0 to KEY15  W       0           32-bit key of entry k. Reads
                                                 return 0, and a write leaves
                                                 the valid bit unchanged.
0x10          KEY_VALID      R/W     0           Bits 15:0 are the valid bits
                                                 of entries 15 to 0.
0x11          STATUS         R       0           Bits 6:0 tags in use, bits
                                                 14:8 responses held, bit 16
                                                 replay in progress
0x12          ERRORS         R       0           Bits 15:0 requests rejected
                                                 with status 1, bits 31:16
                                                 rejected with status 2. Each
                                                 count saturates at 0xFFFF.
0x13          ID             R       0x43524631  Block identity
0x14 to 0x7F  none                               Answered with status 0x02
                                                 (0x01 while the core is in
                                                 reset)
============  =============  ======  ==========  ==============================

Bits not listed read as zero and ignore writes. A key table entry is the 32-bit
key of its KEY register and its bit in KEY_VALID. The key table, KEY_VALID and
the counters are core state, so they are cleared by a core reset and survive a
ring reset. After a core reset all entries are invalid, and requests get status
2 until keys have been loaded. At the nominal clock periods, a read samples its
register at one ``clk_core`` edge between the 3rd and 4th ``clk_ring`` edges
after the one that samples the frame's last byte, so STATUS and ERRORS are
exact only when traffic is idle. Tags in use counts a request from cycle 4 of
the request until its tag is released (Section 4.1), and responses held counts
the responses sent and not yet acknowledged. The ERRORS counts follow a
rejection by 2 cycles.

7.4 Key Updates
---------------

A write to KEYk or KEY_VALID takes effect at one ``clk_core`` edge. A request
whose cycle 1 ends at that edge or earlier uses the old entry, and a later one
uses the new entry. The compare always sees the whole old or the whole new
entry. The order of a ring write against a fabric request is free, but a
request accepted after the write's frame has left the node uses the new entry.
To change a valid key, the entry can be written while valid, or cleared in
KEY_VALID, written and set again.

8. Resets at the Ports
======================

Either reset may be asserted at any time, alone or with the other, and must be
held for its minimum length (512 ``clk_core`` or 8 ``clk_ring`` cycles). No
port accepts a transfer while the logic behind it is in reset. The behaviour
at the ports is listed below, where cycles are rising edges of the named clock
after the pin changes, the first being cycle 1.

====================  =========================================================
Reset                 Behaviour at the ports
====================  =========================================================
``rst_core_n`` falls  Within 6 ``clk_core`` cycles ``fab_req_ready``,
                      ``fab_rsp_valid``, all ``mcK_cmd_valid`` and
                      ``mcK_wdata_valid`` are low, and they stay low while the
                      reset lasts. Transfers made in those cycles are discarded
                      with everything else in flight. Acknowledges, replay
                      requests and read beats are ignored. Ring frames for this
                      node whose last byte arrives more than 4 ``clk_ring``
                      cycles after the fall are answered with status 0x01, as
                      is a frame still waiting for the core when the reset
                      reaches the node. Frames for other nodes pass as usual.
``rst_core_n`` rises  ``fab_req_ready`` rises within 10 ``clk_core`` cycles,
                      and not in the first 2. The next response has ``seq`` 0,
                      all tags are free, the key table is empty and the
                      counters are zero. Ring frames for this node whose last
                      byte arrives within 8 ``clk_ring`` cycles of the rise may
                      still be answered with status 0x01.
``rst_ring_n`` falls  Within 2 ``clk_ring`` cycles ``ring_out_valid`` is low,
                      and it stays low while the reset lasts. Frames at the
                      node are lost, a frame being sent on ``ring_out`` is cut
                      short, and the master must send them again. A key write
                      whose crossing is under way takes effect whole or not at
                      all, and no other entry changes. Core traffic goes on.
``rst_ring_n`` rises  The node leaves reset through a 2-flop synchronizer. The
                      first frame may start 4 ``clk_ring`` cycles after the
                      rise, and a frame that starts earlier may be lost.
====================  =========================================================

Once a core reset has taken effect, the block's valid and ready outputs and
``fab_rsp_last`` are 0 until it ends, and ``ring_out_valid`` is 0 in the same
way during a ring reset. The channel controllers and the link layer's transmit
and receive packet state, sequence numbers and acknowledge state at this port
are reset by ``rst_core_n``. After a core reset both sides start at a packet
boundary, the link layer with no request packet in progress and the block with
``seq`` 0.

9. Where Requests Meet
======================

The outcome wherever two requests or events meet on one address or resource is
given below.

==============================  ===============================================
Case                            Outcome
==============================  ===============================================
Read after write, one address   A read accepted after the last beat of a write
                                reads the write's data if the write passed its
                                verdict, and the old data if it failed. Both
                                commands go to one channel in acceptance order,
                                and the controller keeps that order for the
                                address.
Write after write, one address  The data of the later write is left in the
                                media. The read response of a read in between
                                follows the rule above.
Write after read, one address   The read returns the old data, because its
                                command is queued at its header, ahead of the
                                write's command.
Two requests, one channel       Commands leave in the order reads were accepted
                                and writes passed their verdict. Read data may
                                return in any order of tags, and the responses
                                leave as their requests complete.
New responses and replay        New readouts stop at the replay request.
                                Responses already read out are sent first, for
                                the first time, and are then re-sent with the
                                other held responses.
Acknowledge and replay          An acknowledge during a replay releases at
                                once, and a released response is not re-sent
                                unless its re-send has begun. In one cycle the
                                acknowledge is taken first.
Replay and replay               A replay request during a pending or running
                                replay is ignored.
Key write and request check     The request uses the entry as it stood at the
                                end of its cycle 1, either whole old or whole
                                new. The order is free.
Media beats and readout         Completion memory writes from media always win
                                and readout reads wait for a free cycle. A tag
                                is read out only after all its words are
                                written, so no data changes.
Staging writes and write data   Write command records and reads toward
                                ``mcK_wdata`` win, and buffered words wait.
                                Credits keep the buffer from overflowing.
Tag reuse                       A tag is used again only after its response has
                                left, and a media controller does not see two
                                outstanding commands with one tag.
Core reset and traffic          Every request, response and held response in
                                flight is lost, without a response. The link
                                layer and the controllers are reset with the
                                block.
Ring reset and traffic          Fabric and media traffic continue. The frame at
                                the node is lost, and a key write under way is
                                done whole or not at all.
==============================  ===============================================

10. Measured Figures
====================

The testbench reports the two figures below, which have limits.

======================  ===========  ==========================================
Figure                  Limit        Definition
======================  ===========  ==========================================
``read_to_cmd_cycles``  at most 10   c - a, where a is the edge that accepts a
                                     read's header beat and c is the first
                                     rising edge at which the testbench samples
                                     its first ``mcK_cmd_valid`` high, with
                                     every ``mcK_cmd_ready`` high. The largest
                                     over the run is reported.
``egress_payload_pct``  at least 85  100 x payload bytes / (32 x cycles),
                                     counting first sends only, over the cycles
                                     from the first response beat to the last,
                                     both included
======================  ===========  ==========================================

The latency run (test=latency) sends ``NUM_TAGS`` + 8 back-to-back reads,
reads of idle channels behind 64-byte writes to other channels, reads of a
channel right after 4, 12 and 40 back-to-back 64-byte writes to it, and reads
of channel 4 behind 12 one-word writes whose data its controller holds off
for 280 cycles. The workload (test=workload)
streams 256-byte reads to random 16-byte-aligned addresses with ``NUM_TAGS``
outstanding, a media latency of 400 cycles from command acceptance to the
first read beat, and every ready and acknowledge prompt. A second workload
(test=aligned64) uses random 64-byte-aligned addresses.

The measured figures are listed below.

======================  ==============  ========  ============================
Figure                  Run             Measured  Conditions
======================  ==============  ========  ============================
``read_to_cmd_cycles``  test=latency    9         ``NUM_TAGS`` 48, bench run
                                                  under the sign-off tool
``egress_payload_pct``  test=workload   85.85     ``NUM_TAGS`` 48, bench run
                                                  under the sign-off tool
``egress_payload_pct``  test=aligned64  85.87     ``NUM_TAGS`` 48, bench run
                                                  under the sign-off tool
======================  ==============  ========  ============================
