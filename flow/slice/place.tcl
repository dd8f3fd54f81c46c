# ============================================================================
# place.tcl    Slice placement, electrical repair and setup repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
read_corner SS
read_sdc $::env(FUNC_SDC)
set_parasitics
set_cell_limits

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

set scan_chains {
  {clk_core scan_in[0] scan_out[0]}
  {clk_core scan_in[1] scan_out[1]}
}
set scan_report $build/reports/3_place.scan_chains.rpt
source flow/common/scan_stitch.tcl

# ============================================================================
# Port buffers and electrical repair
# ============================================================================

# Scan enable is held by case analysis in both modes, and the resizer leaves
# a constant net alone. It is freed for electrical repair, so that its net
# to every scan flop gets a port buffer and a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Setup repair and legalization
# ============================================================================

repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports and save
# ============================================================================

global_connect
source flow/common/check_supplies.tcl
estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
