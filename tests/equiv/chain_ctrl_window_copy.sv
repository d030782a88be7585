// ============================================================================
// chain_ctrl_window_copy.sv : window control with WINDOW loaded at markers
// ============================================================================

module chain_ctrl_window_copy
  import bme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        read_valid,
  input  logic        read_marker,
  input  logic [11:0] cfg_window,
  input  logic [3:0]  cfg_tap_shift,
  output logic        dec_valid,
  output logic        dec_first,
  output logic        symbol_valid,
  output logic        accumulate,
  output logic        last,
  output logic [3:0]  tap_shift
);

  // The reference and the correlator take only these outputs from the window
  // control, so they are left out. The environment is the one of
  // chain_core_window_copy.sv, whose comments give the reasons.
  localparam int SPACING_SLACK = 3;

  logic        marker;
  logic [12:0] since_first;
  logic [12:0] spacing;
  logic [3:0]  valid_delay;
  logic [3:0]  marker_delay;
  logic        marker_seen;
  logic [11:0] copy;
  logic [11:0] window_in;

  // --------------------------------------------------------------------------
  // Marker spacing
  // --------------------------------------------------------------------------

  assign spacing = 13'(copy) + 13'(2 * LAGS + 16 - SPACING_SLACK);
  assign marker  = read_valid & read_marker & (since_first >= spacing);

  always_ff @(posedge clk) begin
    if (reset) begin
      since_first <= '1;
    end else if (marker) begin
      since_first <= '0;
    end else if (dec_valid && dec_first) begin
      since_first <= 13'd1;
    end else if (dec_valid && since_first != '1) begin
      since_first <= since_first + 13'd1;
    end
  end

  // --------------------------------------------------------------------------
  // DC removal and IQ correction delay
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], read_valid};
    end
    marker_delay <= {marker_delay[2:0], marker};
  end

  // --------------------------------------------------------------------------
  // Window copy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_seen <= 1'b0;
      copy        <= 12'd256;
    end else begin
      marker_seen <= marker;
      if (marker_seen) begin
        copy <= cfg_window;
      end
    end
    window_in <= copy;
  end

  // --------------------------------------------------------------------------
  // Decimator and window control
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic        port_valid;
  logic        port_first;
  logic [15:0] port_i;
  logic [15:0] port_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  /* verilator lint_on UNUSEDSIGNAL */

  chain_decim u_decim (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (valid_delay[3]),
    .in_marker (marker_delay[3]),
    .in_i      (13'd0),
    .in_q      (13'd0),
    .dec_valid (port_valid),
    .dec_first (port_first),
    .dec_i     (port_i),
    .dec_q     (port_q),
    .out_valid (dec_valid),
    .out_first (dec_first),
    .out_i     (sample_i),
    .out_q     (sample_q)
  );

  chain_ctrl u_ctrl (
    .clk           (clk),
    .reset         (reset),
    .cfg_window    (window_in),
    .cfg_tap_shift (cfg_tap_shift),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .symbol_valid  (symbol_valid),
    .accumulate    (accumulate),
    .last          (last),
    .tap_shift     (tap_shift)
  );

endmodule
