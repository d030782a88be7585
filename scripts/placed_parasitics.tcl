# ============================================================================
# placed_parasitics.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

# Stands in for a level's extracted SPEF until the level is routed. The
# estimate follows the placement, so clock nets without a tree read as long
# unbuffered wires.

set platform $::env(PLATFORM_DIR)
set out      $::env(CHECKS_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The kit has one RC set, so one file serves every corner
estimate_parasitics -placement -spef_file $out/placed.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/placed.v
puts "placed parasitics: written to $out"
