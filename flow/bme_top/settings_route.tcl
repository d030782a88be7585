# ============================================================================
# settings_route.tcl : top-level settings from scan stitch to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Scan stitch, after the first global placement
# ----------------------------------------------------------------------------
# Top chain k runs through chain (k mod 2) of partition k/2, then through a
# segment of the top's own scan flops. The partition chain lengths are read
# from the partition's stitch log.
set SCAN_CHAINS          8
set SCAN_PARTITIONS      {u_chain0 u_chain1 u_chain2 u_chain3}
set SCAN_PARTITION_LOG   [file normalize $::env(RESULTS_DIR)/../bme_chain/reports/scan.log]
set SCAN_COLUMN_WIDTH    6.0          ;# um, serpentine columns west to east
set SCAN_OUT_GATE        AND2x2_ASAP7_75t_R
set SCAN_OUT_BUFFER      BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set CTS_WIRE_LAYERS      {M4 M5}      ;# clock wire estimate, as the tree is routed
set CTS_ROOT_BUFFER      BUFx12f_ASAP7_75t_L
set CTS_BUFFERS          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_MAX_SKEW         30           ;# ps
set CTS_CLUSTER_SIZE     24
set CTS_CLUSTER_DIAMETER 20           ;# um

# SRAM clock gates are sized for the macro pin, set beside it and kept off
# the tree while it is built. Each is then hung on the branch of the
# register tree nearest to it that clocks its macro this much ahead of the
# registers' mean, to ease hold on the macro inputs.
set SRAM_CLOCK_GATES     {u_cov_ram*.u_clock_gate.* u_codebook_ram.u_clock_gate.* u_score_ram.u_clock_gate.*}
set SRAM_CLOCK_GATE_CELL ICGx4_ASAP7_75t_L
set SRAM_CLOCK_LEAD      40           ;# ps

# The divider taps the tree a set lead ahead of the core registers' mean. Its
# clock pin is a core_clk sink, so moving it up by the whole lag of axi_clk
# opened the flat skew to 184 ps. A faster flop takes back part of that lag.
# The clock select's core input taps the tree on its own, so that the AXI
# registers sit at the core mean in scan shift.
set DIVIDER_FLOP         {u_clkrst.axi_div$*}
set DIVIDER_CELL         DFFHQNx3_ASAP7_75t_L
set DIVIDER_CLOCK_LEAD   40           ;# ps, as SRAM_CLOCK_LEAD
set DIVIDER_MUX          {u_clkrst.u_axi_clk_mux.u_mux}
set DIVIDER_MUX_TEST_PIN A1
set SCAN_CLOCK_SINKS     {u_axi.*/CLK}

# Both tap a branch of the tree through a buffer by the branch's driver:
# {delay of the buffer and its wire in ps, reach in um, buffer}
set CLOCK_TAP            {45 80.0 BUFx6f_ASAP7_75t_L}

# Stage 0 of the bus is clocked ahead of the mean, inside the 35 ps that
# port registers may stand from it: one buffer of the tree, 15 to 25 ps at SS
set BUS_LEAD_REGISTERS   {u_bus_stage0.*}
set BUS_LEAD_LEVELS      1
set BUS_LEAD_MAX         42.0         ;# ps at the leaf; sign-off read 42 ps of port skew after leads of up to 58
set BUS_SPACING          {M6:M7 *2}   ;# bus nets against crosstalk between bits

# Spare flops this near a register join its leaf after the tree; others are
# sinks of the tree, and move to a leaf within reach where the tree put them
# further than the window from the registers' mean
set SPARE_HANG_REACH     15.0
set SPARE_CLOCK_WINDOW   25.0         ;# ps at SS
set SPARE_REHANG_REACH   80.0         ;# um

# The partitions' registers are the latest core_clk sinks, 250 ps inside
# their clock pins
set PARTITION_CLOCK_LEAF BUFx12f_ASAP7_75t_L

# Lane clocks: one buffer from the west pin straight to the partition pin
set LANE_CLOCK_BUFFER    BUFx6f_ASAP7_75t_L
set LANE_CLOCK_OFFSET    1.0          ;# um east of the pin

set CLOCK_REPORT_GROUPS {
  {all       core_clk {*/CLK}}
  {bus       core_clk {u_bus_stage*/CLK}}
  {report    core_clk {u_report.*/CLK}}
  {sram      core_clk {*.u_macro/clk}}
  {partition core_clk {u_chain*/core_clk}}
  {all       axi_clk  {*/CLK}}
}

# ----------------------------------------------------------------------------
# Repair behind the tree: both corners, scan shift beside the function
# ----------------------------------------------------------------------------
set LATE_CORNERS         {SS FF}
set SECOND_MODES [dict create shift [file normalize [file dirname [info script]]/../../constraints/bme_top.shift.sdc]]
set CTS_SETUP_MARGIN     10           ;# ps

# ----------------------------------------------------------------------------
# Global route and repair on its parasitics
# ----------------------------------------------------------------------------
set GRT_SETUP_MARGIN     10           ;# ps
set GRT_SLEW_MARGIN      10           ;# % of the limit, for what extraction adds

# ----------------------------------------------------------------------------
# ECO on the routed database: repair on extracted wires
# ----------------------------------------------------------------------------
set ECO_SETUP_MARGIN     5            ;# ps
set ECO_SLEW_MARGIN      10           ;# %, every round: sign-off read 394 ps on a net that the repair passed
set ECO_HOLD_MARGIN      5            ;# ps, the repair leaves up to 5 ps less once its cells are routed
set ECO_HOLD_FLOOR       2            ;# ps; under it after routing, another round
set ECO_ROUNDS           2
set ECO_CROSSTALK_ROUNDS 2            ;# under the crosstalk estimate, where a hook turns it on

# Port skew on the extracted wires, before the rounds: leaf buffers whose
# port registers lead the clock's mean by more than the target take the next
# smaller drive of the list (sign-off's window is 5% of the period, 40.7 ps;
# s31 read 43.8 ps on r41). The slew limit is at the slow corner, against
# sign-off's 60 ps at the typical one.
set PORT_SKEW_TARGET     37.0         ;# ps at SS
# The tree's BUFx8 leaves are in the list too: on r51 four BUFx8 leaves of
# bus stage 0 led by up to 43.2 ps, and none had a smaller drive in it (r52)
set PORT_SKEW_BUFFERS    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set PORT_SKEW_SLEW_MAX   60.0         ;# ps

# Spread of core_clk over every sink, the partitions' registers included:
# taps of the SRAM clock gates and the divider that lead the latest partition
# register by more than the target go down in drive as above. The
# partition's insertion is from its clock pin to its latest register at SS
# (r41, flat timing with sign-off's parasitics).
set CLOCK_SPREAD_TARGET       94.0    ;# ps at SS, against 100 ps
set PARTITION_CLOCK_INSERTION 252.6   ;# ps
set EARLY_SINK_TAPS           {*_u_clock_gate_u_icg_tap* divider_tap*}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set FILL_CELLS           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
