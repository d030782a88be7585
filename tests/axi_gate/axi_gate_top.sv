// ============================================================================
// axi_gate_top.sv : AXI reset gate of the top, for formal proof
// ============================================================================

module axi_gate_top (
  input  logic        formal_step,
  input  logic        core_rst_pin,
  input  logic        axi_rst_pin,
  input  logic        core_rst_late,
  input  logic        axi_rst_late,
  input  logic        core_up,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic        ack,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata
);

  // clocks and resets
  logic        core_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        scan_mode;
  logic        axi_clk;
  logic        axi_clk_out;
  logic [3:0]  chain_rst_n;
  logic [5:0]  core_reset;
  logic        axi_reset;
  logic        core_reset_entry;
  logic        axi_phase;

  // AXI slave
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        req;
  logic        req_write;
  logic [15:2] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The proof script makes this flop a global clock flop, so core_clk
  // toggles on every solver step and is the only clock that comes in.
  always_ff @(posedge formal_step) begin
    core_clk <= ~core_clk;
  end

  // A synchronizer's first stage that samples a pin as it moves may settle
  // to the old value and lose one edge. The late inputs choose that at any
  // edge, for each reset.
  logic core_rst_last;
  logic axi_rst_last;

  always_ff @(posedge core_clk) begin
    core_rst_last <= core_rst_pin;
    axi_rst_last  <= axi_rst_pin;
  end

  assign core_rst_n = core_rst_late ? core_rst_last : core_rst_pin;
  assign axi_rst_n  = axi_rst_late ? axi_rst_last : axi_rst_pin;

  // functional mode (Specification, section 6.1: scan_mode = 0)
  assign scan_mode = 1'b0;

  // Minimum length of axi_rst_n (Specification, section 6.5: 8 core_clk
  // periods). A pulse of that length is sampled low by 8 core_clk edges.
  logic [3:0] axi_low_edges;

  always_ff @(posedge core_clk) begin
    if (axi_rst_pin) begin
      axi_low_edges <= 4'd0;
    end else if (axi_low_edges < 4'd8) begin
      axi_low_edges <= axi_low_edges + 4'd1;
    end
  end

  always_comb begin
    assume (!(axi_rst_pin && axi_low_edges != 4'd0 && axi_low_edges < 4'd8));
  end

  // ==========================================================================
  // Design, connected as in bme_top
  // ==========================================================================

  top_clkrst u_clkrst (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (scan_mode),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .chain_rst_n      (chain_rst_n),
    .core_reset       (core_reset),
    .core_reset_entry (core_reset_entry),
    .axi_reset        (axi_reset),
    .axi_phase        (axi_phase)
  );

  top_axi u_axi (
    .clk              (axi_clk),
    .axi_reset        (axi_reset),
    .core_up          (core_up),
    .core_reset_entry (core_reset_entry),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .req              (req),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_resp         (ack_resp),
    .ack_rdata        (ack_rdata)
  );

  // ==========================================================================
  // Gate rules
  // ==========================================================================

  // Rules apply from the first AXI reset that the synchronizer passes on.
  // Until then axi_reset follows the flops' power-up values, which a
  // four-state simulation shows as unknown.
  logic started = 1'b0;
  logic last_reset;
  logic gated_busy;
  logic closed_released = 1'b0;
  logic opened_busy = 1'b0;

  // gated flops, as the bench's checker takes them
  assign gated_busy = (u_axi.arready_q & u_axi.allowed) | (u_axi.write_ready_q & u_axi.allowed) | u_axi.bvalid_q
                      | u_axi.rvalid_q;

  always_ff @(posedge core_clk) begin
    started         <= started | ~u_clkrst.axi_rst_sync_n;
    last_reset      <= axi_reset;
    closed_released <= started & axi_reset & ~last_reset & axi_rst_pin;
    opened_busy     <= started & ~axi_reset & last_reset & gated_busy;
  end

  always_comb begin
    gate_closes_in_reset : assert (!closed_released);
    gate_opens_clear     : assert (!opened_busy);
  end

  // Both rules must have something to check. The gate must close and open
  // after the first reset, also where the AXI reset lands while a core reset
  // has stopped axi_clk with a response held.
  logic gate_closed = 1'b0;
  logic gate_opened = 1'b0;
  logic stopped_in_reset = 1'b0;
  logic opened_after_stop = 1'b0;

  always_ff @(posedge core_clk) begin
    gate_closed       <= started & axi_reset & ~last_reset;
    gate_opened       <= started & ~axi_reset & last_reset;
    stopped_in_reset  <= axi_reset & (stopped_in_reset | u_clkrst.divider_reset & u_axi.bvalid_q);
    opened_after_stop <= started & ~axi_reset & last_reset & stopped_in_reset;
  end

  always_comb begin
    closes_after_start     : cover (gate_closed);
    opens_after_start      : cover (gate_opened);
    opens_after_clock_stop : cover (opened_after_stop);
  end

endmodule
