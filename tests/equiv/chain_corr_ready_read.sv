// ============================================================================
// chain_corr_ready_read.sv : correlator with taps read only when ready
// ============================================================================

module chain_corr_ready_read
  import bme_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 dec_valid,
  input  logic                 dec_first,
  input  logic [15:0]          dec_i,
  input  logic [15:0]          dec_q,
  input  logic                 accumulate,
  input  logic                 last,
  input  logic [LAGS-1:0][3:0] lag_symbol,
  input  logic [3:0]           tap_shift,
  input  logic                 tap_read,
  input  logic [LAG_BITS-1:0]  tap_lag,
  input  logic                 tap_release,
  output logic                 tap_ready,
  output logic [31:0]          tap_data
);

  // The top reads the taps only after tap_ready and drops every read that a
  // window start overtakes, so a read is passed on only while tap_ready holds.
  chain_corr u_corr (
    .tap_read (tap_read & tap_ready),
    .*
  );

endmodule
