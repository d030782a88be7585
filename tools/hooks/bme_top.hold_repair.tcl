# ============================================================================
# bme_top.hold_repair.tcl : hold repair options of the layout tool
# ============================================================================

# laypnr pads endpoints that already meet the hold margin unless told not
# to; on the top's routed design that was 1,803 of 2,753 hold buffers
set ::hold_repair_options {-hold_missed_only}
