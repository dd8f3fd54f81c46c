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

# The tree builder's own balance of the slices' latency put thousands of
# delay buffers on the free flops, so it is left out. Leaves of at most 16
# flops within 25 um keep the clock pins' slew under 60 ps at TT; run T11's
# leaves of 20 over up to 96 um gave 73 ps.
set clock_tree_options {
  -root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable
  -sink_clustering_size 16
  -sink_clustering_max_diameter 25
  -dont_use_dummy_load
  -no_insertion_delay
}
# The slices' clock pins are joined again by clock_balance.tcl, each with
# the internal latency from its timing view.
set file [open $::env(SLICE_LIB_SS)]
set view [read $file]
close $file
if {![regexp {max_clock_tree_path;.*?values\("([-0-9.]+)"\)} $view -> slice_latency]} {
  error "cts: no max_clock_tree_path in $::env(SLICE_LIB_SS)"
}
if {![regexp {min_clock_tree_path;.*?values\("([-0-9.]+)"\)} $view -> slice_early]} {
  error "cts: no min_clock_tree_path in $::env(SLICE_LIB_SS)"
}
set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "crowfoot_slice"} continue
  set iterm [$inst findITerm clk_core]
  $iterm disconnect
  lappend slice_pins [list $iterm $slice_latency]
}
puts "cts: [llength $slice_pins] slice clock pins off the tree, internal latency $slice_latency ps"

source flow/common/clock_tree.tcl
estimate_parasitics -placement
source flow/top/clock_balance.tcl
detailed_placement

# Chains visit their flops leaf by leaf, so that SI paths rarely cross leaves
set scan_report_in $build/reports/3_place.scan_chains.rpt
set scan_report    $build/reports/4_cts.scan_chains.rpt
source flow/common/scan_restitch.tcl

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

# A tenth of margin on slew and load keeps the routed nets under the
# kit's 320 ps after extraction. Nets longer than 160 um get repeaters
# whatever their estimate, since the routed spine nets of run T11 reached
# 530 ps where the estimate was under the limit.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 160
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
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
