// ============================================================================
// top_axi.sv : AXI4-Lite slave protocol on the divided clock
// ============================================================================

// Address bits [1:0] are not decoded: every register and window word is
// 32 bits wide and byte lanes are chosen by the write strobes.
/* verilator lint_off UNUSEDSIGNAL */
module top_axi (
  input  logic        clk,
  input  logic        axi_reset,
  input  logic        core_up,
  input  logic        core_reset_entry,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata
);
/* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;
  logic   arready_q;
  logic   write_ready_q;
  logic   bvalid_q;
  logic   rvalid_q;
  logic   allowed;
  logic   read_taken;
  logic   write_taken;

  // Ready only while the core logic is up. core_up is a core_clk flop, so it
  // is sampled on axi_clk before it gates the ready outputs, which must leave
  // from axi_clk flops to meet their budget at the pin. The first stage of the
  // core reset pipeline takes the readies down by the edge at which the core
  // logic enters reset.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      allowed <= 1'b0;
    end else begin
      allowed <= core_up & ~core_reset_entry;
    end
  end

  // The core reset stops axi_clk, so an AXI reset that falls meanwhile
  // reaches these flops only at the restart, which is the master's first
  // edge too. The reset therefore also holds the outputs low at the pins.
  assign s_axi_arready = arready_q & allowed & ~axi_reset;
  assign s_axi_awready = write_ready_q & allowed & ~axi_reset;
  assign s_axi_wready  = write_ready_q & allowed & ~axi_reset;
  assign s_axi_bvalid  = bvalid_q & ~axi_reset;
  assign s_axi_rvalid  = rvalid_q & ~axi_reset;
  assign read_taken    = s_axi_arvalid & s_axi_arready;
  assign write_taken   = s_axi_awvalid & s_axi_wvalid & s_axi_awready;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      state         <= IDLE;
      arready_q     <= 1'b0;
      write_ready_q <= 1'b0;
      req           <= 1'b0;
      req_write     <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      s_axi_bresp   <= 2'b00;
      s_axi_rresp   <= 2'b00;
    end else begin
      case (state)
        // reads first, writes only with address and data together
        IDLE: begin
          if (allowed && !ack) begin
            if (s_axi_arvalid) begin
              state     <= READ_ADDRESS;
              arready_q <= 1'b1;
            end else if (s_axi_awvalid && s_axi_wvalid) begin
              state         <= WRITE_ADDRESS;
              write_ready_q <= 1'b1;
            end
          end
        end
        // Ready is high for one cycle only. A master reset in that cycle
        // withdraws its valid, and a ready left high would take the next
        // master's first access on the edge where the AXI reset lands.
        READ_ADDRESS: begin
          arready_q <= 1'b0;
          if (read_taken) begin
            state       <= REQUEST;
            req         <= 1'b1;
            req_write   <= 1'b0;
            req_address <= s_axi_araddr[15:2];
          end else begin
            state <= IDLE;
          end
        end
        WRITE_ADDRESS: begin
          write_ready_q <= 1'b0;
          if (write_taken) begin
            state         <= REQUEST;
            req           <= 1'b1;
            req_write     <= 1'b1;
            req_address   <= s_axi_awaddr[15:2];
            req_wdata     <= s_axi_wdata;
            req_wstrb     <= s_axi_wstrb;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (ack) begin
            state <= RESPONSE;
            req   <= 1'b0;
            if (req_write) begin
              bvalid_q     <= 1'b1;
              s_axi_bresp  <= ack_resp;
            end else begin
              rvalid_q     <= 1'b1;
              s_axi_rresp  <= ack_resp;
              s_axi_rdata  <= ack_rdata;
            end
          end
        end
        RESPONSE: begin
          if (bvalid_q && s_axi_bready) begin
            state    <= IDLE;
            bvalid_q <= 1'b0;
          end
          if (rvalid_q && s_axi_rready) begin
            state    <= IDLE;
            rvalid_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
