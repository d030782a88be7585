// ============================================================================
// bme_top_reset_tb.sv : control outputs of the top known after reset
// ============================================================================

`timescale 1ps/1fs

module bme_top_reset_tb;

  localparam realtime CORE_PERIOD  = 813.8;
  localparam realtime LANE_PERIOD  = 2034.5;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES   = 400;
  localparam int      MAX_REPORTS  = 10;

  // Synchronous resets need their clock: the reset synchronizers and the
  // pipeline take 5 core cycles, and the AXI logic sees its reset only once
  // the divider runs after the core reset (two axi_clk edges)
  localparam int      SETTLE_CYCLES = 12;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // lanes at the same rate, each with its own phase
  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      #(k * 211.0);
      forever #(LANE_PERIOD / 2) lane_clk[k] = ~lane_clk[k];
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic             core_rst_n = 1'b0;
  logic             axi_rst_n  = 1'b0;
  logic [3:0]       lane_rst_n = '0;
  logic [3:0][23:0] lane_data  = '0;
  logic [511:0]     bus_in_data  = '0;
  logic             bus_in_valid = 1'b0;

  // known lane samples on both edges
  for (genvar k = 0; k < 4; k++) begin : g_lane_data
    always @(lane_clk[k]) begin
      lane_data[k] <= lane_data[k] + 24'h010_011;
    end
  end

  // the bus has no reset, so it is driven from the first cycle
  always @(posedge core_clk) begin
    bus_in_data  <= {16{bus_in_data[31:0] + 32'h0101_0001}};
    bus_in_valid <= ~bus_in_valid;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          axi_clk_out;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          rpt_valid;
  logic [63:0]   rpt_data;
  logic [511:0]  bus_out_data;
  logic          bus_out_valid;
  logic [7:0]    scan_out;

  bme_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (16'h0000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'h0000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .slot_strobe   (1'b0),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_data0    (lane_data[0]),
    .lane_data1    (lane_data[1]),
    .lane_data2    (lane_data[2]),
    .lane_data3    (lane_data[3]),
    .lane_frame0   (1'b0),
    .lane_frame1   (1'b0),
    .lane_frame2   (1'b0),
    .lane_frame3   (1'b0),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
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
      check_known("axi_clk_out",   $isunknown(axi_clk_out));
      check_known("s_axi_awready", $isunknown(s_axi_awready));
      check_known("s_axi_wready",  $isunknown(s_axi_wready));
      check_known("s_axi_bvalid",  $isunknown(s_axi_bvalid));
      check_known("s_axi_bresp",   $isunknown(s_axi_bresp));
      check_known("s_axi_arready", $isunknown(s_axi_arready));
      check_known("s_axi_rvalid",  $isunknown(s_axi_rvalid));
      check_known("s_axi_rresp",   $isunknown(s_axi_rresp));
      check_known("rpt_valid",     $isunknown(rpt_valid));
      check_known("bus_out_valid", $isunknown(bus_out_valid));
      check_known("bus_out_data",  $isunknown(bus_out_data));
      check_known("scan_out",      $isunknown(scan_out));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // release away from every clock edge that samples it
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    lane_rst_n = '1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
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
