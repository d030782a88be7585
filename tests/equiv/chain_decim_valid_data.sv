// ============================================================================
// chain_decim_valid_data.sv : decimator with data compared under its valid
// ============================================================================

module chain_decim_valid_data (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // A core reset lasts at least 16 core cycles at the pin and the reset
  // pipeline keeps its length, so every request is stretched to 16 cycles.
  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_left;
  logic       unit_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_left <= 5'(RESET_CYCLES - 1);
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 5'd1;
    end
  end

  assign unit_reset = reset | (reset_left != 0);

  logic [15:0] port_i;
  logic [15:0] port_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  chain_decim u_decim (
    .clk       (clk),
    .reset     (unit_reset),
    .in_valid  (in_valid),
    .in_marker (in_marker),
    .in_i      (in_i),
    .in_q      (in_q),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_i     (port_i),
    .dec_q     (port_q),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_i     (sample_i),
    .out_q     (sample_q)
  );

  // data buses only where their valid is high
  assign dec_i = dec_valid ? port_i : 16'd0;
  assign dec_q = dec_valid ? port_q : 16'd0;
  assign out_i = out_valid ? sample_i : 16'd0;
  assign out_q = out_valid ? sample_q : 16'd0;

endmodule
