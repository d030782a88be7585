# ============================================================================
# abstract.tcl : LEF abstract and one corner's timing view of a block
# ============================================================================

set here [file dirname [info script]]
source $here/load.tcl

# One corner is loaded in this session, so the view holds that corner's
# clock-to-output alone
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$corner $results/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN).lef
}
puts "abstract: $::env(DESIGN) view at $corner written"
