// ============================================================================
// top_regs.sv : registers and memory windows behind the AXI port
// ============================================================================

module top_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             axi_phase,
  input  logic             req,
  input  logic             req_write,
  input  logic [15:2]      req_address,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic [1:0]       ack_resp,
  output logic [31:0]      ack_rdata,
  output logic             core_up,
  output logic             ctrl_enable,
  output logic [3:0]       lane_mask,
  output logic [6:0]       res_count,
  output logic [3:0]       dc_shift,
  input  logic             marker_read,
  output logic [11:0]      run_window,
  output logic [30:0]      run_seed,
  output logic [3:0]       run_tap_shift,
  output logic [4:0]       run_rx_shift,
  output logic [4:0]       run_rs_shift,
  output logic [7:0]       beta,
  output logic [3:0][11:0] iq_gain,
  output logic [3:0][11:0] iq_phase,
  input  logic [3:0]       overflow_event,
  input  logic [3:0]       underflow_event,
  input  logic             realign_event,
  input  logic             overrun_event,
  input  logic             overlap_event,
  input  logic             extra_event,
  input  logic             saturation_event,
  input  logic             aligned,
  input  logic             armed,
  input  logic [1:0]       slot,
  input  logic [5:0]       resource,
  input  logic [2:0]       queue_level,
  input  logic             scoring,
  input  logic [15:0]      overrun_count,
  output logic             overrun_clear,
  output logic             cov_read,
  output logic [7:0]       cov_address,
  output logic             cov_matrix,
  input  logic             cov_grant,
  input  logic [767:0]     cov_data,
  output logic             codebook_read,
  output logic             codebook_write,
  output logic [7:0]       codebook_address,
  output logic [31:0]      codebook_wdata,
  input  logic             codebook_grant,
  input  logic [31:0]      codebook_data,
  output logic             score_read,
  output logic [7:0]       score_address,
  input  logic             score_grant,
  input  logic [31:0]      score_data
);

  logic [11:0] window;
  logic [30:0] seed;
  logic [3:0]  tap_shift;
  logic [4:0]  rx_shift;
  logic [4:0]  rs_shift;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h424d_4502;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY,
    READ_WAIT,
    READ_DATA
  } state_t;

  typedef enum logic [1:0] {
    WINDOW_REGISTERS,
    WINDOW_CODEBOOK,
    WINDOW_SCORES,
    WINDOW_COV
  } window_t;

  state_t      state;
  logic        done;
  logic [1:0]  done_resp;
  logic [31:0] done_rdata;
  logic        abort;
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  req_wstrb_q;
  logic [30:0] byte_mask;
  window_t     read_window;

  logic        is_registers;
  logic        is_codebook;
  logic        is_scores;
  logic        is_cov;
  logic [3:0]  register_index;
  logic [31:0] register_value;
  logic        register_writable;
  logic [30:0] merged;
  logic [12:0] status;
  logic [12:0] status_set;
  logic [383:0] matrix;
  logic [23:0] cov_value;

  assign byte_mask = {{7{req_wstrb_q[3]}}, {8{req_wstrb_q[2]}}, {8{req_wstrb_q[1]}}, {8{req_wstrb_q[0]}}};

  // address decode
  assign is_registers   = address_q[15:6] == 10'd0;
  assign is_codebook    = address_q[15:10] == 6'b000001;
  assign is_scores      = address_q[15:10] == 6'b000010;
  assign is_cov         = address_q[15];
  assign register_index = address_q[5:2];

  // register read
  always_comb begin
    register_value    = 32'd0;
    register_writable = 1'b1;
    case (register_index)
      4'd0: begin
        register_value    = ID_VALUE;
        register_writable = 1'b0;
      end
      4'd1: register_value = {24'd0, lane_mask, 3'd0, ctrl_enable};
      4'd2: register_value = {20'd0, window};
      4'd3: register_value = {25'd0, res_count};
      4'd4: register_value = {1'b0, seed};
      4'd5: register_value = {28'd0, dc_shift};
      4'd6: register_value = {11'd0, rs_shift, 3'd0, rx_shift, 4'd0, tap_shift};
      4'd7: register_value = {24'd0, beta};
      4'd8, 4'd9, 4'd10, 4'd11: register_value = {4'd0, iq_phase[register_index[1:0]], 4'd0, iq_gain[register_index[1:0]]};
      4'd12: register_value = {19'd0, status};
      4'd13: begin
        register_value    = {18'd0, scoring, queue_level, resource, slot, armed, aligned};
        register_writable = 1'b0;
      end
      4'd14: register_value = {16'd0, overrun_count};
      default: begin
        register_value    = 32'd0;
        register_writable = 1'b0;
      end
    endcase
  end

  assign merged = (register_value[30:0] & ~byte_mask) | (wdata_q[30:0] & byte_mask);

  // covariance value v of the addressed matrix, sign-extended
  assign matrix    = cov_matrix ? cov_data[767:384] : cov_data[383:0];
  assign cov_value = matrix[24 * address_q[5:2] +: 24];

  // access sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      abort          <= 1'b1;
      done           <= 1'b0;
      done_resp      <= OKAY;
      done_rdata     <= 32'd0;
      cov_read       <= 1'b0;
      codebook_read  <= 1'b0;
      codebook_write <= 1'b0;
      score_read     <= 1'b0;
    end else begin
      if (!req) begin
        abort <= 1'b0;
      end
      if (done && !req) begin
        done <= 1'b0;
      end

      if (state != IDLE && !req) begin
        // the AXI side was reset mid-access
        state          <= IDLE;
        cov_read       <= 1'b0;
        codebook_read  <= 1'b0;
        codebook_write <= 1'b0;
        score_read     <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (req && !done) begin
              if (abort) begin
                done       <= 1'b1;
                done_resp  <= SLVERR;
                done_rdata <= 32'd0;
              end else begin
                state       <= DECODE;
                write_q     <= req_write;
                address_q   <= req_address;
                wdata_q     <= req_wdata;
                req_wstrb_q <= req_wstrb;
              end
            end
          end
          DECODE: begin
            if (is_registers) begin
              state     <= IDLE;
              done       <= 1'b1;
              done_rdata <= write_q ? 32'd0 : register_value;
              done_resp  <= (write_q && !register_writable) || (!write_q && register_index == 4'd15) ? SLVERR : OKAY;
            end else if (is_codebook && !(write_q && req_wstrb_q != 4'hf)) begin
              state            <= MEMORY;
              codebook_read    <= ~write_q;
              codebook_write   <= write_q;
              codebook_address <= address_q[9:2];
              codebook_wdata   <= wdata_q;
              read_window      <= WINDOW_CODEBOOK;
            end else if (is_scores && !write_q) begin
              state         <= MEMORY;
              score_read    <= 1'b1;
              score_address <= address_q[9:2];
              read_window   <= WINDOW_SCORES;
            end else if (is_cov && !write_q) begin
              state       <= MEMORY;
              cov_read    <= 1'b1;
              cov_address <= address_q[14:7];
              cov_matrix  <= address_q[6];
              read_window <= WINDOW_COV;
            end else begin
              state     <= IDLE;
              done       <= 1'b1;
              done_resp  <= SLVERR;
              done_rdata <= 32'd0;
            end
          end
          MEMORY: begin
            if (cov_grant || codebook_grant || score_grant) begin
              cov_read       <= 1'b0;
              codebook_read  <= 1'b0;
              codebook_write <= 1'b0;
              score_read     <= 1'b0;
              if (write_q) begin
                state     <= IDLE;
                done       <= 1'b1;
                done_resp  <= OKAY;
                done_rdata <= 32'd0;
              end else begin
                state <= READ_WAIT;
              end
            end
          end
          READ_WAIT: begin
            state <= READ_DATA;
          end
          READ_DATA: begin
            state     <= IDLE;
            done      <= 1'b1;
            done_resp <= OKAY;
            case (read_window)
              WINDOW_CODEBOOK: done_rdata <= codebook_data;
              WINDOW_SCORES:   done_rdata <= score_data;
              default:         done_rdata <= {{8{cov_value[23]}}, cov_value};
            endcase
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Handshake outputs to the AXI side change only on core edges where
  // axi_clk falls, so the AXI flops never sample them while they move.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_up   <= 1'b0;
      ack       <= 1'b0;
      ack_resp  <= OKAY;
      ack_rdata <= 32'd0;
    end else if (axi_phase) begin
      core_up   <= 1'b1;
      ack       <= done;
      ack_resp  <= done_resp;
      ack_rdata <= done_rdata;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      lane_mask   <= 4'd0;
      window      <= 12'd256;
      res_count   <= 7'd64;
      seed        <= 31'd0;
      dc_shift    <= 4'd8;
      tap_shift   <= 4'd0;
      rx_shift    <= 5'd0;
      rs_shift    <= 5'd0;
      beta        <= 8'd0;
      iq_gain     <= '0;
      iq_phase    <= '0;
    end else if (state == DECODE && is_registers && write_q && req) begin
      case (register_index)
        4'd1: begin
          ctrl_enable <= merged[0];
          lane_mask   <= merged[7:4];
        end
        4'd2: window    <= clamp_window(merged[11:0]);
        4'd3: res_count <= clamp_count(merged[6:0]);
        4'd4: seed      <= merged[30:0];
        4'd5: dc_shift  <= merged[3:0];
        4'd6: begin
          tap_shift <= merged[3:0];
          rx_shift  <= merged[12:8];
          rs_shift  <= merged[20:16];
        end
        4'd7: beta <= merged[7:0];
        4'd8, 4'd9, 4'd10, 4'd11: begin
          iq_gain[register_index[1:0]]  <= merged[11:0];
          iq_phase[register_index[1:0]] <= merged[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Settings of a window, taken once when its marker is read from the lane
  // buffers. The partitions and the covariance unit both latch them from
  // here at their own window start, so a write never splits a window.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_window    <= 12'd256;
      run_seed      <= 31'd0;
      run_tap_shift <= 4'd0;
      run_rx_shift  <= 5'd0;
      run_rs_shift  <= 5'd0;
    end else if (marker_read) begin
      run_window    <= window;
      run_seed      <= seed;
      run_tap_shift <= tap_shift;
      run_rx_shift  <= rx_shift;
      run_rs_shift  <= rs_shift;
    end
  end

  // overrun count, cleared by a write with any strobe
  assign overrun_clear = state == DECODE && is_registers && write_q && req && register_index == 4'd14 && req_wstrb_q != 4'd0;

  // status, write one to clear, a new event wins
  assign status_set = {saturation_event, extra_event, overlap_event, overrun_event, realign_event, underflow_event, overflow_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 13'd0;
    end else if (state == DECODE && is_registers && write_q && req && register_index == 4'd12) begin
      status <= (status & ~(wdata_q[12:0] & byte_mask[12:0])) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  function automatic logic [11:0] clamp_window(input logic [11:0] value);
    if (value < 12'd64) begin
      clamp_window = 12'd64;
    end else if (value > 12'd2048) begin
      clamp_window = 12'd2048;
    end else begin
      clamp_window = value;
    end
  endfunction

  function automatic logic [6:0] clamp_count(input logic [6:0] value);
    if (value == 7'd0) begin
      clamp_count = 7'd1;
    end else if (value > 7'd64) begin
      clamp_count = 7'd64;
    end else begin
      clamp_count = value;
    end
  endfunction

endmodule
