# ============================================================================
# bme_top.shift.gates_cut.sdc : shift mode with the clock gates cut
# ============================================================================

# Bad input of the flat check. The CLK to GCLK arcs of every clock gate are
# disabled, so the registers behind the gates lose their clock and their data
# pins go untimed. The flat check must fail on both of its counts.
source [file join [file dirname [info script]] .. .. constraints bme_top.shift.sdc]

set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*"]
