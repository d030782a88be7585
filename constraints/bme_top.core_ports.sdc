# ============================================================================
# bme_top.core_ports.sdc : core_clk port budgets by interface
# ============================================================================

# Shares of the period outside the block come from core_share

# Report stream and slot strobe
set rpt_inputs  [get_ports {rpt_ready slot_strobe}]
set rpt_outputs [get_ports {rpt_valid rpt_data[*]}]
set_input_delay  {*}$outside -max [expr {[dict get $core_share rpt] * $core_period}] $rpt_inputs
set_input_delay  {*}$outside -min 0 $rpt_inputs
set_output_delay {*}$outside -max [expr {[dict get $core_share rpt] * $core_period}] $rpt_outputs
set_output_delay {*}$outside -min 0 $rpt_outputs

# Pass-through bus
set bus_inputs  [get_ports {bus_in_data[*] bus_in_valid}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_valid}]
set_input_delay  {*}$outside -max [expr {[dict get $core_share bus] * $core_period}] $bus_inputs
set_input_delay  {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {[dict get $core_share bus] * $core_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Test ports
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [expr {[dict get $core_share scan] * $core_period}] $scan_inputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {[dict get $core_share scan] * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
