# ============================================================================
# cts.tcl    Slice clock tree, hold and setup repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)

read_db $build/3_place.odb
read_corners {SS FF}
read_sdc $::env(FUNC_SDC)
set_parasitics
set_cell_limits

# ============================================================================
# Clock tree
# ============================================================================

set clock_tree_options {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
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

# Port budgets now count from the mean arrival at the registers. Scan enable
# is left free, so shift paths from one flop's QN to the next SI get hold
# repair too. Its own paths are cut in this session only, since it is static
# in either mode and sign-off times it by case analysis.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# A tenth of margin on slew and load keeps the routed nets under the
# kit's 320 ps after extraction.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70
detailed_placement
check_placement -verbose

# ============================================================================
# Reports and save
# ============================================================================

global_connect
source flow/common/check_supplies.tcl
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > [report_path 4_cts skew]
write_db $build/4_cts.odb
