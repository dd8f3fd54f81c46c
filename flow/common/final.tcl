# ============================================================================
# final.tcl    Fill, extraction, final reports and views
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)
set level $::env(LEVEL)

read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_route.odb"}]
read_corners {SS FF} [expr {[info exists ::env(SLICE_LIB_SS)] ? \
  [list SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)] : {}}]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ============================================================================
# Fill
# ============================================================================

set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
source flow/common/check_supplies.tcl

# ============================================================================
# Extraction and reports
# ============================================================================

# Extraction drops the router's patch wires, so the database and the DEF that
# the GDS is streamed from are written ahead of it.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
# The SDC's port budgets are taken from the mean clock arrival at the
# registers (the sign-off tool's sdc.tcl) when it is read, so it is read
# again on the extracted wires, and the SPEF once more after it, since the
# SDC's output load would otherwise stay in the net model beside the
# SPEF's (flow/common/views.tcl reads them in the same order). Read only
# before the extraction, the base top's input delays at FF came 18.4 ps
# early against the sign-off's, and its media ready inputs read 18.4 ps
# more hold miss here than there (run T22).
read_sdc $::env(FUNC_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_clock_skew -digits 1 > [report_path 6_final skew]
