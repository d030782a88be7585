// ============================================================================
// chain_core_window_copy.sv : core side with WINDOW loaded at markers
// ============================================================================

module chain_core_window_copy
  import bme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic        read_marker,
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

  // read_valid and read_marker are the sample popped from the lane buffer,
  // as sample_valid and eb_read_marker show it. cfg_window is the top's
  // WINDOW register and may change in any cycle.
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

  // A marker is taken only once N + 2 LAGS + 13 decimated samples have left
  // the decimator since the last window's first. The rule asks for
  // 4 (N + 2 LAGS + 16) input samples, and at one input sample a cycle up to
  // three decimated samples can still be on their way through DC removal,
  // IQ correction and the filters when the next marker is popped. A shorter
  // spacing comes only from an early marker or from the samples dropped in a
  // realignment, and the top drops the resource in both.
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

  // The top registers the read marker, loads its copy in the next cycle, and
  // the partition's input flop adds one more, so the core sees the new value
  // one cycle before the marker enters the decimator. A marker read on
  // another lane alone does not load here. It differs from this lane's and
  // forces a realignment, which drops the resource, and the lane's next
  // window starts at its own marker.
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

  chain_core u_core (
    .in_valid   (valid_delay[3]),
    .in_marker  (marker_delay[3]),
    .cfg_window (window_in),
    .*
  );

endmodule
