# ============================================================================
# flat_design.tcl : both levels linked flat, one corner, one mode
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

# ----------------------------------------------------------------------------
# Libraries of the corner; the SRAMs have a typical view only
# ----------------------------------------------------------------------------
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists: the partition's module stands in for its four instances
# ----------------------------------------------------------------------------
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bme_top

set partitions {u_chain0 u_chain1 u_chain2 u_chain3}

# ----------------------------------------------------------------------------
# Parasitics: the top's file, then the partition's once per instance
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHAIN_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# With the tree built, clocks are propagated and the port budgets take the
# mean register arrival of the flat design as their reference. Before the
# tree, clocks stay ideal and no insertion or skew can be measured.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
