// Core side of the register handshake and the synchronisers in both directions.
// The core performs one access for each rising request, registers the read data and
// raises acknowledge, which falls again once the request is seen low. After a core
// reset the request is ignored until it has been seen low for a while, because until
// then it may belong to a transfer that the slave answers with SLVERR.
module mvr_ctrl_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        scan_mode,
  input  logic        request,
  output logic        acknowledge_aclk,
  output logic [31:0] held_rdata,
  output logic        access,
  output logic        access_write,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic [31:0] access_rdata
);

  localparam int LOW_CYCLES = 8;

  logic       request_core;
  logic       request_seen_low;
  logic [2:0] request_low_count;
  logic       acknowledge_core;

  // Both synchronisers reset to 1, so that each side waits for a real low from the
  // other after its own reset rather than trusting the reset value.
  mvr_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  mvr_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (aclk),
    .rst_n (aclk_rst_n),
    .d     (acknowledge_core),
    .q     (acknowledge_aclk)
  );

  // four-phase handshake, core side
  assign access = request_core && request_seen_low && !acknowledge_core;

  // A short rst_n pulse can end here long before the slave sees it on aclk, and a
  // transfer that the slave accepts in that gap must not run on the reset core. The
  // slave drops such a request within a few cycles, so the request is trusted only after
  // it has been low for eight cycles in a row. The slave waits four aclk cycles after the
  // core reset before it raises the next request, which keeps that request outside the
  // window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      request_low_count <= 3'd0;
      acknowledge_core <= 1'b0;
    end else begin
      if (!request_seen_low) begin
        if (request_core) begin
          request_low_count <= 3'd0;
        end else if (request_low_count == 3'(LOW_CYCLES - 1)) begin
          request_seen_low <= 1'b1;
        end else begin
          request_low_count <= request_low_count + 3'd1;
        end
      end
      if (access) begin
        acknowledge_core <= 1'b1;
      end else if (!request_core) begin
        acknowledge_core <= 1'b0;
      end
    end
  end

  // The held request is stable while the synchronised request is high.
  assign access_write = request_write;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;
  assign access_wstrb = request_wstrb;

  // Read data has no reset. The slave uses it only while acknowledge is high.
  logic held_rdata_clk;

  mvr_clock_gate u_held_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_mode),
    .gated_clk   (held_rdata_clk)
  );

  always_ff @(posedge held_rdata_clk) begin
    held_rdata <= access_rdata;
  end

endmodule
