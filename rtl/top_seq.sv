// ============================================================================
// top_seq.sv : slot and resource indices, score queue
// ============================================================================

module top_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        slot_strobe,
  input  logic        aligned,
  input  logic        realign,
  input  logic        window_first,
  input  logic [6:0]  res_count,
  output logic        start,
  output logic [7:0]  start_address,
  output logic        extra_event,
  output logic        armed,
  output logic [1:0]  slot,
  output logic [5:0]  next_resource,
  input  logic        store,
  input  logic [11:0] store_entry,
  input  logic        pop,
  input  logic        overrun_taken,
  input  logic        overrun_clear,
  output logic        queue_valid,
  output logic [11:0] queue_head,
  output logic [2:0]  queue_level,
  output logic        overrun_event,
  output logic        overrun_pending,
  output logic [15:0] overrun_count
);

  // queue entry: {lane mask, slot, resource}, entry 0 oldest
  logic [3:0]       entry_valid;
  logic [3:0][11:0] entry;
  logic             strobe_q;
  logic [6:0]       resource;
  logic             in_range;

  logic [4:0]       padded_valid;
  logic [4:0][11:0] padded;
  logic [3:0]       match;
  logic             any_match;
  logic             hole;
  logic             overrun_found;
  logic [3:0]       kept_valid;
  logic [3:0][11:0] kept;
  logic             drop_oldest;
  logic [3:0]       room_valid;
  logic [3:0][11:0] room;
  logic [3:0]       next_valid;
  logic [3:0][11:0] next_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= slot_strobe;
    end
  end

  // resource start
  assign in_range      = resource < res_count;
  assign start         = window_first & armed & ~realign & in_range;
  assign extra_event   = window_first & armed & ~realign & ~in_range;
  assign start_address = {slot, resource[5:0]};
  assign next_resource = resource[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      armed    <= 1'b0;
      slot     <= 2'd3;
      resource <= 7'd0;
    end else begin
      if (realign) begin
        armed <= 1'b0;
      end else if (strobe_q && aligned) begin
        armed <= 1'b1;
      end
      if (strobe_q) begin
        slot     <= slot + 2'd1;
        resource <= 7'd0;
      end else if (start) begin
        resource <= resource + 7'd1;
      end
    end
  end

  // Score queue update: remove an equal entry, drop the oldest if full,
  // append. The head is offered only in cycles without a store, so a pop
  // and a store never meet.
  always_comb begin
    padded_valid = {1'b0, entry_valid};
    padded       = {12'd0, entry};

    for (int i = 0; i < 4; i++) begin
      match[i] = store & padded_valid[i] & (padded[i][7:0] == store_entry[7:0]);
    end
    any_match = |match;

    hole = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hole = hole | match[i];
      if (hole) begin
        kept_valid[i] = padded_valid[i + 1];
        kept[i]       = padded[i + 1];
      end else begin
        kept_valid[i] = padded_valid[i];
        kept[i]       = padded[i];
      end
    end

    drop_oldest = store & ~any_match & kept_valid[3];
    room_valid  = kept_valid;
    room        = kept;
    if (drop_oldest) begin
      room_valid = {1'b0, kept_valid[3:1]};
      room       = {12'd0, kept[3:1]};
    end

    next_valid = room_valid;
    next_entry = room;
    for (int i = 0; i < 4; i++) begin
      if (store && !room_valid[i] && (i == 0 || room_valid[i - 1])) begin
        next_valid[i] = 1'b1;
        next_entry[i] = store_entry;
      end
    end

    if (pop) begin
      next_valid = {1'b0, entry_valid[3:1]};
      next_entry = {12'd0, entry[3:1]};
    end
  end

  assign overrun_found = store & (any_match | drop_oldest);
  assign queue_valid   = entry_valid[0] & ~store;
  assign queue_head    = entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid     <= 4'd0;
      entry           <= '0;
      queue_level     <= 3'd0;
      overrun_event   <= 1'b0;
      overrun_pending <= 1'b0;
      overrun_count   <= 16'd0;
    end else begin
      entry_valid     <= next_valid;
      entry           <= next_entry;
      queue_level     <= 3'(next_valid[0]) + 3'(next_valid[1]) + 3'(next_valid[2]) + 3'(next_valid[3]);
      overrun_event   <= overrun_found;
      overrun_pending <= overrun_found | (overrun_pending & ~overrun_taken);
      if (overrun_clear) begin
        overrun_count <= {15'd0, overrun_event};
      end else if (overrun_event && overrun_count != 16'hffff) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

endmodule
