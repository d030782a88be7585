# ============================================================================
# bme_chain.common.sdc : chain partition environment and core-side ports
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without input drivers, because the model would
# otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_TIMING_VIEWS)] || !$::env(SDC_TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Core-side ports, registered at the edge: the mode's share of the period on
# each side (port_share)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[*] cfg_* eb_align eb_read tap_read tap_lag[*] tap_release}]
set_input_delay {*}$outside -max [expr {$port_share * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_outputs [get_ports {scan_out[*] eb_level[*] eb_marker eb_read_marker eb_overflow eb_underflow eb_reset
                              dec_valid dec_first dec_i[*] dec_q[*] tap_ready tap_data[*]}]
set_output_delay {*}$outside -max [expr {$port_share * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
