// ============================================================================
// chain_decim.sv : two half-band decimate-by-two filter stages
// ============================================================================

module chain_decim (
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

  // --------------------------------------------------------------------------
  // Stage 1 phase, restarted by each marker sample (n = 0)
  // --------------------------------------------------------------------------

  logic odd_sample;
  logic first_wait_1;
  logic compute_1;
  logic sum_valid_1;
  logic sum_first_1;
  logic out_valid_1;
  logic out_first_1;

  assign compute_1 = in_valid & ~in_marker & odd_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_sample   <= 1'b0;
      first_wait_1 <= 1'b0;
      sum_valid_1  <= 1'b0;
      out_valid_1  <= 1'b0;
    end else begin
      if (in_valid) begin
        odd_sample   <= in_marker | ~odd_sample;
        first_wait_1 <= in_marker | (first_wait_1 & ~compute_1);
      end
      sum_valid_1 <= compute_1;
      out_valid_1 <= sum_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    sum_first_1 <= first_wait_1;
    out_first_1 <= sum_first_1;
  end

  // --------------------------------------------------------------------------
  // Stage 2 phase, restarted by the first stage-1 output of a window (m = 0)
  // --------------------------------------------------------------------------

  logic odd_output;
  logic first_wait_2;
  logic compute_2;
  logic [2:0] valid_2;
  logic [2:0] first_2;

  assign compute_2 = out_valid_1 & ~out_first_1 & odd_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_output   <= 1'b0;
      first_wait_2 <= 1'b0;
      valid_2      <= '0;
    end else begin
      if (out_valid_1) begin
        odd_output   <= out_first_1 | ~odd_output;
        first_wait_2 <= out_first_1 | (first_wait_2 & ~compute_2);
      end
      valid_2 <= {valid_2[1:0], compute_2};
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= {first_2[1:0], first_wait_2};
  end

  // --------------------------------------------------------------------------
  // Filters, I and Q
  // --------------------------------------------------------------------------

  logic signed [12:0] sample [2];
  logic signed [15:0] result [2];

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [12:0] history_1 [6];
    logic signed [13:0] outer_1;
    logic signed [13:0] inner_1;
    logic signed [12:0] centre_1;
    logic signed [18:0] sum_1;
    logic signed [14:0] out_1;

    logic signed [14:0] history_2 [10];
    logic signed [15:0] pair_a;
    logic signed [15:0] pair_b;
    logic signed [15:0] pair_c;
    logic signed [14:0] centre_2;
    logic signed [21:0] term_ab;
    logic signed [24:0] term_c_high;
    logic signed [21:0] term_c_low;
    logic signed [24:0] sum_2;
    logic signed [16:0] scaled_2;

    // stage 1 history, x[t-1] .. x[t-6]
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int k = 0; k < 6; k++) begin
          history_1[k] <= '0;
        end
      end else if (in_valid) begin
        history_1[0] <= sample[c];
        for (int k = 1; k < 6; k++) begin
          history_1[k] <= history_1[k - 1];
        end
      end
    end

    // h1 = [-1, 0, 9, 16, 9, 0, -1]
    always_ff @(posedge clk) begin
      if (compute_1) begin
        outer_1  <= 14'(sample[c]) + 14'(history_1[5]);
        inner_1  <= 14'(history_1[1]) + 14'(history_1[3]);
        centre_1 <= history_1[2];
      end
    end

    assign sum_1 = (19'(inner_1) <<< 3) + 19'(inner_1) + (19'(centre_1) <<< 4) - 19'(outer_1);

    always_ff @(posedge clk) begin
      if (sum_valid_1) begin
        out_1 <= 15'(sum_1 >>> 4);
      end
    end

    // stage 2 history, y[u-1] .. y[u-10]
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int k = 0; k < 10; k++) begin
          history_2[k] <= '0;
        end
      end else if (out_valid_1) begin
        history_2[0] <= out_1;
        for (int k = 1; k < 10; k++) begin
          history_2[k] <= history_2[k - 1];
        end
      end
    end

    // h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]
    always_ff @(posedge clk) begin
      if (compute_2) begin
        pair_a   <= 16'(out_1) + 16'(history_2[9]);
        pair_b   <= 16'(history_2[1]) + 16'(history_2[7]);
        pair_c   <= 16'(history_2[3]) + 16'(history_2[5]);
        centre_2 <= history_2[4];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_2[0]) begin
        term_ab <= (22'(pair_a) <<< 1) + 22'(pair_a) - (22'(pair_b) <<< 4) - (22'(pair_b) <<< 3) - 22'(pair_b);
        term_c_high <= (25'(pair_c) <<< 7) + (25'(centre_2) <<< 8);
        term_c_low  <= (22'(pair_c) <<< 4) + (22'(pair_c) <<< 2) + (22'(pair_c) <<< 1);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_2[1]) begin
        sum_2 <= 25'(term_ab) + term_c_high + 25'(term_c_low);
      end
    end

    assign scaled_2 = 17'(sum_2 >>> 8);

    always_comb begin
      if (scaled_2 > 17'sd32767) begin
        result[c] = 16'sh7fff;
      end else if (scaled_2 < -17'sd32768) begin
        result[c] = -16'sh8000;
      end else begin
        result[c] = scaled_2[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers: one set for the partition pins, one for the correlator
  // --------------------------------------------------------------------------

  (* keep *) logic        port_valid;
  (* keep *) logic        port_first;
  (* keep *) logic [15:0] port_i;
  (* keep *) logic [15:0] port_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
    end else begin
      port_valid <= valid_2[2];
      port_first <= valid_2[2] & first_2[2];
      out_valid  <= valid_2[2];
      out_first  <= valid_2[2] & first_2[2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2[2]) begin
      port_i <= result[0];
      port_q <= result[1];
      out_i  <= result[0];
      out_q  <= result[1];
    end
  end

  assign dec_valid = port_valid;
  assign dec_first = port_first;
  assign dec_i     = port_i;
  assign dec_q     = port_q;

endmodule
