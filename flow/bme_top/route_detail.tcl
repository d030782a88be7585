# ============================================================================
# route_detail.tcl : detailed route of the top
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/modes.tcl
source $here/corners.tcl

define_corner_scenes $LATE_CORNERS
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

save_stage routed
