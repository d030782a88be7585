// ============================================================================
// top_score.sv : codebook scoring pass and best-four selection
// ============================================================================

module top_score
  import bme_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       beta,
  input  logic             queue_valid,
  input  logic [11:0]      queue_head,
  output logic             pop,
  output logic             entry_read,
  output logic [7:0]       entry_address,
  input  logic             entry_grant,
  input  logic [767:0]     entry_data,
  output logic             codebook_read,
  output logic [7:0]       codebook_address,
  input  logic [31:0]      codebook_data,
  output logic             score_write,
  output logic [7:0]       score_address,
  output logic [31:0]      score_data,
  output logic             pass_active,
  output logic             scores_busy,
  output logic             saturation_event,
  output logic             report_start,
  output logic [3:0][31:0] best_score,
  output logic [3:0][7:0]  best_code,
  output logic [11:0]      report_entry,
  output logic             report_saturated,
  input  logic             report_done
);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY_REQUEST,
    ENTRY_WAIT,
    ENTRY_LOAD,
    SCORE,
    DRAIN,
    REPORT
  } state_t;

  state_t                state;
  logic [7:0]            run_beta;

  // entry: off-diagonal pairs 01, 02, 03, 12, 13, 23 of each matrix
  logic [5:0][23:0]      re_s;
  logic [5:0][23:0]      im_s;
  logic [5:0][23:0]      re_x;
  logic [5:0][23:0]      im_x;
  logic [25:0]           diag_s;
  logic [25:0]           diag_x;

  // codebook reads
  logic [8:0]            issued;
  logic [1:0]            spacing;
  logic [1:0]            read_pending;
  logic [5:0][7:0]       angle;
  logic                  angle_active;
  logic [3:0][23:0]      select_re;
  logic [3:0][23:0]      select_im;
  logic [3:0][7:0]       select_angle;
  logic [1:0]            angle_phase;

  // lookup and multiply pipeline
  logic [7:0][6:0]       table_index;
  logic [7:0]            table_negative;
  logic [7:0][6:0]       lookup_index;
  logic [7:0][24:0]      lookup_value;
  logic [7:0][8:0]       coefficient;
  logic [7:0][24:0]      multiplicand;
  logic [7:0][30:0]      part_low;
  logic [7:0][29:0]      part_high;
  logic [7:0][33:0]      product;
  logic [3:0][34:0]      pair_term;
  logic [35:0]           half_a;
  logic [35:0]           half_b;
  logic [36:0]           whole;
  logic [5:0]            stage_valid;
  logic [5:0][1:0]       stage_phase;

  // codeword totals and score
  logic [37:0]           total_s;
  logic [37:0]           total_x;
  logic                  totals_done;
  logic [39:0]           t_s;
  logic [39:0]           t_x;
  logic [39:0]           t_s_scaled;
  logic [39:0]           t_x_scaled;
  logic                  t_valid;
  logic [31:0]           a_term;
  logic [31:0]           b_term;
  logic                  ab_valid;
  logic                  ab_saturated;
  logic [31:0]           a_delay;
  logic [36:0]           beta_low;
  logic [36:0]           beta_high;
  logic                  beta_valid;
  logic [31:0]           a_delay2;
  logic [40:0]           beta_product;
  logic                  beta_product_valid;
  logic [31:0]           score;
  logic                  score_valid;
  logic [35:0]           difference;
  logic [39:0]           difference_scaled;
  logic [7:0]            done_count;

  // best four
  logic [3:0]            best_valid;
  logic [3:0]            greater;
  logic [31:0]           candidate_score;
  logic [7:0]            candidate_code;
  logic                  candidate_valid;
  logic                  candidate_last;

  // pass control
  assign pop              = (state == IDLE) & queue_valid;
  assign pass_active      = state != IDLE;
  assign scores_busy      = (state != IDLE) & (state != REPORT);
  assign entry_read       = state == ENTRY_REQUEST;
  assign entry_address    = report_entry[7:0];
  assign codebook_read    = (state == SCORE) & (spacing == 2'd0);
  assign codebook_address = issued[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      issued           <= 9'd0;
      spacing          <= 2'd0;
      report_start     <= 1'b0;
      report_entry     <= 12'd0;
      run_beta         <= 8'd0;
    end else begin
      report_start <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_valid) begin
            state          <= ENTRY_REQUEST;
            report_entry   <= queue_head;
            run_beta       <= beta;
          end
        end
        ENTRY_REQUEST: begin
          if (entry_grant) begin
            state <= ENTRY_WAIT;
          end
        end
        ENTRY_WAIT: begin
          state <= ENTRY_LOAD;
        end
        ENTRY_LOAD: begin
          state   <= SCORE;
          issued  <= 9'd0;
          spacing <= 2'd0;
        end
        SCORE: begin
          spacing <= (spacing == 2'd2) ? 2'd0 : spacing + 2'd1;
          if (codebook_read) begin
            issued <= issued + 9'd1;
            if (issued == 9'(CODEWORDS - 1)) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (candidate_last) begin
            state        <= REPORT;
            report_start <= 1'b1;
          end
        end
        REPORT: begin
          if (report_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // entry load: values 0..3 diagonal, 4+2P real and 5+2P imaginary of pair P
  always_ff @(posedge clk) begin
    if (state == ENTRY_LOAD) begin
      for (int p = 0; p < 6; p++) begin
        re_s[p] <= entry_data[24 * (4 + 2 * p) +: 24];
        im_s[p] <= entry_data[24 * (5 + 2 * p) +: 24];
        re_x[p] <= entry_data[384 + 24 * (4 + 2 * p) +: 24];
        im_x[p] <= entry_data[384 + 24 * (5 + 2 * p) +: 24];
      end
      diag_s <= 26'($signed(entry_data[23:0])) + 26'($signed(entry_data[47:24])) + 26'($signed(entry_data[71:48])) + 26'($signed(entry_data[95:72]));
      diag_x <= 26'($signed(entry_data[407:384])) + 26'($signed(entry_data[431:408])) + 26'($signed(entry_data[455:432])) + 26'($signed(entry_data[479:456]));
    end
  end

  // codeword phase differences d_ij = p_j - p_i
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], codebook_read};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      angle[0] <= codebook_data[15:8] - codebook_data[7:0];
      angle[1] <= codebook_data[23:16] - codebook_data[7:0];
      angle[2] <= codebook_data[31:24] - codebook_data[7:0];
      angle[3] <= codebook_data[23:16] - codebook_data[15:8];
      angle[4] <= codebook_data[31:24] - codebook_data[15:8];
      angle[5] <= codebook_data[31:24] - codebook_data[23:16];
    end
  end

  // Three phases per codeword, four pairs a phase: R_s pairs 0-3, then
  // R_s pairs 4-5 with R_x pairs 0-1, then R_x pairs 2-5.
  always_ff @(posedge clk) begin
    if (reset) begin
      angle_active <= 1'b0;
      angle_phase  <= 2'd0;
    end else if (read_pending[1]) begin
      angle_active <= 1'b1;
      angle_phase  <= 2'd0;
    end else if (angle_active) begin
      angle_phase <= angle_phase + 2'd1;
      if (angle_phase == 2'd2) begin
        angle_active <= 1'b0;
      end
    end
  end

  always_comb begin
    case (angle_phase)
      2'd0: begin
        select_re    = re_s[3:0];
        select_im    = im_s[3:0];
        select_angle = angle[3:0];
      end
      2'd1: begin
        select_re    = {re_x[1], re_x[0], re_s[5], re_s[4]};
        select_im    = {im_x[1], im_x[0], im_s[5], im_s[4]};
        select_angle = {angle[1], angle[0], angle[5], angle[4]};
      end
      default: begin
        select_re    = re_x[5:2];
        select_im    = im_x[5:2];
        select_angle = angle[5:2];
      end
    endcase
  end

  // Lookup stage 1: table index, SIN(d) taken as COS(d - 64). The sign of
  // the cosine is applied to the matrix value here, off the table path.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {table_negative[2 * k], table_index[2 * k]}         = cosine_index(select_angle[k]);
      {table_negative[2 * k + 1], table_index[2 * k + 1]} = cosine_index(select_angle[k] - 8'd64);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      lookup_value[2 * k]     <= table_negative[2 * k] ? -25'($signed(select_re[k])) : 25'($signed(select_re[k]));
      lookup_value[2 * k + 1] <= table_negative[2 * k + 1] ? -25'($signed(select_im[k])) : 25'($signed(select_im[k]));
      lookup_index[2 * k]     <= table_index[2 * k];
      lookup_index[2 * k + 1] <= table_index[2 * k + 1];
    end
  end

  function automatic logic [7:0] cosine_index(input logic [7:0] d);
    cosine_index[7]   = d[7] ^ d[6];
    cosine_index[6:0] = d[6] ? 7'd64 - 7'(d[5:0]) : 7'(d[5:0]);
  endfunction

  // lookup stage 2: quarter-wave table
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      coefficient[m]  <= cosine(lookup_index[m]);
      multiplicand[m] <= lookup_value[m];
    end
  end

  // signed value times table magnitude, two stages
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      part_low[m]  <= 31'($signed(multiplicand[m]) * $signed({1'b0, coefficient[m][4:0]}));
      part_high[m] <= 30'($signed(multiplicand[m]) * $signed({1'b0, coefficient[m][8:5]}));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      product[m] <= 34'($signed({part_high[m], 5'd0}) + $signed(part_low[m]));
    end
  end

  // Re * COS - Im * SIN per pair, then halves and whole
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_term[k] <= 35'($signed(product[2 * k]) - $signed(product[2 * k + 1]));
    end
  end

  always_ff @(posedge clk) begin
    half_a <= 36'($signed(pair_term[0]) + $signed(pair_term[1]));
    half_b <= 36'($signed(pair_term[2]) + $signed(pair_term[3]));
    whole  <= 37'($signed(pair_term[0])) + 37'($signed(pair_term[1])) + 37'($signed(pair_term[2])) + 37'($signed(pair_term[3]));
  end

  // stages: lookup 1, lookup 2, multiply 1, multiply 2, pair, halves
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 6'd0;
      stage_phase <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], angle_active};
      stage_phase <= {stage_phase[4:0], angle_phase};
    end
  end

  // per-codeword totals over the six pairs of each matrix
  always_ff @(posedge clk) begin
    if (reset) begin
      totals_done <= 1'b0;
    end else begin
      totals_done <= stage_valid[5] & (stage_phase[5] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      case (stage_phase[5])
        2'd0: begin
          total_s <= 38'($signed(whole));
        end
        2'd1: begin
          total_s <= total_s + 38'($signed(half_a));
          total_x <= 38'($signed(half_b));
        end
        default: begin
          total_x <= total_x + 38'($signed(whole));
        end
      endcase
    end
  end

  // T = 512 * trace + 2 * sum, then A and B
  assign t_s_scaled = 40'($signed(t_s) >>> 6);
  assign t_x_scaled = 40'($signed(t_x) >>> 6);

  always_ff @(posedge clk) begin
    t_s <= 40'($signed({diag_s, 9'd0})) + 40'($signed({total_s, 1'b0}));
    t_x <= 40'($signed({diag_x, 9'd0})) + 40'($signed({total_x, 1'b0}));
  end

  always_ff @(posedge clk) begin
    a_term       <= saturate32(t_s_scaled);
    b_term       <= saturate32(t_x_scaled);
    ab_saturated <= overflows32(t_s_scaled[39:31]) | overflows32(t_x_scaled[39:31]);
  end

  // BETA * B, 32x8 in two stages
  always_ff @(posedge clk) begin
    beta_low  <= 37'($signed(b_term) * $signed({1'b0, run_beta[3:0]}));
    beta_high <= 37'($signed(b_term) * $signed({1'b0, run_beta[7:4]}));
    a_delay   <= a_term;
  end

  always_ff @(posedge clk) begin
    beta_product <= 41'($signed({beta_high, 4'd0})) + 41'($signed(beta_low));
    a_delay2     <= a_delay;
  end

  assign difference        = 36'($signed(a_delay2)) - 36'($signed(beta_product) >>> 6);
  assign difference_scaled = 40'($signed(difference));

  always_ff @(posedge clk) begin
    score <= saturate32(difference_scaled);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid            <= 1'b0;
      ab_valid           <= 1'b0;
      beta_valid         <= 1'b0;
      beta_product_valid <= 1'b0;
      score_valid        <= 1'b0;
      saturation_event   <= 1'b0;
    end else begin
      t_valid            <= totals_done;
      ab_valid           <= t_valid;
      beta_valid         <= ab_valid;
      beta_product_valid <= beta_valid;
      score_valid        <= beta_product_valid;
      saturation_event   <= (ab_valid & ab_saturated) | (beta_product_valid & overflows32(difference_scaled[39:31]));
    end
  end

  // every score to the score memory, in codeword order
  assign score_write   = score_valid;
  assign score_address = done_count;
  assign score_data    = score;

  // Best four, best first. Only a strictly greater score moves an entry
  // down, so ties stay with the lower codeword.
  always_ff @(posedge clk) begin
    if (reset || state == ENTRY_REQUEST) begin
      done_count       <= 8'd0;
      candidate_valid  <= 1'b0;
      candidate_last   <= 1'b0;
      report_saturated <= 1'b0;
    end else begin
      candidate_valid <= score_valid;
      candidate_last  <= score_valid & (done_count == 8'(CODEWORDS - 1));
      if (score_valid) begin
        done_count <= done_count + 8'd1;
      end
      if (saturation_event) begin
        report_saturated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_score <= score;
    candidate_code  <= done_count;
    for (int i = 0; i < 4; i++) begin
      greater[i] <= ~best_valid[i] | ($signed(score) > $signed(best_score[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || state == ENTRY_REQUEST) begin
      best_valid <= 4'd0;
    end else if (candidate_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (i > 0 && greater[i - 1]) begin
          best_valid[i] <= best_valid[i - 1];
        end else if (greater[i]) begin
          best_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (i > 0 && greater[i - 1]) begin
          best_score[i] <= best_score[i - 1];
          best_code[i]  <= best_code[i - 1];
        end else if (greater[i]) begin
          best_score[i] <= candidate_score;
          best_code[i]  <= candidate_code;
        end
      end
    end
  end

  function automatic logic overflows32(input logic [8:0] high);
    overflows32 = high != {9{high[8]}};
  endfunction

  function automatic logic [31:0] saturate32(input logic [39:0] value);
    if (!overflows32(value[39:31])) begin
      saturate32 = value[31:0];
    end else if (value[39]) begin
      saturate32 = 32'h8000_0000;
    end else begin
      saturate32 = 32'h7fff_ffff;
    end
  endfunction

  // C(k) = round(511 cos(2 pi k / 256)), k = 0..64
  function automatic logic [8:0] cosine(input logic [6:0] k);
    case (k)
      7'd0:  cosine = 9'd511;
      7'd1:  cosine = 9'd511;
      7'd2:  cosine = 9'd510;
      7'd3:  cosine = 9'd510;
      7'd4:  cosine = 9'd509;
      7'd5:  cosine = 9'd507;
      7'd6:  cosine = 9'd505;
      7'd7:  cosine = 9'd503;
      7'd8:  cosine = 9'd501;
      7'd9:  cosine = 9'd499;
      7'd10: cosine = 9'd496;
      7'd11: cosine = 9'd492;
      7'd12: cosine = 9'd489;
      7'd13: cosine = 9'd485;
      7'd14: cosine = 9'd481;
      7'd15: cosine = 9'd477;
      7'd16: cosine = 9'd472;
      7'd17: cosine = 9'd467;
      7'd18: cosine = 9'd462;
      7'd19: cosine = 9'd456;
      7'd20: cosine = 9'd451;
      7'd21: cosine = 9'd445;
      7'd22: cosine = 9'd438;
      7'd23: cosine = 9'd432;
      7'd24: cosine = 9'd425;
      7'd25: cosine = 9'd418;
      7'd26: cosine = 9'd410;
      7'd27: cosine = 9'd403;
      7'd28: cosine = 9'd395;
      7'd29: cosine = 9'd387;
      7'd30: cosine = 9'd379;
      7'd31: cosine = 9'd370;
      7'd32: cosine = 9'd361;
      7'd33: cosine = 9'd352;
      7'd34: cosine = 9'd343;
      7'd35: cosine = 9'd334;
      7'd36: cosine = 9'd324;
      7'd37: cosine = 9'd314;
      7'd38: cosine = 9'd304;
      7'd39: cosine = 9'd294;
      7'd40: cosine = 9'd284;
      7'd41: cosine = 9'd273;
      7'd42: cosine = 9'd263;
      7'd43: cosine = 9'd252;
      7'd44: cosine = 9'd241;
      7'd45: cosine = 9'd230;
      7'd46: cosine = 9'd218;
      7'd47: cosine = 9'd207;
      7'd48: cosine = 9'd196;
      7'd49: cosine = 9'd184;
      7'd50: cosine = 9'd172;
      7'd51: cosine = 9'd160;
      7'd52: cosine = 9'd148;
      7'd53: cosine = 9'd136;
      7'd54: cosine = 9'd124;
      7'd55: cosine = 9'd112;
      7'd56: cosine = 9'd100;
      7'd57: cosine = 9'd87;
      7'd58: cosine = 9'd75;
      7'd59: cosine = 9'd63;
      7'd60: cosine = 9'd50;
      7'd61: cosine = 9'd38;
      7'd62: cosine = 9'd25;
      7'd63: cosine = 9'd13;
      7'd64: cosine = 9'd0;
      default: cosine = 9'd0;
    endcase
  endfunction

endmodule
