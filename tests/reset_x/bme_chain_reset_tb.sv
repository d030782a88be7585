// ============================================================================
// bme_chain_reset_tb.sv : control outputs of the partition known after reset
// ============================================================================

`timescale 1ps/1fs

module bme_chain_reset_tb;

  localparam realtime CORE_PERIOD  = 813.8;
  localparam realtime LANE_PERIOD  = 2034.5;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES   = 400;
  localparam int      MAX_REPORTS  = 10;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #211.0;
    forever #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [23:0] lane_data  = '0;

  // known lane samples on both edges
  always @(lane_clk) begin
    lane_data <= lane_data + 24'h010_011;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [1:0]  scan_out;
  logic [5:0]  eb_level;
  logic        eb_marker;
  logic        eb_read_marker;
  logic        eb_overflow;
  logic        eb_underflow;
  logic        eb_reset;
  logic        dec_valid;
  logic        dec_first;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        tap_ready;
  logic [31:0] tap_data;

  // the buffer drains as the top drains a disabled lane
  bme_chain dut (
    .lane_clk       (lane_clk),
    .lane_data      (lane_data),
    .lane_frame     (1'b0),
    .lane_rst_n     (lane_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .cfg_dc_shift   (4'd8),
    .cfg_iq_gain    (12'h000),
    .cfg_iq_phase   (12'h000),
    .cfg_seed       (31'h0000_0001),
    .cfg_window     (12'd256),
    .cfg_tap_shift  (4'd0),
    .eb_align       (1'b1),
    .eb_read        (1'b1),
    .eb_level       (eb_level),
    .eb_marker      (eb_marker),
    .eb_read_marker (eb_read_marker),
    .eb_overflow    (eb_overflow),
    .eb_underflow   (eb_underflow),
    .eb_reset       (eb_reset),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .tap_ready      (tap_ready),
    .tap_read       (1'b0),
    .tap_lag        (6'd0),
    .tap_data       (tap_data),
    .tap_release    (1'b0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  errors   = 0;
  int  checked  = 0;
  bit  checking = 1'b0;

  task automatic check_known(string name, bit unknown);
    if (unknown) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("%t: %s is unknown after reset", $realtime, name);
      end
    end
  endtask

  // sampled mid-cycle, away from the clock edge
  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check_known("eb_level",       $isunknown(eb_level));
      check_known("eb_marker",      $isunknown(eb_marker));
      check_known("eb_read_marker", $isunknown(eb_read_marker));
      check_known("eb_overflow",    $isunknown(eb_overflow));
      check_known("eb_underflow",   $isunknown(eb_underflow));
      check_known("eb_reset",       $isunknown(eb_reset));
      check_known("dec_valid",      $isunknown(dec_valid));
      check_known("dec_first",      $isunknown(dec_first));
      check_known("tap_ready",      $isunknown(tap_ready));
      check_known("scan_out",       $isunknown(scan_out));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // The partition takes its core reset already synchronized, so it is
    // released between core edges; the lane reset is asynchronous
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (errors > 0 || checked == 0) begin
      $error("reset check failed: %0d unknown values in %0d cycles", errors, checked);
    end else begin
      $display("reset check passed: control outputs known for %0d cycles", checked);
    end
    $finish;
  end

endmodule
