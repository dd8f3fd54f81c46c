# ============================================================================
# crowfoot_slice.toml    Slice partition sign-off configuration
# ============================================================================

include = ["signoff/crowfoot_slice.limits.toml", "flow/slice/power_sources.toml"]
design  = "designs/crowfoot_slice.json"

# The signed-off slice is the routed slice after its closing round
# (eco/slice_close.tcl), which swaps thresholds alone, and its window round
# (eco/slice_window.tcl), which swaps thresholds and adds delay buffers.
[files]
synth = "build/crowfoot_slice/1_synth.v"
odb   = "build/crowfoot_slice_window/6_final.odb"
gds   = "build/crowfoot_slice_window/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed slice
# ----------------------------------------------------------------------------

# The closing and window rounds may change thresholds and add buffers, and
# nothing else. Placement is not kept, since fill is taken out and placed
# again by the rounds.
[frozen]
start = "build/crowfoot_slice/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crowfoot_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crowfoot_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Workload for power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Slice port budgets (Crowfoot-RSP Specification, timing budgets)
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["mc_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["sp_*", "slice_id*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched by the flow after global placement. The functional
# comparison holds scan enable low; the scan shift simulation tests shift.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains stitched after global placement, scan_out rewired from ties to the chain ends"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
