# ============================================================================
# bme_top.common.sdc : top-level environment and reset inputs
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
# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a
# typical view
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of core_clk at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n and axi_rst_n are asserted asynchronously and released through
# synchronizers on core_clk, so they get a bound instead of a clocked
# budget. The zero input delay only gives the bounded path its start.
set resets [get_ports {core_rst_n axi_rst_n}]
set_input_delay 0 -clock core_clk $resets
set_max_delay -from $resets -ignore_clock_latency $core_period
set_false_path -hold -from $resets
