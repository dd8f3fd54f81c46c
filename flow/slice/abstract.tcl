# ============================================================================
# abstract.tcl    Slice LEF or one corner's timing view
# ============================================================================

source flow/common/setup.tcl

set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)
set corner $::env(CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set views  [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/abstract"}]
file mkdir $views

read_db $build/$source.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# ============================================================================
# Timing view
# ============================================================================

# Views from the placed slice, for the top's trial runs, rest on estimated
# wires. The final views read the extracted parasitics.
set slice_ideal_drivers 1
set ::clock_tree_built  [expr {$source ne "3_place"}]
read_corner $corner
# The SDC's port budgets time the design before the SPEF is read, and its
# output load then stays in the net model, so the SPEF is read again after
# it. Without that, every output arc carried the 5 fF load twice (6.2 ps on
# the replay outputs at FF against flat timing, run T11).
if {$source eq "6_final"} {
  read_spef $build/6_final.spef
  read_sdc $::env(FUNC_SDC)
  read_spef $build/6_final.spef
} else {
  read_sdc $::env(FUNC_SDC)
  set_parasitics
  estimate_parasitics -placement
}

# The top's clock reaches the slice pins with about 16 ps of slew at FF
# (flat timing of run T11), where an ideal edge made the arcs 2.9 ps short
set_input_transition 16 [get_ports clk_core]

# The derated view's check arcs carry the SDC's derates on the slice's own
# paths (flow/common/derated_model.tcl), which write_timing_model leaves
# out. The top's closing rounds and its sign-off read it; its placement,
# tree, routing and repair round read the plain view.
if {$::env(VIEW) eq "lib_derated"} {
  source flow/common/derated_model.tcl
  file mkdir $views/derated
  write_derated_timing_model ${level}_$corner $level $views/derated/${level}_$corner.lib
} else {
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $views/${level}_$corner.lib
}
