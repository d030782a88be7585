# ============================================================================
# bme_top.shift.sdc : top-level constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk, 100 MHz shift clock
# ----------------------------------------------------------------------------
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: the clock selects pass core_clk in place of axi_clk and the lane
# clocks, axi_clk_out is held low, and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment, core-domain ports, resets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] bme_top.common.sdc]

set core_share {rpt 0.40 bus 0.40 scan 0.40}
source [file join [file dirname [info script]] bme_top.core_ports.sdc]

# ----------------------------------------------------------------------------
# Every other port against the shift clock, 40% of the period on each side
# ----------------------------------------------------------------------------
set other_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                              s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
                              lane_clk* lane_data*[*] lane_frame*}]
set other_outputs [get_ports {axi_clk_out s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                              s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$outside -max [expr {0.4 * $core_period}] $other_inputs
set_input_delay  {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# lane_rst_nk is asserted asynchronously and released through a synchronizer
# in the partition, so it gets a bound instead of a clocked budget. The zero
# input delay only gives the bounded path its start.
set lane_resets [get_ports lane_rst_n*]
set_input_delay 0 -clock core_clk $lane_resets
set_max_delay -from $lane_resets -ignore_clock_latency $core_period
set_false_path -hold -from $lane_resets
