// ============================================================================
// bme_axi_gate_check.sv : AXI reset gate at the pins, bound into the top
// ============================================================================

// The AXI reset gates the valid and ready outputs at the pins, and the
// constraints leave that gate untimed. That holds only if the gate closes
// while axi_rst_n is low and opens once the gated flops are clear, so both
// are checked at every core_clk edge out of power-up.
module bme_axi_gate_check (
  input logic clk,
  input logic axi_rst_n,
  input logic axi_reset,
  input logic arready,
  input logic write_ready,
  input logic bvalid,
  input logic rvalid
);

  logic started = 1'b0;
  logic last_reset;
  int   closes = 0;
  int   opens = 0;
  int   faults = 0;

  always @(posedge clk) begin
    if (started && axi_reset && !last_reset) begin
      closes++;
      if (axi_rst_n) begin
        faults++;
        $error("AXI gate closed with axi_rst_n high");
      end
    end
    if (started && !axi_reset && last_reset) begin
      opens++;
      if (arready || write_ready || bvalid || rvalid) begin
        faults++;
        $error("AXI gate opened on arready %b, write ready %b, bvalid %b, rvalid %b", arready, write_ready, bvalid,
               rvalid);
      end
    end
    started    <= started | axi_reset;
    last_reset <= axi_reset;
  end

  // A run in which the gate never opened has not tried the rule, so it fails.
  final begin
    $display("axi gate check: %0d closes, %0d opens, %0d faults", closes, opens, faults);
    if (faults == 0 && opens > 0) begin
      $display("AXI GATE CHECK PASS");
    end else begin
      $display("AXI GATE CHECK FAIL");
    end
  end

endmodule

bind bme_top bme_axi_gate_check u_axi_gate_check (
  .clk         (core_clk),
  .axi_rst_n   (axi_rst_n),
  .axi_reset   (axi_reset),
  .arready     (u_axi.arready_q & u_axi.allowed),
  .write_ready (u_axi.write_ready_q & u_axi.allowed),
  .bvalid      (u_axi.bvalid_q),
  .rvalid      (u_axi.rvalid_q)
);
