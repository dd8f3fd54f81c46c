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
