# ============================================================================
# move_scan_pin.tcl    Placed top with a slice chain port moved east
# ============================================================================

# openroad -exit tests/cases/move_scan_pin.tcl writes
# build/crowfoot/cases/moved_scan_pin.odb, on which check_floorplan.tcl must
# fail the pin side check.

read_db build/crowfoot/3_place.odb

set die [[ord::get_db_block] getDieArea]
set x   [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}]
set y   [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
place_pin -pin_name {scan_out[1]} -layer M4 -location [list $x $y] -pin_size {1.0 0.024} -force_to_die_boundary

file mkdir build/crowfoot/cases
write_db build/crowfoot/cases/moved_scan_pin.odb
