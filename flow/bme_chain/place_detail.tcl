# ============================================================================
# place_detail.tcl : legal placement and its improvement
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_placement
improve_placement
check_placement -verbose

save_stage placed
report_stage placed
