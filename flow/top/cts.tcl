# ============================================================================
# cts.tcl    Top clock tree, hold and setup repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/top/paths.tcl

set build $::env(BUILD_DIR)

read_db $build/3_place.odb
read_corners {SS FF} [list SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]
read_sdc $::env(FUNC_SDC)
set_parasitics
set_cell_limits

# ============================================================================
# Clock tree
# ============================================================================

# The slices' timing views carry their internal clock latency, and the tree
# builder balances the top's registers against the slices' flops with it.
set clock_tree_options {
  -root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable
  -sink_clustering_size 20
  -sink_clustering_max_diameter 40
  -dont_use_dummy_load
}
source flow/common/clock_tree.tcl
detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ============================================================================
# Reports and save
# ============================================================================

global_connect
source flow/common/check_supplies.tcl
estimate_parasitics -placement
report_stage 4_cts
report_worst_paths 4_cts 20
report_clock_skew -digits 1 > [report_path 4_cts skew]
write_db $build/4_cts.odb
