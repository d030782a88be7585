// ============================================================================
// chain_dc.sv : DC offset removal by first-order mean tracking
// ============================================================================

module chain_dc (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  shift,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic        out_marker,
  output logic [12:0] out_i,
  output logic [12:0] out_q
);

  logic signed [11:0] sample [2];
  logic signed [12:0] result [2];

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  // --------------------------------------------------------------------------
  // Mean trackers, I and Q
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_component
    (* keep *) logic [3:0] shift_mean;
    (* keep *) logic [3:0] shift_input;
    logic signed [28:0] mean;
    logic signed [28:0] input_step;
    logic signed [28:0] mean_step;
    logic [15:0]        low_mask;
    logic               round_up;
    logic signed [28:0] mean_next;

    // M + ((x << 16) - M) >>> s, split so that only M feeds the shifter:
    // (x << 16) >>> s is exact, and floor(-M / 2^s) = (~M >>> s) + (M mod 2^s == 0)
    assign input_step = (29'(sample[c]) <<< 16) >>> shift_input;
    assign mean_step  = (~mean) >>> shift_mean;
    assign low_mask   = ~(16'hffff << shift_input);
    assign round_up   = (mean[15:0] & low_mask) == 16'd0;
    assign mean_next  = mean + mean_step + input_step + 29'(round_up);

    assign result[c] = 13'(sample[c]) - mean[28:16];

    always_ff @(posedge clk) begin
      shift_mean  <= shift;
      shift_input <= shift;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        mean <= '0;
      end else if (in_valid) begin
        mean <= mean_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_marker <= in_marker;
    out_i      <= result[0];
    out_q      <= result[1];
  end

endmodule
