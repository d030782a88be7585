# ============================================================================
# place_repair.tcl : port buffers, electrical and setup repair after placement
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
if {!$DONT_BUFFER_PORTS} {
  buffer_ports
}
# scan_en is held by case analysis in this mode, but it drives every scan
# flop and needs its buffer tree all the same
repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement

save_stage resized
report_stage resized
