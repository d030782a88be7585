# ============================================================================
# bme_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/bme_top.limits.toml"
design  = "designs/bme_top.json"
patience = 3

[files]
synth = "build/flow/bme_top/synth.v"
def   = "build/flow/bme_top/placed.def"
gds   = "build/flow/bme_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bme_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros: the kit's SRAMs with the project's overwrite models, and the
# hardened chain partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "bme_chain"
lef  = "build/flow/bme_chain/bme_chain.lef"
gds  = "build/flow/bme_chain/final.gds"
lib  = { slow = "build/flow/bme_chain/bme_chain_SS.lib", fast = "build/flow/bme_chain/bme_chain_FF.lib", typical = "build/flow/bme_chain/bme_chain_TT.lib" }

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first placement"
