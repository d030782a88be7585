# ============================================================================
# eco.tcl : top timing repair on the routed database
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

# Hold repair may pad the bus spans too
source $here/bus_nets.tcl
foreach net [bus_span_nets] {
  $net setDoNotTouch 0
}

source $here/../common/eco.tcl
