// ============================================================================
// bme_chain.sv : one lane's receive chain partition
// ============================================================================

module bme_chain
  import bme_pkg::*;
(
  // lane side (west edge)
  input  logic        lane_clk,
  input  logic [23:0] lane_data,
  input  logic        lane_frame,
  input  logic        lane_rst_n,
  // core side (east edge)
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [3:0]  cfg_dc_shift,
  input  logic [11:0] cfg_iq_gain,
  input  logic [11:0] cfg_iq_phase,
  input  logic [30:0] cfg_seed,
  input  logic [11:0] cfg_window,
  input  logic [3:0]  cfg_tap_shift,
  input  logic        eb_align,
  input  logic        eb_read,
  output logic [5:0]  eb_level,
  output logic        eb_marker,
  output logic        eb_read_marker,
  output logic        eb_overflow,
  output logic        eb_underflow,
  output logic        eb_reset,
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

  // scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Lane clock, replaced by core_clk in scan mode
  // --------------------------------------------------------------------------

  logic lane_clock;

  bme_clock_mux u_lane_clock_mux (
    .clk_func    (lane_clk),
    .clk_test    (core_clk),
    .select_test (scan_mode),
    .clk_out     (lane_clock)
  );

  // --------------------------------------------------------------------------
  // Core-side input registers
  // --------------------------------------------------------------------------

  logic        core_reset_in;
  logic [3:0]  dc_shift;
  logic [11:0] iq_gain;
  logic [11:0] iq_phase;
  logic [30:0] seed;
  logic [11:0] window;
  logic [3:0]  tap_shift_in;
  logic        align;
  logic        read;
  logic        tap_read_in;
  logic [5:0]  tap_lag_in;
  logic        tap_release_in;

  always_ff @(posedge core_clk) begin
    core_reset_in  <= ~core_rst_n;
    dc_shift       <= cfg_dc_shift;
    iq_gain        <= cfg_iq_gain;
    iq_phase       <= cfg_iq_phase;
    seed           <= cfg_seed;
    window         <= cfg_window;
    tap_shift_in   <= cfg_tap_shift;
    align          <= eb_align;
    read           <= eb_read;
    tap_read_in    <= tap_read;
    tap_lag_in     <= tap_lag;
    tap_release_in <= tap_release;
  end

  // one reset register per unit, so that no single net spans the partition
  (* keep *) logic reset_dc;
  (* keep *) logic reset_iq;
  (* keep *) logic reset_decim;
  (* keep *) logic reset_ctrl;
  (* keep *) logic reset_refgen;
  (* keep *) logic reset_corr;

  always_ff @(posedge core_clk) begin
    reset_dc     <= core_reset_in;
    reset_iq     <= core_reset_in;
    reset_decim  <= core_reset_in;
    reset_ctrl   <= core_reset_in;
    reset_refgen <= core_reset_in;
    reset_corr   <= core_reset_in;
  end

  // --------------------------------------------------------------------------
  // Capture and elastic buffer
  // --------------------------------------------------------------------------

  logic [49:0] word;
  logic        sample_valid;
  logic        sample_marker;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  chain_capture u_capture (
    .lane_clk   (lane_clock),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .word       (word)
  );

  chain_elastic u_elastic (
    .lane_clk       (lane_clock),
    .lane_rst_n     (lane_rst_n),
    .word           (word),
    .core_clk       (core_clk),
    .core_reset     (core_reset_in),
    .scan_en        (scan_en),
    .align          (align),
    .read           (read),
    .eb_level       (eb_level),
    .eb_marker      (eb_marker),
    .eb_read_marker (eb_read_marker),
    .eb_overflow    (eb_overflow),
    .eb_underflow   (eb_underflow),
    .eb_reset       (eb_reset),
    .sample_valid   (sample_valid),
    .sample_marker  (sample_marker),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  // --------------------------------------------------------------------------
  // Signal path
  // --------------------------------------------------------------------------

  logic        dc_valid;
  logic        dc_marker;
  logic [12:0] dc_i;
  logic [12:0] dc_q;
  logic        iq_valid;
  logic        iq_marker;
  logic [12:0] iq_i;
  logic [12:0] iq_q;

  chain_dc u_dc (
    .clk        (core_clk),
    .reset      (reset_dc),
    .shift      (dc_shift),
    .in_valid   (sample_valid),
    .in_marker  (sample_marker),
    .in_i       (sample_i),
    .in_q       (sample_q),
    .out_valid  (dc_valid),
    .out_marker (dc_marker),
    .out_i      (dc_i),
    .out_q      (dc_q)
  );

  chain_iq u_iq (
    .clk        (core_clk),
    .reset      (reset_iq),
    .gain       (iq_gain),
    .phase      (iq_phase),
    .in_valid   (dc_valid),
    .in_marker  (dc_marker),
    .in_i       (dc_i),
    .in_q       (dc_q),
    .out_valid  (iq_valid),
    .out_marker (iq_marker),
    .out_i      (iq_i),
    .out_q      (iq_q)
  );

  logic        sample_dec_valid;
  logic        sample_dec_first;
  logic [15:0] sample_dec_i;
  logic [15:0] sample_dec_q;

  chain_decim u_decim (
    .clk       (core_clk),
    .reset     (reset_decim),
    .in_valid  (iq_valid),
    .in_marker (iq_marker),
    .in_i      (iq_i),
    .in_q      (iq_q),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .out_valid (sample_dec_valid),
    .out_first (sample_dec_first),
    .out_i     (sample_dec_i),
    .out_q     (sample_dec_q)
  );

  // --------------------------------------------------------------------------
  // Window control, reference and correlator
  // --------------------------------------------------------------------------

  logic            symbol_valid;
  logic            accumulate;
  logic            last;
  logic [3:0]      tap_shift;
  logic [LAGS-1:0][3:0] lag_symbol;

  chain_ctrl u_ctrl (
    .clk           (core_clk),
    .reset         (reset_ctrl),
    .cfg_window    (window),
    .cfg_tap_shift (tap_shift_in),
    .dec_valid     (sample_dec_valid),
    .dec_first     (sample_dec_first),
    .symbol_valid  (symbol_valid),
    .accumulate    (accumulate),
    .last          (last),
    .tap_shift     (tap_shift)
  );

  chain_refgen u_refgen (
    .clk          (core_clk),
    .reset        (reset_refgen),
    .cfg_seed     (seed),
    .dec_valid    (sample_dec_valid),
    .dec_first    (sample_dec_first),
    .symbol_valid (symbol_valid),
    .lag_symbol   (lag_symbol)
  );

  chain_corr u_corr (
    .clk         (core_clk),
    .reset       (reset_corr),
    .scan_en     (scan_en),
    .dec_valid   (sample_dec_valid),
    .dec_first   (sample_dec_first),
    .dec_i       (sample_dec_i),
    .dec_q       (sample_dec_q),
    .accumulate  (accumulate),
    .last        (last),
    .lag_symbol  (lag_symbol),
    .tap_shift   (tap_shift),
    .tap_read    (tap_read_in),
    .tap_lag     (tap_lag_in),
    .tap_release (tap_release_in),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data)
  );

endmodule
