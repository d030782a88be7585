// ============================================================================
// bme_sync_phased.sv : two-flop synchronizer with a timed second stage
// ============================================================================

module bme_sync_phased (
  input  logic clk,
  input  logic d,
  input  logic load,
  output logic q
);

  logic meta;

  // The second stage loads only when load is high, so q moves on chosen
  // edges of clk. The first stage still has a whole period to settle.
  always_ff @(posedge clk) begin
    meta <= d;
    if (load) begin
      q <= meta;
    end
  end

endmodule
