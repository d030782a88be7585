# ============================================================================
# scan.tcl : top scan chains stitched on the first global placement
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl

source $here/scan_stitch.tcl

save_stage stitched
