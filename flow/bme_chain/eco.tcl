# ============================================================================
# eco.tcl : partition timing repair on the routed database
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/modes.tcl

set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

source $here/../common/eco.tcl
