// ============================================================================
// chain_elastic.sv : dual-clock sample buffer with alignment read side
// ============================================================================

module chain_elastic (
  // write side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [49:0] word,
  // read side
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        align,
  input  logic        read,
  output logic [5:0]  eb_level,
  output logic        eb_marker,
  output logic        eb_read_marker,
  output logic        eb_overflow,
  output logic        eb_underflow,
  output logic        eb_reset,
  output logic        sample_valid,
  output logic        sample_marker,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] binary;
    binary[4] = value[4];
    for (int k = 3; k >= 0; k--) begin
      binary[k] = binary[k + 1] ^ value[k];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write side resets
  // --------------------------------------------------------------------------

  logic lane_rst_n_sync;
  logic core_reset_lane;
  logic write_reset;

  bme_sync u_sync_lane_reset (
    .clk (lane_clk),
    .d   (lane_rst_n),
    .q   (lane_rst_n_sync)
  );

  bme_sync u_sync_core_reset (
    .clk (lane_clk),
    .d   (core_reset),
    .q   (core_reset_lane)
  );

  always_ff @(posedge lane_clk) begin
    write_reset <= ~lane_rst_n_sync | core_reset_lane;
  end

  // --------------------------------------------------------------------------
  // Write pointer and full flag
  // --------------------------------------------------------------------------

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_lane;
  logic [4:0] read_pointer_lane;
  logic [4:0] write_pointer_next;
  logic       full;
  logic       write_enable;

  for (genvar b = 0; b < 5; b++) begin : g_read_gray_sync
    bme_sync u_sync (
      .clk (lane_clk),
      .d   (read_gray[b]),
      .q   (read_gray_lane[b])
    );
  end

  assign full               = (write_pointer[4] != read_pointer_lane[4]) && (write_pointer[3:0] == read_pointer_lane[3:0]);
  assign write_enable       = ~write_reset & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk) begin
    if (write_reset) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_lane <= '0;
    end else begin
      read_pointer_lane <= from_gray(read_gray_lane);
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= to_gray(write_pointer_next);
      end
    end
  end

  // overflow, one toggle per run of refused words
  logic refusing;
  logic overflow_toggle;

  always_ff @(posedge lane_clk) begin
    if (write_reset) begin
      refusing        <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      refusing <= full;
      if (full && !refusing) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word banks
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][49:0] bank;

  for (genvar k = 0; k < DEPTH; k++) begin : g_bank
    logic        bank_clk;
    logic [49:0] entry;

    bme_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write_enable && (write_pointer[3:0] == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      entry <= word;
    end

    assign bank[k] = entry;
  end

  // --------------------------------------------------------------------------
  // Read side resets
  // --------------------------------------------------------------------------

  logic write_reset_core;
  logic read_reset;

  bme_sync u_sync_write_reset (
    .clk (core_clk),
    .d   (write_reset),
    .q   (write_reset_core)
  );

  always_ff @(posedge core_clk) begin
    read_reset <= core_reset | write_reset_core;
  end

  // --------------------------------------------------------------------------
  // Read pointer, level and head sample
  // --------------------------------------------------------------------------

  logic [4:0]  write_gray_core;
  logic [4:0]  write_pointer_core;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  level;
  logic        available;
  logic [49:0] head_word;
  logic [24:0] head;
  logic        head_marker;
  logic        drop;
  logic        pop;

  for (genvar b = 0; b < 5; b++) begin : g_write_gray_sync
    bme_sync u_sync (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (write_gray_core[b])
    );
  end

  assign level             = {write_pointer_core, 1'b0} - read_pointer;
  assign available         = ~read_reset & (level != 6'd0);
  assign head_word         = bank[read_pointer[4:1]];
  assign head              = read_pointer[0] ? head_word[49:25] : head_word[24:0];
  assign head_marker       = head[24];
  assign read_pointer_next = read_pointer + 6'd1;

  // align drops up to a marker; align with read drops the head whatever it is
  assign drop = align & available & (read | ~head_marker);
  assign pop  = ~align & read & available;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      write_pointer_core <= '0;
      read_pointer       <= '0;
      read_gray          <= '0;
    end else begin
      write_pointer_core <= from_gray(write_gray_core);
      if (drop || pop) begin
        read_pointer <= read_pointer_next;
        read_gray    <= to_gray(read_pointer_next[5:1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample into the signal path
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_marker <= head[24];
    sample_q      <= head[23:12];
    sample_i      <= head[11:0];
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic overflow_sync;
  logic overflow_seen;

  bme_sync u_sync_overflow (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_sync;
  end

  // the toggle clears in write reset, which reaches read_reset first, so that edge is masked
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      eb_level       <= '0;
      eb_marker      <= 1'b0;
      eb_read_marker <= 1'b0;
      eb_underflow   <= 1'b0;
      eb_overflow    <= 1'b0;
    end else begin
      eb_level       <= level;
      eb_marker      <= available & head_marker;
      eb_read_marker <= pop & head_marker;
      eb_underflow   <= ~align & read & ~available;
      eb_overflow    <= overflow_sync ^ overflow_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    eb_reset <= read_reset;
  end

endmodule
