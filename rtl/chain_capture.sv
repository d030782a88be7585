// ============================================================================
// chain_capture.sv : double-data-rate lane capture and word retiming
// ============================================================================

module chain_capture (
  input  logic        lane_clk,
  input  logic [23:0] lane_data,
  input  logic        lane_frame,
  output logic [49:0] word
);

  logic [24:0] rise_sample;
  logic [24:0] fall_sample;

  // edge capture
  always_ff @(posedge lane_clk) begin
    rise_sample <= {lane_frame, lane_data};
  end

  always_ff @(negedge lane_clk) begin
    fall_sample <= {lane_frame, lane_data};
  end

  // falling sample is the later one of the pair
  always_ff @(posedge lane_clk) begin
    word <= {fall_sample, rise_sample};
  end

endmodule
