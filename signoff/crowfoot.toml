# ============================================================================
# crowfoot.toml    Top-level sign-off configuration
# ============================================================================

include = ["signoff/crowfoot.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/crowfoot.json"
patience = 4

# The slice's views come from its routed layout. CI, which stops at
# placement, points this at the placed slice's views.
[vars]
slice_views = "build/crowfoot_slice/abstract"

[files]
synth = "build/crowfoot/1_synth.v"
odb   = "build/crowfoot/6_final.odb"
gds   = "build/crowfoot/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crowfoot.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crowfoot.shift.sdc"]

# ----------------------------------------------------------------------------
# Workload for power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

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
name  = "crowfoot_slice"
lef   = "$slice_views/crowfoot_slice.lef"
gds   = "build/crowfoot_slice/6_final.gds"
lib   = { slow = "$slice_views/crowfoot_slice_SS.lib", typical = "$slice_views/crowfoot_slice_TT.lib", fast = "$slice_views/crowfoot_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
