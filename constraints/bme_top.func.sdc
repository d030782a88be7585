# ============================================================================
# bme_top.func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period 813.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# axi_clk and its forwarded copy axi_clk_out
# ----------------------------------------------------------------------------
# The divide-by-two clock is defined on the clock select behind the divider
# register, since a clock on the register's own output stops the tree
# builder. The forwarded copy is a clock on its port, from which the AXI
# master's timing counts.
set axi_period [expr {2 * $core_period}]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clkrst.u_axi_clk_mux.u_mux/Y]
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 2 \
  [get_ports axi_clk_out]
set_clock_uncertainty -setup 40 [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -hold  10 [get_clocks {axi_clk axi_clk_out}]

# ----------------------------------------------------------------------------
# lane_clk0 to lane_clk3, both edges
# ----------------------------------------------------------------------------
# The lane clock's duty cycle of 47 to 53% moves the falling edge by 3% of the
# period, so paths between the two edges carry that as extra uncertainty.
set lane_period 2034.5
set duty_error  [expr {0.03 * $lane_period}]
for {set lane 0} {$lane < 4} {incr lane} {
  set clock lane_clk$lane
  create_clock -name $clock -period $lane_period [get_ports $clock]
  set_clock_uncertainty -setup 40 [get_clocks $clock]
  set_clock_uncertainty -hold  10 [get_clocks $clock]
  set_clock_uncertainty -setup [expr {40 + $duty_error}] -rise_from $clock -fall_to $clock
  set_clock_uncertainty -setup [expr {40 + $duty_error}] -fall_from $clock -rise_to $clock
  set_clock_uncertainty -hold  [expr {10 + $duty_error}] -rise_from $clock -fall_to $clock
  set_clock_uncertainty -hold  [expr {10 + $duty_error}] -fall_from $clock -rise_to $clock
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock selects pass the functional clocks, every scan
# flop takes D, and axi_clk_out runs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment, core-domain ports, resets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] bme_top.common.sdc]

set core_share {rpt 0.45 bus 0.40 scan 0.40}
source [file join [file dirname [info script]] bme_top.core_ports.sdc]

# ----------------------------------------------------------------------------
# AXI4-Lite slave, half of the axi_clk_out period on each side, counted from
# axi_clk_out at its pin
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set forwarded [at_mean_arrival axi_clk_out]
set_input_delay  {*}$forwarded -max [expr {0.5 * $axi_period}] $axi_inputs
set_input_delay  {*}$forwarded -min 0 $axi_inputs
set_output_delay {*}$forwarded -max [expr {0.5 * $axi_period}] $axi_outputs
set_output_delay {*}$forwarded -min 0 $axi_outputs

# The AXI reset, a core_clk signal, also holds the valid and ready outputs low
# at the pins, since the core reset may have stopped axi_clk. It turns on only
# while axi_rst_n is low, and off only after those outputs' own flops have
# cleared, so the master never samples a port that it moves.
set_false_path -from [get_clocks core_clk] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# ----------------------------------------------------------------------------
# Lanes, centre-aligned DDR: valid 330 ps either side of each edge at the pin
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 4} {incr lane} {
  set clock lane_clk$lane
  set lane_inputs [get_ports "lane_data${lane}\[*\] lane_frame$lane"]
  set_input_delay -clock $clock -max 687 $lane_inputs
  set_input_delay -clock $clock -min 330 $lane_inputs
  set_input_delay -clock $clock -clock_fall -max 687 -add_delay $lane_inputs
  set_input_delay -clock $clock -clock_fall -min 330 -add_delay $lane_inputs

  # lane_rst_nk is asserted asynchronously and released through a synchronizer
  # in the partition, so it gets a bound instead of a clocked budget. The zero
  # input delay only gives the bounded path its start.
  set_input_delay 0 -clock $clock [get_ports lane_rst_n$lane]
  set_max_delay -from [get_ports lane_rst_n$lane] -ignore_clock_latency $lane_period
  set_false_path -hold -from [get_ports lane_rst_n$lane]
}

# ----------------------------------------------------------------------------
# Partition scan inputs
# ----------------------------------------------------------------------------
# Each partition chain starts on its falling-edge lane capture flops, so its
# timing view checks scan_in against lane_clk and, for shift, core_clk. The
# path starts on core_clk and is used only in shift, so here it gets a bound
# without hold. The scan_in ports' input delay already counts from the mean
# core_clk arrival, so the bound is one lane period, as in the partition.
set chain_scan_inputs [get_pins {u_chain*/scan_in[*]}]
set_max_delay -from [get_clocks core_clk] -to $chain_scan_inputs -ignore_clock_latency $lane_period
set_false_path -hold -from [get_clocks core_clk] -to $chain_scan_inputs
