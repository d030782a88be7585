# ============================================================================
# abstract.tcl : LEF abstract and one corner's timing view of a block
# ============================================================================

set here [file dirname [info script]]

# A routed block is timed on its built tree and extracted wires, and its
# views go to a folder of their own
set routed [expr {$::env(VIEW_ROUTED) ne "0"}]
if {$routed} {
  set ::clock_tree_built 1
}
source $here/load.tcl
set views [expr {$routed ? "$results/routed" : $results}]
file mkdir $views

# One corner is loaded in this session, so the view holds that corner's
# clock-to-output alone
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
puts "abstract: $::env(DESIGN) view at $corner written to $views"
