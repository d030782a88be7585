// ============================================================================
// top_mem.sv : port arbitration of the covariance, codebook and score SRAMs
// ============================================================================

module top_mem (
  input  logic         cov_write,
  input  logic [7:0]   cov_write_address,
  input  logic         entry_read,
  input  logic [7:0]   entry_address,
  output logic         entry_grant,
  input  logic         axi_cov_read,
  input  logic [7:0]   axi_cov_address,
  input  logic         axi_cov_matrix,
  output logic         axi_cov_grant,
  output logic [5:0]   cov_enable,
  output logic         cov_ram_write,
  output logic [7:0]   cov_ram_address,
  input  logic         score_codebook_read,
  input  logic [7:0]   score_codebook_address,
  input  logic         axi_codebook_read,
  input  logic         axi_codebook_write,
  input  logic [7:0]   axi_codebook_address,
  output logic         axi_codebook_grant,
  output logic         codebook_enable,
  output logic         codebook_ram_write,
  output logic [7:0]   codebook_ram_address,
  input  logic         score_write,
  input  logic [7:0]   score_write_address,
  input  logic         scores_busy,
  input  logic         axi_score_read,
  input  logic [7:0]   axi_score_address,
  output logic         axi_score_grant,
  output logic         score_enable,
  output logic         score_ram_write,
  output logic [7:0]   score_ram_address
);

  // covariance: write, then score entry read, then AXI read of one matrix
  assign entry_grant   = entry_read & ~cov_write;
  assign axi_cov_grant = axi_cov_read & ~cov_write & ~entry_read;
  assign cov_ram_write = cov_write;

  always_comb begin
    if (cov_write) begin
      cov_enable      = 6'b111111;
      cov_ram_address = cov_write_address;
    end else if (entry_read) begin
      cov_enable      = 6'b111111;
      cov_ram_address = entry_address;
    end else begin
      cov_enable      = {{3{axi_cov_read & axi_cov_matrix}}, {3{axi_cov_read & ~axi_cov_matrix}}};
      cov_ram_address = axi_cov_address;
    end
  end

  // Codebook: score reads first. An AXI write waits until the pass has read
  // its last codeword, so every codeword of a pass comes from one codebook.
  assign axi_codebook_grant   = ~score_codebook_read & (axi_codebook_read | (axi_codebook_write & ~scores_busy));
  assign codebook_enable      = score_codebook_read | axi_codebook_grant;
  assign codebook_ram_write   = ~score_codebook_read & axi_codebook_write;
  assign codebook_ram_address = score_codebook_read ? score_codebook_address : axi_codebook_address;

  // scores: AXI reads wait until every score of the pass is written
  assign axi_score_grant   = axi_score_read & ~scores_busy & ~score_write;
  assign score_enable      = score_write | axi_score_grant;
  assign score_ram_write   = score_write;
  assign score_ram_address = score_write ? score_write_address : axi_score_address;

endmodule
