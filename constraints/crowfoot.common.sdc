# ============================================================================
# crowfoot.common.sdc    Top-level constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slices' timing views carry no transition limit on their pins, so the
# kit's own limit is set on the whole design to keep the spine's long nets
# into the slices repaired.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a 10% derate. They
# are instances only when the slices are read flat.
set fake_macros [get_lib_cells -quiet */fake*]
if {[llength $fake_macros]} {
  set_timing_derate -early 0.90 -cell_delay $fake_macros
  set_timing_derate -late  1.10 -cell_delay $fake_macros
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock  [at_mean_arrival clk_core]
set ring_clock  [at_mean_arrival clk_ring]

# Fabric port, clk_core
set fabric_in   [get_ports -filter "direction == input"  fab_*]
set fabric_out  [get_ports -filter "direction == output" fab_*]

set_input_delay  {*}$core_clock -max [expr {0.40 * $core_period}] $fabric_in
set_input_delay  {*}$core_clock -min 0                            $fabric_in
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $fabric_out
set_output_delay {*}$core_clock -min 0                            $fabric_out

# Media channels, clk_core
set media_in    [get_ports -filter "direction == input"  mc*]
set media_out   [get_ports -filter "direction == output" mc*]

set_input_delay  {*}$core_clock -max [expr {0.45 * $core_period}] $media_in
set_input_delay  {*}$core_clock -min 0                            $media_in
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $media_out
set_output_delay {*}$core_clock -min 0                            $media_out

# Configuration ring, clk_ring
set ring_in     [get_ports -filter "direction == input"  ring_*]
set ring_out    [get_ports -filter "direction == output" ring_*]

set_input_delay  {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay  {*}$ring_clock -min 0                            $ring_in
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring_clock -min 0                            $ring_out

# Scan, clk_core chains on bits 19 to 0 and the clk_ring chain on bit 20
set scan_core_in   [get_ports {scan_en scan_in[19:0]}]
set scan_core_out  [get_ports {scan_out[19:0]}]
set scan_ring_in   [get_ports {scan_in[20]}]
set scan_ring_out  [get_ports {scan_out[20]}]

set_input_delay  {*}$core_clock -max [expr {0.50 * $core_period}] $scan_core_in
set_input_delay  {*}$core_clock -min 0                            $scan_core_in
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $scan_core_out
set_output_delay {*}$core_clock -min 0                            $scan_core_out
set_input_delay  {*}$ring_clock -max [expr {0.50 * $ring_period}] $scan_ring_in
set_input_delay  {*}$ring_clock -min 0                            $scan_ring_in
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_period}] $scan_ring_out
set_output_delay {*}$ring_clock -min 0                            $scan_ring_out

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only their reset
# synchronizers. The wire is bounded to 1 ns and hold is not checked, because
# the synchronizer settles the release. A synchronizer in the other domain's
# clock feeds one register of that clock, and only that register's output is
# read by logic, since the synchronizer's output falls at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing bit enters a two-flop
# synchronizer, or is held data sampled only after its toggle has been
# synchronized, so the path is bounded to 1 ns and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Same reasoning for status reads and the reset handshake back to the ring.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
