# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
# The placer's own repair buffers are taken back: repair waits for the
# placement repair, on the bus structure as planned
global_placement -timing_driven -density $PLACE_DENSITY -keep_resize_below_overflow $PLACE_KEEP_REPAIR

save_stage global
report_stage global
