# ============================================================================
# handoff_sdc.tcl : one mode's constraints as numbers on the routed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set design   $::env(DESIGN)
set mode     $::env(MODE)

# ----------------------------------------------------------------------------
# Libraries of every corner, with the hand-off's sequential cells
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $handoff/cells/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach lib [string map [list @ $corner] $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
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
# The port budgets count from the register nearest the mean clock arrival.
# Sign-off picks one at each corner, and one SDC serves all three, so it
# takes the register that stays nearest at every corner. The SDC is read
# once the wires are in, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $handoff/$design.$mode.sdc
puts "handoff: $design constraints of mode $mode written to $handoff"
