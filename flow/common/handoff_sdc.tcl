# ============================================================================
# handoff_sdc.tcl : one mode's constraints at one corner, as numbers
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set cells    $::env(CELLS_DIR)
set design   $::env(DESIGN)
set mode     $::env(MODE)
set corner   $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries of the corner alone, with the derived sequential cells
# ----------------------------------------------------------------------------
# With several corners in one session a generated clock's latency mixes
# them, and the port budgets' reference register is chosen on all at once.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib [string map [list @ $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Routed layout and the hand-off's parasitics
# ----------------------------------------------------------------------------
# The layout is read from its DEF, with the partition and the SRAMs as
# blocks, so that their clock pins do not count towards the mean arrival
read_def $::env(DEF_FILE)
read_spef $handoff/$design.spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The SDC is read once the wires are in, as at sign-off, so the port budgets
# name the register nearest this corner's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $handoff/$design.$mode.$corner.sdc
puts "handoff: $design constraints of mode $mode at $corner written to $handoff"
