// ============================================================================
// scan_shift_tb.sv : flush and random patterns through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

`include "chains.svh"

  localparam int FLUSH    = 64;
  localparam int RANDOM   = 256;
  localparam int COMPARED = FLUSH + RANDOM;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [$];
  int                errors [CHAINS];
  int                flush_errors [CHAINS];
  int                complemented [CHAINS];
  int                first_error [CHAINS];
  int                total_errors;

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
    foreach (errors[chain]) begin
      errors[chain]       = 0;
      flush_errors[chain] = 0;
      complemented[chain] = 0;
      first_error[chain]  = -1;
    end
    scan_in = '0;
    for (int cycle = 0; cycle < MAX_LATENCY + COMPARED; cycle++) begin
      #2.5;

      // Flush (0011 repeated), then random bits
      if (cycle < FLUSH) begin
        scan_in = {CHAINS{cycle[1]}};
      end else begin
        scan_in = CHAINS'($urandom());
        for (int word = 32; word < CHAINS; word += 32) begin
          scan_in[word +: 32] = $urandom();
        end
      end
      sent.push_back(scan_in);
      #5;

      // Compare, the chain's inversion parity applied
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - LATENCY[chain];
        if (bit_index >= 0 && bit_index < COMPARED) begin
          logic expected;
          expected = sent[bit_index][chain] ^ INVERT[chain];
          if (scan_out[OUTPUT[chain]] !== expected) begin
            errors[chain]++;
            if (bit_index < FLUSH) begin
              flush_errors[chain]++;
            end
            if (scan_out[OUTPUT[chain]] === ~expected) begin
              complemented[chain]++;
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              $display("scan shift: chain %0d, bit %0d (cycle %0d): scan_out[%0d] is %b, expected %b",
                       chain, bit_index, cycle, OUTPUT[chain], scan_out[OUTPUT[chain]], expected);
            end
          end
        end
      end
      #2.5;
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_errors += errors[chain];
      $display("scan shift: chain %0d, %0d flops, %0d cycles, %s: %s (flush %0d, random %0d bits wrong)",
               chain, LENGTH[chain], LATENCY[chain], INVERT[chain] ? "inverting" : "not inverting",
               errors[chain] == 0 ? "pass" : "FAIL", flush_errors[chain], errors[chain] - flush_errors[chain]);
      if (errors[chain] == COMPARED && complemented[chain] == COMPARED) begin
        $display("scan shift: chain %0d gives the complement of every bit, so its inversion parity is wrong", chain);
      end
    end
    if (total_errors == 0) begin
      $display("scan shift passed: %0d chains, %0d flush and %0d random bits compared on each",
               CHAINS, FLUSH, RANDOM);
    end else begin
      $error("scan shift failed: %0d bits wrong", total_errors);
    end
    $finish;
  end

endmodule
