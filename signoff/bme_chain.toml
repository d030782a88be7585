# ============================================================================
# bme_chain.toml : sign-off configuration of the chain partition
# ============================================================================

include = "signoff/bme_chain.limits.toml"
design  = "designs/bme_chain.json"

[files]
synth = "build/flow/bme_chain/synth.v"
def   = "build/flow/bme_chain/placed.def"
gds   = "build/flow/bme_chain/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bme_chain.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bme_chain.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The lane pins see the top's budget; the top's port buffer and wire come
# out of the 330 ps hold side and the 687 ps setup side alike
[[timing.port]]
name = ["lane_data*", "lane_frame"]
modes = ["func"]
input_ns = [0.330, 0.687]
both_edges = true
against = "pin"

# Core-side ports are registered on both sides of the edge, so each side
# gets half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first placement"
