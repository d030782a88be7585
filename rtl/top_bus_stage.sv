// ============================================================================
// top_bus_stage.sv : one register stage of the pass-through bus
// ============================================================================

module top_bus_stage (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  // The bus belongs to its owner, so no reset reaches these flops.
  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_valid <= in_valid;
  end

endmodule
