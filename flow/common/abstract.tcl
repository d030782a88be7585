# ============================================================================
# abstract.tcl : LEF abstract and one corner's timing view of a block
# ============================================================================

set here [file dirname [info script]]

# A view of one constraint mode carries the mode in its name and folder. The
# SDC must be that mode's, since nothing else in the session tells the modes
# apart.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ne "" && ![string match "*.$mode.sdc" [file tail $::env(SDC_FILE)]]} {
  error "abstract: view mode $mode does not match [file tail $::env(SDC_FILE)]"
}

# A routed block is timed on its built tree and extracted wires, and its
# views go to a folder of their own
set routed [expr {$::env(VIEW_ROUTED) ne "0"}]
if {$routed} {
  set ::clock_tree_built 1
}
source $here/load.tcl
set views [expr {$routed ? "$results/routed" : $results}]
if {$mode ne ""} {
  set lib_dir  $views/$mode
  set lib_name $::env(DESIGN)_${corner}_$mode
} else {
  set lib_dir  $views
  set lib_name $::env(DESIGN)_$corner
}
file mkdir $lib_dir

# One corner is loaded in this session, so the view holds that corner's
# clock-to-output alone
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $lib_name $lib_dir/$lib_name.lib

# The abstract is the same in every mode, so the slow functional session
# writes it, beside the views that the top reads
if {$corner eq "SS" && $mode in {"" func}} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
puts "abstract: $::env(DESIGN) view at $corner[expr {$mode ne "" ? " in mode $mode" : ""}] written to $lib_dir"
