// ============================================================================
// chain_ctrl.sv : window counting and configuration latching
// ============================================================================

module chain_ctrl
  import bme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] cfg_window,
  input  logic [3:0]  cfg_tap_shift,
  input  logic        dec_valid,
  input  logic        dec_first,
  output logic        symbol_valid,
  output logic        accumulate,
  output logic        last,
  output logic [3:0]  tap_shift
);

  logic        active;
  logic [11:0] count;
  logic [11:0] window;
  logic [11:0] final_count;

  // first sample of a window is t = 0 with the new window length
  always_comb begin
    if (dec_first) begin
      symbol_valid = 1'b1;
      accumulate   = 1'b1;
      last         = 1'b0;
    end else begin
      symbol_valid = active & (count < window);
      accumulate   = active;
      last         = active & (count == final_count);
    end
  end

  // sample counter t, running until the correlation ends at t = N + LAGS - 2
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count  <= '0;
    end else if (dec_valid) begin
      if (dec_first) begin
        active <= 1'b1;
        count  <= 12'd1;
      end else if (active) begin
        active <= ~last;
        count  <= count + 12'd1;
      end
    end
  end

  // window settings, latched at the window start
  always_ff @(posedge clk) begin
    if (reset) begin
      window      <= 12'd256;
      final_count <= 12'(256 + LAGS - 2);
      tap_shift   <= '0;
    end else if (dec_valid && dec_first) begin
      window      <= cfg_window;
      final_count <= cfg_window + 12'(LAGS - 2);
      tap_shift   <= cfg_tap_shift;
    end
  end

endmodule
