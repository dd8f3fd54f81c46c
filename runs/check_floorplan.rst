Floorplan check on both placed levels
=====================================

1. Check
--------

``tests/check_floorplan.tcl`` reads ``build/crowfoot_slice/3_place.odb`` and
``build/crowfoot/3_place.odb`` in one OpenROAD session and prints one line for
each check. It exits with 1 on any failed check and on a database that it
cannot read. The layer limits are read from the specification's limits under
``signoff/``, and the flow's signal layer range from each level's global route
script.

2. Placed databases
-------------------

The first run held the slice to 54% of the core area left beside the macros,
and failed on the slice that had been sized to 54% of the whole core::

    FAIL  crowfoot_slice utilization            34.0 % of the area left after macros (54 +/- 3), 57.0 % with macros

The plan now defines slice utilization as sign-off reports it, standard cells,
taps and macros over the core (Section 7.1), and the check follows it. The
share beside the macros is still printed. On the slice and top databases of
the current flow, the check printed the lines below and exited with 0::

    PASS  crowfoot_slice read                   build/crowfoot_slice/3_place.odb
    PASS  crowfoot_slice utilization            54.1 % of the core (54 +/- 3), 30.8 % of the area left after macros
    PASS  crowfoot_slice keep-outs              4 macros, 0 intrusions within 0.5 um
    PASS  crowfoot_slice pin-sides              686 ports, 0 on the wrong side
    PASS  crowfoot_slice macro-orientation      4 macros, 0 with pins not facing a channel
    PASS  crowfoot_slice scan-flops             3825 scan flops, 0 reset synchronizer flops, 0 others
    PASS  crowfoot_slice routing-layers         limit M6, flow M6, 0 ports or nets above
    PASS  crowfoot       read                   build/crowfoot/3_place.odb
    PASS  crowfoot       keep-outs              8 macros, 0 intrusions within 0.5 um
    PASS  crowfoot       slice-orientation      8 slices, 0 misplaced
    PASS  crowfoot       pin-sides              2073 ports, 0 misplaced
    PASS  crowfoot       scan-flops             20196 scan flops, 8 reset synchronizer flops, 0 others
    PASS  crowfoot       routing-layers         limit M7, flow M7, 0 ports or nets above
    13 passed, 0 failed

3. Bad input
------------

``tests/cases/rotate_slice.tcl`` copies the placed top with ``u_slice5`` turned
from MX to R0 in place and writes ``build/crowfoot/cases/rotated_slice.odb``.
The check on that copy (``TOP_DB=build/crowfoot/cases/rotated_slice.odb``)
failed as it must, and exited with 1::

    FAIL  crowfoot       slice-orientation      8 slices, 1 misplaced (u_slice5 R0)
    12 passed, 1 failed

``tests/cases/turn_macro.tcl`` does the same for the slice, turning the
staging memory at the east edge from R0 to MY so that its pins face the die
edge (``build/crowfoot/cases/turned_macro.odb``). The check on that copy
(``SLICE_DB=build/crowfoot/cases/turned_macro.odb``) failed with exit 1::

    FAIL  crowfoot_slice macro-orientation      4 macros, 1 with pins not facing a channel (u_staging.u_macro MY pins right)
    12 passed, 1 failed

The slices' chain ports moved from the east end of the spine to the outer
edge beside each slice (Specification, Section 7.2), and the pin side check
follows them. ``tests/cases/move_scan_pin.tcl`` copies the placed top with
``scan_out[1]`` put back on the east edge (``build/crowfoot/cases/moved_scan_pin.odb``).
The check on that copy failed with exit 1::

    FAIL  crowfoot       pin-sides              2073 ports, 1 misplaced (scan_out[1] right)
    12 passed, 1 failed

A run before the top had been placed, with no top database, failed on the
read::

    FAIL  crowfoot       read                   cannot read build/crowfoot/3_place.odb

4. Not checked
--------------

Scan chains are not traced, since they are not stitched yet. The routing layer
check sees no signal wires before detailed routing, so it holds the ports and
the flow's settings only.
