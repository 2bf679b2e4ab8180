// The AXI4-Lite slave runs on aclk and hands one access at a time to the core.
// An accepted transfer is held in registers and announced by raising request. The
// synchronised acknowledge, or the core reset seen on aclk, completes it with OKAY or
// SLVERR, request falls, and the response stays valid until it is taken. A new transfer
// is accepted only while the acknowledge is low and the core has been out of reset for
// a few cycles.
module mvr_axil_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [2:0] CORE_RESET_HOLDOFF = 3'd4;

  logic       write_ready;
  logic       read_ready;
  logic [2:0] core_reset_holdoff;

  // transfer start, write first
  logic idle;
  logic start;
  logic start_write;
  logic start_read;

  assign idle = !(write_ready || read_ready || request || s_axi_bvalid || s_axi_rvalid);
  assign start = idle && !core_in_reset && core_reset_holdoff == 3'd0 && !acknowledge;
  assign start_write = start && s_axi_awvalid && s_axi_wvalid;
  assign start_read = start && !start_write && s_axi_arvalid;

  // Ready is registered one cycle after both write channels are seen valid, because a
  // combinational path from valid to ready would not fit the port budgets. A master
  // keeps valid high until the handshake, so a ready that the core reset copy does not
  // mask always completes it.
  logic write_taken;
  logic read_taken;
  logic finish;

  assign s_axi_awready = write_ready && !core_in_reset;
  assign s_axi_wready = write_ready && !core_in_reset;
  assign s_axi_arready = read_ready && !core_in_reset;
  assign write_taken = s_axi_awready;
  assign read_taken = s_axi_arready;
  assign finish = request && (core_in_reset || acknowledge);

  // The core ignores the request until it has been low for eight clk cycles after its
  // reset, so the next request waits four aclk cycles after the core reset copy falls.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_holdoff <= 3'd0;
    end else if (core_in_reset) begin
      core_reset_holdoff <= CORE_RESET_HOLDOFF;
    end else if (core_reset_holdoff != 3'd0) begin
      core_reset_holdoff <= core_reset_holdoff - 3'd1;
    end
  end

  // handshake state
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;
      request <= write_taken || read_taken || (request && !finish);
      s_axi_bvalid <= (finish && request_write) || (s_axi_bvalid && !s_axi_bready);
      s_axi_rvalid <= (finish && !request_write) || (s_axi_rvalid && !s_axi_rready);
      // the core reset has priority over an acknowledge in the same cycle
      if (finish && request_write) begin
        s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
      end
      if (finish && !request_write) begin
        s_axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // The held request and read data have no reset. The core may still be reading the
  // request when the control reset is asserted, so it must not change under it.
  always_ff @(posedge aclk) begin
    if (write_taken) begin
      request_write <= 1'b1;
      request_addr <= s_axi_awaddr;
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else if (read_taken) begin
      request_write <= 1'b0;
      request_addr <= s_axi_araddr;
    end
    if (finish && !request_write) begin
      s_axi_rdata <= core_in_reset ? 32'd0 : acknowledge_rdata;
    end
  end

endmodule
