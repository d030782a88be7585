// ============================================================================
// chain_core.sv : partition core side from the decimator to the taps
// ============================================================================

module chain_core
  import bme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  input  logic [30:0] cfg_seed,
  input  logic [11:0] cfg_window,
  input  logic [3:0]  cfg_tap_shift,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q,
  output logic        tap_ready,
  input  logic        tap_read,
  input  logic [5:0]  tap_lag,
  output logic [31:0] tap_data,
  input  logic        tap_release
);

  // Units as bme_chain connects them. Its per-unit reset registers all load
  // the same flop, so one reset stands for them.
  logic        sample_dec_valid;
  logic        sample_dec_first;
  logic [15:0] sample_dec_i;
  logic [15:0] sample_dec_q;

  chain_decim u_decim (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_marker (in_marker),
    .in_i      (in_i),
    .in_q      (in_q),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .out_valid (sample_dec_valid),
    .out_first (sample_dec_first),
    .out_i     (sample_dec_i),
    .out_q     (sample_dec_q)
  );

  logic                 symbol_valid;
  logic                 accumulate;
  logic                 last;
  logic [3:0]           tap_shift;
  logic [LAGS-1:0][3:0] lag_symbol;

  chain_ctrl u_ctrl (
    .clk           (clk),
    .reset         (reset),
    .cfg_window    (cfg_window),
    .cfg_tap_shift (cfg_tap_shift),
    .dec_valid     (sample_dec_valid),
    .dec_first     (sample_dec_first),
    .symbol_valid  (symbol_valid),
    .accumulate    (accumulate),
    .last          (last),
    .tap_shift     (tap_shift)
  );

  chain_refgen u_refgen (
    .clk          (clk),
    .reset        (reset),
    .cfg_seed     (cfg_seed),
    .dec_valid    (sample_dec_valid),
    .dec_first    (sample_dec_first),
    .symbol_valid (symbol_valid),
    .lag_symbol   (lag_symbol)
  );

  chain_corr u_corr (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .dec_valid   (sample_dec_valid),
    .dec_first   (sample_dec_first),
    .dec_i       (sample_dec_i),
    .dec_q       (sample_dec_q),
    .accumulate  (accumulate),
    .last        (last),
    .lag_symbol  (lag_symbol),
    .tap_shift   (tap_shift),
    .tap_read    (tap_read),
    .tap_lag     (tap_lag),
    .tap_release (tap_release),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data)
  );

endmodule
