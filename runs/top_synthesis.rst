Top synthesis and cell count
============================

1. Run
------

The top is synthesized with ``make top-synth`` through the stock flow's
synthesis, stopped at the netlist, with ``crowfoot_slice`` as a black box.
The settings are the slow corner (``CORNER = WC``), LVT, RVT and SLVT in that
order, an empty adder map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` among the
cells not to use. ``SYNTH_HIERARCHICAL = 1`` with a keep size of 0 keeps every
unit as a module of its own, so that cells can be counted by unit. The stage
took 488 s on the first RTL and 347 s on the current one.

2. Cells by unit
----------------

The count by unit for the current RTL (``NUM_TAGS`` = 48), from
``build/crowfoot/reports/1_synth.units.rpt``, is listed below. Copies are the
instances of a unit, and the cells of all copies are summed.

====================  ======  ======  ======  =======  =========
Unit                  Copies  Cells   Flops   Buffers  Area um²
====================  ======  ======  ======  =======  =========
cf_return_buffer      8       23,992  8,416   2,320    4,373.4
cf_tracker            1       11,806  2,239   1,282    1,556.5
cf_replay             1       11,110  2,360   876      1,461.6
cf_packer             1       7,543   1,183   758      969.9
cf_ingress_check      1       5,453   757     317      861.0
cf_readout_issue      1       4,997   1,518   230      732.8
cf_ecrc_gen           1       4,043   32      318      605.0
cf_key_table          1       3,207   561     316      390.2
cf_spine_stage        9       2,268   1,134   0        413.3
cf_fabric_port        1       1,682   606     37       256.2
cf_splitter           1       1,498   484     48       214.6
cf_piece_map          3       732     0       54       77.6
cf_ring_node          1       557     93      51       71.6
cf_ring_cdc           1       453     118     24       62.0
cf_regs               1       252     33      82       29.0
cf_clock_gate         176     176     0       0        46.2
others                9       87      24      15       11.4
Total                         79,856  19,558  6,728    12,132.3
====================  ======  ======  ======  =======  =========

3. Before and after
-------------------

The first synthesis of the full RTL, at 64 tags, and the current one are
compared below.

===================================  ===========  ===========
Figure                               First RTL    Current RTL
===================================  ===========  ===========
``NUM_TAGS``                         64           48
Cells                                108,173      79,856
Flops                                21,062       19,558
Buffers                              10,354       6,728
Return buffers (8 copies)            39,848       23,992
Tracker                              16,929       11,806
Area, um²                            14,664.9     12,132.3
SLVT share                           26.4%        26.5%
Worst setup slack, synthesis         -1,698 ps    not run
===================================  ===========  ===========

On the first RTL the worst path at synthesis, with ideal wires, ran through
the egress ECRC generator: 66 levels, nearly all XOR, from the packer's beat
registers to the CRC state, 2.69 ns against a 1.04 ns period. The ingress
ECRC check had the same form (67 levels). The current RTL's deepest paths are
given in the placement record.

4. Findings
-----------

The top holds 79,856 cells against the planned 17,000 and the 28,000 that
the plan's own sum of structures gives. Without buffers and tie cells that is
about 73,100 logic cells, while sign-off allows 1.5 times the specification's
planned size of 34,000, that is 51,000. The return buffers, the tracker and
the replay unit make up 46,900 of them.

The SLVT share is above the 25% limit at synthesis. After placement and repair
it is 24% (placement record), since repair adds mostly LVT and RVT buffers.

5. Not done
-----------

No synthesis setting was varied, so both counts are those of the RTL as it
stood.
