# ============================================================================
# handoff.tcl : netlist and parasitics of a routed level
# ============================================================================

set here [file dirname [info script]]
set ::clock_tree_built 1
source $here/load.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Netlist without fill, taps or supply pins, as the next level links it
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $handoff/$::env(DESIGN).v

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(DESIGN).spef
puts "handoff: $::env(DESIGN) netlist and parasitics written to $handoff"
