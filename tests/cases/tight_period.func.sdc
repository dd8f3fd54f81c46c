# ============================================================================
# tight_period.func.sdc    Functional mode with clk_core at 700 ps
# ============================================================================

# Given as FLAT_SDC_func to flat_timing.tcl, the shorter period must fail
# setup at every corner.
set core_period  700.0
set ring_period  10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_case_analysis 0 [get_ports scan_en]

source constraints/crowfoot.common.sdc
