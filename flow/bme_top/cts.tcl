# ============================================================================
# cts.tcl : top clock trees, timing repair at both corners
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/report.tcl
source $here/../common/clock_report.tcl
source $here/../common/modes.tcl
source $here/corners.tcl
source $here/clock_tree.tcl

define_corner_scenes $LATE_CORNERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layers $CTS_WIRE_LAYERS
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clocks: a port buffer by each west pin, straight to the partition pin
# ----------------------------------------------------------------------------
for {set lane 0} {$lane < 4} {incr lane} {
  set pin_box [[lindex [[$block findBTerm lane_clk$lane] getBPins] 0] getBBox]
  set x [expr {[ord::dbu_to_microns [$pin_box xMax]] + $LANE_CLOCK_OFFSET}]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  set buffer [insert_buffer -buffer_cell $LANE_CLOCK_BUFFER -net lane_clk$lane -location [list $x $y] \
    -buffer_name lane_clock_buffer$lane -net_name lane_clk${lane}_pin]
  set_dont_touch $buffer
}

# ----------------------------------------------------------------------------
# SRAM clock gates beside their macros, and spare flops, off the net while
# the tree is built
# ----------------------------------------------------------------------------
set sram_gates [instances_matching $SRAM_CLOCK_GATES {^ICG}]
prepare_sram_gates $sram_gates $SRAM_CLOCK_GATE_CELL
detailed_placement
puts "cts: [llength $sram_gates] SRAM clock gates off the tree"

# Spare flops far from every register stay on the net, so that the tree
# reaches them; hung on a distant leaf, they broke the clock slew limit at TT.
set spares [spare_flops_near core_clk $SPARE_HANG_REACH]
foreach flop $spares {
  [$flop findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Divider up the tree, SRAM clock gates back on it
set divider [instances_matching [list $DIVIDER_FLOP] {^DFF}]
set mux [instances_matching [list $DIVIDER_MUX] {^AO22}]
move_divider $divider $mux core_clk axi_clk $DIVIDER_CLOCK_LEAD $DIVIDER_CELL $CLOCK_TAP
hang_sram_gates $sram_gates core_clk [mean_clock_arrival core_clk [lindex $::corners 0]] $SRAM_CLOCK_LEAD $CLOCK_TAP
estimate_parasitics -placement

# Port budgets follow the tree from here on. Shift mode is timed beside the
# functional one, so that the chains get hold repair at the shift clock's tree.
add_timing_modes $SECOND_MODES
estimate_parasitics -placement
tap_scan_clock $mux $DIVIDER_MUX_TEST_PIN core_clk [get_pins $SCAN_CLOCK_SINKS] shift_[lindex $::corners 0] $CLOCK_TAP
lead_leaves [instances_matching $BUS_LEAD_REGISTERS {^(SDF|DFF)}] core_clk $BUS_LEAD_LEVELS [lindex $::corners 0]
hang_spare_flops $spares core_clk $BUS_LEAD_REGISTERS
rehang_far_spare_flops core_clk $SPARE_CLOCK_WINDOW $SPARE_REHANG_REACH $BUS_LEAD_REGISTERS
drive_partition_clocks [instances_matching {u_chain*} {^bme_chain$}] core_clk $PARTITION_CLOCK_LEAF
estimate_parasitics -placement
report_clock_trees cts_tree

# ----------------------------------------------------------------------------
# Repair at the slow and the fast corner, both modes
# ----------------------------------------------------------------------------
# Hold waits for the global route: on placement estimates the tree reads 30 ps
# late, and hold cells placed here stood mostly before endpoints that met
# hold without them
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
detailed_placement
check_placement -verbose

save_stage cts
report_clock_trees cts
report_stage cts
