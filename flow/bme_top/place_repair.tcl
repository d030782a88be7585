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

# The bus spans between stage cells keep their planned drivers until the ECO
source $here/bus_nets.tcl
foreach inst [bus_span_inverters] {
  $inst setDoNotTouch 1
}
set spans [bus_span_nets]
foreach net $spans {
  $net setDoNotTouch 1
}
puts "resized: [llength $spans] bus spans kept from repair"

repair_design
# Sizing only: on the placement estimate, buffering for setup here added
# 6,797 buffers, and the design left the global route with 50 ps to spare
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_buffering
detailed_placement

save_stage resized
report_stage resized
