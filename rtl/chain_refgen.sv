// ============================================================================
// chain_refgen.sv : Gold sequence QPSK reference and lag window
// ============================================================================

module chain_refgen
  import bme_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic [30:0]     cfg_seed,
  input  logic            dec_valid,
  input  logic            dec_first,
  input  logic            symbol_valid,
  output logic [LAGS-1:0][3:0] lag_symbol
);

  // x1(n+31) = x1(n+3) ^ x1(n), two steps a symbol
  function automatic logic [30:0] step_x1(input logic [30:0] state);
    logic [30:0] next;
    next = {state[3] ^ state[0], state[30:1]};
    return {next[3] ^ next[0], next[30:1]};
  endfunction

  // x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n), two steps a symbol
  function automatic logic [30:0] step_x2(input logic [30:0] state);
    logic [30:0] next;
    next = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    return {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
  endfunction

  localparam logic [30:0] X1_START = 31'd1;

  // --------------------------------------------------------------------------
  // Sequence registers, bit 0 holds c(2t)
  // --------------------------------------------------------------------------

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic        chip_real;
  logic        chip_imag;

  assign x1_now    = dec_first ? X1_START : x1;
  assign x2_now    = dec_first ? cfg_seed : x2;
  assign chip_real = x1_now[0] ^ x2_now[0];
  assign chip_imag = x1_now[1] ^ x2_now[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      x1 <= X1_START;
      x2 <= '0;
    end else if (dec_valid) begin
      x1 <= step_x1(x1_now);
      x2 <= step_x2(x2_now);
    end
  end

  // --------------------------------------------------------------------------
  // Lag window: entry l holds the symbol of t - l, one-hot by {real, imag}
  // chip and all zero outside the window
  // --------------------------------------------------------------------------

  logic [3:0] symbol;

  always_comb begin
    symbol = '0;
    symbol[{chip_real, chip_imag}] = symbol_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lag_symbol <= '0;
    end else if (dec_valid) begin
      lag_symbol[0] <= symbol;
      for (int l = 1; l < LAGS; l++) begin
        lag_symbol[l] <= dec_first ? 4'b0000 : lag_symbol[l - 1];
      end
    end
  end

endmodule
