// ============================================================================
// top_cov.sv : sample and tap covariance matrices of the four chains
// ============================================================================

module top_cov
  import bme_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       lane_mask,
  input  logic [11:0]      cfg_window,
  input  logic [4:0]       rx_shift,
  input  logic [4:0]       rs_shift,
  input  logic [3:0]       dec_valid,
  input  logic [3:0]       dec_first,
  input  logic [3:0][15:0] dec_i,
  input  logic [3:0][15:0] dec_q,
  input  logic [3:0]       tap_ready,
  input  logic [3:0][31:0] tap_data,
  output logic             tap_read,
  output logic [5:0]       tap_lag,
  output logic             tap_release,
  output logic             window_first,
  input  logic             start,
  input  logic [7:0]       start_address,
  input  logic             realign,
  output logic             overlap_event,
  output logic             store,
  output logic [11:0]      store_entry,
  output logic             cov_write,
  output logic [7:0]       cov_write_address,
  output logic [767:0]     cov_write_data
);

  typedef enum logic [3:0] {
    IDLE,
    RX,
    RX_DRAIN,
    RX_SCALE,
    TAP_WAIT,
    TAP_READ,
    RS_DRAIN,
    RS_SCALE,
    WRITE
  } state_t;

  localparam logic [6:0] LAG_COUNT = 7'(LAGS);

  state_t            state;

  // port registers
  logic [3:0]        dec_valid_q;
  logic [3:0]        dec_first_q;
  logic [3:0][15:0]  dec_i_q;
  logic [3:0][15:0]  dec_q_q;
  logic [3:0]        tap_ready_q;
  logic [3:0][31:0]  tap_data_q;

  // window context
  logic [3:0]        run_mask;
  logic [7:0]        run_address;
  logic [11:0]       run_window;
  logic [4:0]        run_rx_shift;
  logic [4:0]        run_rs_shift;
  logic [11:0]       sample_count;

  // sample vector and product phase
  logic [3:0][15:0]  vec_i;
  logic [3:0][15:0]  vec_q;
  logic              vec_active;
  logic [1:0]        phase;
  logic              sample_seen;
  logic              load_sample;
  logic              load_tap;
  logic              abort;
  logic              clear;

  // tap read sequencing
  logic [6:0]        lags_issued;
  logic [6:0]        lags_loaded;
  logic [1:0]        issue_spacing;
  logic [3:0]        tap_pending;
  logic              issue_tap;

  // multiplier pipeline
  logic [7:0][15:0]  op_a;
  logic [7:0][15:0]  op_b;
  logic [3:0]        op_sub;
  logic              op_valid;
  logic [7:0][24:0]  part_low;
  logic [7:0][23:0]  part_high;
  logic [3:0]        part_sub;
  logic              part_valid;
  logic [7:0][31:0]  product;
  logic [3:0]        product_sub;
  logic              product_valid;
  logic [3:0][32:0]  pair;
  logic              pair_valid;
  logic              pipe_busy;

  // accumulators: ring u position j holds value 4j+u
  logic [3:0][3:0][43:0] ring;

  // scaling
  logic              scaling;
  logic [4:0]        scale_count;
  logic [43:0]       shifted;
  logic [3:0]        shifted_index;
  logic              shifted_valid;
  logic              shifted_rs;
  logic [4:0]        scale_shift;
  logic [15:0][23:0] result_rx;
  logic [15:0][23:0] result_rs;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_q <= 4'd0;
      dec_first_q <= 4'd0;
      tap_ready_q <= 4'd0;
    end else begin
      dec_valid_q <= dec_valid;
      dec_first_q <= dec_first;
      tap_ready_q <= tap_ready;
    end
  end

  always_ff @(posedge clk) begin
    dec_i_q    <= dec_i;
    dec_q_q    <= dec_q;
    tap_data_q <= tap_data;
  end

  assign sample_seen  = |(dec_valid_q & lane_mask);
  assign window_first = |(dec_valid_q & dec_first_q & lane_mask);

  // A new window restarts the chains' correlators, so an entry still being
  // built is lost whatever its stage.
  assign abort       = (state != IDLE) & (window_first | realign);
  assign clear       = start | abort;
  assign load_sample = start | ((state == RX) & sample_seen & ~abort);
  assign load_tap    = (state == TAP_READ) & tap_pending[3];
  assign issue_tap   = (state == TAP_READ) & (issue_spacing == 2'd0) & (lags_issued < LAG_COUNT);

  always_ff @(posedge clk) begin
    if (reset) begin
      overlap_event <= 1'b0;
    end else begin
      overlap_event <= (state != IDLE) & window_first;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      sample_count  <= 12'd0;
      lags_issued   <= 7'd0;
      lags_loaded   <= 7'd0;
      issue_spacing <= 2'd0;
      tap_pending   <= 4'd0;
      tap_read      <= 1'b0;
      tap_lag       <= 6'd0;
      tap_release   <= 1'b0;
      scale_count   <= 5'd0;
      store         <= 1'b0;
      cov_write     <= 1'b0;
    end else begin
      tap_read    <= issue_tap;
      tap_release <= 1'b0;
      store       <= 1'b0;
      cov_write   <= 1'b0;
      tap_pending <= {tap_pending[2:0], issue_tap};
      if (issue_tap) begin
        tap_lag <= lags_issued[5:0];
      end

      if (start) begin
        state        <= RX;
        sample_count <= 12'd1;
      end else if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          RX: begin
            if (sample_seen) begin
              sample_count <= sample_count + 12'd1;
              if (sample_count + 12'd1 == run_window) begin
                state <= RX_DRAIN;
              end
            end
          end
          RX_DRAIN, RS_DRAIN: begin
            if (!pipe_busy) begin
              state       <= (state == RX_DRAIN) ? RX_SCALE : RS_SCALE;
              scale_count <= 5'd0;
              scale_shift <= (state == RX_DRAIN) ? run_rx_shift : run_rs_shift;
            end
          end
          RX_SCALE, RS_SCALE: begin
            scale_count <= scale_count + 5'd1;
            if (scale_count == 5'd16) begin
              state <= (state == RX_SCALE) ? TAP_WAIT : WRITE;
            end
          end
          TAP_WAIT: begin
            if (&(tap_ready_q | ~run_mask)) begin
              state         <= TAP_READ;
              lags_issued   <= 7'd0;
              lags_loaded   <= 7'd0;
              issue_spacing <= 2'd0;
            end
          end
          TAP_READ: begin
            issue_spacing <= issue_spacing + 2'd1;
            if (issue_tap) begin
              lags_issued <= lags_issued + 7'd1;
            end
            if (load_tap) begin
              lags_loaded <= lags_loaded + 7'd1;
              if (lags_loaded + 7'd1 == LAG_COUNT) begin
                state       <= RS_DRAIN;
                tap_release <= 1'b1;
              end
            end
          end
          WRITE: begin
            state     <= IDLE;
            store     <= 1'b1;
            cov_write <= 1'b1;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // window context, latched at the window start
  always_ff @(posedge clk) begin
    if (start) begin
      run_mask     <= lane_mask;
      run_address  <= start_address;
      run_window   <= cfg_window;
      run_rx_shift <= rx_shift;
      run_rs_shift <= rs_shift;
    end
  end

  assign store_entry       = {run_mask, run_address};
  assign cov_write_address = run_address;

  // sample vector, disabled lanes read as zero
  always_ff @(posedge clk) begin
    if (reset) begin
      vec_active <= 1'b0;
      phase      <= 2'd0;
    end else if (load_sample || load_tap) begin
      vec_active <= 1'b1;
      phase      <= 2'd0;
    end else if (abort) begin
      vec_active <= 1'b0;
    end else if (vec_active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        vec_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (load_sample) begin
        vec_i[k] <= (start ? lane_mask[k] : run_mask[k]) ? dec_i_q[k] : 16'd0;
        vec_q[k] <= (start ? lane_mask[k] : run_mask[k]) ? dec_q_q[k] : 16'd0;
      end else if (load_tap) begin
        vec_i[k] <= run_mask[k] ? tap_data_q[k][15:0] : 16'd0;
        vec_q[k] <= run_mask[k] ? tap_data_q[k][31:16] : 16'd0;
      end
    end
  end

  // Operand select. Phase p, unit u makes value 4p+u from two products:
  // diagonals as I*I + Q*Q, Re R_ij as Ii*Ij + Qi*Qj, Im R_ij as Qi*Ij - Ii*Qj.
  always_ff @(posedge clk) begin
    case (phase)
      2'd0: begin
        op_a <= {vec_q[3], vec_i[3], vec_q[2], vec_i[2], vec_q[1], vec_i[1], vec_q[0], vec_i[0]};
        op_b <= {vec_q[3], vec_i[3], vec_q[2], vec_i[2], vec_q[1], vec_i[1], vec_q[0], vec_i[0]};
      end
      2'd1: begin
        op_a <= {vec_i[0], vec_q[0], vec_q[0], vec_i[0], vec_i[0], vec_q[0], vec_q[0], vec_i[0]};
        op_b <= {vec_q[2], vec_i[2], vec_q[2], vec_i[2], vec_q[1], vec_i[1], vec_q[1], vec_i[1]};
      end
      2'd2: begin
        op_a <= {vec_i[1], vec_q[1], vec_q[1], vec_i[1], vec_i[0], vec_q[0], vec_q[0], vec_i[0]};
        op_b <= {vec_q[2], vec_i[2], vec_q[2], vec_i[2], vec_q[3], vec_i[3], vec_q[3], vec_i[3]};
      end
      default: begin
        op_a <= {vec_i[2], vec_q[2], vec_q[2], vec_i[2], vec_i[1], vec_q[1], vec_q[1], vec_i[1]};
        op_b <= {vec_q[3], vec_i[3], vec_q[3], vec_i[3], vec_q[3], vec_i[3], vec_q[3], vec_i[3]};
      end
    endcase
    op_sub <= (phase == 2'd0) ? 4'b0000 : 4'b1010;
  end

  // multipliers, two stages: a * b split at bit 8 of b
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      part_low[m]  <= 25'($signed(op_a[m]) * $signed({1'b0, op_b[m][7:0]}));
      part_high[m] <= 24'($signed(op_a[m]) * $signed(op_b[m][15:8]));
    end
    part_sub <= op_sub;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      product[m] <= 32'($signed({part_high[m], 8'd0}) + $signed(part_low[m]));
    end
    product_sub <= part_sub;
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (product_sub[u]) begin
        pair[u] <= 33'($signed(product[2 * u]) - $signed(product[2 * u + 1]));
      end else begin
        pair[u] <= 33'($signed(product[2 * u]) + $signed(product[2 * u + 1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      op_valid      <= 1'b0;
      part_valid    <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      op_valid      <= vec_active;
      part_valid    <= op_valid;
      product_valid <= part_valid;
      pair_valid    <= product_valid;
    end
  end

  assign pipe_busy = vec_active | op_valid | part_valid | product_valid | pair_valid;

  // accumulate, or shift out to the scaler as one chain
  assign scaling = ((state == RX_SCALE) || (state == RS_SCALE)) && !scale_count[4];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      ring <= '0;
    end else if (scaling) begin
      for (int u = 0; u < 4; u++) begin
        ring[u][2:0] <= ring[u][3:1];
        ring[u][3]   <= (u == 3) ? 44'd0 : ring[(u + 1) % 4][0];
      end
    end else if (pair_valid) begin
      for (int u = 0; u < 4; u++) begin
        ring[u][2:0] <= ring[u][3:1];
        ring[u][3]   <= ring[u][0] + 44'($signed(pair[u]));
      end
    end
  end

  // scale: sat24(acc >>> shift)
  always_ff @(posedge clk) begin
    shifted       <= $signed(ring[0][0]) >>> scale_shift;
    shifted_index <= {scale_count[1:0], scale_count[3:2]};
    shifted_rs    <= state == RS_SCALE;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= scaling;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      if (shifted_valid && shifted_index == 4'(v)) begin
        if (shifted_rs) begin
          result_rs[v] <= saturate24(shifted);
        end else begin
          result_rx[v] <= saturate24(shifted);
        end
      end
    end
  end

  function automatic logic [23:0] saturate24(input logic [43:0] value);
    if (value[43:23] == {21{value[43]}}) begin
      saturate24 = value[23:0];
    end else if (value[43]) begin
      saturate24 = 24'h800000;
    end else begin
      saturate24 = 24'h7fffff;
    end
  endfunction

  assign cov_write_data = {result_rx, result_rs};

endmodule
