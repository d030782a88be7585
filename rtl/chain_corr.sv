// ============================================================================
// chain_corr.sv : QPSK lag correlator with tap store and read port
// ============================================================================

module chain_corr
  import bme_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                dec_valid,
  input  logic                dec_first,
  input  logic [15:0]         dec_i,
  input  logic [15:0]         dec_q,
  input  logic                accumulate,
  input  logic                last,
  input  logic [LAGS-1:0][3:0] lag_symbol,
  input  logic [3:0]          tap_shift,
  input  logic                tap_read,
  input  logic [LAG_BITS-1:0] tap_lag,
  input  logic                tap_release,
  output logic                tap_ready,
  output logic [31:0]         tap_data
);

  localparam int COPIES = 8;
  localparam int GROUP  = (LAGS + COPIES - 1) / COPIES;

  function automatic logic [15:0] scale_tap(input logic signed [27:0] value, input logic [3:0] shift);
    logic signed [27:0] shifted;
    shifted = value >>> shift;
    if (shifted > 28'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -28'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // +S, +D, -D and -S, one register copy per group of lags
  // --------------------------------------------------------------------------

  (* keep *) logic signed [17:0] plus_sum   [COPIES];
  (* keep *) logic signed [17:0] plus_diff  [COPIES];
  (* keep *) logic signed [17:0] minus_diff [COPIES];
  (* keep *) logic signed [17:0] minus_sum  [COPIES];

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      for (int k = 0; k < COPIES; k++) begin
        plus_sum[k]   <= 18'($signed(dec_i)) + 18'($signed(dec_q));
        plus_diff[k]  <= 18'($signed(dec_i)) - 18'($signed(dec_q));
        minus_diff[k] <= 18'($signed(dec_q)) - 18'($signed(dec_i));
        minus_sum[k]  <= -18'($signed(dec_i)) - 18'($signed(dec_q));
      end
    end
  end

  (* keep *) logic [LAGS-1:0] restart_real;
  (* keep *) logic [LAGS-1:0] restart_imag;

  logic update;
  logic finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      update  <= 1'b0;
      restart_real <= '0;
      restart_imag <= '0;
      finish  <= 1'b0;
    end else begin
      update  <= dec_valid & accumulate;
      restart_real <= {LAGS{dec_valid & dec_first}};
      restart_imag <= {LAGS{dec_valid & dec_first}};
      finish  <= dec_valid & last;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator banks, clocked only when a sample is taken
  // --------------------------------------------------------------------------

  logic [LAGS-1:0][27:0] acc_real;
  logic [LAGS-1:0][27:0] acc_imag;

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    localparam int COPY = l / GROUP;

    logic               bank_clk;
    logic [3:0]         symbol;
    logic signed [17:0] term_real;
    logic signed [17:0] term_imag;
    logic [27:0]        base_real;
    logic [27:0]        base_imag;
    logic [27:0]        sum_real;
    logic [27:0]        sum_imag;

    bme_clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // y * conj(r) for r = (+1,+1), (+1,-1), (-1,+1), (-1,-1), zero outside the window
    assign symbol    = lag_symbol[l];
    assign term_real = ({18{symbol[0]}} & plus_sum[COPY])   | ({18{symbol[1]}} & plus_diff[COPY])
                     | ({18{symbol[2]}} & minus_diff[COPY]) | ({18{symbol[3]}} & minus_sum[COPY]);
    assign term_imag = ({18{symbol[0]}} & minus_diff[COPY]) | ({18{symbol[1]}} & plus_sum[COPY])
                     | ({18{symbol[2]}} & minus_sum[COPY])  | ({18{symbol[3]}} & plus_diff[COPY]);
    assign base_real = restart_real[l] ? '0 : acc_real[l];
    assign base_imag = restart_imag[l] ? '0 : acc_imag[l];

    always_ff @(posedge bank_clk) begin
      sum_real <= base_real + 28'(term_real);
      sum_imag <= base_imag + 28'(term_imag);
    end

    assign acc_real[l] = sum_real;
    assign acc_imag[l] = sum_imag;
  end

  // --------------------------------------------------------------------------
  // Tap conversion, one lag a cycle after the correlation ends
  // --------------------------------------------------------------------------

  logic                converting;
  logic [LAG_BITS-1:0] convert_lag;
  logic                picked_valid;
  logic [LAG_BITS-1:0] picked_lag;
  logic [27:0]         picked_real;
  logic [27:0]         picked_imag;
  logic                tap_write;
  logic [LAG_BITS-1:0] tap_write_lag;
  logic [31:0]         tap_value;
  logic                window_start;

  assign window_start = dec_valid & dec_first;

  always_ff @(posedge clk) begin
    if (reset || window_start) begin
      converting   <= 1'b0;
      convert_lag  <= '0;
      picked_valid <= 1'b0;
      tap_write    <= 1'b0;
    end else begin
      if (finish) begin
        converting  <= 1'b1;
        convert_lag <= '0;
      end else if (converting) begin
        converting  <= convert_lag != LAG_BITS'(LAGS - 1);
        convert_lag <= convert_lag + 1'b1;
      end
      picked_valid <= converting;
      tap_write    <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAGS; l++) begin
      if (convert_lag == LAG_BITS'(l)) begin
        picked_real <= acc_real[l];
        picked_imag <= acc_imag[l];
      end
    end
    picked_lag    <= convert_lag;
    tap_write_lag <= picked_lag;
    tap_value     <= {scale_tap(picked_imag, tap_shift), scale_tap(picked_real, tap_shift)};
  end

  // --------------------------------------------------------------------------
  // Tap store
  // --------------------------------------------------------------------------

  logic [LAGS-1:0][31:0] tap_store;

  for (genvar l = 0; l < LAGS; l++) begin : g_tap
    logic        store_clk;
    logic [31:0] stored;

    bme_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_write && (tap_write_lag == LAG_BITS'(l))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= tap_value;
    end

    assign tap_store[l] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset || window_start || tap_release) begin
      tap_ready <= 1'b0;
    end else if (tap_write && (tap_write_lag == LAG_BITS'(LAGS - 1))) begin
      tap_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Tap read: lag flop to data flop through one multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] tap_selected;

  always_comb begin
    tap_selected = '0;
    for (int l = 0; l < LAGS; l++) begin
      if (tap_lag == LAG_BITS'(l)) begin
        tap_selected = tap_store[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_data <= '0;
    end else if (tap_read) begin
      tap_data <= tap_selected;
    end
  end

endmodule
