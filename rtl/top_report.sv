// ============================================================================
// top_report.sv : four report beats per scored resource
// ============================================================================

module top_report (
  input  logic             clk,
  input  logic             reset,
  input  logic             report_start,
  input  logic [3:0][31:0] best_score,
  input  logic [3:0][7:0]  best_code,
  input  logic [11:0]      report_entry,
  input  logic             overrun_pending,
  input  logic             report_saturated,
  output logic             rpt_valid,
  output logic [63:0]      rpt_data,
  input  logic             rpt_ready,
  output logic             report_done
);

  logic [2:0][63:0] waiting;
  logic [1:0]       rank;
  logic [7:0]       sequence_number;
  logic             accepted;

  assign accepted = rpt_valid & rpt_ready;

  function automatic logic [63:0] beat(input logic [31:0] score, input logic [7:0] code, input logic [1:0] beat_rank,
                                       input logic [11:0] entry, input logic [7:0] number, input logic overrun,
                                       input logic saturated);
    beat = {saturated, overrun, number, entry[11:8], entry[7:6], entry[5:0], beat_rank, code, score};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid       <= 1'b0;
      rank            <= 2'd0;
      sequence_number <= 8'd0;
      report_done     <= 1'b0;
    end else begin
      report_done <= 1'b0;
      if (report_start) begin
        rpt_valid       <= 1'b1;
        rank            <= 2'd0;
        sequence_number <= sequence_number + 8'd1;
      end else if (accepted) begin
        rank <= rank + 2'd1;
        if (rank == 2'd3) begin
          rpt_valid   <= 1'b0;
          report_done <= 1'b1;
        end
      end
    end
  end

  // beats 1..3 wait in a shift register behind the output register
  always_ff @(posedge clk) begin
    if (report_start) begin
      rpt_data <= beat(best_score[0], best_code[0], 2'd0, report_entry, sequence_number, overrun_pending, report_saturated);
      for (int r = 1; r < 4; r++) begin
        waiting[r - 1] <= beat(best_score[r], best_code[r], 2'(r), report_entry, sequence_number, overrun_pending, report_saturated);
      end
    end else if (accepted) begin
      rpt_data   <= waiting[0];
      waiting[0] <= waiting[1];
      waiting[1] <= waiting[2];
    end
  end

endmodule
