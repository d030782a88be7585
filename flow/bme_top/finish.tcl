# ============================================================================
# finish.tcl : filler cells, final database, extracted timing
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl
source $here/../common/clock_report.tcl
source $here/../common/modes.tcl
source $here/corners.tcl

define_corner_scenes $LATE_CORNERS
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Fill every gap in the rows; taps stay where they are
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# The database and DEF are written before extraction
save_stage final

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final keep
report_clock_trees final

# Each mode at each corner on its own
set file $reports/final.scenes.rpt
close [open $file w]
foreach scene [get_scenes] {
  set channel [open $file a]
  puts $channel "Scene [get_name $scene]"
  close $channel
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end -digits 1 >> $file
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end -digits 1 >> $file
}
