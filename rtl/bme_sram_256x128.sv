// ============================================================================
// bme_sram_256x128.sv : gated 256x128 SRAM with held read data
// ============================================================================

module bme_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic [127:0] macro_data;
  logic         read_pending;

  bme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // read register
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
