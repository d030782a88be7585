# ============================================================================
# bme_chain.shift.sdc : chain partition constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk, 100 MHz shift clock
# ----------------------------------------------------------------------------
# Ports get 40% of the period outside, so that scan_in reaches the
# falling-edge flops that head the chains within the first half cycle
set core_period 10000
set port_share  0.4
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: the lane clock mux passes core_clk, so the partition has one
# clock, and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment, core-side ports, lane reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] bme_chain.common.sdc]

# ----------------------------------------------------------------------------
# Lane interface against the shift clock
# ----------------------------------------------------------------------------
set lane_inputs [get_ports {lane_clk lane_data[*] lane_frame}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$port_share * $core_period}] $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# lane_rst_n is asserted asynchronously and released through a synchronizer,
# so it gets a bound instead of a clocked budget. The zero input delay only
# gives the bounded path its start.
set_input_delay 0 -clock core_clk [get_ports lane_rst_n]
set_max_delay -from [get_ports lane_rst_n] -ignore_clock_latency $core_period
set_false_path -hold -from [get_ports lane_rst_n]
