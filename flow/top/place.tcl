# ============================================================================
# place.tcl    Top placement, electrical repair and setup repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/top/paths.tcl
source flow/common/vt_recover.tcl

set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
read_corner SS
read_liberty $::env(SLICE_LIB_SS)
read_sdc $::env(FUNC_SDC)
set_parasitics
set_cell_limits

# ============================================================================
# Global placement
# ============================================================================

# Timing-driven placement is left out. Its rebuffering passes took over half
# an hour at this size, and the worst paths are logic depth, not distance.
global_placement -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# The slices' chains pass straight through on scan[15:0]. The top's own
# flops make four core chains and one ring chain.
set scan_chains {
  {clk_core scan_in[16] scan_out[16]}
  {clk_core scan_in[17] scan_out[17]}
  {clk_core scan_in[18] scan_out[18]}
  {clk_core scan_in[19] scan_out[19]}
  {clk_ring scan_in[20] scan_out[20]}
}
set scan_report $build/reports/3_place.scan_chains.rpt
source flow/common/scan_stitch.tcl

# ============================================================================
# Tie cells, port buffers and electrical repair
# ============================================================================

# Synthesis leaves one tie cell for many loads.
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs held by case analysis, and scan_en is held
# in both modes. Its net reaches every scan flop and clock gate, so it gets a
# buffer here and its tree is built with the case analysis lifted.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input_buffer
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Setup repair and legalization
# ============================================================================

# The slices count in the utilization, so no cap is set. The spine itself is
# about a quarter full.
repair_timing -setup -repair_tns 100

# A second round. The first one leaves long wires with slew violations behind
# its new buffers, and once they are repaired sizing gains another 40 ps. The
# margin keeps it working on the last few paths near zero slack.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 30

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Threshold voltage share
# ============================================================================

# Synthesis and repair leave about 25.5% SLVT. Cells with 150 ps or more of
# slack go back to LVT, which has the same footprint, so nothing moves.
estimate_parasitics -placement
recover_slvt 23.0 150

# ============================================================================
# Reports and save
# ============================================================================

global_connect
source flow/common/check_supplies.tcl
estimate_parasitics -placement
report_stage 3_place
report_worst_paths 3_place 40
write_db $build/3_place.odb
write_verilog $build/3_place.v
