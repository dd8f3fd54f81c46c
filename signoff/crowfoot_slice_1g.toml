# ============================================================================
# crowfoot_slice_1g.toml    Slice sign-off configuration at 1.0 GHz
# ============================================================================

include = ["signoff/crowfoot_slice.limits.toml", "flow/slice/power_sources.toml"]
design  = "designs/crowfoot_slice.json"

# The 1.0 GHz slice is the base slice after timing ECO rounds, so the
# synthesis netlist is the base revision's. Its rounds start from the routed
# base slice, before the base's closing round; round 2 swaps the cells of
# that round too, and rounds 3 and 4 are the base's window rounds.
[files]
synth = "build/crowfoot_slice/1_synth.v"
odb   = "build/crowfoot_slice_1g/6_final.odb"
gds   = "build/crowfoot_slice_1g/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------------

# Placement is not kept, since fill is taken out and placed again by every
# round, and new or resized cells are legalized around the locked ones.
[frozen]
start = "build/crowfoot_slice/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crowfoot_slice.func_1g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crowfoot_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Clock target
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.0

# ----------------------------------------------------------------------------
# Workload for power
# ----------------------------------------------------------------------------

# The bench runs clk_core at the base period unless told otherwise
[power]
workload = "test=workload +period_ns=1.0"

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
