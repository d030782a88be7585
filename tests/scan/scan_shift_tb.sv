// ============================================================================
// scan_shift_tb.sv : shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

`include "chains.svh"

  localparam int COMPARED = 256;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [$];
  int                errors;
  int                first_error [CHAINS];

  scan_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock, rising at each 10 ns
  initial begin
    clock = 1'b1;
    forever begin
      #5 clock = ~clock;
    end
  end

  // Inputs change a quarter cycle after the rising edge, clear of the
  // falling-edge heads; outputs are sampled three quarters in
  initial begin
    errors = 0;
    foreach (first_error[chain]) begin
      first_error[chain] = -1;
    end
    scan_in = '0;
    for (int cycle = 0; cycle < MAX_LATENCY + COMPARED; cycle++) begin
      #2.5;
      scan_in = CHAINS'($urandom());
      for (int word = 32; word < CHAINS; word += 32) begin
        scan_in[word +: 32] = $urandom();
      end
      sent.push_back(scan_in);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain] && cycle < LATENCY[chain] + COMPARED) begin
          logic expected;
          expected = sent[cycle - LATENCY[chain]][chain] ^ INVERT[chain];
          if (scan_out[OUTPUT[chain]] !== expected) begin
            errors++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              $display("scan shift: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b",
                       chain, cycle, OUTPUT[chain], scan_out[OUTPUT[chain]], expected);
            end
          end
        end
      end
      #2.5;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d cycles, %s: %s", chain, LENGTH[chain], LATENCY[chain],
               INVERT[chain] ? "inverting" : "not inverting", first_error[chain] < 0 ? "pass" : "FAIL");
    end
    if (errors == 0) begin
      $display("scan shift passed: %0d chains, %0d bits compared on each", CHAINS, COMPARED);
    end else begin
      $error("scan shift failed: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
