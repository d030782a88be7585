// ============================================================================
// bme_top.sv : Urubamba-BME top level
// ============================================================================

module bme_top
  import bme_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  input  logic         slot_strobe,
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic [23:0]  lane_data0,
  input  logic [23:0]  lane_data1,
  input  logic [23:0]  lane_data2,
  input  logic [23:0]  lane_data3,
  input  logic         lane_frame0,
  input  logic         lane_frame1,
  input  logic         lane_frame2,
  input  logic         lane_frame3,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic [511:0] bus_in_data,
  input  logic         bus_in_valid,
  output logic [511:0] bus_out_data,
  output logic         bus_out_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic             axi_clk;
  logic [3:0]       chain_rst_n;
  logic [5:0]       core_reset;
  logic             axi_reset;
  logic             core_reset_entry;
  logic             axi_phase;

  // lanes
  logic [3:0]       lane_clk;
  logic [3:0][23:0] lane_data;
  logic [3:0]       lane_frame;
  logic [3:0]       lane_rst_n;

  // chain core side
  logic [3:0]       eb_align;
  logic [3:0]       eb_read;
  logic [3:0][5:0]  eb_level;
  logic [3:0]       eb_marker;
  logic [3:0]       eb_read_marker;
  logic [3:0]       eb_overflow;
  logic [3:0]       eb_underflow;
  logic [3:0]       eb_reset;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_first;
  logic [3:0][15:0] dec_i;
  logic [3:0][15:0] dec_q;
  logic [3:0]       tap_ready;
  logic [3:0][31:0] tap_data;
  logic             tap_read;
  logic [5:0]       tap_lag;
  logic             tap_release;
  // partition scan outputs are joined by the scan stitch after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]  chain_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  logic             ctrl_enable;
  logic [3:0]       lane_mask;
  logic [11:0]      run_window;
  logic [6:0]       res_count;
  logic [30:0]      run_seed;
  logic [3:0]       dc_shift;
  logic [3:0]       run_tap_shift;
  logic [4:0]       run_rx_shift;
  logic [4:0]       run_rs_shift;
  logic [7:0]       beta;
  logic [3:0][11:0] iq_gain;
  logic [3:0][11:0] iq_phase;

  // sequencing
  logic             aligned;
  logic             realign;
  logic             marker_read;
  logic [3:0]       overflow_event;
  logic [3:0]       underflow_event;
  logic             window_first;
  logic             start;
  logic [7:0]       start_address;
  logic             extra_event;
  logic             armed;
  logic [1:0]       slot;
  logic [5:0]       resource;
  logic             store;
  logic [11:0]      store_entry;
  logic             overlap_event;
  logic             pop;
  logic             queue_valid;
  logic [11:0]      queue_head;
  logic [2:0]       queue_level;
  logic             overrun_event;
  logic             overrun_pending;
  logic [15:0]      overrun_count;
  logic             overrun_clear;

  // scoring and report
  logic             entry_read;
  logic [7:0]       entry_address;
  logic             entry_grant;
  logic             score_codebook_read;
  logic [7:0]       score_codebook_address;
  logic             score_write;
  logic [7:0]       score_write_address;
  logic [31:0]      score_write_data;
  logic             pass_active;
  logic             scores_busy;
  logic             saturation_event;
  logic             report_start;
  logic [3:0][31:0] best_score;
  logic [3:0][7:0]  best_code;
  logic [11:0]      report_entry;
  logic             report_saturated;
  logic             report_done;

  // AXI crossing
  logic             req;
  logic             req_write;
  logic [15:2]      req_address;
  logic [31:0]      req_wdata;
  logic [3:0]       req_wstrb;
  logic             ack;
  logic [1:0]       ack_resp;
  logic [31:0]      ack_rdata;
  logic             core_up;

  // memories
  logic             cov_write;
  logic [7:0]       cov_write_address;
  logic [767:0]     cov_write_data;
  logic [767:0]     cov_read_data;
  logic             axi_cov_read;
  logic [7:0]       axi_cov_address;
  logic             axi_cov_matrix;
  logic             axi_cov_grant;
  logic [5:0]       cov_enable;
  logic             cov_ram_write;
  logic [7:0]       cov_ram_address;
  logic             axi_codebook_read;
  logic             axi_codebook_write;
  logic [7:0]       axi_codebook_address;
  logic [31:0]      axi_codebook_wdata;
  logic             axi_codebook_grant;
  logic             codebook_enable;
  logic             codebook_ram_write;
  logic [7:0]       codebook_ram_address;
  logic [31:0]      codebook_read_data;
  logic             axi_score_read;
  logic [7:0]       axi_score_address;
  logic             axi_score_grant;
  logic             score_enable;
  logic             score_ram_write;
  logic [7:0]       score_ram_address;
  logic [31:0]      score_read_data;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_data  = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_frame = {lane_frame3, lane_frame2, lane_frame1, lane_frame0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  top_clkrst u_clkrst (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (scan_mode),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .chain_rst_n      (chain_rst_n),
    .core_reset       (core_reset),
    .core_reset_entry (core_reset_entry),
    .axi_reset        (axi_reset),
    .axi_phase        (axi_phase)
  );

  // ==========================================================================
  // Chain partitions
  // ==========================================================================

  bme_chain u_chain0 (
    .lane_clk       (lane_clk[0]),
    .lane_data      (lane_data[0]),
    .lane_frame     (lane_frame[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .core_clk       (core_clk),
    .core_rst_n     (chain_rst_n[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (chain_scan_out[0]),
    .cfg_dc_shift   (dc_shift),
    .cfg_iq_gain    (iq_gain[0]),
    .cfg_iq_phase   (iq_phase[0]),
    .cfg_seed       (run_seed),
    .cfg_window     (run_window),
    .cfg_tap_shift  (run_tap_shift),
    .eb_align       (eb_align[0]),
    .eb_read        (eb_read[0]),
    .eb_level       (eb_level[0]),
    .eb_marker      (eb_marker[0]),
    .eb_read_marker (eb_read_marker[0]),
    .eb_overflow    (eb_overflow[0]),
    .eb_underflow   (eb_underflow[0]),
    .eb_reset       (eb_reset[0]),
    .dec_valid      (dec_valid[0]),
    .dec_first      (dec_first[0]),
    .dec_i          (dec_i[0]),
    .dec_q          (dec_q[0]),
    .tap_ready      (tap_ready[0]),
    .tap_read       (tap_read),
    .tap_lag        (tap_lag),
    .tap_data       (tap_data[0]),
    .tap_release    (tap_release)
  );

  bme_chain u_chain1 (
    .lane_clk       (lane_clk[1]),
    .lane_data      (lane_data[1]),
    .lane_frame     (lane_frame[1]),
    .lane_rst_n     (lane_rst_n[1]),
    .core_clk       (core_clk),
    .core_rst_n     (chain_rst_n[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (chain_scan_out[1]),
    .cfg_dc_shift   (dc_shift),
    .cfg_iq_gain    (iq_gain[1]),
    .cfg_iq_phase   (iq_phase[1]),
    .cfg_seed       (run_seed),
    .cfg_window     (run_window),
    .cfg_tap_shift  (run_tap_shift),
    .eb_align       (eb_align[1]),
    .eb_read        (eb_read[1]),
    .eb_level       (eb_level[1]),
    .eb_marker      (eb_marker[1]),
    .eb_read_marker (eb_read_marker[1]),
    .eb_overflow    (eb_overflow[1]),
    .eb_underflow   (eb_underflow[1]),
    .eb_reset       (eb_reset[1]),
    .dec_valid      (dec_valid[1]),
    .dec_first      (dec_first[1]),
    .dec_i          (dec_i[1]),
    .dec_q          (dec_q[1]),
    .tap_ready      (tap_ready[1]),
    .tap_read       (tap_read),
    .tap_lag        (tap_lag),
    .tap_data       (tap_data[1]),
    .tap_release    (tap_release)
  );

  bme_chain u_chain2 (
    .lane_clk       (lane_clk[2]),
    .lane_data      (lane_data[2]),
    .lane_frame     (lane_frame[2]),
    .lane_rst_n     (lane_rst_n[2]),
    .core_clk       (core_clk),
    .core_rst_n     (chain_rst_n[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (chain_scan_out[2]),
    .cfg_dc_shift   (dc_shift),
    .cfg_iq_gain    (iq_gain[2]),
    .cfg_iq_phase   (iq_phase[2]),
    .cfg_seed       (run_seed),
    .cfg_window     (run_window),
    .cfg_tap_shift  (run_tap_shift),
    .eb_align       (eb_align[2]),
    .eb_read        (eb_read[2]),
    .eb_level       (eb_level[2]),
    .eb_marker      (eb_marker[2]),
    .eb_read_marker (eb_read_marker[2]),
    .eb_overflow    (eb_overflow[2]),
    .eb_underflow   (eb_underflow[2]),
    .eb_reset       (eb_reset[2]),
    .dec_valid      (dec_valid[2]),
    .dec_first      (dec_first[2]),
    .dec_i          (dec_i[2]),
    .dec_q          (dec_q[2]),
    .tap_ready      (tap_ready[2]),
    .tap_read       (tap_read),
    .tap_lag        (tap_lag),
    .tap_data       (tap_data[2]),
    .tap_release    (tap_release)
  );

  bme_chain u_chain3 (
    .lane_clk       (lane_clk[3]),
    .lane_data      (lane_data[3]),
    .lane_frame     (lane_frame[3]),
    .lane_rst_n     (lane_rst_n[3]),
    .core_clk       (core_clk),
    .core_rst_n     (chain_rst_n[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (chain_scan_out[3]),
    .cfg_dc_shift   (dc_shift),
    .cfg_iq_gain    (iq_gain[3]),
    .cfg_iq_phase   (iq_phase[3]),
    .cfg_seed       (run_seed),
    .cfg_window     (run_window),
    .cfg_tap_shift  (run_tap_shift),
    .eb_align       (eb_align[3]),
    .eb_read        (eb_read[3]),
    .eb_level       (eb_level[3]),
    .eb_marker      (eb_marker[3]),
    .eb_read_marker (eb_read_marker[3]),
    .eb_overflow    (eb_overflow[3]),
    .eb_underflow   (eb_underflow[3]),
    .eb_reset       (eb_reset[3]),
    .dec_valid      (dec_valid[3]),
    .dec_first      (dec_first[3]),
    .dec_i          (dec_i[3]),
    .dec_q          (dec_q[3]),
    .tap_ready      (tap_ready[3]),
    .tap_read       (tap_read),
    .tap_lag        (tap_lag),
    .tap_data       (tap_data[3]),
    .tap_release    (tap_release)
  );

  // ==========================================================================
  // Alignment, sequencing, covariance, scoring, report
  // ==========================================================================

  top_align u_align (
    .clk             (core_clk),
    .reset           (core_reset[0]),
    .ctrl_enable     (ctrl_enable),
    .lane_mask       (lane_mask),
    .eb_level        (eb_level),
    .eb_marker       (eb_marker),
    .eb_read_marker  (eb_read_marker),
    .eb_overflow     (eb_overflow),
    .eb_underflow    (eb_underflow),
    .eb_reset        (eb_reset),
    .eb_align        (eb_align),
    .eb_read         (eb_read),
    .aligned         (aligned),
    .realign         (realign),
    .marker_read     (marker_read),
    .overflow_event  (overflow_event),
    .underflow_event (underflow_event)
  );

  top_seq u_seq (
    .clk             (core_clk),
    .reset           (core_reset[1]),
    .slot_strobe     (slot_strobe),
    .aligned         (aligned),
    .realign         (realign),
    .window_first    (window_first),
    .res_count       (res_count),
    .start           (start),
    .start_address   (start_address),
    .extra_event     (extra_event),
    .armed           (armed),
    .slot            (slot),
    .next_resource   (resource),
    .store           (store),
    .store_entry     (store_entry),
    .pop             (pop),
    .overrun_taken   (report_start),
    .overrun_clear   (overrun_clear),
    .queue_valid     (queue_valid),
    .queue_head      (queue_head),
    .queue_level     (queue_level),
    .overrun_event   (overrun_event),
    .overrun_pending (overrun_pending),
    .overrun_count   (overrun_count)
  );

  top_cov u_cov (
    .clk               (core_clk),
    .reset             (core_reset[2]),
    .lane_mask         (lane_mask),
    .cfg_window        (run_window),
    .rx_shift          (run_rx_shift),
    .rs_shift          (run_rs_shift),
    .dec_valid         (dec_valid),
    .dec_first         (dec_first),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .tap_ready         (tap_ready),
    .tap_data          (tap_data),
    .tap_read          (tap_read),
    .tap_lag           (tap_lag),
    .tap_release       (tap_release),
    .window_first      (window_first),
    .start             (start),
    .start_address     (start_address),
    .realign           (realign),
    .overlap_event     (overlap_event),
    .store             (store),
    .store_entry       (store_entry),
    .cov_write         (cov_write),
    .cov_write_address (cov_write_address),
    .cov_write_data    (cov_write_data)
  );

  top_score u_score (
    .clk              (core_clk),
    .reset            (core_reset[3]),
    .beta             (beta),
    .queue_valid      (queue_valid),
    .queue_head       (queue_head),
    .pop              (pop),
    .entry_read       (entry_read),
    .entry_address    (entry_address),
    .entry_grant      (entry_grant),
    .entry_data       (cov_read_data),
    .codebook_read    (score_codebook_read),
    .codebook_address (score_codebook_address),
    .codebook_data    (codebook_read_data),
    .score_write      (score_write),
    .score_address    (score_write_address),
    .score_data       (score_write_data),
    .pass_active      (pass_active),
    .scores_busy      (scores_busy),
    .saturation_event (saturation_event),
    .report_start     (report_start),
    .best_score       (best_score),
    .best_code        (best_code),
    .report_entry     (report_entry),
    .report_saturated (report_saturated),
    .report_done      (report_done)
  );

  top_report u_report (
    .clk              (core_clk),
    .reset            (core_reset[4]),
    .report_start     (report_start),
    .best_score       (best_score),
    .best_code        (best_code),
    .report_entry     (report_entry),
    .overrun_pending  (overrun_pending),
    .report_saturated (report_saturated),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready),
    .report_done      (report_done)
  );

  // ==========================================================================
  // AXI port and registers
  // ==========================================================================

  top_axi u_axi (
    .clk              (axi_clk),
    .axi_reset        (axi_reset),
    .core_up          (core_up),
    .core_reset_entry (core_reset_entry),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .req              (req),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_resp         (ack_resp),
    .ack_rdata        (ack_rdata)
  );

  top_regs u_regs (
    .clk              (core_clk),
    .reset            (core_reset[5]),
    .axi_phase        (axi_phase),
    .req              (req),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_resp         (ack_resp),
    .ack_rdata        (ack_rdata),
    .core_up          (core_up),
    .ctrl_enable      (ctrl_enable),
    .lane_mask        (lane_mask),
    .res_count        (res_count),
    .dc_shift         (dc_shift),
    .marker_read      (marker_read),
    .run_window       (run_window),
    .run_seed         (run_seed),
    .run_tap_shift    (run_tap_shift),
    .run_rx_shift     (run_rx_shift),
    .run_rs_shift     (run_rs_shift),
    .beta             (beta),
    .iq_gain          (iq_gain),
    .iq_phase         (iq_phase),
    .overflow_event   (overflow_event),
    .underflow_event  (underflow_event),
    .realign_event    (realign),
    .overrun_event    (overrun_event),
    .overlap_event    (overlap_event),
    .extra_event      (extra_event),
    .saturation_event (saturation_event),
    .aligned          (aligned),
    .armed            (armed),
    .slot             (slot),
    .resource         (resource),
    .queue_level      (queue_level),
    .scoring          (pass_active),
    .overrun_count    (overrun_count),
    .overrun_clear    (overrun_clear),
    .cov_read         (axi_cov_read),
    .cov_address      (axi_cov_address),
    .cov_matrix       (axi_cov_matrix),
    .cov_grant        (axi_cov_grant),
    .cov_data         (cov_read_data),
    .codebook_read    (axi_codebook_read),
    .codebook_write   (axi_codebook_write),
    .codebook_address (axi_codebook_address),
    .codebook_wdata   (axi_codebook_wdata),
    .codebook_grant   (axi_codebook_grant),
    .codebook_data    (codebook_read_data),
    .score_read       (axi_score_read),
    .score_address    (axi_score_address),
    .score_grant      (axi_score_grant),
    .score_data       (score_read_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  top_mem u_mem (
    .cov_write              (cov_write),
    .cov_write_address      (cov_write_address),
    .entry_read             (entry_read),
    .entry_address          (entry_address),
    .entry_grant            (entry_grant),
    .axi_cov_read           (axi_cov_read),
    .axi_cov_address        (axi_cov_address),
    .axi_cov_matrix         (axi_cov_matrix),
    .axi_cov_grant          (axi_cov_grant),
    .cov_enable             (cov_enable),
    .cov_ram_write          (cov_ram_write),
    .cov_ram_address        (cov_ram_address),
    .score_codebook_read    (score_codebook_read),
    .score_codebook_address (score_codebook_address),
    .axi_codebook_read      (axi_codebook_read),
    .axi_codebook_write     (axi_codebook_write),
    .axi_codebook_address   (axi_codebook_address),
    .axi_codebook_grant     (axi_codebook_grant),
    .codebook_enable        (codebook_enable),
    .codebook_ram_write     (codebook_ram_write),
    .codebook_ram_address   (codebook_ram_address),
    .score_write            (score_write),
    .score_write_address    (score_write_address),
    .scores_busy            (scores_busy),
    .axi_score_read         (axi_score_read),
    .axi_score_address      (axi_score_address),
    .axi_score_grant        (axi_score_grant),
    .score_enable           (score_enable),
    .score_ram_write        (score_ram_write),
    .score_ram_address      (score_ram_address)
  );

  bme_sram_256x128 u_cov_ram0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[0]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[127:0]),
    .read_data   (cov_read_data[127:0])
  );

  bme_sram_256x128 u_cov_ram1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[1]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[255:128]),
    .read_data   (cov_read_data[255:128])
  );

  bme_sram_256x128 u_cov_ram2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[2]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[383:256]),
    .read_data   (cov_read_data[383:256])
  );

  bme_sram_256x128 u_cov_ram3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[3]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[511:384]),
    .read_data   (cov_read_data[511:384])
  );

  bme_sram_256x128 u_cov_ram4 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[4]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[639:512]),
    .read_data   (cov_read_data[639:512])
  );

  bme_sram_256x128 u_cov_ram5 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cov_enable[5]),
    .write       (cov_ram_write),
    .address     (cov_ram_address),
    .write_data  (cov_write_data[767:640]),
    .read_data   (cov_read_data[767:640])
  );

  bme_sram_256x32 u_codebook_ram (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (codebook_enable),
    .write       (codebook_ram_write),
    .address     (codebook_ram_address),
    .write_data  (axi_codebook_wdata),
    .read_data   (codebook_read_data)
  );

  bme_sram_256x32 u_score_ram (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (score_enable),
    .write       (score_ram_write),
    .address     (score_ram_address),
    .write_data  (score_write_data),
    .read_data   (score_read_data)
  );

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  logic [511:0] bus_mid_data;
  logic         bus_mid_valid;

  top_bus_stage u_bus_stage0 (
    .clk       (core_clk),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_mid_data),
    .out_valid (bus_mid_valid)
  );

  top_bus_stage u_bus_stage1 (
    .clk       (core_clk),
    .in_data   (bus_mid_data),
    .in_valid  (bus_mid_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

endmodule
