# ============================================================================
# image.tcl    Picture of a routed database for the run records
# ============================================================================

# xvfb-run -a openroad -exit flow/common/image.tcl, with IMAGE_DB and
# IMAGE_FILE set

read_db $::env(IMAGE_DB)
set pixels [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]

# Signal wires on M4 to M7 over the logic cells. Supply straps, fill and the
# lower layers would hide the spine.
set options {}
foreach {control visible} {
  "Nets/Power"               false
  "Nets/Ground"              false
  "Shape Types/Routing/*"    true
  "Layers/M1"                false
  "Layers/M2"                false
  "Layers/M3"                false
  "Layers/M8"                false
  "Layers/M9"                false
  "Instances/*"              true
  "Instances/Physical/*"     false
  "Misc/Detailed view"       true
  "Misc/Instances/Names"     true
  "Misc/Scale bar"           true
} {
  lappend options -display_option [list $control $visible]
}

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / $pixels}] {*}$options $::env(IMAGE_FILE)
