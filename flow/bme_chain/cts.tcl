# ============================================================================
# cts.tcl : clock trees, timing repair at both corners, legal placement
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl
source $here/../common/clock_report.tcl
source $here/../common/modes.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layers $CTS_WIRE_LAYERS
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clock branches behind the scan select: the capture flops on one, the
# write side of the buffer on the other
# ----------------------------------------------------------------------------
set lane_net [get_nets -of_objects [get_pins $LANE_CLOCK_SELECT_PIN]]
set capture_pins [get_pins $LANE_CAPTURE_CLOCK_PINS]
set capture_branch [insert_buffer -buffer_cell $LANE_BRANCH_BUFFER -load_pins $capture_pins \
  -buffer_name lane_capture_branch -net_name lane_capture_clk]
set write_pins {}
foreach pin [get_pins -of_objects $lane_net -filter "direction == input"] {
  if {[get_name [get_property $pin instance]] ne [get_name $capture_branch]} {
    lappend write_pins $pin
  }
}
set write_branch [insert_buffer -buffer_cell $LANE_BRANCH_BUFFER -load_pins $write_pins \
  -buffer_name lane_write_branch -net_name lane_write_clk]
set_dont_touch [list $capture_branch $write_branch]
puts "cts: lane branches, [llength $capture_pins] capture and [llength $write_pins] write-side clock pins"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]

# Port budgets follow the tree from here on. Shift mode is timed beside the
# functional one, so that the chains and the lane inputs get hold repair at
# the shift clock's tree.
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
estimate_parasitics -placement
report_clock_trees cts_tree

# ----------------------------------------------------------------------------
# Repair at the slow and the fast corner, both modes
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
detailed_placement
check_placement -verbose

save_stage cts
report_clock_trees cts
report_stage cts
