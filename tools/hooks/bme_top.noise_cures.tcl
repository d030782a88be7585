# ============================================================================
# bme_top.noise_cures.tcl : no crosstalk buffering in the layout tool
# ============================================================================

# laypnr's limit repair also buffers nets into and over the SRAMs and
# partitions against crosstalk, which no limit of the sign-off asks for. On
# the top's global route that was 6,642 buffers, and without them no slew,
# capacitance or fanout limit was missed.
set_signoff_parts -noise_cures 0
