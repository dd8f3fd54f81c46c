# ============================================================================
# crowfoot.toml    Top-level sign-off configuration
# ============================================================================

include = ["signoff/crowfoot.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/crowfoot.json"
patience = 4

# The slice's views come from its signed-off layout (the routed slice after
# its closing and window rounds, build/crowfoot_slice_window): the derated
# set, whose check
# arcs carry the slice's own derates (flow/common/derated_model.tcl). CI,
# which stops at placement, points this at the placed slice's views.
[vars]
slice_views = "build/crowfoot_slice_window/abstract/derated"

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
gds   = "build/crowfoot_slice_window/6_final.gds"
lib   = { slow = "$slice_views/crowfoot_slice_SS.lib", typical = "$slice_views/crowfoot_slice_TT.lib", fast = "$slice_views/crowfoot_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Register access between clk_ring and clk_core is a toggle handshake. Each
# toggle enters a two-flop synchronizer, and the held request or read data is
# sampled only on the synchronized toggle's edge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.ack_toggle_q", "u_ring_cdc.req_toggle_q"]
reason = "request and acknowledge toggles of the ring register access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.held_write_q", "u_ring_cdc.held_addr_q", "u_ring_cdc.held_data_q"]
to     = ["u_ring_cdc.access_write", "u_ring_cdc.access_addr", "u_ring_cdc.access_data"]
reason = "held ring request, sampled by clk_core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.done_data"]
to     = ["u_ring_cdc.rsp_data"]
reason = "held read data, sampled by clk_ring on the synchronized acknowledge toggle"

# Both resets assert asynchronously and are released through two-flop reset
# synchronizers, one in each domain that the reset reaches.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_in_ring_sync.meta_q", "u_core_in_ring_sync.rst_out_n", "u_core_reset_sync.meta_q", "u_core_reset_sync.rst_out_n"]
reason = "core reset synchronizers in clk_core and clk_ring"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_in_core_sync.meta_q", "u_ring_in_core_sync.rst_out_n", "u_ring_reset_sync.meta_q", "u_ring_reset_sync.rst_out_n"]
reason = "ring reset synchronizers in clk_ring and clk_core"
