// ============================================================================
// chain_iq.sv : IQ gain and phase imbalance correction
// ============================================================================

module chain_iq (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] gain,
  input  logic [11:0] phase,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic        out_valid,
  output logic        out_marker,
  output logic [12:0] out_i,
  output logic [12:0] out_q
);

  // --------------------------------------------------------------------------
  // Stage 1: partial products on split multiplicands
  // --------------------------------------------------------------------------

  logic signed [11:0] gain_s;
  logic signed [11:0] phase_s;
  logic signed [16:0] gain_q_high;
  logic signed [16:0] gain_q_middle;
  logic signed [16:0] gain_q_low;
  logic signed [16:0] phase_i_high;
  logic signed [16:0] phase_i_middle;
  logic signed [16:0] phase_i_low;
  logic [2:0]         valid_delay;
  logic [1:0]         marker_delay;
  logic [12:0]        i_delay [2];
  logic [12:0]        q_delay [2];

  assign gain_s  = gain;
  assign phase_s = phase;

  always_ff @(posedge clk) begin
    gain_q_high    <= 17'(gain_s) * 17'($signed(in_q[12:8]));
    gain_q_middle  <= 17'(gain_s) * 17'($signed({1'b0, in_q[7:4]}));
    gain_q_low     <= 17'(gain_s) * 17'($signed({1'b0, in_q[3:0]}));
    phase_i_high   <= 17'(phase_s) * 17'($signed(in_i[12:8]));
    phase_i_middle <= 17'(phase_s) * 17'($signed({1'b0, in_i[7:4]}));
    phase_i_low    <= 17'(phase_s) * 17'($signed({1'b0, in_i[3:0]}));
  end

  // --------------------------------------------------------------------------
  // Stage 2: g*Q + p*I
  // --------------------------------------------------------------------------

  logic signed [25:0] correction_sum;

  always_ff @(posedge clk) begin
    correction_sum <= ((26'(gain_q_high) + 26'(phase_i_high)) <<< 8) + ((26'(gain_q_middle) + 26'(phase_i_middle)) <<< 4) + 26'(gain_q_low) + 26'(phase_i_low);
  end

  // --------------------------------------------------------------------------
  // Stage 3: scale, add and clip to 13 bits
  // --------------------------------------------------------------------------

  logic signed [15:0] corrected;

  assign corrected = 16'($signed(q_delay[1])) + 16'(correction_sum >>> 11);

  always_ff @(posedge clk) begin
    if (corrected > 16'sd4095) begin
      out_q <= 13'h0fff;
    end else if (corrected < -16'sd4096) begin
      out_q <= 13'h1000;
    end else begin
      out_q <= corrected[12:0];
    end
    out_i      <= i_delay[1];
    out_marker <= marker_delay[1];
  end

  // --------------------------------------------------------------------------
  // Sample alignment
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    i_delay[0]      <= in_i;
    i_delay[1]      <= i_delay[0];
    q_delay[0]      <= in_q;
    q_delay[1]      <= q_delay[0];
    marker_delay[0] <= in_marker;
    marker_delay[1] <= marker_delay[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
    end
  end

  assign out_valid = valid_delay[2];

endmodule
