// ============================================================================
// top_align.sv : common read and alignment of the elastic buffers
// ============================================================================

module top_align (
  input  logic           clk,
  input  logic           reset,
  input  logic           ctrl_enable,
  input  logic [3:0]     lane_mask,
  input  logic [3:0][5:0] eb_level,
  input  logic [3:0]     eb_marker,
  input  logic [3:0]     eb_read_marker,
  input  logic [3:0]     eb_overflow,
  input  logic [3:0]     eb_underflow,
  input  logic [3:0]     eb_reset,
  output logic [3:0]     eb_align,
  output logic [3:0]     eb_read,
  output logic           aligned,
  output logic           realign,
  output logic           marker_read,
  output logic [3:0]     overflow_event,
  output logic [3:0]     underflow_event
);

  // A waiting marker is dropped well before its lane fills, because the
  // drop reaches the write side only after the level synchronizer and the
  // read loop, some 13 samples later.
  localparam int STALE_LEVEL = 16;
  localparam int HIGH_LEVEL  = 24;

  logic [3:0][5:0] level_q;
  logic [3:0]      marker_q;
  logic [3:0]      read_marker_q;
  logic [3:0]      overflow_q;
  logic [3:0]      underflow_q;
  logic [3:0]      eb_reset_q;
  logic [3:0]      mask_q;

  logic [3:0][4:0] read_history;
  logic [3:0][2:0] in_flight;
  logic [3:0]      available;
  logic [3:0]      high;
  logic [3:0]      waited;
  logic [3:0]      head_marker;
  logic [3:0]      stale;

  logic            all_markers;
  logic            any_missing;
  logic            all_available;
  logic            any_high;
  logic            marker_mismatch;
  logic            lane_fault;
  logic            go_run;
  logic            leave_run;
  logic            common_read;
  logic [3:0]      read_next;
  logic [3:0]      align_next;

  // port registers
  always_ff @(posedge clk) begin
    level_q       <= eb_level;
    marker_q      <= eb_marker;
    read_marker_q <= eb_read_marker;
    overflow_q    <= eb_overflow;
    underflow_q   <= eb_underflow;
    eb_reset_q    <= eb_reset;
  end

  // per lane view, net of reads in flight
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_flight[k]   = 3'(read_history[k][0]) + 3'(read_history[k][1]) + 3'(read_history[k][2]) + 3'(read_history[k][3]);
      available[k]   = level_q[k] > 6'(in_flight[k]);
      high[k]        = level_q[k] >= 6'(HIGH_LEVEL);
      waited[k]      = level_q[k] >= 6'(STALE_LEVEL);
      head_marker[k] = (level_q[k] != 6'd0) & marker_q[k] & ~(|read_history[k]);
    end
  end

  // alignment decisions
  assign all_markers     = &(head_marker | ~lane_mask);
  assign any_missing     = |(~head_marker & lane_mask);
  assign stale           = lane_mask & head_marker & waited & {4{any_missing}};
  assign go_run          = ~aligned & ctrl_enable & (lane_mask != 4'd0) & (lane_mask == mask_q) & all_markers;

  assign all_available   = &(available | ~lane_mask);
  assign any_high        = |(high & lane_mask);
  assign marker_mismatch = (|(read_marker_q & lane_mask)) & ~(&(read_marker_q | ~lane_mask));
  assign lane_fault      = |((overflow_q | underflow_q | eb_reset_q) & lane_mask);
  assign leave_run       = aligned & (lane_fault | marker_mismatch | (lane_mask != mask_q) | ~ctrl_enable);
  assign common_read     = aligned & ~leave_run & (all_available | any_high);
  assign realign         = leave_run;
  assign marker_read     = |(read_marker_q & lane_mask);

  // disabled lanes drain continuously
  always_comb begin
    if (aligned && !leave_run) begin
      read_next  = ~lane_mask | {4{common_read}};
      align_next = ~lane_mask;
    end else begin
      read_next  = ~lane_mask | stale;
      align_next = 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned         <= 1'b0;
      mask_q          <= 4'd0;
      eb_align        <= 4'hf;
      eb_read         <= 4'd0;
      read_history    <= '0;
      overflow_event  <= 4'd0;
      underflow_event <= 4'd0;
    end else begin
      mask_q          <= lane_mask;
      eb_align        <= align_next;
      eb_read         <= read_next;
      overflow_event  <= overflow_q & lane_mask;
      underflow_event <= underflow_q & lane_mask;
      for (int k = 0; k < 4; k++) begin
        read_history[k] <= {read_history[k][3:0], read_next[k]};
      end
      if (leave_run) begin
        aligned <= 1'b0;
      end else if (go_run) begin
        aligned <= 1'b1;
      end
    end
  end

endmodule
