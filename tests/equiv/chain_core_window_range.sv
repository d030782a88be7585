// ============================================================================
// chain_core_window_range.sv : core side with WINDOW held in its range
// ============================================================================

module chain_core_window_range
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

  // The top's WINDOW register clamps every write to 64 .. 2048, so the
  // partition never sees a window outside that range.
  logic [11:0] window_in_range;

  always_comb begin
    if (cfg_window < 12'(WINDOW_MIN)) begin
      window_in_range = 12'(WINDOW_MIN);
    end else if (cfg_window > 12'(WINDOW_MAX)) begin
      window_in_range = 12'(WINDOW_MAX);
    end else begin
      window_in_range = cfg_window;
    end
  end

  chain_core u_core (
    .cfg_window (window_in_range),
    .*
  );

endmodule
