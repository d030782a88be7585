// ============================================================================
// bme_overrun_check.sv : OVERRUN_COUNT update rule, bound into the top
// ============================================================================

// The bench cannot see at its ports the cycle in which a resource is lost,
// so the rule for a loss in the cycle of a clearing write is checked here,
// on the count and the loss event of the top. The check judges only whole
// cycles out of reset.
module bme_overrun_check (
  input logic        clk,
  input logic        rst_n,
  input logic        overrun_event,
  input logic [15:0] overrun_count
);

  logic        checking = 1'b0;
  logic        last_event;
  logic [15:0] last_count;
  int          losses = 0;
  int          clears = 0;
  int          meetings = 0;
  int          faults = 0;

  function automatic logic [15:0] counted(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (last_event) begin
        losses++;
        if (overrun_count != counted(last_count) && overrun_count != 16'd1) begin
          faults++;
          $error("OVERRUN_COUNT %0d after a loss at %0d, expected %0d or 1", overrun_count, last_count,
                 counted(last_count));
        end else if (overrun_count == 16'd1 && last_count != 16'd0) begin
          meetings++;
        end
      end else if (overrun_count != last_count) begin
        if (overrun_count != 16'd0) begin
          faults++;
          $error("OVERRUN_COUNT %0d after %0d without a loss", overrun_count, last_count);
        end else begin
          clears++;
        end
      end
    end
    checking   <= rst_n;
    last_event <= overrun_event;
    last_count <= overrun_count;
  end

  // A run whose clears never met a loss in their cycle has not tried the
  // rule, so it fails.
  final begin
    $display("overrun check: %0d losses, %0d clears, %0d clears in the cycle of a loss, %0d faults", losses, clears,
             meetings, faults);
    if (faults == 0 && (clears == 0 || meetings > 0)) begin
      $display("OVERRUN CHECK PASS");
    end else begin
      $display("OVERRUN CHECK FAIL");
    end
  end

endmodule

bind bme_top bme_overrun_check u_overrun_check (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .overrun_event (overrun_event),
  .overrun_count (overrun_count)
);
