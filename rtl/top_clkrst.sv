// ============================================================================
// top_clkrst.sv : AXI clock divider, scan clock mux and resets
// ============================================================================

module top_clkrst (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       scan_mode,
  output logic       axi_clk,
  output logic       axi_clk_out,
  output logic [3:0] chain_rst_n,
  output logic [5:0] core_reset,
  output logic       core_reset_entry,
  output logic       axi_reset,
  output logic       axi_phase
);

  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic axi_reset_hold;
  logic reset_stage;
  logic reset_root;
  logic divider_reset;
  logic [2:0] divider_delay;
  logic axi_div;
  logic axi_rise;
  logic [1:0] axi_edge_count;

  // reset synchronizers
  bme_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  // The divider stops three cycles after the core logic enters reset, so
  // that the AXI logic still sees core_up fall on an axi_clk edge and keeps
  // its ready outputs low when the clock restarts.

  // Core reset pipeline. The partitions capture chain_rst_n in a port flop
  // of their own, so the top's copies take one more stage to match.
  always_ff @(posedge core_clk) begin
    reset_stage   <= ~core_rst_sync_n;
    chain_rst_n   <= {4{~reset_stage}};
    reset_root    <= reset_stage;
    core_reset    <= {6{reset_root}};
    divider_delay <= {divider_delay[1:0], reset_root};
    divider_reset <= divider_delay[2];
  end

  // divide by two, stopped low in reset
  always_ff @(posedge core_clk) begin
    if (divider_reset) begin
      axi_div   <= 1'b0;
      axi_phase <= 1'b0;
    end else begin
      axi_div   <= ~axi_div;
      axi_phase <= ~axi_phase;
    end
  end

  bme_clock_mux u_axi_clk_mux (
    .clk_func    (axi_div),
    .clk_test    (core_clk),
    .select_test (scan_mode),
    .clk_out     (axi_clk)
  );

  assign axi_clk_out = axi_div & ~scan_mode;

  // AXI reset synchronizer. Its second stage loads only on core edges that
  // do not raise axi_clk, so it reaches the AXI flops on the first rising
  // edge after it moves. A later stage would let a short reset land on the
  // handshake of an access presented after its release and drop it.
  assign axi_rise = ~divider_reset & ~axi_div;

  bme_sync_phased u_axi_rst_sync (
    .clk  (core_clk),
    .d    (axi_rst_n),
    .load (~axi_rise),
    .q    (axi_rst_sync_n)
  );

  // AXI reset, held until two axi_clk rising edges have seen the pin
  // released. Both terms change only on core edges that do not raise
  // axi_clk, so the AXI flops never sample it while it moves, in simulation
  // as in silicon.
  always_ff @(posedge core_clk) begin
    if (!axi_rst_sync_n) begin
      axi_edge_count <= 2'd0;
      if (!axi_rise) begin
        axi_reset_hold <= 1'b1;
      end
    end else if (axi_reset_hold) begin
      if (axi_rise && axi_edge_count != 2'd2) begin
        axi_edge_count <= axi_edge_count + 2'd1;
      end
      if (!axi_rise && axi_edge_count == 2'd2) begin
        axi_reset_hold <= 1'b0;
      end
    end
  end

  assign axi_reset = ~axi_rst_sync_n | axi_reset_hold;

  assign core_reset_entry = reset_stage;

endmodule
