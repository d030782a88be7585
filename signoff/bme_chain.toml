# ============================================================================
# bme_chain.toml : sign-off configuration of the chain partition
# ============================================================================

include = "signoff/bme_chain.limits.toml"
design  = "designs/bme_chain.json"

# The layout build; -D flow=FOLDER reads another
[vars]
flow = "build/flow"

[files]
synth = "$flow/bme_chain/synth.v"
def   = "$flow/bme_chain/final.def"
gds   = "$flow/bme_chain/final.gds"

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

# ----------------------------------------------------------------------------
# SRAM models for the top's bench, which tests the partition where it stands
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Crossings between lane_clk and core_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.overflow_toggle", "u_elastic.read_gray", "u_elastic.write_gray"]
reason = "Gray write and read pointers and the overflow toggle, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_elastic.u_sync_lane_reset.meta"]
reason = "lane reset from the pin, asserted asynchronously and released through a two-stage synchronizer on lane_clk"

[[crossing]]
scheme = "reset"
from   = ["core_reset_in", "u_elastic.write_reset"]
reason = "core reset into the write side and write-side reset into the read side, each released through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic.g_bank[*].entry"]
reason = "FIFO words, held in their entry from the write until the synchronized write pointer lets the read side take them"
