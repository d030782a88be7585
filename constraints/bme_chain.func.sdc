# ============================================================================
# bme_chain.func.sdc : chain partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period 813.8
set port_share  0.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# lane_clk, both edges
# ----------------------------------------------------------------------------
set lane_period 2034.5
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 40 [get_clocks lane_clk]
set_clock_uncertainty -hold  10 [get_clocks lane_clk]

# The lane clock's duty cycle of 47 to 53% moves the falling edge by 3% of the
# period, so paths between the two edges carry that as extra uncertainty.
set duty_error [expr {0.03 * $lane_period}]
set_clock_uncertainty -setup [expr {40 + $duty_error}] -rise_from lane_clk -fall_to lane_clk
set_clock_uncertainty -setup [expr {40 + $duty_error}] -fall_from lane_clk -rise_to lane_clk
set_clock_uncertainty -hold  [expr {10 + $duty_error}] -rise_from lane_clk -fall_to lane_clk
set_clock_uncertainty -hold  [expr {10 + $duty_error}] -fall_from lane_clk -rise_to lane_clk

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the lane clock mux passes lane_clk and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment, core-side ports, lane reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] bme_chain.common.sdc]

# ----------------------------------------------------------------------------
# Lane interface, centre-aligned DDR against the lane_clk pin
# ----------------------------------------------------------------------------
# The top's port buffers delay data and clock alike, so the partition takes
# the top's pin window unchanged.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_clk -max 687 $lane_inputs
set_input_delay -clock lane_clk -min 330 $lane_inputs
set_input_delay -clock lane_clk -clock_fall -max 687 -add_delay $lane_inputs
set_input_delay -clock lane_clk -clock_fall -min 330 -add_delay $lane_inputs

# lane_rst_n is asserted asynchronously and released through a synchronizer
# on lane_clk, so it gets a bound instead of a clocked budget. The zero input
# delay only gives the bounded path its start.
set_input_delay 0 -clock lane_clk [get_ports lane_rst_n]
set_max_delay -from [get_ports lane_rst_n] -ignore_clock_latency $lane_period
set_false_path -hold -from [get_ports lane_rst_n]

# ----------------------------------------------------------------------------
# Crossings between lane_clk and core_clk
# ----------------------------------------------------------------------------
# Lane to core: FIFO words (read only once the synchronized write pointer
# shows them), Gray write pointer, overflow toggle and write-side reset into
# their synchronizers. Each is bounded to one core period, without hold.
set_max_delay -from [get_clocks lane_clk] -to [get_clocks core_clk] -ignore_clock_latency $core_period
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Core to lane: Gray read pointer and core reset into their synchronizers
set_max_delay -from [get_clocks core_clk] -to [get_clocks lane_clk] -ignore_clock_latency $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# scan_in reaches only the SI pins of the falling-edge capture flops that
# head the chains, which this mode never selects. Its input delay already
# counts from the mean core_clk arrival, so it keeps a bound of one lane
# period rather than one core period.
set_max_delay -from [get_ports {scan_in[*]}] -to [get_clocks lane_clk] -ignore_clock_latency $lane_period
