// ============================================================================
// bme_tb.sv : self-checking top-level testbench of the measurement engine
// ============================================================================

`timescale 1ns/1ps

module bme_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LANE_PERIOD_NS    = 2.0345;
  localparam int  MAX_SAMPLES       = 65536;
  localparam int  MAX_BEATS         = 8192;
  localparam int  MAX_COV           = 16384;

  // minimum reset lengths of the specification (core and AXI in core
  // periods, lane in lane periods)
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  AXI_RESET_CYCLES  = 8;
  localparam int  LANE_RESET_CYCLES = 3;

  // core cycles within which a core reset silences the ports, and the
  // axi_clk_out edge from which an AXI reset does
  localparam int  RESET_SETTLE      = 8;
  localparam int  AXI_RESET_EDGES   = 4;

  localparam int  AXI_HANG_CYCLES   = 8000;
  localparam int  MAX_ERRORS        = 40;

  // register map
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0004;
  localparam logic [15:0] REG_WINDOW    = 16'h0008;
  localparam logic [15:0] REG_RES_COUNT = 16'h000C;
  localparam logic [15:0] REG_SEED      = 16'h0010;
  localparam logic [15:0] REG_DC_SHIFT  = 16'h0014;
  localparam logic [15:0] REG_SHIFTS    = 16'h0018;
  localparam logic [15:0] REG_BETA      = 16'h001C;
  localparam logic [15:0] REG_IQ0       = 16'h0020;
  localparam logic [15:0] REG_STATUS    = 16'h0030;
  localparam logic [15:0] REG_STATE     = 16'h0034;
  localparam logic [15:0] REG_OVERRUN   = 16'h0038;
  localparam logic [15:0] WIN_CODEBOOK  = 16'h0400;
  localparam logic [15:0] WIN_SCORES    = 16'h0800;
  localparam logic [15:0] WIN_COV       = 16'h8000;

  localparam logic [31:0] ID_VALUE      = 32'h424D_4502;

  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  // STATUS bits
  localparam int ST_REALIGN   = 8;
  localparam int ST_OVERRUN   = 9;
  localparam int ST_OVERLAP   = 10;
  localparam int ST_EXTRA     = 11;
  localparam int ST_SCORE_SAT = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_clk_out;

  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         slot_strobe = 1'b0;

  logic [3:0]   lane_clk = '0;
  logic [23:0]  lane_data [4] = '{default: '0};
  logic [3:0]   lane_frame = '0;
  logic [3:0]   lane_rst_n = '0;

  logic [511:0] bus_in_data = '0;
  logic         bus_in_valid = 1'b0;
  logic [511:0] bus_out_data;
  logic         bus_out_valid;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bme_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .slot_strobe   (slot_strobe),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_data0    (lane_data[0]),
    .lane_data1    (lane_data[1]),
    .lane_data2    (lane_data[2]),
    .lane_data3    (lane_data[3]),
    .lane_frame0   (lane_frame[0]),
    .lane_frame1   (lane_frame[1]),
    .lane_frame2   (lane_frame[2]),
    .lane_frame3   (lane_frame[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    errors = 0;
  string test_name = "workload";
  string activity = "start";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("[%0t] ERROR %s: %s", $time, test_name, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // ==========================================================================
  // Core clock
  // ==========================================================================

  real    period_ns = 0.8138;
  longint cycle = 0;

  // Edges are scheduled on absolute times so that rounding to the time
  // precision never accumulates into a frequency error.
  initial begin
    longint edges;
    edges = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  // distinct phases, none a multiple of the core period
  real lane_phase [4] = '{0.113, 0.671, 1.249, 1.787};

  logic [31:0] lane_mem0 [MAX_SAMPLES];
  logic [31:0] lane_mem1 [MAX_SAMPLES];
  logic [31:0] lane_mem2 [MAX_SAMPLES];
  logic [31:0] lane_mem3 [MAX_SAMPLES];
  int          lane_len [4] = '{default: 0};

  bit          lane_streaming [4];
  int          lane_pos [4];
  int          lane_lead [4];
  int          lane_extra_lead [4];
  int          lane_shift_at [4];
  real         lane_pause_ns [4];
  real         lane_period [4];
  int          lane_extra_marker [4];
  real         lane_delay_ns [4];
  bit          lane_garbage [4];
  bit          lane_no_marker [4];

  // Random samples with a marker every lane_marker_every samples, while the
  // lane does not stream a file
  int          lane_marker_every [4];
  int          lane_marker_count [4];

  // core cycle of each marker at the pins, taken at its capture edge
  longint      lane_marker_cycle [4][$];
  int          marker_base [4];

  // Requests carried out by the driver on its own edges: a stream start
  // on a rising-edge sample, a lane reset, a marker on a given rising
  // edge, and a clock held after rising edge lane_stop_edge or before file
  // sample lane_hold_index until the bench clears them
  longint      lane_edges [4];
  bit          lane_start_pending [4];
  int          lane_reset_left [4];
  longint      lane_release_edge [4];
  longint      lane_marker_edge [4];
  longint      lane_stop_edge [4];
  int          lane_hold_index [4];
  bit          lane_held [4];
  bit          lane_word_start = 1'b0;

  longint      marker_cycles [$];

  int          strobe_at [$];
  int          strobe_next = 0;
  int          strobe_pending = 0;
  int          strobe_count = 0;

  function automatic logic [24:0] lane_word(input int lane, input int index);
    case (lane)
      0:       return lane_mem0[index][24:0];
      1:       return lane_mem1[index][24:0];
      2:       return lane_mem2[index][24:0];
      default: return lane_mem3[index][24:0];
    endcase
  endfunction

  function automatic logic [24:0] lane_next(input int lane);
    logic [24:0] sample;
    int          index;
    sample = {1'b0, 24'($urandom)};
    if (lane_streaming[lane]) begin
      if (lane_lead[lane] > 0) begin
        lane_lead[lane]--;
      end else if (lane_pos[lane] < lane_len[lane]) begin
        index = lane_pos[lane];
        sample = lane_word(lane, index);
        if (index == lane_shift_at[lane]) begin
          sample[24] = 1'b0;
        end
        if (index == lane_shift_at[lane] + 1 || index == lane_extra_marker[lane]) begin
          sample[24] = 1'b1;
        end
        lane_pos[lane]++;
        if (lane == 0 && sample[24]) begin
          marker_cycles.push_back(cycle);
        end
        if (lane == 0) begin
          while (strobe_next < strobe_at.size() && strobe_at[strobe_next] == index) begin
            strobe_pending++;
            strobe_next++;
          end
        end
      end else begin
        lane_streaming[lane] = 1'b0;
      end
    end else if (lane_marker_every[lane] > 0) begin
      sample[24] = (lane_marker_count[lane] % lane_marker_every[lane] == 0);
      lane_marker_count[lane]++;
    end
    if (lane_no_marker[lane]) begin
      sample[24] = 1'b0;
    end
    if (lane_garbage[lane]) begin
      sample = {($urandom_range(0, 99) == 0), 24'($urandom)};
    end
    return sample;
  endfunction

  function automatic bit lane_hold_due(input int lane);
    if (lane_stop_edge[lane] >= 0 && lane_edges[lane] >= lane_stop_edge[lane]) begin
      return 1'b1;
    end
    return lane_hold_index[lane] >= 0 && lane_streaming[lane] && lane_lead[lane] == 0 &&
           lane_pos[lane] >= lane_hold_index[lane];
  endfunction

  // Center-aligned DDR: data changes a quarter period before each edge.
  task automatic lane_run(input int lane);
    real         next_time;
    longint      step;
    logic [24:0] sample;
    next_time = lane_phase[lane];
    step = 0;
    lane_data[lane] = '0;
    forever begin
      // The source keeps its own time, so the samples of the missing
      // edges are lost rather than delayed.
      if (step % 4 == 0 && lane_pause_ns[lane] > 0.0) begin
        next_time += lane_pause_ns[lane];
        repeat (int'(lane_pause_ns[lane] / (lane_period[lane] / 2.0))) void'(lane_next(lane));
        lane_pause_ns[lane] = 0.0;
      end

      // A delay moves the clock and the samples after it later, losing none.
      if (step % 4 == 0 && lane_delay_ns[lane] > 0.0) begin
        next_time += lane_delay_ns[lane];
        lane_delay_ns[lane] = 0.0;
      end

      // A hold stops the clock low and loses no sample. The clock then
      // resumes on its own grid.
      if (step % 4 == 0 && lane_hold_due(lane)) begin
        lane_held[lane] = 1'b1;
        while (lane_hold_due(lane)) #(lane_period[lane] / 4.0);
        lane_held[lane] = 1'b0;
        while (next_time < $realtime) next_time += lane_period[lane];
      end

      #(next_time - $realtime);
      case (step % 4)
        0: begin
          if (lane_start_pending[lane]) begin
            lane_streaming[lane] = 1'b1;
            lane_start_pending[lane] = 1'b0;
          end
          sample = lane_next(lane);
          if (lane_edges[lane] + 1 == lane_marker_edge[lane]) sample[24] = 1'b1;
          {lane_frame[lane], lane_data[lane]} = sample;
        end
        1: begin
          lane_clk[lane] = 1'b1;
          lane_edges[lane]++;
          if (lane_frame[lane]) lane_marker_cycle[lane].push_back(cycle);
        end
        2: {lane_frame[lane], lane_data[lane]} = lane_next(lane);
        3: begin
          lane_clk[lane] = 1'b0;
          if (lane_frame[lane]) lane_marker_cycle[lane].push_back(cycle);
          if (lane_reset_left[lane] > 0) begin
            lane_reset_left[lane]--;
            lane_rst_n[lane] = (lane_reset_left[lane] == 0);
            lane_release_edge[lane] = lane_edges[lane];
          end
        end
      endcase
      next_time += lane_period[lane] / 4.0;
      step++;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_streaming[lane] = 1'b0;
      lane_pos[lane] = 0;
      lane_lead[lane] = 0;
      lane_extra_lead[lane] = 0;
      lane_shift_at[lane] = -10;
      lane_pause_ns[lane] = 0.0;
      lane_period[lane] = LANE_PERIOD_NS;
      lane_extra_marker[lane] = -10;
      lane_delay_ns[lane] = 0.0;
      lane_garbage[lane] = 1'b0;
      lane_no_marker[lane] = 1'b0;
      lane_marker_every[lane] = 0;
      lane_marker_count[lane] = 0;
      marker_base[lane] = 0;
      lane_edges[lane] = 0;
      lane_start_pending[lane] = 1'b0;
      lane_reset_left[lane] = 0;
      lane_release_edge[lane] = 0;
      lane_marker_edge[lane] = -1;
      lane_stop_edge[lane] = -1;
      lane_hold_index[lane] = -1;
      lane_held[lane] = 1'b0;
    end
    fork
      lane_run(0);
      lane_run(1);
      lane_run(2);
      lane_run(3);
    join_none
  end

  // Cycle of the last lane's marker of window `window` of the current
  // streams, or -1 while one of them is still to come
  function automatic longint marker_cycle(input int window);
    longint latest;
    latest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_marker_cycle[lane].size() <= marker_base[lane] + window) return -1;
      if (lane_marker_cycle[lane][marker_base[lane] + window] > latest) begin
        latest = lane_marker_cycle[lane][marker_base[lane] + window];
      end
    end
    return latest;
  endfunction

  task automatic wait_marker(input int window, output longint marker);
    longint stop;
    stop = cycle + 4000;
    marker = marker_cycle(window);
    while (marker < 0 && cycle < stop) begin
      @(negedge core_clk);
      marker = marker_cycle(window);
    end
    if (marker < 0) begin
      fail($sformatf("marker of window %0d not seen on every lane", window));
    end
  endtask

  function automatic bit lanes_done();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_streaming[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Slot strobe
  // ==========================================================================

  bit     strobe_consecutive = 1'b0;
  bit     strobe_mute = 1'b0;
  longint strobe_target = -1;

  always @(negedge core_clk) begin
    if (strobe_mute) begin
      strobe_pending = 0;
    end
    if (cycle == strobe_target) begin
      slot_strobe = 1'b1;
      strobe_count++;
    end else if (strobe_pending > 0 && (!slot_strobe || strobe_consecutive)) begin
      slot_strobe = 1'b1;
      strobe_pending--;
      strobe_count++;
    end else begin
      slot_strobe = 1'b0;
    end
  end

  // ==========================================================================
  // Pass-through bus: random traffic, checked every cycle
  // ==========================================================================

  logic [511:0] bus_sent_data [2] = '{default: '0};
  logic         bus_sent_valid [2] = '{default: 1'b0};
  int           bus_history = 0;
  int           bus_errors = 0;
  longint       bus_checks = 0;

  always @(negedge core_clk) begin
    logic [511:0] data;
    if (bus_history >= 2) begin
      bus_checks++;
      if (bus_out_valid !== bus_sent_valid[1] || bus_out_data !== bus_sent_data[1]) begin
        bus_errors++;
        if (bus_errors <= 5) begin
          fail($sformatf("bus_out differs from bus_in two cycles earlier at cycle %0d (valid %b, expected %b)",
                         cycle, bus_out_valid, bus_sent_valid[1]));
        end
      end
    end
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom;
    end
    bus_sent_data[1] = bus_sent_data[0];
    bus_sent_valid[1] = bus_sent_valid[0];
    bus_sent_data[0] = data;
    bus_sent_valid[0] = $urandom_range(0, 3) != 0;
    bus_in_data = bus_sent_data[0];
    bus_in_valid = bus_sent_valid[0];
    if (bus_history < 2) begin
      bus_history++;
    end
  end

  // ==========================================================================
  // Reset monitor: ports silent while their logic is in reset
  // ==========================================================================

  int     core_reset_cycles = 0;
  int     axi_reset_edges = 0;
  int     since_core_reset = 1000;
  real    axi_rise_time = -1.0;
  real    axi_fall_time = -1.0;

  // Outputs are judged only once the resets have acted, because every flop
  // may hold anything at power-up. The report stream is judged from the
  // release of a core reset that has acted, axi_clk_out once that reset
  // has stopped it, and the AXI slave from the 8th core_clk edge after the
  // release, its own reset having been applied as well.
  bit     core_reset_acted = 1'b0;
  bit     axi_reset_applied = 1'b0;
  bit     report_checks = 1'b0;
  bit     clock_checks = 1'b0;
  bit     axi_checks = 1'b0;

  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    since_core_reset = core_rst_n ? since_core_reset + 1 : 0;

    // start of judging
    if (core_reset_cycles > RESET_SETTLE) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_cycles > RESET_SETTLE + 2) begin
      clock_checks = 1'b1;
    end
    if (!axi_rst_n) begin
      axi_reset_applied = 1'b1;
    end
    if (core_reset_acted && core_rst_n) begin
      report_checks = 1'b1;
    end
    if (report_checks && axi_reset_applied && axi_rst_n && since_core_reset > RESET_SETTLE) begin
      axi_checks = 1'b1;
    end

    // ports during a reset
    if (core_reset_cycles > RESET_SETTLE) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("AXI ready high %0d cycles into a core reset: aw %b w %b ar %b", core_reset_cycles,
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid high %0d cycles into a core reset", core_reset_cycles));
      end
      if (axi_clk_out !== 1'b0 && core_reset_cycles > RESET_SETTLE + 2) begin
        fail($sformatf("axi_clk_out high %0d cycles into a core reset", core_reset_cycles));
      end
    end
    if (axi_checks && !axi_rst_n && axi_reset_edges >= AXI_RESET_EDGES) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI slave output high %0d axi_clk_out edges into an AXI reset", axi_reset_edges));
      end
    end
  end

  // axi_clk_out: a high phase of exactly one core period, no runt, once
  // the first core reset has acted
  always @(axi_clk_out) begin
    if (!clock_checks) begin
      axi_rise_time = -1.0;
      axi_fall_time = -1.0;
    end else if (axi_clk_out === 1'b1) begin
      if (axi_fall_time >= 0.0 && $realtime - axi_fall_time < period_ns - 0.002) begin
        fail($sformatf("axi_clk_out low phase of %0.3f ns", $realtime - axi_fall_time));
      end
      axi_rise_time = $realtime;
      axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
    end else if (axi_clk_out === 1'b0) begin
      if (axi_rise_time >= 0.0 && ($realtime - axi_rise_time < period_ns - 0.002 ||
                                   $realtime - axi_rise_time > period_ns + 0.002)) begin
        fail($sformatf("axi_clk_out high phase of %0.3f ns", $realtime - axi_rise_time));
      end
      axi_fall_time = $realtime;
    end
  end

  always @(negedge axi_rst_n) begin
    axi_reset_edges = 0;
  end

  // ==========================================================================
  // Report sink
  // ==========================================================================

  typedef enum {RPT_NONE, RPT_EXACT, RPT_FREE, RPT_SUBSEQ} rpt_mode_t;

  rpt_mode_t   rpt_mode = RPT_NONE;
  bit          rpt_hold = 1'b0;
  int          rpt_ready_percent = 100;
  int          rpt_hold_group = -1;

  logic [63:0] expect_beats [$];
  int          expect_index = 0;

  logic [63:0] beat_log [$];
  longint      beat_cycle [$];
  longint      group_valid_cycle [$];
  int          group_position = 0;
  logic [63:0] group_first = '0;
  logic [63:0] group_previous = '0;
  int          next_sequence = -1;
  logic [63:0] free_groups [$];
  int          subseq_group = 0;
  int          subseq_current = -1;
  int          subseq_lost = 0;
  int          subseq_flagged = 0;

  // fields that a lost resource leaves unchanged: [53:0] and [63]
  localparam logic [63:0] LOSS_MASK = 64'h803F_FFFF_FFFF_FFFF;

  function automatic void subsequence_beat(input logic [63:0] beat);
    int group;
    if (group_position == 0) begin
      group = subseq_group;
      while (4 * group < expect_beats.size() && (expect_beats[4 * group] & LOSS_MASK) != (beat & LOSS_MASK)) begin
        group++;
      end
      if (4 * group >= expect_beats.size()) begin
        fail($sformatf("report beat %016h matches no remaining expected resource", beat));
        subseq_current = -1;
        return;
      end
      subseq_lost += group - subseq_group;
      subseq_flagged += beat[62];
      subseq_current = group;
      subseq_group = group + 1;
      expect_index = 4 * subseq_group;
    end else if (subseq_current >= 0) begin
      if ((expect_beats[4 * subseq_current + group_position] & LOSS_MASK) != (beat & LOSS_MASK)) begin
        fail($sformatf("report beat %016h, expected %016h in bits [53:0] and [63]", beat,
                       expect_beats[4 * subseq_current + group_position]));
      end
    end
  endfunction

  logic        shown_valid = 1'b0;
  logic [63:0] shown_data = '0;
  logic        shown_accepted = 1'b1;

  function automatic void beat_structure(input logic [63:0] beat);
    logic [1:0] rank;
    rank = beat[41:40];
    if (rank != 2'(group_position)) begin
      fail($sformatf("report beat %0d of a group has rank %0d: %016h", group_position, rank, beat));
    end
    if (group_position == 0) begin
      group_first = beat;
      if (next_sequence >= 0 && beat[61:54] != 8'(next_sequence)) begin
        fail($sformatf("report sequence number %0d, expected %0d", beat[61:54], next_sequence));
      end
      next_sequence = (int'(beat[61:54]) + 1) % 256;
    end else begin
      if (beat[63:42] != group_first[63:42]) begin
        fail($sformatf("report beat %0d fields [63:42] differ from beat 0: %016h vs %016h",
                       group_position, beat, group_first));
      end
      if ($signed(beat[31:0]) > $signed(group_previous[31:0])) begin
        fail($sformatf("report scores not in decreasing order: %016h after %016h", beat, group_previous));
      end
      if (beat[31:0] == group_previous[31:0] && beat[39:32] <= group_previous[39:32]) begin
        fail($sformatf("equal scores not in codeword order: %016h after %016h", beat, group_previous));
      end
    end
    group_previous = beat;
  endfunction

  always @(negedge core_clk) begin
    bit offered;
    bit accept;

    offered = report_checks && (rpt_valid === 1'b1);

    // a beat shown and not taken stays until taken
    if (shown_valid && !shown_accepted && since_core_reset > RESET_SETTLE + 4) begin
      if (rpt_valid !== 1'b1 || rpt_data !== shown_data) begin
        fail($sformatf("report beat withdrawn or changed before acceptance: %016h", shown_data));
      end
    end

    if (!core_rst_n) begin
      group_position = 0;
      next_sequence = 0;
    end

    if (offered && group_position == 0 && rpt_hold_group >= 0 && group_valid_cycle.size() == rpt_hold_group) begin
      rpt_hold = 1'b1;
      rpt_hold_group = -1;
    end

    rpt_ready = !rpt_hold && ($urandom_range(0, 99) < rpt_ready_percent);
    accept = offered && rpt_ready;

    if (offered && group_position == 0 && (!shown_valid || shown_accepted)) begin
      group_valid_cycle.push_back(cycle);
    end

    shown_valid = offered;
    shown_data = rpt_data;
    shown_accepted = accept;

    if (accept) begin
      beat_log.push_back(rpt_data);
      beat_cycle.push_back(cycle + 1);
      beat_structure(rpt_data);
      case (rpt_mode)
        RPT_EXACT: begin
          if (expect_index >= expect_beats.size()) begin
            fail($sformatf("unexpected report beat %016h", rpt_data));
          end else begin
            if (rpt_data !== expect_beats[expect_index]) begin
              fail($sformatf("report beat %0d is %016h, expected %016h", expect_index, rpt_data,
                             expect_beats[expect_index]));
            end
            expect_index++;
          end
        end
        RPT_FREE: begin
          free_groups.push_back(rpt_data);
        end
        RPT_SUBSEQ: begin
          subsequence_beat(rpt_data);
        end
        default: begin
          fail($sformatf("report beat %016h where none is expected", rpt_data));
        end
      endcase
      group_position = (group_position + 1) % 4;
    end
  end

  // ==========================================================================
  // AXI master on axi_clk_out
  // ==========================================================================

  // Outputs are sampled at the core falling edge in the low phase of
  // axi_clk_out, which is the last moment before its next rising edge.
  logic        pre_awready = 1'b0;
  logic        pre_wready = 1'b0;
  logic        pre_arready = 1'b0;
  logic        pre_bvalid = 1'b0;
  logic [1:0]  pre_bresp = '0;
  logic        pre_rvalid = 1'b0;
  logic [1:0]  pre_rresp = '0;
  logic [31:0] pre_rdata = '0;

  always @(negedge core_clk) begin
    if (axi_clk_out === 1'b0) begin
      pre_awready = s_axi_awready;
      pre_wready = s_axi_wready;
      pre_arready = s_axi_arready;
      pre_bvalid = s_axi_bvalid;
      pre_bresp = s_axi_bresp;
      pre_rvalid = s_axi_rvalid;
      pre_rresp = s_axi_rresp;
      pre_rdata = s_axi_rdata;
    end
  end

  bit          axi_busy = 1'b0;
  int          axi_generation = 0;
  int          axi_access_count = 0;

  // slave rules: a response stays until taken, awready with wready
  logic        held_bvalid = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic        held_rvalid = 1'b0;
  logic [1:0]  held_rresp = '0;
  logic [31:0] held_rdata = '0;

  int edges_after_axi_reset = 0;

  always @(negedge axi_rst_n) begin
    edges_after_axi_reset = 0;
  end

  // An AXI reset drops a held response, and the protocol logic leaves
  // reset some edges after the pin.
  always @(posedge axi_clk_out) begin
    if (axi_rst_n && edges_after_axi_reset < 1000) begin
      edges_after_axi_reset++;
    end
    if (axi_checks && axi_rst_n && edges_after_axi_reset > 4) begin
      if (held_bvalid && (pre_bvalid !== 1'b1 || pre_bresp !== held_bresp)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (held_rvalid && (pre_rvalid !== 1'b1 || pre_rresp !== held_rresp || pre_rdata !== held_rdata)) begin
        fail("read response withdrawn or changed before it was taken");
      end
      if (pre_awready !== pre_wready) begin
        fail($sformatf("awready %b and wready %b differ", pre_awready, pre_wready));
      end
    end
    held_bvalid = axi_checks && axi_rst_n && pre_bvalid === 1'b1 && !s_axi_bready;
    held_bresp = pre_bresp;
    held_rvalid = axi_checks && axi_rst_n && pre_rvalid === 1'b1 && !s_axi_rready;
    held_rresp = pre_rresp;
    held_rdata = pre_rdata;
  end
  longint      axi_wait = 0;
  logic [15:0] axi_address = '0;
  longint      axi_edges = 0;
  int          bready_delay = 0;
  int          rready_delay = 0;
  bit          axi_immediate = 1'b0;
  longint      axi_accept_cycle = -1;
  longint      axi_present_edges = 0;
  longint      axi_accept_edges = 0;
  longint      axi_offered_cycle = -1;
  longint      axi_done_cycle = -1;
  longint      axi_accept_edge = 0;
  longint      axi_answer_edges = 0;

  always @(negedge core_clk) begin
    if (axi_busy && axi_accept_cycle >= 0 && axi_offered_cycle < 0 && (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1)) begin
      axi_offered_cycle = cycle;
    end
  end

  always @(posedge axi_clk_out) begin
    axi_edges <= axi_edges + 1;
  end

  // The current access as seen in the last high phase of axi_clk_out,
  // which is its state once the clock has stopped for a core reset
  bit          axi_answered = 1'b0;
  longint      stop_cycle = -1;
  bit          stop_accepted = 1'b0;
  bit          stop_answered = 1'b0;
  bit          stop_offered = 1'b0;
  int          stop_access = 0;

  always @(negedge core_clk) begin
    if (axi_clk_out === 1'b1) begin
      stop_cycle = cycle;
      stop_access = axi_busy ? axi_access_count : -1;
      stop_accepted = (axi_accept_cycle >= 0);
      stop_answered = axi_answered;
      stop_offered = (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1);
    end
  end

  always @(negedge core_clk) begin
    if (axi_busy && core_rst_n && axi_rst_n) begin
      axi_wait++;
      if (axi_wait == AXI_HANG_CYCLES) begin
        if (axi_accept_cycle >= 0) begin
          fail($sformatf("AXI access to %04h accepted and not answered in %0d cycles (%s)", axi_address,
                         AXI_HANG_CYCLES, activity));
        end else begin
          fail($sformatf("AXI access to %04h not accepted in %0d cycles (%s)", axi_address, AXI_HANG_CYCLES,
                         activity));
        end
        finish_run();
      end
    end
  end

  task automatic axi_acquire(input logic [15:0] address);
    while (axi_busy) begin
      @(negedge core_clk);
    end
    axi_busy = 1'b1;
    axi_access_count++;
    axi_wait = 0;
    axi_address = address;
    axi_accept_cycle = -1;
    axi_offered_cycle = -1;
    axi_answered = 1'b0;
    axi_present_edges = axi_edges;
  endtask

  // the falling core edge in the high phase after the next rising axi edge
  task automatic axi_drive_point();
    if (axi_immediate) begin
      axi_immediate = 1'b0;
    end else begin
      @(posedge axi_clk_out);
      @(negedge core_clk);
    end
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
    axi_done_cycle = cycle;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit complete);
    bit aw_done;
    bit w_done;
    int delay;
    int generation;
    axi_acquire(address);
    generation = axi_generation;
    complete = 1'b0;
    response = 2'bxx;
    axi_drive_point();
    if (generation != axi_generation) begin
      return;
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (bready_delay == 0);
    aw_done = 1'b0;
    w_done = 1'b0;
    delay = bready_delay;
    forever begin
      @(posedge axi_clk_out);
      if (generation != axi_generation) begin
        return;
      end
      if (aw_done && w_done && s_axi_bready && pre_bvalid) begin
        response = pre_bresp;
        complete = 1'b1;
        axi_answered = 1'b1;
        axi_answer_edges = axi_edges - axi_accept_edge;
        @(negedge core_clk);
        axi_idle();
        return;
      end
      if (s_axi_awvalid && pre_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && pre_wready) begin
        w_done = 1'b1;
      end
      if (aw_done && w_done && axi_accept_cycle < 0) begin
        axi_accept_cycle = cycle;
        axi_accept_edges = axi_edges - axi_present_edges;
        axi_accept_edge = axi_edges;
      end
      @(negedge core_clk);
      if (generation != axi_generation) begin
        return;
      end
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      if (aw_done && w_done) begin
        if (delay > 0) begin
          delay--;
        end
        s_axi_bready = (delay == 0);
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit complete);
    bit ar_done;
    int delay;
    int generation;
    axi_acquire(address);
    generation = axi_generation;
    complete = 1'b0;
    response = 2'bxx;
    data = 'x;
    axi_drive_point();
    if (generation != axi_generation) begin
      return;
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (rready_delay == 0);
    ar_done = 1'b0;
    delay = rready_delay;
    forever begin
      @(posedge axi_clk_out);
      if (generation != axi_generation) begin
        return;
      end
      if (ar_done && s_axi_rready && pre_rvalid) begin
        response = pre_rresp;
        data = pre_rdata;
        complete = 1'b1;
        axi_answered = 1'b1;
        axi_answer_edges = axi_edges - axi_accept_edge;
        @(negedge core_clk);
        axi_idle();
        return;
      end
      if (s_axi_arvalid && pre_arready) begin
        ar_done = 1'b1;
        if (axi_accept_cycle < 0) begin
          axi_accept_cycle = cycle;
          axi_accept_edges = axi_edges - axi_present_edges;
          axi_accept_edge = axi_edges;
        end
      end
      @(negedge core_clk);
      if (generation != axi_generation) begin
        return;
      end
      s_axi_arvalid = !ar_done;
      if (ar_done) begin
        if (delay > 0) begin
          delay--;
        end
        s_axi_rready = (delay == 0);
      end
    end
  endtask

  // Read and write presented on the same edge. The edges of their address
  // handshakes are returned so that the order can be checked.
  task automatic axi_read_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                input logic [31:0] write_data, output logic [31:0] read_data,
                                output logic [1:0] read_response, output logic [1:0] write_response,
                                output longint read_edge, output longint write_edge);
    bit ar_done;
    bit aw_done;
    bit w_done;
    bit r_done;
    bit b_done;
    axi_acquire(read_address);
    read_edge = -1;
    write_edge = -1;
    read_data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    axi_drive_point();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    {ar_done, aw_done, w_done, r_done, b_done} = '0;
    while (!(r_done && b_done)) begin
      @(posedge axi_clk_out);
      if (ar_done && !r_done && pre_rvalid) begin
        r_done = 1'b1;
        read_data = pre_rdata;
        read_response = pre_rresp;
      end
      if (aw_done && w_done && !b_done && pre_bvalid) begin
        b_done = 1'b1;
        write_response = pre_bresp;
      end
      if (s_axi_arvalid && pre_arready) begin
        ar_done = 1'b1;
        read_edge = axi_edges;
      end
      if (s_axi_awvalid && pre_awready) begin
        aw_done = 1'b1;
        write_edge = axi_edges;
      end
      if (s_axi_wvalid && pre_wready) begin
        w_done = 1'b1;
      end
      @(negedge core_clk);
      s_axi_arvalid = !ar_done;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_rready = !r_done;
      s_axi_bready = !b_done;
    end
    axi_idle();
  endtask

  // ==========================================================================
  // Register access helpers with a model of the writable registers
  // ==========================================================================

  logic [31:0] reg_model [logic [15:0]];

  function automatic logic [31:0] reg_mask(input logic [15:0] address);
    case (address)
      REG_CTRL:      return 32'h0000_00F1;
      REG_WINDOW:    return 32'h0000_0FFF;
      REG_RES_COUNT: return 32'h0000_007F;
      REG_SEED:      return 32'h7FFF_FFFF;
      REG_DC_SHIFT:  return 32'h0000_000F;
      REG_SHIFTS:    return 32'h001F_1F0F;
      REG_BETA:      return 32'h0000_00FF;
      default:       return (address >= REG_IQ0 && address < REG_STATUS) ? 32'h0FFF_0FFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_after_write(input logic [15:0] address, input logic [31:0] old,
                                                  input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old[8*lane +: 8];
    end
    value &= reg_mask(address);
    if (address == REG_WINDOW) begin
      value = (value < 64) ? 64 : (value > 2048) ? 2048 : value;
    end
    if (address == REG_RES_COUNT) begin
      value = (value < 1) ? 1 : (value > 64) ? 64 : value;
    end
    return value;
  endfunction

  function automatic void reg_model_reset();
    reg_model.delete();
    reg_model[REG_CTRL] = 0;
    reg_model[REG_WINDOW] = 256;
    reg_model[REG_RES_COUNT] = 64;
    reg_model[REG_SEED] = 0;
    reg_model[REG_DC_SHIFT] = 8;
    reg_model[REG_SHIFTS] = 0;
    reg_model[REG_BETA] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      reg_model[REG_IQ0 + 16'(4 * lane)] = 0;
    end
  endfunction

  // A register access is answered within 16 axi_clk_out cycles of its
  // acceptance, and the edge that takes the response counts as one more.
  function automatic void check_answer_time(input logic [15:0] address);
    if (address < WIN_CODEBOOK && axi_answer_edges > 17 && since_core_reset > 200) begin
      fail($sformatf("access to %04h answered %0d axi_clk_out edges after acceptance", address, axi_answer_edges));
    end
  endfunction

  task automatic write_check(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit         complete;
    axi_write(address, data, strobe, response, complete);
    check_answer_time(address);
    if (!complete) begin
      fail($sformatf("write to %04h did not complete", address));
    end else if (response !== expected) begin
      fail($sformatf("write to %04h answered %b, expected %b", address, response, expected));
    end
    if (complete && response === RESP_OKAY && reg_model.exists(address)) begin
      reg_model[address] = reg_after_write(address, reg_model[address], data, strobe);
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         complete;
    axi_read(address, data, response, complete);
    check_answer_time(address);
    if (!complete) begin
      fail($sformatf("read of %04h did not complete", address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("read of %04h answered %b", address, response));
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic read_error(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    axi_read(address, data, response, complete);
    if (!complete || response !== RESP_SLVERR || data !== 32'h0) begin
      fail($sformatf("read of %04h: response %b data %08h, expected SLVERR and 0", address, response, data));
    end
  endtask

  task automatic check_registers();
    foreach (reg_model[address]) begin
      read_check(address, reg_model[address]);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(REG_STATUS, status);
  endtask

  task automatic clear_status();
    write_check(REG_STATUS, 32'h0000_1FFF);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_model_reset();
  endtask

  // The master drops its access and keeps its valid signals low.
  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    axi_reset_edges = 0;
    axi_generation++;
    axi_idle();
  endtask

  task automatic axi_reset(input int cycles = AXI_RESET_CYCLES);
    @(negedge core_clk);
    assert_axi_reset();
    repeat (cycles) @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic lane_reset(input int lane, input int lane_cycles = LANE_RESET_CYCLES);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b0;
    repeat (lane_cycles) @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Test case files
  // ==========================================================================

  string       case_name = "";
  logic [64:0] file_regs [256];
  logic [32:0] file_codebook [256];
  logic [16:0] file_strobes [256];
  logic [64:0] file_report [MAX_BEATS];
  logic [48:0] file_cov [MAX_COV];
  logic [32:0] file_scores [256];

  int          regs_count = 0;
  int          strobes_count = 0;
  int          report_count = 0;
  int          cov_count = 0;
  logic [31:0] codebook [256];
  int          marker_pos [4][$];

  // one bit wider than the data: the top bit marks a line the file did not fill
  function automatic int load_lane(input int lane, input string path);
    int count;
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      case (lane)
        0: lane_mem0[index] = 32'hFFFF_FFFF;
        1: lane_mem1[index] = 32'hFFFF_FFFF;
        2: lane_mem2[index] = 32'hFFFF_FFFF;
        default: lane_mem3[index] = 32'hFFFF_FFFF;
      endcase
    end
    case (lane)
      0: $readmemh(path, lane_mem0);
      1: $readmemh(path, lane_mem1);
      2: $readmemh(path, lane_mem2);
      default: $readmemh(path, lane_mem3);
    endcase
    count = 0;
    while (count < MAX_SAMPLES) begin
      logic [31:0] word;
      case (lane)
        0: word = lane_mem0[count];
        1: word = lane_mem1[count];
        2: word = lane_mem2[count];
        default: word = lane_mem3[count];
      endcase
      if (word[31]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    foreach (file_regs[index]) file_regs[index] = {1'b1, 64'h0};
    foreach (file_codebook[index]) file_codebook[index] = {1'b1, 32'h0};
    foreach (file_strobes[index]) file_strobes[index] = {1'b1, 16'h0};
    foreach (file_report[index]) file_report[index] = {1'b1, 64'h0};
    foreach (file_cov[index]) file_cov[index] = {1'b1, 48'h0};
    foreach (file_scores[index]) file_scores[index] = {1'b1, 32'h0};

    $readmemh({folder, "regs.hex"}, file_regs);
    $readmemh({folder, "codebook.hex"}, file_codebook);
    $readmemh({folder, "strobes.hex"}, file_strobes);
    $readmemh({folder, "report.hex"}, file_report);
    $readmemh({folder, "cov.hex"}, file_cov);
    $readmemh({folder, "scores.hex"}, file_scores);
    for (int lane = 0; lane < 4; lane++) begin
      lane_len[lane] = load_lane(lane, $sformatf("%slane%0d.hex", folder, lane));
    end

    regs_count = 0;
    while (regs_count < 256 && !file_regs[regs_count][64]) regs_count++;
    strobes_count = 0;
    while (strobes_count < 256 && !file_strobes[strobes_count][16]) strobes_count++;
    report_count = 0;
    while (report_count < MAX_BEATS && !file_report[report_count][64]) report_count++;
    cov_count = 0;
    while (cov_count < MAX_COV && !file_cov[cov_count][48]) cov_count++;
    for (int word = 0; word < 256; word++) begin
      if (file_codebook[word][32] || file_scores[word][32]) begin
        fail($sformatf("case %s: codebook.hex or scores.hex has fewer than 256 lines", name));
        break;
      end
      codebook[word] = file_codebook[word][31:0];
    end

    for (int lane = 0; lane < 4; lane++) begin
      marker_pos[lane].delete();
      for (int index = 0; index < lane_len[lane]; index++) begin
        if (lane_word(lane, index)[24]) marker_pos[lane].push_back(index);
      end
      if (lane_len[lane] == 0 || marker_pos[lane].size() == 0) begin
        fail($sformatf("case %s: lane %0d file is empty or has no marker", name, lane));
      end
    end
    if (report_count % 4 != 0 || report_count == 0) begin
      fail($sformatf("case %s: report.hex has %0d beats", name, report_count));
    end
    note($sformatf("case %s: %0d samples, %0d markers, %0d register writes, %0d strobes, %0d beats, %0d cov values",
                   name, lane_len[0], marker_pos[0].size(), regs_count, strobes_count, report_count, cov_count));
  endtask

  // ==========================================================================
  // Scoring reference
  // ==========================================================================

  longint cosine_table [65];

  function automatic void build_cosine();
    real value;
    for (int k = 0; k <= 64; k++) begin
      value = 511.0 * $cos(2.0 * 3.14159265358979323846 * k / 256.0);
      cosine_table[k] = (value >= 0.0) ? longint'($floor(value + 0.5)) : -longint'($floor(-value + 0.5));
    end
  endfunction

  function automatic longint cosine(input int phase);
    int quadrant;
    int index;
    phase &= 255;
    quadrant = phase >> 6;
    index = phase & 63;
    case (quadrant)
      0:       return cosine_table[index];
      1:       return -cosine_table[64 - index];
      2:       return -cosine_table[index];
      default: return cosine_table[64 - index];
    endcase
  endfunction

  function automatic longint sine(input int phase);
    return cosine((phase - 64) & 255);
  endfunction

  function automatic longint saturate32(input longint value, inout bit saturated);
    if (value > 64'sd2147483647) begin
      saturated = 1'b1;
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      saturated = 1'b1;
      return -64'sd2147483648;
    end
    return value;
  endfunction

  // matrix values in entry order: 4 diagonals, then Re/Im of 01 02 03 12 13 23
  function automatic longint quadratic(input longint values [16], input logic [31:0] word);
    int     phase [4];
    int     pair;
    longint total;
    for (int k = 0; k < 4; k++) phase[k] = word[8*k +: 8];
    total = 512 * (values[0] + values[1] + values[2] + values[3]);
    pair = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        int difference;
        difference = (phase[j] - phase[i]) & 255;
        total += 2 * (values[4 + 2 * pair] * cosine(difference) - values[5 + 2 * pair] * sine(difference));
        pair++;
      end
    end
    return total;
  endfunction

  longint ref_scores [256];
  int     ref_best [4];
  bit     ref_saturated;

  function automatic void score_entry(input longint entry [32], input int beta);
    longint signal_part [16];
    longint sample_part [16];
    longint a;
    longint b;
    for (int v = 0; v < 16; v++) begin
      signal_part[v] = entry[v];
      sample_part[v] = entry[16 + v];
    end
    ref_saturated = 1'b0;
    for (int k = 0; k < 4; k++) ref_best[k] = -1;
    for (int word = 0; word < 256; word++) begin
      a = saturate32(quadratic(signal_part, codebook[word]) >>> 6, ref_saturated);
      b = saturate32(quadratic(sample_part, codebook[word]) >>> 6, ref_saturated);
      ref_scores[word] = saturate32(a - ((beta * b) >>> 6), ref_saturated);
      for (int rank = 0; rank < 4; rank++) begin
        if (ref_best[rank] < 0 || ref_scores[word] > ref_scores[ref_best[rank]]) begin
          for (int move = 3; move > rank; move--) ref_best[move] = ref_best[move - 1];
          ref_best[rank] = word;
          break;
        end
      end
    end
  endfunction

  // Reads one stored entry through the covariance window and checks the
  // four beats of its report against the scoring rules.
  task automatic check_group_from_entry(input logic [63:0] beats [4], input int beta, input logic [3:0] zero_lanes);
    longint      entry [32];
    logic [31:0] data;
    int          address;
    logic [7:0]  index;
    index = {beats[0][49:48], beats[0][47:42]};
    for (int v = 0; v < 32; v++) begin
      address = 32'h8000 + 128 * index + 4 * v;
      read_value(16'(address), data);
      if (data[31:23] != {9{data[23]}}) begin
        fail($sformatf("covariance value %04h = %08h is not a sign-extended 24-bit value", address, data));
      end
      entry[v] = longint'($signed(data));
    end
    for (int v = 0; v < 32; v++) begin
      if (value_uses_lane(v % 16, zero_lanes) && entry[v] != 0) begin
        fail($sformatf("entry %02h value %0d is %0d for a disabled lane", index, v, entry[v]));
      end
    end
    score_entry(entry, beta);
    for (int rank = 0; rank < 4; rank++) begin
      if (beats[rank][39:32] != 8'(ref_best[rank]) || $signed(beats[rank][31:0]) != ref_scores[ref_best[rank]]) begin
        fail($sformatf("entry %02h rank %0d reports codeword %0d score %0d, scoring the stored entry gives %0d score %0d",
                       index, rank, beats[rank][39:32], $signed(beats[rank][31:0]), ref_best[rank],
                       ref_scores[ref_best[rank]]));
      end
      if (beats[rank][63] != ref_saturated) begin
        fail($sformatf("entry %02h saturation bit %b, expected %b", index, beats[rank][63], ref_saturated));
      end
    end
  endtask

  function automatic bit value_uses_lane(input int v, input logic [3:0] lanes);
    int pair_i [6] = '{0, 0, 0, 1, 1, 2};
    int pair_j [6] = '{1, 2, 3, 2, 3, 3};
    if (v < 4) return lanes[v];
    return lanes[pair_i[(v - 4) / 2]] || lanes[pair_j[(v - 4) / 2]];
  endfunction

  // ==========================================================================
  // Measurement of one case
  // ==========================================================================

  // knobs of the next measurement
  logic [31:0] ctrl_value = '0;
  int          override_res_count = 0;
  int          override_mask = -1;
  bit          skip_codebook = 1'b0;

  // results of the last measurement
  int          measure_start_beat = 0;

  // knobs of the strobe schedule
  bit          strobe_every_window = 1'b0;
  int          extra_strobe_window [$];
  int          early_strobes = 0;
  int          extra_strobe_offset = 40;
  int          overlap_window = -1;

  function automatic int strobe_position(input int window, input int offset = 0);
    return marker_pos[0][window - 1] + (marker_pos[0][window] - marker_pos[0][window - 1]) / 2 + offset;
  endfunction

  // Bench strobe positions in lane 0 samples: the case's own schedule, or
  // one strobe in every window, plus any extra strobes.
  task automatic plan_strobes();
    int window;
    int file_positions [$];
    int file_res_count;
    strobe_at.delete();
    for (int index = 0; index < strobes_count; index++) begin
      window = file_strobes[index][15:0];
      if (window < 1 || window >= marker_pos[0].size()) begin
        fail($sformatf("case %s: strobe for window %0d outside the lane files", case_name, window));
      end else begin
        file_positions.push_back(strobe_position(window));
      end
    end
    if (strobe_every_window) begin
      for (int next = 1; next < marker_pos[0].size(); next++) strobe_at.push_back(strobe_position(next));
    end else begin
      strobe_at = file_positions;
    end
    foreach (extra_strobe_window[index]) begin
      strobe_at.push_back(strobe_position(extra_strobe_window[index], extra_strobe_offset));
    end
    strobe_at.sort();
    strobe_next = 0;
    strobe_pending = 0;

    file_res_count = 64;
    for (int index = 0; index < regs_count; index++) begin
      if (file_regs[index][47:32] == REG_RES_COUNT) file_res_count = file_regs[index][6:0];
    end
    plan_windows(file_positions, file_res_count, 0, -1, case_stored, case_slot, case_resource, case_extra);
    plan_windows(strobe_at, reg_model[REG_RES_COUNT], early_strobes, overlap_window, stored_windows, bench_slot,
                 bench_resource, bench_extra);
  endtask

  // Windows that a strobe schedule arms, with their slot and resource
  int stored_windows [$];
  int bench_slot [int];
  int bench_resource [int];
  bit bench_extra = 1'b0;
  int case_stored [$];
  int case_slot [int];
  int case_resource [int];
  bit case_extra = 1'b0;

  // An overlap window is followed by a window start 400 samples after its
  // marker, which aborts it and is aborted in turn by the next marker.
  function automatic void plan_windows(input int positions [$], input int res_count, input int initial_strobes,
                                       input int overlap, output int stored [$], output int slots [int],
                                       output int resources [int], output bit extra);
    int  slot;
    int  resource;
    int  next;
    bit  armed;
    slot = (3 + initial_strobes) % 4;
    resource = 0;
    next = 0;
    armed = 1'b0;
    extra = 1'b0;
    stored.delete();
    slots.delete();
    resources.delete();
    for (int window = 1; window < marker_pos[0].size(); window++) begin
      while (next < positions.size() && positions[next] < marker_pos[0][window]) begin
        armed = 1'b1;
        slot = (slot + 1) % 4;
        resource = 0;
        next++;
      end
      if (armed) begin
        if (resource < res_count) begin
          if (window != overlap) begin
            stored.push_back(window);
            slots[window] = slot;
            resources[window] = resource;
          end
          resource++;
        end else begin
          extra = 1'b1;
        end
        if (window == overlap) begin
          if (resource < res_count) begin
            resource++;
          end else begin
            extra = 1'b1;
          end
        end
      end
    end
  endfunction

  task automatic configure_case();
    logic [15:0] address;
    logic [31:0] data;
    bit          enable_seen;
    enable_seen = 1'b0;
    ctrl_value = 32'h0000_00F1;
    for (int index = 0; index < regs_count; index++) begin
      address = file_regs[index][47:32];
      data = file_regs[index][31:0];
      if (address == REG_CTRL) begin
        ctrl_value = data;
        enable_seen = 1'b1;
      end else begin
        write_check(address, data);
      end
    end
    if (override_res_count > 0) begin
      write_check(REG_RES_COUNT, override_res_count);
    end
    if (override_mask >= 0) begin
      ctrl_value[7:4] = 4'(override_mask);
    end
    ctrl_value[0] = 1'b1;
  endtask

  task automatic load_codebook();
    for (int word = 0; word < 256; word++) begin
      write_check(WIN_CODEBOOK + 16'(4 * word), codebook[word]);
    end
  endtask

  // With lane_word_start each driver starts its stream on a rising edge,
  // so that even file samples open a word.
  task automatic start_streams();
    @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      marker_base[lane] = lane_marker_cycle[lane].size();
      lane_extra_marker[lane] = (overlap_window >= 0) ? marker_pos[lane][overlap_window] + 400 : -10;
      lane_pos[lane] = 0;
      lane_lead[lane] = lane_extra_lead[lane];
      if (lane_word_start) lane_start_pending[lane] = 1'b1;
      else lane_streaming[lane] = 1'b1;
    end
    while (lane_start_pending[0] || lane_start_pending[1] || lane_start_pending[2] || lane_start_pending[3]) begin
      @(negedge core_clk);
    end
  endtask

  task automatic stop_streams();
    for (int lane = 0; lane < 4; lane++) begin
      lane_streaming[lane] = 1'b0;
    end
    strobe_at.delete();
    strobe_pending = 0;
  endtask

  // Expected beats and covariance words of the case, with slot, resource
  // and sequence number following the bench's own strobe schedule and the
  // lanes it disables.
  logic [31:0] expect_cov [logic [15:0]];

  function automatic void expect_case();
    int          window;
    int          report_number;
    logic [63:0] beat;
    logic [15:0] address;
    logic [31:0] value;
    logic [3:0]  mask;
    expect_beats.delete();
    expect_cov.delete();
    mask = ctrl_value[7:4];
    report_number = 0;
    for (int group = 0; group < report_count / 4; group++) begin
      if (group >= case_stored.size()) begin
        fail($sformatf("case %s: more reports than stored windows", case_name));
        break;
      end
      window = case_stored[group];
      beat = file_report[4 * group][63:0];
      if (case_overruns() == 0 && (beat[49:48] != 2'(case_slot[window]) || beat[47:42] != 6'(case_resource[window]))) begin
        fail($sformatf("case %s: report %0d names slot %0d resource %0d, the strobes give %0d %0d", case_name,
                       group, beat[49:48], beat[47:42], case_slot[window], case_resource[window]));
      end
      if (bench_slot.exists(window)) begin
        for (int rank = 0; rank < 4; rank++) begin
          beat = file_report[4 * group + rank][63:0];
          beat[49:48] = 2'(bench_slot[window]);
          beat[47:42] = 6'(bench_resource[window]);
          beat[53:50] = mask;
          beat[61:54] = 8'(report_number);
          expect_beats.push_back(beat);
        end
        report_number++;
      end
    end
    for (int index = 0; index < cov_count; index++) begin
      int block;
      int v;
      block = index / 32;
      v = index % 32;
      if (block < case_stored.size() && bench_slot.exists(case_stored[block])) begin
        window = case_stored[block];
        address = 16'h8000 + 16'(128 * (64 * bench_slot[window] + bench_resource[window]) + 4 * v);
        value = value_uses_lane(v % 16, ~mask) ? 32'h0 : file_cov[index][31:0];
        expect_cov[address] = value;
      end
    end
    expect_index = 0;
    subseq_group = 0;
    subseq_current = -1;
    subseq_lost = 0;
    subseq_flagged = 0;
  endfunction

  // Starts a case from a core reset: registers, codebook, enable, streams.
  task automatic begin_case(input rpt_mode_t mode);
    activity = {"starting case ", case_name};
    stop_streams();
    rpt_mode = RPT_NONE;
    core_reset();
    wait_cycles(8);
    configure_case();
    if (!skip_codebook) begin
      load_codebook();
    end
    write_check(REG_CTRL, ctrl_value);
    clear_status();
    plan_strobes();
    if (early_strobes > 0) begin
      strobe_pending += early_strobes;
      wait (strobe_pending == 0);
      wait_cycles(4);
    end
    expect_case();
    measure_start_beat = beat_log.size();
    group_valid_cycle.delete();
    free_groups.delete();
    rpt_mode = mode;
    start_streams();
    activity = {"streaming case ", case_name};
  endtask

  // Waits for the streams to end and every expected beat to arrive.
  task automatic finish_case(input int expected_beats, input int grace = 2000);
    longint limit;
    while (!lanes_done()) begin
      @(negedge core_clk);
    end
    limit = cycle + 6000;
    while ((beat_log.size() - measure_start_beat) < expected_beats && cycle < limit) begin
      @(negedge core_clk);
    end
    if ((beat_log.size() - measure_start_beat) < expected_beats) begin
      fail($sformatf("case %s: %0d report beats received, %0d expected", case_name,
                     beat_log.size() - measure_start_beat, expected_beats));
    end
    wait_cycles(grace);
  endtask

  task automatic check_cov_window();
    foreach (expect_cov[address]) begin
      read_check(address, expect_cov[address]);
    end
  endtask

  task automatic check_score_window();
    for (int word = 0; word < 256; word++) begin
      read_check(WIN_SCORES + 16'(4 * word), file_scores[word][31:0]);
    end
  endtask

  // stored resources and expected overrun count of the case
  function automatic int case_overruns();
    return cov_count / 32 - report_count / 4;
  endfunction

  task automatic check_case_status(input bit realign_allowed = 1'b0);
    logic [31:0] status;
    bit          overrun;
    bit          saturated;
    overrun = 1'b0;
    saturated = 1'b0;
    for (int index = 0; index < report_count; index++) begin
      overrun |= file_report[index][62];
      saturated |= file_report[index][63];
    end
    read_status(status);
    if (status[7:0] != 0) begin
      fail($sformatf("case %s: STATUS %08h shows overflow or underflow", case_name, status));
    end
    if (!realign_allowed && status[ST_REALIGN]) begin
      fail($sformatf("case %s: STATUS %08h shows a realignment", case_name, status));
    end
    if (status[ST_OVERRUN] != (overrun || case_overruns() > 0)) begin
      fail($sformatf("case %s: STATUS.OVERRUN %b, expected %b", case_name, status[ST_OVERRUN], overrun));
    end
    if (status[ST_SCORE_SAT] != saturated) begin
      fail($sformatf("case %s: STATUS.SCORE_SAT %b, expected %b", case_name, status[ST_SCORE_SAT], saturated));
    end
    if (status[ST_EXTRA] != bench_extra || status[ST_OVERLAP]) begin
      fail($sformatf("case %s: STATUS %08h, EXTRA %b and no OVERLAP expected", case_name, status, bench_extra));
    end
    read_check(REG_OVERRUN, case_overruns(), 32'h0000_FFFF);
  endtask

  task automatic run_case_exact(input string name, input bit readback = 1'b1);
    load_case(name);
    begin_case(RPT_EXACT);
    finish_case(report_count);
    if (expect_index != report_count) begin
      fail($sformatf("case %s: %0d of %0d beats matched", name, expect_index, report_count));
    end
    check_case_status();
    if (readback) begin
      check_cov_window();
      check_score_window();
    end
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    real    samples;
    real    cycles;
    longint score_cycles;
    int     first;
    int     last;
    logic [31:0] state;
    score_cycles = 800;

    load_case("workload");
    rpt_hold_group = 2;
    begin_case(RPT_EXACT);

    // Hold the third report until the next entry is queued, so that the
    // next pass starts at the acceptance of the held pass's last beat.
    wait (rpt_hold == 1'b1);
    do begin
      read_value(REG_STATE, state);
    end while (state[12:10] == 0 && !lanes_done());
    rpt_hold = 1'b0;

    finish_case(report_count);
    if (expect_index != report_count) begin
      fail($sformatf("case workload: %0d of %0d beats matched", expect_index, report_count));
    end
    check_case_status();
    check_cov_window();
    check_score_window();
    rpt_mode = RPT_NONE;

    // score_cycles: between the fourth-beat acceptances of the held pass
    // and of the next one, whose entry was waiting. A cycle between the two
    // passes would be counted, so the figure is an upper bound.
    begin
      longint start;
      longint stop;
      int     base;
      base = measure_start_beat;
      if (beat_log.size() - base >= 16) begin
        start = beat_cycle[base + 11];
        stop = beat_cycle[base + 15];
        score_cycles = stop - start;
        $display("FIGURE score_cycles %0d", score_cycles);
        if (score_cycles >= 1100) begin
          fail($sformatf("score_cycles %0d, under 1,100 required", score_cycles));
        end
      end else begin
        fail("workload: too few reports for score_cycles");
      end
    end

    // lane_samples_per_kcycle: the entry of a window is stored, and a pass
    // that waits for nothing starts, a fixed number of cycles after the
    // window's last needed sample reached the decimator. Every sample between
    // the markers of two stored windows reached it (the reports match the
    // model), so those samples over the cycles between the two groups' first
    // beats is the decimator's intake, with no buffer level to allow for.
    // Groups whose pass waited for the previous one are left out.
    first = 0;
    last = -1;
    for (int group = 1; group < group_valid_cycle.size(); group++) begin
      int beat;
      beat = measure_start_beat + 4 * group - 1;
      if (beat < beat_log.size() && group_valid_cycle[group] - beat_cycle[beat] > score_cycles + 20) begin
        last = group;
      end
    end
    if (last >= 4 && last < stored_windows.size()) begin
      int minimum;
      minimum = 1 << 30;
      cycles = group_valid_cycle[last] - group_valid_cycle[first];
      for (int lane = 0; lane < 4; lane++) begin
        samples = marker_pos[lane][stored_windows[last]] - marker_pos[lane][stored_windows[first]];
        if (int'(1000.0 * samples / cycles) < minimum) minimum = int'(1000.0 * samples / cycles);
      end
      $display("FIGURE lane_samples_per_kcycle %0d", minimum);
      if (minimum < 799) begin
        fail($sformatf("lane_samples_per_kcycle %0d, at least 799 required", minimum));
      end
    end else begin
      fail($sformatf("workload: no undelayed report group far enough from the first (last %0d)", last));
    end
  endtask

  // WINDOW, SEED and SHIFTS take effect at the next window start only, so
  // values written after window 2 has started and written back well before
  // window 3 starts change no result.
  task automatic test_iq();
    logic [31:0] window;
    logic [31:0] seed;
    logic [31:0] shifts;
    load_case("iq");
    begin_case(RPT_EXACT);
    window = reg_model[REG_WINDOW];
    seed = reg_model[REG_SEED];
    shifts = reg_model[REG_SHIFTS];
    wait_lane0(marker_pos[0][2] + 40);
    write_check(REG_WINDOW, 32'd64);
    write_check(REG_SEED, ~seed);
    write_check(REG_SHIFTS, shifts ^ 32'h0003_0201);
    wait_lane0(marker_pos[0][3] - 160);
    write_check(REG_WINDOW, window);
    write_check(REG_SEED, seed);
    write_check(REG_SHIFTS, shifts);
    finish_case(report_count);
    if (expect_index != report_count) begin
      fail($sformatf("case iq: %0d of %0d beats matched", expect_index, report_count));
    end
    check_case_status();
    check_cov_window();
    check_score_window();
    rpt_mode = RPT_NONE;

    // The phase case moves the decimation phase at every marker and runs the
    // DC tracker at a shift of 0, from a core reset of its own.
    run_case_exact("phase");

    run_runt_case();

    // the window that a write of WINDOW or SHIFTS applies to
    window_settings();
  endtask

  // ==========================================================================
  // iq: the window that a write of WINDOW or SHIFTS applies to
  // ==========================================================================

  logic [63:0] variant_beats [$];

  function automatic void load_variant(input string name);
    logic [64:0] lines [256];
    foreach (lines[index]) lines[index] = {1'b1, 64'h0};
    $readmemh({"tests/cases/", case_name, "/report_", name, ".hex"}, lines);
    variant_beats.delete();
    for (int index = 0; index < 256 && !lines[index][64]; index++) variant_beats.push_back(lines[index][63:0]);
    if (variant_beats.size() != report_count) begin
      fail($sformatf("case %s: report_%s.hex has %0d beats, report.hex %0d", case_name, name, variant_beats.size(),
                     report_count));
    end
  endfunction

  // Score, codeword and rank of a group's four beats against a file's
  function automatic bit group_matches(input int group, input logic [63:0] beats [$], input int expected_group);
    for (int rank = 0; rank < 4; rank++) begin
      if (logged_beat(group, rank)[41:0] != beats[4 * expected_group + rank][41:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Register `address` is written with `value` so that its response comes a
  // chosen number of core cycles after the marker of a window, counted from
  // the last lane's marker at the pins, and is written back 800 samples
  // into the window. Offsets SWEEP_FIRST to SWEEP_LAST in steps of
  // SWEEP_STEP come first, and once their reports are in, every offset
  // between the latest that applied to its window and the first that did
  // not. Each report must be the case's own or the variant's, whole.
  localparam int SWEEP_FIRST = 0;
  localparam int SWEEP_LAST  = 40;
  localparam int SWEEP_STEP  = 5;

  // report of `window`: 1 the new value, 0 the old one, -1 neither, -2 none yet
  function automatic int sweep_outcome(input int window, input logic [63:0] old_beats [$]);
    for (int group = 0; group < groups_received(); group++) begin
      if (int'(logged_beat(group, 0)[47:42]) + 1 == window) begin
        if (group_matches(group, variant_beats, window - 1)) return 1;
        if (group_matches(group, old_beats, window - 1)) return 0;
        return -1;
      end
    end
    return -2;
  endfunction

  task automatic settings_sweep(input logic [15:0] address, input logic [31:0] value, input string name,
                                input string variant);
    logic [31:0] old;
    logic [31:0] status;
    logic [63:0] old_beats [$];
    longint      marker;
    longint      next_marker;
    longint      drive;
    int          latency;
    int          axi_phase;
    int          spacing;
    int          wanted [$];
    int          offset [int];
    int          outcome;
    int          coarse_windows;
    int          latest_this;
    int          first_next;
    int          window;
    bit          reported;
    bit          seen;
    string       text;

    activity = {"settings sweep of ", name};
    load_case("settings");
    load_variant(variant);
    for (int index = 0; index < report_count; index++) old_beats.push_back(file_report[index][63:0]);
    begin_case(RPT_FREE);
    old = reg_model[address];
    spacing = int'((marker_pos[0][1] - marker_pos[0][0]) * LANE_PERIOD_NS / 2.0 / period_ns);

    // from a drive in the high phase of axi_clk_out to bvalid high
    latency = 0;
    repeat (2) begin
      while (axi_clk_out !== 1'b1) @(negedge core_clk);
      drive = cycle;
      axi_immediate = 1'b1;
      write_check(address, old);
      if (axi_offered_cycle - drive > latency) latency = axi_offered_cycle - drive;
    end
    axi_phase = int'(drive & 1);

    for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step += SWEEP_STEP) wanted.push_back(step);
    coarse_windows = wanted.size();
    for (window = 1; window < marker_pos[0].size(); window++) begin
      wait_marker(window - 1, marker);

      // every offset inside the coarse bracket, once its reports are in
      if (coarse_windows > 0 && window > coarse_windows) begin
        reported = 1'b1;
        latest_this = SWEEP_FIRST - 1;
        first_next = SWEEP_LAST + 1;
        for (int coarse = 1; coarse <= coarse_windows; coarse++) begin
          outcome = sweep_outcome(coarse, old_beats);
          reported &= (outcome != -2);
          if (outcome == 1 && offset[coarse] > latest_this) latest_this = offset[coarse];
          if (outcome == 0 && offset[coarse] < first_next) first_next = offset[coarse];
        end
        if (reported) begin
          for (int step = latest_this + 1; step < first_next; step++) begin
            seen = 1'b0;
            foreach (offset[written]) seen |= (offset[written] == step);
            if (!seen) wanted.push_back(step);
          end
          coarse_windows = 0;
        end
      end
      if (wanted.size() == 0) continue;

      // The response can only rise on an axi_clk_out edge, so a lane delay
      // of one core period moves the marker when the offset's parity needs it.
      next_marker = marker + spacing;
      if (((next_marker + wanted[0] - latency - axi_phase) & 1) != 0) begin
        foreach (lane_delay_ns[lane]) lane_delay_ns[lane] = period_ns;
        next_marker++;
      end
      while (cycle < next_marker + wanted[0] - latency || axi_clk_out !== 1'b1) @(negedge core_clk);
      void'(wanted.pop_front());
      axi_immediate = 1'b1;
      write_check(address, value);
      wait_marker(window, marker);
      offset[window] = axi_offered_cycle - marker;
      wait_lane0(marker_pos[0][window] + 800);
      write_check(address, old);
    end
    finish_case(report_count, 200);
    if (wanted.size() > 0 || coarse_windows > 0) begin
      fail($sformatf("settings sweep of %s: the case ran out of windows with %0d offsets to go", name,
                     wanted.size() + coarse_windows));
    end

    // whole old or whole new, never a mix
    latest_this = SWEEP_FIRST - 1;
    first_next = SWEEP_LAST + 1;
    for (window = 1; window <= report_count / 4; window++) begin
      outcome = sweep_outcome(window, old_beats);
      case (outcome)
        1:       text = "the new value";
        0:       text = "the old value";
        -1:      text = "neither value";
        default: text = "no report";
      endcase
      if (!offset.exists(window)) begin
        if (outcome != 0) begin
          fail($sformatf("settings sweep of %s: window %0d, not written, matches %s", name, window, text));
        end
        continue;
      end
      note($sformatf("settings sweep of %s: window %0d, response %0d cycles after its marker, matches %s", name,
                     window, offset[window], text));
      if (outcome == 1 && offset[window] > latest_this) latest_this = offset[window];
      if (outcome == 0 && offset[window] < first_next) first_next = offset[window];
      if (outcome < 0) begin
        fail($sformatf("settings sweep of %s: window %0d, answered %0d cycles after its marker, is %s, not all %08h or all %08h",
                       name, window, offset[window], text, old, value));
      end
    end
    if (groups_received() != report_count / 4) begin
      fail($sformatf("settings sweep of %s: %0d reports, %0d expected", name, groups_received(), report_count / 4));
    end
    for (int group = 0; group < groups_received(); group++) begin
      if (logged_beat(group, 0)[49:48] != 2'd0 || int'(logged_beat(group, 0)[47:42]) >= report_count / 4) begin
        fail($sformatf("settings sweep of %s: report %0d names slot %0d resource %0d", name, group,
                       logged_beat(group, 0)[49:48], logged_beat(group, 0)[47:42]));
      end
    end

    // the boundary found, with both parities swept
    if (latest_this >= first_next) begin
      fail($sformatf("settings sweep of %s: a write at %0d cycles applied to its window, one at %0d did not", name,
                     latest_this, first_next));
    end else if (first_next - latest_this != 1 || latest_this < SWEEP_FIRST || first_next > SWEEP_LAST) begin
      fail($sformatf("settings sweep of %s: no boundary in %0d to %0d, latest %0d applied, first %0d did not", name,
                     SWEEP_FIRST, SWEEP_LAST, latest_this, first_next));
    end
    $display("NOTE window_settings %s latest_this=%0d first_next=%0d", name, latest_this, first_next);
    read_status(status);
    if (status[8:0] != 0) begin
      fail($sformatf("settings sweep of %s: STATUS %08h", name, status));
    end
    rpt_mode = RPT_NONE;
  endtask

  task automatic window_settings();
    settings_sweep(REG_SHIFTS, 32'h000C_0E01, "SHIFTS", "shifts");
    skip_codebook = 1'b1;
    settings_sweep(REG_WINDOW, 32'd96, "WINDOW", "window");
    skip_codebook = 1'b0;
  endtask

  // The runt case opens with a window of two input samples, which gives
  // one stage-1 output ahead of window 1, so after the core reset window 1
  // starts with the stage-2 history one output off its phase. The lane
  // clocks are held once the runt's word is written, and a strobe in the
  // hold arms the engine, far from both markers.
  task automatic run_runt_case();
    logic [31:0] state;
    longint      stop;
    load_case("runt");
    for (int lane = 0; lane < 4; lane++) begin
      if (marker_pos[lane].size() < 2 || marker_pos[lane][0] % 2 != 0 ||
          marker_pos[lane][1] != marker_pos[lane][0] + 2) begin
        fail($sformatf("case runt: lane %0d does not open with a two-sample window at an even sample", lane));
      end
      lane_hold_index[lane] = marker_pos[lane][1] + 4;
    end
    lane_word_start = 1'b1;
    strobe_mute = 1'b1;
    begin_case(RPT_EXACT);

    activity = "lanes held after the runt window";
    stop = cycle + 4000;
    while (!(lane_held[0] && lane_held[1] && lane_held[2] && lane_held[3]) && cycle < stop) @(negedge core_clk);
    if (!(lane_held[0] && lane_held[1] && lane_held[2] && lane_held[3])) begin
      fail("case runt: the lanes never reached their hold");
    end
    wait_cycles(120);
    read_value(REG_STATE, state);
    if (!state[0] || state[1]) begin
      fail($sformatf("case runt: STATE %08h in the hold, ALIGNED and not ARMED expected", state));
    end
    strobe_target = cycle + 2;
    wait_cycles(120);
    read_value(REG_STATE, state);
    if (!state[0] || !state[1] || state[3:2] != 2'd0) begin
      fail($sformatf("case runt: STATE %08h after the strobe, ALIGNED, ARMED and slot 0 expected", state));
    end
    strobe_target = -1;
    strobe_mute = 1'b0;
    lane_word_start = 1'b0;
    for (int lane = 0; lane < 4; lane++) lane_hold_index[lane] = -1;

    activity = "streaming case runt";
    finish_case(report_count);
    if (expect_index != report_count) begin
      fail($sformatf("case runt: %0d of %0d beats matched", expect_index, report_count));
    end
    check_case_status();
    check_cov_window();
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // Helpers of the runs
  // ==========================================================================

  // background check of free-running reports against their stored entries
  bit         free_checker_on = 1'b0;
  bit         free_pause = 1'b0;
  bit         free_busy = 1'b0;
  int         free_checked = 0;

  initial begin
    logic [63:0] beats [4];
    forever begin
      @(negedge core_clk);
      if (free_checker_on && !free_pause && free_groups.size() >= 4 && core_rst_n && axi_rst_n) begin
        free_busy = 1'b1;
        for (int rank = 0; rank < 4; rank++) beats[rank] = free_groups.pop_front();
        check_group_from_entry(beats, reg_model[REG_BETA], ~beats[0][53:50]);
        free_checked++;
        free_busy = 1'b0;
      end
    end
  end

  task automatic free_hold();
    free_pause = 1'b1;
    while (free_busy) @(negedge core_clk);
  endtask

  task automatic free_drop_partial();
    while (free_groups.size() % 4 != 0) void'(free_groups.pop_back());
  endtask

  function automatic int groups_received();
    return (beat_log.size() - measure_start_beat) / 4;
  endfunction

  task automatic wait_groups(input int count, input int limit = 20000);
    longint stop;
    stop = cycle + limit;
    while (groups_received() < count && cycle < stop) @(negedge core_clk);
    if (groups_received() < count) begin
      fail($sformatf("%0d report groups after %0d cycles, %0d expected", groups_received(), limit, count));
    end
  endtask

  task automatic wait_lane0(input int position);
    while (lane_streaming[0] && lane_pos[0] < position) @(negedge core_clk);
  endtask

  task automatic wait_free_checked(input int count, input int limit = 20000);
    longint stop;
    stop = cycle + limit;
    while (free_checked < count && cycle < stop) @(negedge core_clk);
    if (free_checked < count) begin
      fail($sformatf("%0d report groups checked against their entries, %0d expected", free_checked, count));
    end
  endtask

  task automatic expect_status_bits(input logic [31:0] must_set, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & must_set) != must_set) begin
      fail($sformatf("%s: STATUS %08h, bits %08h expected set", what, status, must_set));
    end
  endtask

  task automatic wait_aligned();
    logic [31:0] state;
    longint      stop;
    stop = cycle + 4000;
    do begin
      read_value(REG_STATE, state);
    end while (!state[0] && cycle < stop);
    if (!state[0]) begin
      fail($sformatf("STATE %08h: the engine did not align", state));
    end
  endtask

  task automatic restart_streams();
    while (!lanes_done()) @(negedge core_clk);
    plan_strobes();
    start_streams();
  endtask

  // Registers of the case again after a core reset, codebook kept.
  task automatic reconfigure();
    configure_case();
    write_check(REG_CTRL, ctrl_value);
  endtask

  // one group's beats from the log, counted from the measurement start
  function automatic logic [63:0] logged_beat(input int group, input int rank);
    return beat_log[measure_start_beat + 4 * group + rank];
  endfunction

  // ==========================================================================
  // core_reset
  // ==========================================================================

  // One access started, then the core reset at its minimum length from
  // `offset` cycles later, so that the pin falls before, at and after the
  // acceptance. The access runs on until axi_clk_out stops. One answered by
  // then, or with its response offered, completes with OKAY, and one
  // accepted and still waiting for its response gets SLVERR. One not yet
  // accepted stays presented and is taken after the restart, by registers
  // back at their reset values.
  task automatic core_reset_during_access(input int offset, input bit write, inout int slverr_count,
                                          inout int okay_count);
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    bit          accepted;
    bit          answered;
    bit          offered;
    expected = reg_model[REG_WINDOW];
    complete = 1'b0;
    fork
      if (write) axi_write(REG_BETA, 32'h0000_005A, 4'hF, response, complete);
      else axi_read(REG_WINDOW, data, response, complete);
    join_none
    wait (axi_busy);
    repeat (offset) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    if (stop_cycle > cycle - 4) begin
      fail($sformatf("axi_clk_out still running at the end of a core reset at offset %0d", offset));
    end
    accepted = stop_accepted;
    answered = stop_answered;
    offered = stop_offered;
    core_rst_n = 1'b1;
    reg_model_reset();
    wait (!axi_busy);
    @(negedge core_clk);
    if (!complete) begin
      fail($sformatf("access with a core reset %0d cycles after its start did not complete", offset));
    end else if (!accepted) begin
      if (response !== RESP_OKAY || (!write && data !== reg_model[REG_WINDOW])) begin
        fail($sformatf("access not accepted when axi_clk_out stopped for a core reset at offset %0d: response %b data %08h",
                       offset, response, data));
      end
    end else if (answered || offered) begin
      okay_count++;
      if (response !== RESP_OKAY || (!write && data !== expected)) begin
        fail($sformatf("access %s before axi_clk_out stopped for a core reset at offset %0d: response %b data %08h",
                       answered ? "answered" : "offered", offset, response, data));
      end
    end else begin
      slverr_count++;
      if (response !== RESP_SLVERR || (!write && data !== 32'h0)) begin
        fail($sformatf("access unanswered when axi_clk_out stopped for a core reset at offset %0d: response %b data %08h, expected SLVERR",
                       offset, response, data));
      end
    end
  endtask

  task automatic test_core_reset();
    int          slverr_count;
    int          okay_count;
    logic [31:0] data;
    logic [31:0] state;
    logic [1:0]  response;
    bit          complete;
    longint      release_cycle;
    real         release_time;

    load_case("workload");
    strobe_every_window = 1'b1;
    begin_case(RPT_EXACT);
    wait_groups(2);
    rpt_mode = RPT_NONE;

    // core reset in each cycle of an access, reads and writes
    activity = "core reset across accesses";
    slverr_count = 0;
    okay_count = 0;
    for (int offset = 0; offset < 24; offset++) begin
      core_reset_during_access(offset, offset % 2 == 1, slverr_count, okay_count);
      wait_cycles($urandom_range(0, 3));
    end
    note($sformatf("core reset sweep: %0d accesses answered or offered before axi_clk_out stopped, %0d with SLVERR",
                   okay_count, slverr_count));
    if (slverr_count == 0 || okay_count == 0) begin
      fail($sformatf("core reset sweep gave %0d SLVERR and %0d OKAY answers, both expected", slverr_count, okay_count));
    end

    // a response offered before the reset is kept
    activity = "held response across a core reset";
    rready_delay = 80;
    fork
      axi_read(REG_ID, data, response, complete);
    join_none
    wait (axi_offered_cycle >= 0);
    core_reset();
    wait (!axi_busy);
    rready_delay = 0;
    if (!complete || response !== RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("held read response across a core reset: %b %08h", response, data));
    end

    // an access and a slot strobe in the first cycle after the reset, with
    // the strobes of the running case held off until STATE has been read
    activity = "access and strobe after a core reset";
    strobe_mute = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_model_reset();
    release_cycle = cycle;
    release_time = $realtime;
    strobe_target = release_cycle + 7;
    axi_immediate = 1'b1;
    fork
      axi_read(REG_ID, data, response, complete);
    join_none
    @(posedge axi_clk_out);
    if ($realtime - release_time > 9 * period_ns) begin
      fail($sformatf("axi_clk_out restarted %0.3f ns after the core reset", $realtime - release_time));
    end
    wait (!axi_busy);
    if (!complete || response !== RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("read in the first cycle after a core reset: %b %08h", response, data));
    end
    if (axi_accept_edges > 8) begin
      fail($sformatf("read in the first cycle after a core reset accepted after %0d edges", axi_accept_edges));
    end
    read_value(REG_STATE, state);
    if (state[3:2] != 2'd0 || state[1] != 1'b0) begin
      fail($sformatf("STATE %08h after a strobe on the 8th edge after reset, slot 0 and ARMED clear expected", state));
    end
    strobe_mute = 1'b0;
    read_check(REG_STATUS, 32'h0);
    read_check(REG_OVERRUN, 32'h0);

    // measurement resumes on the running streams
    activity = "measurement after a mid-traffic core reset";
    free_checker_on = 1'b1;
    free_groups.delete();
    rpt_mode = RPT_FREE;
    if (lane_pos[0] > lane_len[0] - 3 * 880) restart_streams();
    reconfigure();
    wait_free_checked(1);
    free_hold();
    rpt_mode = RPT_NONE;

    // AXI transfers as the core logic enters reset
    core_reset_entry();

    // clean measurement against the model
    run_case_exact("iq");
  endtask

  // ==========================================================================
  // core_reset: AXI transfers at the core logic's reset entry
  // ==========================================================================

  // The ports a quarter period after each falling core edge, once the
  // bench's own drives of that edge have settled. The core logic's reset
  // entry is the rising edge that withdraws a held report beat, and from
  // that edge to the restart of axi_clk_out no address channel may show
  // its ready with its valid.
  bit     entry_snap = 1'b0;
  bit     entry_watch = 1'b0;
  bit     entry_withdrawn = 1'b0;
  bit     entry_restarted = 1'b0;
  longint entry_fall = 0;
  longint entry_edge = -1;
  int     entry_late = 0;
  string  entry_transfers = "";
  logic   snap_axi = 1'b0;
  logic   snap_rpt_valid = 1'b0;
  bit     snap_together = 1'b0;

  always @(negedge core_clk) begin
    logic axi_now;
    logic rpt_now;
    bit   together;
    if (entry_snap) begin
      #(period_ns / 4.0);
      axi_now = axi_clk_out;
      rpt_now = rpt_valid;
      together = (s_axi_arvalid && s_axi_arready === 1'b1) ||
                 (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1);
      if (entry_watch && !entry_restarted) begin
        if (snap_together && snap_axi === 1'b0 && axi_now === 1'b1) begin
          entry_transfers = {entry_transfers, $sformatf(" %0d", cycle - entry_fall)};
        end
        if (!entry_withdrawn && !core_rst_n && snap_rpt_valid === 1'b1 && rpt_now === 1'b0) begin
          entry_withdrawn = 1'b1;
          entry_edge = cycle;
          if (snap_together && snap_axi === 1'b0 && axi_now === 1'b1) begin
            entry_late++;
            fail($sformatf("AXI transfer at core edge %0d after core_rst_n fell, the edge that withdrew the held beat",
                           cycle - entry_fall));
          end
        end
        if (entry_withdrawn) begin
          if (core_rst_n && snap_axi === 1'b0 && axi_now === 1'b1) begin
            entry_restarted = 1'b1;
          end else if (together) begin
            entry_late++;
            fail($sformatf("AXI ready with its valid after core edge %0d of a core reset, beat withdrawn at %0d (ar %b%b aw %b%b)",
                           cycle - entry_fall, entry_edge - entry_fall, s_axi_arvalid, s_axi_arready,
                           s_axi_awvalid, s_axi_awready));
          end
        end
      end
      snap_axi = axi_now;
      snap_rpt_valid = rpt_now;
      snap_together = together;
    end
  end

  // Back-to-back reads of ID and writes of BETA, with bready and rready
  // high. The access in flight when axi_clk_out stopped is judged by its
  // state then (Interface, section 11.2), every other one must complete.
  bit entry_master_on = 1'b0;
  bit entry_master_running = 1'b0;
  int entry_done = 0;
  int entry_slverr = 0;
  int entry_stop_id = -1;
  bit entry_stop_accepted = 1'b0;
  bit entry_stop_answered = 1'b0;
  bit entry_stop_offered = 1'b0;

  function automatic string access_name(input bit write);
    string name;
    if (write) name = "write";
    else name = "read";
    return name;
  endfunction

  task automatic entry_master();
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    bit          write;
    bit          okay;
    int          id;
    entry_master_running = 1'b1;
    write = 1'b0;
    while (entry_master_on) begin
      axi_immediate = 1'b1;
      if (write) axi_write(REG_BETA, 32'($urandom_range(0, 255)), 4'hF, response, complete);
      else axi_read(REG_ID, data, response, complete);
      id = axi_access_count;
      okay = !(id == entry_stop_id && entry_stop_accepted && !entry_stop_answered && !entry_stop_offered);
      if (!complete) begin
        fail($sformatf("%s across a core reset did not complete", access_name(write)));
      end else if (okay && (response !== RESP_OKAY || (!write && data !== ID_VALUE))) begin
        fail($sformatf("%s %0d, the one in flight %0d when axi_clk_out stopped: response %b data %08h, OKAY expected",
                       access_name(write), id, entry_stop_id, response, data));
      end else if (!okay && (response !== RESP_SLVERR || (!write && data !== 32'h0))) begin
        fail($sformatf("%s accepted and unanswered when axi_clk_out stopped: response %b data %08h, SLVERR expected",
                       access_name(write), response, data));
      end
      entry_slverr += !okay;
      entry_done++;
      write = !write;
    end
    entry_master_running = 1'b0;
  endtask

  task automatic core_reset_entry();
    longint stop;
    int     done;

    load_case("short");
    strobe_every_window = 1'b1;
    rpt_hold = 1'b1;
    begin_case(RPT_NONE);
    entry_slverr = 0;
    entry_snap = 1'b1;
    for (int round = 0; round < 12; round++) begin
      activity = $sformatf("core reset entry, round %0d", round);

      // a beat offered and held
      stop = cycle + 8000;
      while (rpt_valid !== 1'b1 && cycle < stop) begin
        if (lanes_done()) restart_streams();
        @(negedge core_clk);
      end
      if (rpt_valid !== 1'b1) begin
        fail($sformatf("core reset entry round %0d: no report beat held", round));
      end

      // the pin falls at one of six phases of a core period
      entry_stop_id = -1;
      entry_master_on = 1'b1;
      fork
        entry_master();
      join_none
      wait_cycles($urandom_range(10, 40));
      #((round % 6) * period_ns / 6.0 + $urandom_range(0, 99) * period_ns / 600.0);
      entry_withdrawn = 1'b0;
      entry_restarted = 1'b0;
      entry_transfers = "";
      entry_fall = cycle;
      entry_watch = 1'b1;
      core_rst_n = 1'b0;
      #(CORE_RESET_CYCLES * period_ns);
      @(negedge core_clk);
      entry_stop_id = stop_access;
      entry_stop_accepted = stop_accepted;
      entry_stop_answered = stop_answered;
      entry_stop_offered = stop_offered;
      if (!entry_withdrawn) begin
        fail($sformatf("core reset entry round %0d: the held beat was not withdrawn", round));
      end
      core_rst_n = 1'b1;
      reg_model_reset();

      // two more accesses after the restart
      stop = cycle + 200;
      while (!entry_restarted && cycle < stop) @(negedge core_clk);
      if (!entry_restarted) begin
        fail($sformatf("core reset entry round %0d: axi_clk_out did not restart", round));
      end
      done = entry_done;
      while (entry_done < done + 2 && cycle < stop + 400) @(negedge core_clk);
      entry_master_on = 1'b0;
      while (entry_master_running) @(negedge core_clk);
      entry_watch = 1'b0;
      note($sformatf("core reset entry round %0d: beat withdrawn at edge %0d, transfers at edges%s", round,
                     entry_edge - entry_fall, entry_transfers));
      reconfigure();
    end
    note($sformatf("core reset entry: %0d accesses, %0d answered SLVERR, %0d late transfers", entry_done, entry_slverr,
                   entry_late));
    entry_snap = 1'b0;
    stop_streams();
    core_reset();
    rpt_hold = 1'b0;
    strobe_every_window = 1'b0;
  endtask

  // ==========================================================================
  // axi_reset
  // ==========================================================================

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;

    load_case("workload");
    begin_case(RPT_EXACT);
    wait_groups(2);

    // AXI reset in each cycle of an access, then an access on the first edge
    for (int offset = 0; offset < 12; offset++) begin
      activity = $sformatf("AXI reset %0d cycles into an access", offset);
      fork
        if (offset % 2 == 0) axi_read(REG_SEED, data, response, complete);
        else axi_write(REG_WINDOW, reg_model[REG_WINDOW], 4'hF, response, complete);
      join_none
      wait (axi_accept_cycle >= 0 || !axi_busy);
      repeat (offset) @(negedge core_clk);
      assert_axi_reset();
      repeat (AXI_RESET_CYCLES) @(negedge core_clk);
      axi_rst_n = 1'b1;
      axi_immediate = 1'b1;
      axi_read(REG_WINDOW, data, response, complete);
      if (!complete || response !== RESP_OKAY || data !== reg_model[REG_WINDOW]) begin
        fail($sformatf("read in the first cycle after an AXI reset: %b %08h", response, data));
      end
      if (axi_accept_edges > 8) begin
        fail($sformatf("read after an AXI reset accepted after %0d axi_clk_out edges", axi_accept_edges));
      end
    end

    // AXI reset with a response held
    activity = "AXI reset with a held response";
    rready_delay = 200;
    fork
      axi_read(REG_ID, data, response, complete);
    join_none
    wait (axi_offered_cycle >= 0);
    wait_cycles(4);
    axi_reset();
    rready_delay = 0;
    wait_cycles(2);

    // configuration survives and the measurement runs on
    activity = "checks after AXI resets";
    check_registers();
    finish_case(report_count);
    if (expect_index != report_count) begin
      fail($sformatf("case workload: %0d of %0d beats matched across AXI resets", expect_index, report_count));
    end
    check_case_status();
    check_cov_window();
    check_score_window();
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // lane_reset
  // ==========================================================================

  task automatic test_lane_reset();
    int          previous;
    logic [31:0] state;

    load_case("workload");
    strobe_every_window = 1'b1;
    begin_case(RPT_EXACT);
    wait_groups(2);
    free_groups.delete();
    rpt_mode = RPT_FREE;
    free_checker_on = 1'b1;

    for (int lane = 0; lane < 4; lane++) begin
      activity = $sformatf("lane %0d reset sweep", lane);
      if (lane_pos[0] > lane_len[0] - 4 * 880) restart_streams();

      // inside a window that the engine runs in
      begin
        int window;
        window = 0;
        while (window < marker_pos[0].size() - 1 && marker_pos[0][window] <= lane_pos[0]) window++;
        wait_lane0(marker_pos[0][window] + 200);
        wait_aligned();
      end
      clear_status();

      // start stepped by a quarter core period over two lane periods
      for (int step = 0; step * period_ns / 4.0 < 2.0 * LANE_PERIOD_NS; step++) begin
        @(posedge lane_clk[lane]);
        #(step * period_ns / 4.0);
        lane_rst_n[lane] = 1'b0;
        #(LANE_RESET_CYCLES * LANE_PERIOD_NS);
        lane_rst_n[lane] = 1'b1;
        wait_cycles(24);
      end
      expect_status_bits(32'h1 << ST_REALIGN, $sformatf("lane %0d reset", lane));
      read_value(REG_STATE, state);
      if (state[1]) begin
        fail($sformatf("STATE %08h: ARMED set right after lane %0d resets", state, lane));
      end

      // stores again after the next strobe
      previous = free_checked + free_groups.size() / 4;
      wait_free_checked(previous + 1);
    end
    free_hold();
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // all_resets
  // ==========================================================================

  task automatic test_all_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    real         release_time;

    load_case("workload");
    strobe_every_window = 1'b1;
    begin_case(RPT_FREE);
    free_checker_on = 1'b1;
    wait_groups(1);

    for (int round = 0; round < 16; round++) begin
      activity = $sformatf("all resets, round %0d", round);
      free_hold();
      free_drop_partial();

      // a random state: configuration, traffic, queue
      if (round % 4 == 1) rpt_hold = 1'b1;
      if (round % 3 == 0) begin
        write_check(REG_BETA, $urandom_range(0, 255));
      end
      if (round % 2 == 0) begin
        fork
          axi_read(REG_WINDOW, data, response, complete);
        join_none
        wait (axi_accept_cycle >= 0 || !axi_busy);
      end
      wait_cycles($urandom_range(0, 12));
      #($urandom_range(0, 999) * period_ns / 1000.0);

      // every reset at once, each released at its own minimum length
      rpt_mode = RPT_NONE;
      strobe_mute = 1'b1;
      core_rst_n = 1'b0;
      assert_axi_reset();
      lane_rst_n = '0;
      fork
        #(LANE_RESET_CYCLES * LANE_PERIOD_NS) lane_rst_n = '1;
        #(AXI_RESET_CYCLES * period_ns) axi_rst_n = 1'b1;
        #(CORE_RESET_CYCLES * period_ns) core_rst_n = 1'b1;
      join
      release_time = $realtime;
      rpt_hold = 1'b0;
      reg_model_reset();
      free_groups.delete();

      // an access presented at once, registers at their reset values
      @(negedge core_clk);
      axi_immediate = 1'b1;
      axi_read(REG_ID, data, response, complete);
      if (!complete || response !== RESP_OKAY || data !== ID_VALUE) begin
        fail($sformatf("read in the first cycle after all resets: %b %08h", response, data));
      end
      if (axi_accept_edges > 8) begin
        fail($sformatf("read after all resets accepted after %0d edges", axi_accept_edges));
      end
      read_check(REG_STATUS, 32'h0);
      read_check(REG_STATE, 32'h0000_000C);
      read_check(REG_OVERRUN, 32'h0);
      check_registers();
      strobe_mute = 1'b0;

      // traffic again for the next round
      if (lanes_done()) begin
        plan_strobes();
        start_streams();
      end
      reconfigure();
      rpt_mode = RPT_FREE;
      free_pause = 1'b0;
      wait_cycles($urandom_range(100, 900));
    end
    free_hold();
    rpt_mode = RPT_NONE;

    // a held response through resets that meet a stopped axi_clk_out
    stopped_clock_resets();

    // clean results against the model
    run_case_exact("iq");
  endtask

  // ==========================================================================
  // all_resets: a held response through resets that meet a stopped clock
  // ==========================================================================

  // From the release of both resets until a new access is accepted, no
  // axi_clk_out edge may find bvalid or rvalid high.
  bit stale_watch = 1'b0;
  int stale_edges = 0;

  always @(posedge axi_clk_out) begin
    if (stale_watch) begin
      stale_edges++;
      if (pre_bvalid !== 1'b0 || pre_rvalid !== 1'b0) begin
        fail($sformatf("bvalid %b rvalid %b at axi_clk_out edge %0d after both resets, before a new access (%s)",
                       pre_bvalid, pre_rvalid, stale_edges, activity));
      end
    end
  end

  // A write or read answered and held by bready or rready low, then the
  // core reset, then the AXI reset 10 to 13 cycles later with axi_clk_out
  // stopped, both released together 18 to 34 cycles after the first fall.
  // The master leaves its reset at the 8th core edge after the release.
  task automatic stopped_clock_resets();
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    bit          write;
    int          axi_delay;
    int          release_delay;
    longint      fall;

    rpt_mode = RPT_FREE;
    for (int round = 0; round < 8; round++) begin
      write = (round % 2 == 0);
      axi_delay = 10 + (round / 2) % 4;
      release_delay = 18 + (16 * round) / 7;
      activity = $sformatf("held %s response, AXI reset %0d and release %0d cycles after the core reset",
                           access_name(write), axi_delay, release_delay);

      // response offered and held
      if (write) bready_delay = 1000;
      else rready_delay = 1000;
      fork
        if (write) axi_write(REG_BETA, 32'h0000_00A5, 4'hF, response, complete);
        else axi_read(REG_WINDOW, data, response, complete);
      join_none
      wait (axi_busy);
      wait (axi_offered_cycle >= 0);
      wait_cycles(2 + round % 3);

      // both resets, the AXI reset once axi_clk_out has stopped
      core_rst_n = 1'b0;
      fall = cycle;
      repeat (axi_delay) @(negedge core_clk);
      if (stop_cycle > cycle - 2) begin
        fail($sformatf("axi_clk_out still running %0d cycles into a core reset", cycle - fall));
      end
      assert_axi_reset();
      while (cycle < fall + release_delay) @(negedge core_clk);
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
      reg_model_reset();
      bready_delay = 0;
      rready_delay = 0;
      stale_edges = 0;
      stale_watch = 1'b1;

      // the master out of reset, ready for responses, then a new access
      repeat (8) @(posedge core_clk);
      @(negedge core_clk);
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      while (stale_edges < 6) @(negedge core_clk);
      fork
        axi_read(REG_ID, data, response, complete);
      join_none
      wait (axi_busy);
      wait (axi_accept_cycle >= 0 || !axi_busy);
      stale_watch = 1'b0;
      wait (!axi_busy);
      if (!complete || response !== RESP_OKAY || data !== ID_VALUE) begin
        fail($sformatf("read after both resets: %b %08h", response, data));
      end
    end
    rpt_mode = RPT_NONE;
    free_groups.delete();
  endtask

  // ==========================================================================
  // skew
  // ==========================================================================

  int fill_words [4];

  task automatic test_skew();
    logic [31:0] state;
    logic [31:0] status;
    int          lead;

    // the case's own skew of 8 samples
    run_case_exact("skew");

    // lanes at the core's sample rate: one read a cycle, R_x at its peak rate
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = 1.630;
    run_case_exact("skew");
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = LANE_PERIOD_NS;

    // a lane clock faster than two core periods overflows
    activity = "fast lane clock";
    load_case("skew");
    strobe_every_window = 1'b1;
    begin_case(RPT_FREE);
    free_checker_on = 1'b1;
    wait_lane0(marker_pos[0][1] + 100);
    lane_period[2] = 1.500;
    wait_cycles(400);
    lane_period[2] = LANE_PERIOD_NS;
    read_status(status);
    if (!status[2] || !status[ST_REALIGN]) begin
      fail($sformatf("lane 2 at 1.5 ns: STATUS %08h, OVERFLOW[2] and REALIGN expected", status));
    end
    if (status[3:0] & 4'b1011) begin
      fail($sformatf("lane 2 at 1.5 ns: STATUS %08h flags the overflow of another lane", status));
    end

    // aligned streams again after the lanes restart together
    restart_streams();
    clear_status();
    wait_free_checked(free_checked + 1, 6000);
    free_hold();

    // a skew of 28 samples or more never aligns
    activity = "skew beyond alignment";
    while (!lanes_done()) @(negedge core_clk);
    wait_cycles(2000);
    free_hold();
    rpt_mode = RPT_NONE;
    lead = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (marker_pos[lane][0] > lead) lead = marker_pos[lane][0];
    end
    for (int lane = 0; lane < 4; lane++) lane_extra_lead[lane] = 0;
    lane_extra_lead[0] = 29 + lead - marker_pos[0][0];
    load_case("skew");
    begin_case(RPT_NONE);
    while (!lanes_done()) begin
      read_value(REG_STATE, state);
      if (state[0]) begin
        fail($sformatf("STATE %08h: aligned with a marker skew of 29 samples", state));
        break;
      end
      wait_cycles(40);
    end
    read_status(status);
    if (status[ST_REALIGN]) begin
      fail($sformatf("STATUS %08h: a realignment with a marker skew of 29 samples", status));
    end
    lane_extra_lead[0] = 0;

    // Lane 2 with no marker while the others show one every 700 samples,
    // all at the nominal rate and without skew: each waiting marker goes
    // stale and is dropped before its lane overflows.
    activity = "stale markers";
    stale_markers();

    // With ENABLE clear an enabled lane stops at a marker and keeps the 16
    // words from the marker's word on, and a 17th word overflows. Each
    // marker comes a set number of rising edges after a lane reset, or one
    // edge later, which puts the head word at both parities of the read
    // pointer. Every lane takes the four rounds in its own order.
    activity = "buffer depth";
    write_check(REG_CTRL, 32'h0000_00F0);
    for (int round = 0; round < 4; round++) begin
      logic [3:0] expected;
      longint     stop;
      reset_lanes();
      for (int lane = 0; lane < 4; lane++) fill_lane(lane, round);
      clear_status();
      expected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        expected[lane] = (fill_words[lane] > 16);
        if (lane_edges[lane] + 20 > lane_marker_edge[lane]) begin
          fail($sformatf("buffer depth: STATUS cleared %0d edges of lane %0d before its marker",
                         lane_marker_edge[lane] - lane_edges[lane], lane));
        end
      end
      stop = cycle + 2000;
      while (!(lane_held[0] && lane_held[1] && lane_held[2] && lane_held[3]) && cycle < stop) @(negedge core_clk);
      if (!(lane_held[0] && lane_held[1] && lane_held[2] && lane_held[3])) begin
        fail($sformatf("buffer depth round %0d: the lane clocks never stopped", round));
      end
      wait_cycles(40);
      read_status(status);
      if (status[8:0] != {5'b0, expected}) begin
        fail($sformatf("buffer depth round %0d: STATUS %08h, OVERFLOW %b and nothing else expected (%0d %0d %0d %0d words)",
                       round, status, expected, fill_words[0], fill_words[1], fill_words[2], fill_words[3]));
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_marker_edge[lane] = -1;
        lane_stop_edge[lane] = -1;
      end
    end
    reset_lanes();
    clear_status();
  endtask

  task automatic stale_markers();
    logic [31:0] status;
    logic [31:0] state;
    int          base;
    longint      stop;
    @(negedge core_clk);
    base = lane_marker_cycle[0].size();
    for (int lane = 0; lane < 4; lane++) begin
      lane_marker_count[lane] = 0;
      lane_marker_every[lane] = 700;
    end
    lane_no_marker[2] = 1'b1;
    clear_status();
    for (int group = 1; group <= 3; group++) begin
      stop = cycle + 2000;
      while (lane_marker_cycle[0].size() < base + group && cycle < stop) @(negedge core_clk);
      wait_cycles(200);
      read_status(status);
      if (status[7:0] != 0) begin
        fail($sformatf("stale markers, group %0d: STATUS %08h, no overflow or underflow expected", group, status));
        clear_status();
      end
      read_value(REG_STATE, state);
      if (state[0]) begin
        fail($sformatf("stale markers, group %0d: STATE %08h, aligned without lane 2's marker", group, state));
      end
    end
    for (int lane = 0; lane < 4; lane++) lane_marker_every[lane] = 0;
    lane_no_marker[2] = 1'b0;
  endtask

  // every lane reset by its driver, from a falling edge for the minimum length
  task automatic reset_lanes();
    for (int lane = 0; lane < 4; lane++) lane_reset_left[lane] = LANE_RESET_CYCLES + 1;
    while (lane_reset_left[0] || lane_reset_left[1] || lane_reset_left[2] || lane_reset_left[3]) begin
      @(negedge core_clk);
    end
  endtask

  // One round of the buffer depth test on one lane: 16 or 17 words from
  // the marker's word on, the marker 100 or 101 rising edges after the
  // release of its lane reset. The word of edge k is written on edge k + 2,
  // so the clock stops after the edge that writes the last word.
  function automatic void fill_lane(input int lane, input int round);
    int variant;
    variant = (round + lane) % 4;
    fill_words[lane] = 16 + variant % 2;
    lane_marker_edge[lane] = lane_release_edge[lane] + 100 + variant / 2;
    lane_stop_edge[lane] = lane_marker_edge[lane] + fill_words[lane] + 1;
  endfunction

  // ==========================================================================
  // pause
  // ==========================================================================

  // A pause long enough to overflow the other enabled lanes, and one long
  // enough to underflow the paused lane as well, realign either way.
  function automatic void check_pause_status(input logic [31:0] status, input int lane, input bit underflow,
                                             input string what);
    logic [3:0] paused;
    logic [3:0] others;
    string      flags;
    paused = 4'b1 << lane;
    others = ctrl_value[7:4] & ~paused;
    flags = "REALIGN and OVERFLOW of another lane";
    if (underflow) flags = {flags, " and UNDERFLOW of the paused one"};
    if (!status[ST_REALIGN] || (status[3:0] & others) == 4'h0 || (underflow && (status[7:4] & paused) == 4'h0)) begin
      fail($sformatf("%s: STATUS %08h, %s expected", what, status, flags));
    end
    if ((status[3:0] & ~others) != 4'h0) begin
      fail($sformatf("%s: STATUS %08h, OVERFLOW expected of other enabled lanes only (%b)", what, status, others));
    end
    if ((status[7:4] & ~paused) != 4'h0) begin
      fail($sformatf("%s: STATUS %08h, UNDERFLOW expected of the paused lane only (%b)", what, status, paused));
    end
  endfunction

  task automatic test_pause();
    logic [31:0] status;
    logic [31:0] first_status;
    logic [31:0] state;
    int          first_seen;
    int          expected_slot [$];
    int          expected_resource [$];
    int          checked;

    load_case("workload");
    extra_strobe_window = '{9};
    begin_case(RPT_FREE);
    free_checker_on = 1'b1;

    // Lane 2 paused for 10 ns in window 2 falls behind by less than the
    // buffer's margin, so no lane flag is set and the slip is found at the
    // next marker, where the markers differ.
    activity = "10 ns pause";
    wait_lane0(marker_pos[0][2] + 300);
    lane_pause_ns[2] = 10.0;
    first_seen = 1 << 30;
    do begin
      read_status(status);
      if (status[8:0] != 9'h0 && first_seen == 1 << 30) begin
        first_seen = lane_pos[0] - marker_pos[0][3];
        first_status = status;
      end
    end while (lane_pos[0] < marker_pos[0][3] + 200);
    if (first_seen != 1 << 30) begin
      note($sformatf("10 ns pause of lane 2: STATUS %08h first read %0d samples from the next marker of lane 0",
                     first_status, first_seen));
    end
    if (first_seen < 0) begin
      fail($sformatf("10 ns pause of lane 2: STATUS %08h %0d samples before the next marker, nothing expected",
                     first_status, -first_seen));
    end
    if (status[8:0] != 9'h100) begin
      fail($sformatf("10 ns pause of lane 2: STATUS %08h after the next marker, REALIGN alone expected", status));
    end
    clear_status();

    // lane 3 paused for 20 ns in window 4, once aligned again
    activity = "20 ns pause";
    wait_lane0(marker_pos[0][4] + 200);
    read_value(REG_STATE, state);
    if (!state[0]) begin
      fail($sformatf("STATE %08h before the 20 ns pause, ALIGNED expected", state));
    end
    lane_pause_ns[3] = 20.0;
    wait_lane0(marker_pos[0][4] + 600);
    read_status(status);
    check_pause_status(status, 3, 1'b0, "20 ns pause of lane 3");
    clear_status();

    // lane 1 paused for 30 ns in window 7: its buffer runs empty while
    // the others pass 24 samples
    activity = "30 ns pause";
    wait_lane0(marker_pos[0][7] + 300);
    lane_pause_ns[1] = 30.0;
    wait_lane0(marker_pos[0][8] + 100);
    read_status(status);
    check_pause_status(status, 1, 1'b1, "30 ns pause of lane 1");
    finish_case(0);
    wait_free_checked(groups_received());

    // window 1 exact, window 2 only if it was stored before the first
    // realignment, then numbering from 0 after the strobes of windows 6
    // and 9
    expected_slot = '{0};
    expected_resource = '{0};
    if (groups_received() > 3) begin
      expected_slot.push_back(0);
      expected_resource.push_back(1);
    end
    expected_slot.push_back(1);
    expected_resource.push_back(0);
    expected_slot.push_back(2);
    expected_resource.push_back(0);
    if (groups_received() != expected_slot.size()) begin
      fail($sformatf("pause: %0d reports, %0d expected", groups_received(), expected_slot.size()));
    end
    for (int group = 0; group < groups_received() && group < expected_slot.size(); group++) begin
      if (logged_beat(group, 0)[49:48] != 2'(expected_slot[group]) ||
          logged_beat(group, 0)[47:42] != 6'(expected_resource[group])) begin
        fail($sformatf("pause: report %0d is slot %0d resource %0d, expected %0d %0d", group,
                       logged_beat(group, 0)[49:48], logged_beat(group, 0)[47:42], expected_slot[group],
                       expected_resource[group]));
      end
    end
    for (int rank = 0; rank < 4 && groups_received() > 0; rank++) begin
      if (logged_beat(0, rank) !== file_report[rank][63:0]) begin
        fail($sformatf("pause: report 0 beat %0d is %016h, expected %016h", rank, logged_beat(0, rank),
                       file_report[rank][63:0]));
      end
    end
    extra_strobe_window.delete();

    // lane 3's marker of window 3 one sample late
    activity = "marker one sample late";
    strobe_every_window = 1'b1;
    clear_status();
    plan_strobes();
    lane_shift_at[3] = marker_pos[3][3];
    start_streams();
    wait_lane0(marker_pos[0][3] + 200);
    expect_status_bits(32'h1 << ST_REALIGN, "marker moved by one sample");
    checked = free_checked + free_groups.size() / 4;
    wait_free_checked(checked + 1);
    free_hold();
    lane_shift_at[3] = -10;
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  bit rpt_toggle = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (rpt_toggle) begin
        rpt_hold = 1'b1;
        wait_cycles($urandom_range(600, 1200));
        rpt_hold = 1'b0;
        rpt_ready_percent = $urandom_range(30, 100);
        wait_cycles($urandom_range(300, 700));
        rpt_ready_percent = 100;
      end
    end
  end

  // waits until no entry is queued and no pass runs
  task automatic drain_reports();
    logic [31:0] state;
    longint      stop;
    stop = cycle + 8000;
    do begin
      wait_cycles(50);
      read_value(REG_STATE, state);
    end while ((state[12:10] != 0 || state[13] || rpt_valid) && cycle < stop);
    if (state[12:10] != 0 || state[13]) begin
      fail($sformatf("STATE %08h: the queue did not drain", state));
    end
  endtask

  task automatic check_losses(input string what);
    logic [31:0] status;
    int          lost;
    drain_reports();
    lost = stored_windows.size() - groups_received();
    read_status(status);
    if (status[ST_OVERRUN] != (lost > 0)) begin
      fail($sformatf("%s: STATUS %08h with %0d resources lost", what, status, lost));
    end
    read_check(REG_OVERRUN, lost, 32'h0000_FFFF);
    if ((lost > 0) != (subseq_flagged > 0) || subseq_flagged > lost) begin
      fail($sformatf("%s: %0d reports carry bit 62 for %0d lost resources", what, subseq_flagged, lost));
    end
    note($sformatf("%s: %0d stored, %0d reported, %0d lost, %0d flagged", what, stored_windows.size(), groups_received(),
                   lost, subseq_flagged));
    for (int group = 0; group < groups_received(); group++) begin
      note($sformatf("  report %0d: slot %0d resource %0d sequence %0d overrun %b at cycle %0d", group,
                     logged_beat(group, 0)[49:48], logged_beat(group, 0)[47:42], logged_beat(group, 0)[61:54],
                     logged_beat(group, 0)[62], beat_cycle[measure_start_beat + 4 * group]));
    end
  endtask

  task automatic test_backpressure();
    // report stream held and toggled, and a marker too early (OVERLAP)
    load_case("workload");
    overlap_window = 3;
    begin_case(RPT_EXACT);
    rpt_toggle = 1'b1;
    finish_case(expect_beats.size());
    rpt_toggle = 1'b0;
    wait (!rpt_hold);
    rpt_ready_percent = 100;
    wait_cycles(2000);
    if (expect_index != expect_beats.size()) begin
      fail($sformatf("backpressure: %0d of %0d beats matched", expect_index, expect_beats.size()));
    end
    expect_status_bits(32'h1 << ST_OVERLAP, "marker 400 samples into window 3");
    check_cov_window();
    overlap_window = -1;

    // back-to-back short windows overrun the queue
    load_case("short");
    begin_case(RPT_SUBSEQ);
    finish_case(0, 3000);
    check_losses("short windows");
    check_cov_window();
    check_score_window();

    // a store onto an entry still waiting: the slot repeats every four windows
    strobe_every_window = 1'b1;
    begin_case(RPT_SUBSEQ);
    rpt_hold = 1'b1;
    wait_lane0(marker_pos[0][7]);
    rpt_hold = 1'b0;
    finish_case(0, 3000);
    check_losses("stores onto waiting entries");
    if (stored_windows.size() == groups_received()) begin
      fail("stores onto waiting entries: no resource lost");
    end
    check_cov_window();
    check_score_window();
    strobe_every_window = 1'b0;

    // a full queue drops its oldest entry
    begin_case(RPT_SUBSEQ);
    rpt_hold = 1'b1;
    wait_lane0(marker_pos[0][8] + 100);
    rpt_hold = 1'b0;
    finish_case(0, 1000);
    check_losses("stores onto a full queue");
    if (stored_windows.size() - groups_received() < 2) begin
      fail("stores onto a full queue: fewer than two resources lost");
    end
    check_cov_window();
    check_score_window();

    // stores onto the tail, middle and head of a queue that is not full:
    // extra strobes bring windows 5, 6 and 7 back to slots 3, 2 and 1 of
    // windows 4, 3 and 2, each still waiting behind the held first pass,
    // and windows 8 and 9 follow in slot 1 without a strobe
    load_case("workload");
    extra_strobe_window = '{2, 3, 4, 5, 5, 5, 5, 6, 6, 7, 7, 7};
    begin_case(RPT_SUBSEQ);
    rpt_hold = 1'b1;
    wait_lane0(marker_pos[0][8]);
    rpt_hold = 1'b0;
    finish_case(0, 3000);
    check_losses("stores onto waiting entries of a partly filled queue");
    if (stored_windows.size() - groups_received() != 3) begin
      fail($sformatf("stores onto waiting entries of a partly filled queue: %0d resources lost, 3 expected",
                     stored_windows.size() - groups_received()));
    end
    check_cov_window();
    extra_strobe_window.delete();
    rpt_mode = RPT_NONE;

    // bit 62 of the pass that sees a loss before its first beat
    overrun_first_beat();

    overrun_clear();
  endtask

  // ==========================================================================
  // backpressure: bit 62 taken when the first beat is offered
  // ==========================================================================

  // RES_COUNT 1 and a strobe before windows 1 to 3 store W1 to W3 in slots
  // 0 to 2. W1's pass holds at its first beat, and four strobes put W4 on
  // slot 2 again, where W3 still waits. rpt_ready rises 70 cycles before
  // W4's store, so W2's pass is scoring when W3 is lost. A first round
  // measures the store's delay after the marker and the time from a pass
  // start to its first beat.
  task automatic overrun_first_beat();
    logic [31:0] status;
    longint      marker;
    longint      first_beat_delay;
    longint      store_delay;
    longint      raise;
    longint      stop;
    longint      clear_read;
    longint      loss_read;
    longint      pass_start;
    int          expected_slot [3] = '{0, 1, 2};
    string       names [3] = '{"W1", "W2", "W4"};

    activity = "bit 62, delays";
    load_case("short");
    override_res_count = 1;
    skip_codebook = 1'b1;
    extra_strobe_window = '{2};
    rpt_hold = 1'b1;
    begin_case(RPT_FREE);
    stop = cycle + 6000;
    while (group_valid_cycle.size() == 0 && cycle < stop) @(negedge core_clk);
    wait_lane0(marker_pos[0][2] + 400);
    rpt_hold = 1'b0;
    wait_groups(2);
    first_beat_delay = group_valid_cycle[1] - beat_cycle[measure_start_beat + 3];
    store_delay = group_valid_cycle[0] - marker_cycle(1) - first_beat_delay;
    note($sformatf("bit 62: store %0d cycles after the marker, first beat %0d cycles after a pass start", store_delay,
                   first_beat_delay));

    activity = "bit 62, a loss while the next pass scores";
    extra_strobe_window = '{2, 3, 4, 4, 4, 4};
    rpt_hold = 1'b1;
    begin_case(RPT_FREE);
    wait_marker(4, marker);
    raise = marker + store_delay - 70;
    if (cycle >= raise) begin
      fail($sformatf("bit 62: marker of W4 seen %0d cycles after rpt_ready was due to rise", cycle - raise));
    end
    while (cycle < raise) @(negedge core_clk);
    rpt_hold = 1'b0;

    // the loss between two reads of STATUS
    clear_read = -1;
    loss_read = -1;
    stop = cycle + 2000;
    while (loss_read < 0 && cycle < stop) begin
      read_status(status);
      if (status[ST_OVERRUN]) loss_read = axi_offered_cycle;
      else clear_read = axi_accept_cycle;
    end
    wait_groups(3);
    pass_start = beat_cycle[measure_start_beat + 3];
    note($sformatf("bit 62: W2's pass from cycle %0d, loss after %0d and by %0d, first beat offered at %0d", pass_start,
                   clear_read, loss_read, group_valid_cycle[1]));
    if (group_valid_cycle[0] >= clear_read || clear_read < pass_start || loss_read < 0 ||
        loss_read >= group_valid_cycle[1]) begin
      fail("bit 62: the loss did not fall between the start of W2's pass and its first beat");
    end

    // W1's first beat came before the loss, W2's after it
    for (int group = 0; group < 3; group++) begin
      if (logged_beat(group, 0)[49:48] != 2'(expected_slot[group]) || logged_beat(group, 0)[47:42] != 6'd0) begin
        fail($sformatf("bit 62: report %0d is slot %0d resource %0d, %s expected in slot %0d", group,
                       logged_beat(group, 0)[49:48], logged_beat(group, 0)[47:42], names[group], expected_slot[group]));
      end
      if (logged_beat(group, 0)[62] != (group == 1)) begin
        fail($sformatf("bit 62: %s's report has bit 62 = %b, expected %b", names[group], logged_beat(group, 0)[62],
                       group == 1));
      end
    end
    stop_streams();
    extra_strobe_window.delete();
    override_res_count = 0;
    skip_codebook = 1'b0;
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // OVERRUN_COUNT cleared while resources are lost
  // ==========================================================================

  // With the report stream held and the queue full, every store loses a
  // waiting entry, at a fixed delay after the marker of the window at the
  // lane pins. A restarted stream may realign at its first marker, so with a
  // strobe in every window it stores from window 2 on at the latest.
  int probe_marker = 0;

  task automatic loss_window(output longint marker);
    if (probe_marker >= marker_pos[0].size()) begin
      while (!lanes_done()) @(negedge core_clk);
      marker_cycles.delete();
      restart_streams();
      probe_marker = 2;
    end
    while (marker_cycles.size() <= probe_marker) @(negedge core_clk);
    marker = marker_cycles[probe_marker];
    probe_marker++;
  endtask

  // One window: STATUS cleared and the count read after the marker, a write
  // to OVERRUN_COUNT presented `offset` cycles after it, both read again
  // `settle` cycles after it.
  task automatic loss_probe(input int offset, input logic [3:0] strobe, input int settle, output int count_before,
                            output int count);
    longint      marker;
    logic [31:0] value;
    logic [31:0] status;
    loss_window(marker);
    clear_status();
    read_value(REG_OVERRUN, value);
    count_before = value;
    if (cycle >= marker + offset) begin
      fail($sformatf("write planned %0d cycles after a marker, already %0d cycles past it", offset, cycle - marker));
    end
    while (cycle < marker + offset) @(negedge core_clk);
    write_check(REG_OVERRUN, $urandom, strobe);
    while (cycle < marker + settle) @(negedge core_clk);
    read_value(REG_OVERRUN, value);
    read_status(status);
    if (!status[ST_OVERRUN]) begin
      fail($sformatf("no resource lost in the window of the marker at cycle %0d", marker));
    end
    count = value;
  endtask

  task automatic overrun_clear();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_edge;
    longint      write_edge;
    longint      marker;
    longint      before_rise;
    longint      after_rise;
    int          lost;
    int          count;
    int          previous;
    int          low;
    int          high;
    int          middle;
    int          settle;
    int          reports;

    // losses counted with the queue full, then cleared
    activity = "OVERRUN_COUNT with the queue full";
    load_case("short");
    skip_codebook = 1'b1;
    begin_case(RPT_FREE);
    skip_codebook = 1'b0;
    rpt_hold = 1'b1;
    finish_case(0, 1500);

    // one entry held in its pass and four waiting
    lost = stored_windows.size() - 5;
    read_check(REG_OVERRUN, lost);
    write_check(REG_OVERRUN, 32'hFFFF_FFFF, 4'b0000);
    read_check(REG_OVERRUN, lost);
    axi_read_write(REG_OVERRUN, REG_OVERRUN, 32'h0000_0000, read_data, read_response, write_response, read_edge,
                   write_edge);
    if (read_response !== RESP_OKAY || write_response !== RESP_OKAY || read_data !== lost) begin
      fail($sformatf("OVERRUN_COUNT read and cleared together: read %b %08h, write %b, %0d lost", read_response,
                     read_data, write_response, lost));
    end
    read_check(REG_OVERRUN, 32'h0);
    expect_status_bits(32'h1 << ST_OVERRUN, "OVERRUN_COUNT cleared");

    // The count cannot be brought to 0xFFFF here: every loss needs a store,
    // at most one a window of 640 cycles, so 65,535 losses take 42 million
    // cycles.

    // a loss located by polling after a clear well ahead of it
    activity = "OVERRUN_COUNT cleared across losses";
    strobe_every_window = 1'b1;
    probe_marker = marker_pos[0].size();
    loss_window(marker);
    clear_status();
    write_check(REG_OVERRUN, 32'h0, 4'hF);
    before_rise = cycle - marker;
    after_rise = before_rise;
    value = 0;
    while (value == 0 && cycle < marker + 2000) begin
      before_rise = after_rise;
      read_value(REG_OVERRUN, value);
      after_rise = axi_accept_cycle - marker;
    end
    wait_cycles(100);
    read_check(REG_OVERRUN, 32'h1);
    if (value != 1) begin
      fail($sformatf("OVERRUN_COUNT %0d while polled for one loss", value));
    end
    note($sformatf("loss seen between reads accepted %0d and %0d cycles after the marker", before_rise, after_rise));

    // bisection for the first write offset whose clear comes after the loss
    low = before_rise - 64;
    high = after_rise + 16;
    settle = high + 40;
    loss_probe(low, 4'b0001, settle, previous, count);
    if (count != 1) fail($sformatf("clear %0d cycles after the marker, ahead of the loss: count %0d, 1 expected", low, count));
    loss_probe(high, 4'b1000, settle, previous, count);
    if (count != 0) fail($sformatf("clear %0d cycles after the marker, after the loss: count %0d, 0 expected", high, count));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      loss_probe(middle, 4'(1 << $urandom_range(0, 3)), settle, previous, count);
      if (count == 1) low = middle;
      else if (count == 0) high = middle;
      else begin
        fail($sformatf("clear %0d cycles after the marker: count %0d, 0 or 1 expected", middle, count));
        break;
      end
    end
    note($sformatf("first clear after the loss at offset %0d", high));

    // around the boundary, where one offset meets the loss in its cycle
    for (int round = 0; round < 2; round++) begin
      int    outcomes [2] = '{0, 0};
      string counts = "";
      for (int step = -3; step <= 3; step++) begin
        loss_probe(high + step, 4'(1 << ((step + 3) % 4)), settle, previous, count);
        counts = {counts, $sformatf(" %0d", count)};
        if (count > 1) fail($sformatf("clear %0d cycles after the marker: count %0d", high + step, count));
        else outcomes[count]++;
      end
      note($sformatf("clears at offsets %0d to %0d leave counts%s", high - 3, high + 3, counts));
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        fail($sformatf("clears around offset %0d gave %0d counts of 0 and %0d of 1, both expected", high, outcomes[0],
                       outcomes[1]));
      end
    end

    // a write without strobes, ahead of the loss and after it, clears nothing
    loss_probe(low - 32, 4'b0000, settle, previous, count);
    if (count != previous + 1) begin
      fail($sformatf("write without strobes ahead of a loss: count %0d, %0d expected", count, previous + 1));
    end
    loss_probe(high + 32, 4'b0000, settle + 32, previous, count);
    if (count != previous + 1) begin
      fail($sformatf("write without strobes after a loss: count %0d, %0d expected", count, previous + 1));
    end

    // The held pass and the four waiting entries are reported once the
    // streams have ended, and only the first report after the losses
    // carries bit 62.
    while (!lanes_done()) @(negedge core_clk);
    wait_cycles(1500);
    read_value(REG_OVERRUN, value);
    reports = groups_received();
    rpt_hold = 1'b0;
    drain_reports();
    if (groups_received() != reports + 5) begin
      fail($sformatf("%0d reports after the hold, 5 expected", groups_received() - reports));
    end
    for (int group = reports; group < groups_received(); group++) begin
      if (logged_beat(group, 0)[62] != (group == reports + 1)) begin
        fail($sformatf("report %0d after the hold has bit 62 %b", group - reports, logged_beat(group, 0)[62]));
      end
    end
    read_check(REG_OVERRUN, value);
    stop_streams();
    strobe_every_window = 1'b0;
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // axi_windows
  // ==========================================================================

  task automatic check_reset_values();
    read_check(REG_ID, ID_VALUE);
    read_check(REG_CTRL, 32'h0);
    read_check(REG_WINDOW, 32'd256);
    read_check(REG_RES_COUNT, 32'd64);
    read_check(REG_SEED, 32'h0);
    read_check(REG_DC_SHIFT, 32'd8);
    read_check(REG_SHIFTS, 32'h0);
    read_check(REG_BETA, 32'h0);
    for (int lane = 0; lane < 4; lane++) read_check(REG_IQ0 + 16'(4 * lane), 32'h0);
    read_check(REG_STATUS, 32'h0);
    read_check(REG_STATE, 32'h0000_000C);
    read_check(REG_OVERRUN, 32'h0);
  endtask

  task automatic test_registers();
    logic [15:0] writable [10] = '{REG_CTRL, REG_WINDOW, REG_RES_COUNT, REG_SEED, REG_DC_SHIFT, REG_SHIFTS,
                                   REG_BETA, REG_IQ0, REG_IQ0 + 16'd4, REG_IQ0 + 16'd8};
    logic [15:0] unmapped [6] = '{16'h003C, 16'h0100, 16'h03FC, 16'h0C00, 16'h4000, 16'h7FFC};
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_edge;
    longint      write_edge;

    activity = "register checks";
    core_reset();
    wait_cycles(8);
    check_reset_values();

    // every writable register with patterns, reserved bits read as 0
    foreach (writable[index]) begin
      write_check(writable[index], 32'hFFFF_FFFF);
      read_check(writable[index], reg_model[writable[index]]);
      write_check(writable[index], 32'hA5A5_5A5A);
      read_check(writable[index], reg_model[writable[index]]);
    end
    write_check(REG_IQ0 + 16'd12, 32'h0ABC_0DEF);
    read_check(REG_IQ0 + 16'd12, 32'h0ABC_0DEF);

    // clamps after the byte merge
    write_check(REG_WINDOW, 32'd10);
    read_check(REG_WINDOW, 32'd64);
    write_check(REG_WINDOW, 32'd3000);
    read_check(REG_WINDOW, 32'd2048);
    write_check(REG_WINDOW, 32'd256);
    write_check(REG_WINDOW, 32'h0000_0001, 4'b0001);
    read_check(REG_WINDOW, 32'd257);
    write_check(REG_WINDOW, 32'h0000_0000, 4'b0010);
    read_check(REG_WINDOW, 32'd64);
    write_check(REG_RES_COUNT, 32'd0);
    read_check(REG_RES_COUNT, 32'd1);
    write_check(REG_RES_COUNT, 32'd100);
    read_check(REG_RES_COUNT, 32'd64);

    // byte strobes
    write_check(REG_SEED, 32'hFFFF_FFFF);
    write_check(REG_SEED, 32'h1234_5678, 4'b0010);
    read_check(REG_SEED, 32'h7FFF_56FF);
    write_check(REG_SEED, 32'h1234_5678, 4'b1001);
    read_check(REG_SEED, 32'h12FF_5678);
    write_check(REG_SEED, 32'h0000_0000, 4'b0000);
    read_check(REG_SEED, 32'h12FF_5678);
    write_check(REG_IQ0, 32'h0123_0456, 4'b1100);
    read_check(REG_IQ0, reg_model[REG_IQ0]);

    // address bits [1:0] are ignored
    read_check(REG_SEED + 16'd3, 32'h12FF_5678);

    // SLVERR cases, none with an effect
    foreach (unmapped[index]) begin
      logic [15:0] address;
      address = unmapped[index];
      read_error(address);
      write_check(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    write_check(REG_ID, 32'h0, 4'hF, RESP_SLVERR);
    write_check(REG_STATE, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_check(REG_OVERRUN, 32'hFFFF_FFFF);
    write_check(WIN_SCORES + 16'd8, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_check(WIN_COV + 16'd4, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_check(16'hFFFC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    read_check(REG_ID, ID_VALUE);
    read_check(REG_STATE, 32'h0000_000C);
    read_check(REG_OVERRUN, 32'h0);
    write_check(WIN_CODEBOOK + 16'd20, 32'h1122_3344);
    write_check(WIN_CODEBOOK + 16'd20, 32'hFFFF_FFFF, 4'b0111, RESP_SLVERR);
    write_check(WIN_CODEBOOK + 16'd20, 32'hFFFF_FFFF, 4'b1000, RESP_SLVERR);
    write_check(WIN_CODEBOOK + 16'd20, 32'hFFFF_FFFF, 4'b0000, RESP_SLVERR);
    read_check(WIN_CODEBOOK + 16'd20, 32'h1122_3344);
    check_registers();

    // a read and a write of one register in the same cycle: read first
    write_check(REG_BETA, 32'h11);
    axi_read_write(REG_BETA, REG_BETA, 32'h22, read_data, read_response, write_response, read_edge, write_edge);
    if (read_response !== RESP_OKAY || write_response !== RESP_OKAY || read_data !== 32'h11) begin
      fail($sformatf("read and write together: read %b %08h, write %b", read_response, read_data, write_response));
    end
    if (read_edge < 0 || write_edge <= read_edge) begin
      fail($sformatf("read and write together: read accepted at edge %0d, write at %0d", read_edge, write_edge));
    end
    reg_model[REG_BETA] = 32'h22;
    read_check(REG_BETA, 32'h22);

    // AW without W, then W: nothing before both
    axi_write_split(REG_BETA, 32'h33);
    reg_model[REG_BETA] = 32'h33;
    read_check(REG_BETA, 32'h33);

    // STATUS is write 1 to clear, and reads 0 here
    write_check(REG_STATUS, 32'hFFFF_FFFF);
    read_check(REG_STATUS, 32'h0);
  endtask

  // AW presented alone for a while, then W
  task automatic axi_write_split(input logic [15:0] address, input logic [31:0] data);
    bit done;
    axi_acquire(address);
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    repeat (12) begin
      @(posedge axi_clk_out);
      if (pre_awready || pre_wready) begin
        fail("AW taken without W");
      end
      @(negedge core_clk);
    end
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    done = 1'b0;
    while (!done) begin
      @(posedge axi_clk_out);
      if (pre_awready && pre_wready) begin
        done = 1'b1;
      end else if (pre_awready != pre_wready) begin
        fail("awready and wready not together");
      end
      @(negedge core_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    done = 1'b0;
    while (!done) begin
      @(posedge axi_clk_out);
      done = pre_bvalid;
      if (done && pre_bresp !== RESP_OKAY) fail("split write answered with an error");
    end
    @(negedge core_clk);
    axi_idle();
  endtask

  // Holds report group `group` until the next entry waits, then releases
  // it. The next pass starts at the returned acceptance of its last beat.
  task automatic back_to_back(input int group, output longint pass_start);
    logic [31:0] state;
    rpt_hold_group = group;
    wait (rpt_hold == 1'b1);
    do begin
      read_value(REG_STATE, state);
    end while (state[12:10] == 0 && !lanes_done());
    rpt_hold = 1'b0;
    while (beat_log.size() - measure_start_beat < 4 * (group + 1)) @(negedge core_clk);
    pass_start = beat_cycle[measure_start_beat + 4 * group + 3];
  endtask

  task automatic test_axi_windows();
    longint      pass_start;
    logic [31:0] data;
    logic [31:0] first_seen;
    int          best;
    int          best_next;
    int          spare;
    int          ranks [5];
    longint      scores [5];
    logic [63:0] beat;
    bit          used [256];
    bit          changed;

    test_registers();

    load_case("workload");
    begin_case(RPT_EXACT);

    // COV of a stored entry while others are measured, and of the entry
    // being stored, polled across its write
    activity = "COV reads during traffic";
    wait_groups(1);
    for (int v = 0; v < 32; v++) begin
      logic [15:0] address;
      address = 16'h8000 + 16'(128 * (64 * bench_slot[stored_windows[0]] + bench_resource[stored_windows[0]]) + 4 * v);
      read_check(address, expect_cov[address]);
    end
    begin
      logic [15:0] address;
      address = 16'h8000 + 16'(128 * (64 * bench_slot[stored_windows[2]] + bench_resource[stored_windows[2]]) + 64);
      changed = 1'b0;
      while (groups_received() < 3) begin
        read_value(address, data);
        if (data === expect_cov[address]) changed = 1'b1;
        else if (changed) fail($sformatf("COV word %04h left its stored value: %08h", address, data));
      end
      read_check(address, expect_cov[address]);
    end

    // SCORES and CODEBOOK reads during a pass
    activity = "SCORES read during a pass";
    back_to_back(4, pass_start);
    read_check(WIN_CODEBOOK + 16'd40, codebook[10]);
    if (axi_done_cycle > pass_start + 700) begin
      fail("codebook read during a pass waited for the pass");
    end
    best = expect_beats[20][39:32];
    read_check(WIN_SCORES + 16'(4 * best), expect_beats[20][31:0]);
    if (axi_done_cycle < pass_start + 768) begin
      fail($sformatf("SCORES read answered %0d cycles into a pass", axi_done_cycle - pass_start));
    end

    // codebook word rewritten during pass 7, used by pass 8 only
    activity = "codebook write during a pass";
    foreach (used[word]) used[word] = 1'b0;
    for (int index = 0; index < expect_beats.size(); index++) used[expect_beats[index][39:32]] = 1'b1;
    best_next = expect_beats[32][39:32];
    spare = 0;
    while (used[spare]) spare++;
    back_to_back(6, pass_start);
    write_check(WIN_CODEBOOK + 16'(4 * spare), codebook[best_next]);
    if (axi_done_cycle < pass_start + 700) begin
      fail($sformatf("codebook write answered %0d cycles into a pass", axi_done_cycle - pass_start));
    end

    // pass 8 expected with the spare word scoring as its best
    for (int rank = 0; rank < 4; rank++) begin
      ranks[rank] = expect_beats[32 + rank][39:32];
      scores[rank] = longint'($signed(expect_beats[32 + rank][31:0]));
    end
    ranks[4] = spare;
    scores[4] = scores[0];
    for (int i = 0; i < 5; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        if (scores[j] > scores[i] || (scores[j] == scores[i] && ranks[j] < ranks[i])) begin
          int     swap_rank;
          longint swap_score;
          swap_rank = ranks[i];
          ranks[i] = ranks[j];
          ranks[j] = swap_rank;
          swap_score = scores[i];
          scores[i] = scores[j];
          scores[j] = swap_score;
        end
      end
    end
    for (int rank = 0; rank < 4; rank++) begin
      beat = expect_beats[32 + rank];
      beat[39:32] = 8'(ranks[rank]);
      beat[31:0] = 32'(scores[rank]);
      expect_beats[32 + rank] = beat;
    end

    finish_case(expect_beats.size());
    if (expect_index != expect_beats.size()) begin
      fail($sformatf("axi_windows: %0d of %0d beats matched", expect_index, expect_beats.size()));
    end
    check_case_status();
    check_cov_window();
    for (int word = 0; word < 256; word++) begin
      read_check(WIN_SCORES + 16'(4 * word), file_scores[word == spare ? best_next : word][31:0]);
    end
    read_check(WIN_CODEBOOK + 16'(4 * spare), codebook[best_next]);
    write_check(WIN_CODEBOOK + 16'(4 * spare), codebook[spare]);
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // lanes_strobe
  // ==========================================================================

  task automatic test_lanes_strobe();
    logic [31:0] state;
    logic [31:0] status;
    int          checked;

    // a strobe before alignment, two in consecutive cycles, strobes in
    // windows, and more windows than RES_COUNT in a slot
    load_case("workload");
    early_strobes = 1;
    extra_strobe_window = '{1};
    extra_strobe_offset = 0;
    strobe_consecutive = 1'b1;
    override_res_count = 3;
    begin_case(RPT_EXACT);
    finish_case(expect_beats.size());
    if (expect_index != expect_beats.size()) begin
      fail($sformatf("lanes_strobe: %0d of %0d beats matched", expect_index, expect_beats.size()));
    end
    read_status(status);
    if (status[ST_EXTRA] != bench_extra || status[7:0] != 0) begin
      fail($sformatf("lanes_strobe: STATUS %08h, EXTRA %b expected", status, bench_extra));
    end
    read_value(REG_STATE, state);
    if (state[3:2] != 2'd3 || state[9:4] != 6'd3) begin
      fail($sformatf("lanes_strobe: STATE %08h, slot 3 and resource 3 expected", state));
    end
    check_cov_window();
    early_strobes = 0;
    extra_strobe_window.delete();
    extra_strobe_offset = 40;
    strobe_consecutive = 1'b0;
    override_res_count = 0;

    // lane 3 disabled while running, carrying garbage
    activity = "lane mask change";
    write_check(REG_RES_COUNT, 32'd64);
    strobe_every_window = 1'b1;
    restart_streams();
    free_groups.delete();
    rpt_mode = RPT_FREE;
    free_checker_on = 1'b1;
    clear_status();
    wait_lane0(marker_pos[0][1] + 400);
    free_hold();
    write_check(REG_CTRL, 32'h0000_0071);
    lane_garbage[3] = 1'b1;
    free_drop_partial();
    free_pause = 1'b0;
    expect_status_bits(32'h1 << ST_REALIGN, "LANE_MASK change");
    checked = free_checked;
    wait_free_checked(checked + 2);
    if (beat_log[beat_log.size() - 1][53:50] != 4'b0111) begin
      fail($sformatf("report %016h after LANE_MASK 0111", beat_log[beat_log.size() - 1]));
    end

    // ENABLE cleared while running: no new store until it is set again
    activity = "ENABLE cleared";
    clear_status();
    write_check(REG_CTRL, 32'h0000_0070);
    expect_status_bits(32'h1 << ST_REALIGN, "ENABLE cleared");
    wait_cycles(2200);
    read_value(REG_STATE, state);
    if (state[0] || state[1]) begin
      fail($sformatf("STATE %08h with ENABLE clear, not aligned and not armed expected", state));
    end
    checked = free_checked + free_groups.size() / 4;
    wait_cycles(1200);
    if (free_checked + free_groups.size() / 4 != checked || state[12:10] != 0) begin
      fail("reports went on with ENABLE clear");
    end
    write_check(REG_CTRL, 32'h0000_0071);
    if (lane_pos[0] > lane_len[0] - 3 * 880) restart_streams();
    wait_free_checked(checked + 1);
    free_hold();
    lane_garbage[3] = 1'b0;
    rpt_mode = RPT_NONE;
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // Both resets are asserted from time 0 and released together, so the AXI
  // flops may see no clock edge until axi_clk_out restarts. The core reset
  // acts on the 6th core edge (the 7th only when a synchronizer loses an
  // edge, which no simulation does), so the slave's outputs are judged from
  // that edge to the release, and at the master's first axi_clk_out edge
  // after its own reset ends on the 8th core edge after the release.
  //
  // In four states the divider starts unknown, and so does the load enable
  // of the AXI reset synchronizer, until the core reset holds the divider at
  // the 9th edge. An X is therefore taken as a fault only from that edge,
  // and a 1 from the 6th.
  localparam int POWERUP_KNOWN_EDGE = 9;

  longint powerup_release = -1;

  function automatic bit axi_outputs_low();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
           s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  function automatic bit axi_outputs_high();
    return s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
           s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
  endfunction

  initial begin
    bit reported;
    reported = 1'b0;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    while (powerup_release < 0) begin
      if (!reported && (axi_outputs_high() || (cycle >= POWERUP_KNOWN_EDGE && !axi_outputs_low()))) begin
        fail($sformatf("power-up: AXI outputs at core edge %0d of the reset: aw %b w %b ar %b b %b r %b", cycle,
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        reported = 1'b1;
      end
      @(negedge core_clk);
    end
    while (cycle < powerup_release + 8) @(negedge core_clk);
    @(posedge axi_clk_out);
    if (pre_awready !== 1'b0 || pre_wready !== 1'b0 || pre_arready !== 1'b0 || pre_bvalid !== 1'b0 ||
        pre_rvalid !== 1'b0) begin
      fail($sformatf("power-up: AXI outputs at the master's first edge: aw %b w %b ar %b b %b r %b", pre_awready,
                     pre_wready, pre_arready, pre_bvalid, pre_rvalid));
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic finish_run();
    if (bus_checks == 0) begin
      fail("the bus was never checked");
    end
    note($sformatf("%0d core cycles, %0d report beats, %0d groups checked against their entries, %0d bus checks",
                   cycle, beat_log.size(), free_checked, bus_checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    build_cosine();
    reg_model_reset();
    lane_rst_n = '0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge lane_clk[0]);
    lane_rst_n = '1;
    wait_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    powerup_release = cycle;
    wait_cycles(8);
    read_check(REG_ID, ID_VALUE);
    case (test_name)
      "workload":     test_workload();
      "iq":           test_iq();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "lane_reset":   test_lane_reset();
      "all_resets":   test_all_resets();
      "skew":         test_skew();
      "pause":        test_pause();
      "backpressure": test_backpressure();
      "axi_windows":  test_axi_windows();
      "lanes_strobe": test_lanes_strobe();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles = 200000;

  always @(negedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, still %s", cycle, activity));
      finish_run();
    end
  end

endmodule
