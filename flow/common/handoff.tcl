# ============================================================================
# handoff.tcl : netlist of a routed level for the hand-off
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
puts "handoff: $::env(DESIGN) netlist written to $handoff"
