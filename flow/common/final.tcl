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
report_stage 6_final
report_clock_skew -digits 1 > [report_path 6_final skew]
