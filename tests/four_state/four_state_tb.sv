// Four-state check: each reset in turn, then no unknown control output
`timescale 1ns/1ps

module four_state_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ID = 12'h010;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  always #4.255 clk = ~clk;
  initial begin
    #3.1;
    forever #8.51 aclk = ~aclk;
  end

  // Inputs, at idle values from the start
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        luma_valid = 1'b0;
  logic [63:0] luma_data = '0;
  logic [7:0]  luma_tag = '0;
  logic        bvec_valid = 1'b0;
  logic [15:0] bvec_data = '0;
  logic        pvec_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;

  wire         luma_ready;
  wire         bvec_ready;
  wire         pvec_valid;
  wire  [55:0] pvec_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  tillite_mvr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .luma_valid    (luma_valid),
    .luma_ready    (luma_ready),
    .luma_data     (luma_data),
    .luma_tag      (luma_tag),
    .bvec_valid    (bvec_valid),
    .bvec_ready    (bvec_ready),
    .bvec_data     (bvec_data),
    .pvec_valid    (pvec_valid),
    .pvec_ready    (pvec_ready),
    .pvec_data     (pvec_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Rule
  // From the end of the first reset on, at both edges of both clocks, every control
  // output (ready, valid, response and scan_out) is 0 or 1. The data outputs pvec_data
  // and s_axi_rdata may be unknown only while pvec_valid or s_axi_rvalid is low.
  logic checking = 1'b0;
  int checks = 0;
  int failures = 0;

  localparam int OUTPUTS = 13;
  string output_name [OUTPUTS];
  int unknown_checks [OUTPUTS];

  task automatic expect_known(int index, string name, int width, logic [63:0] value);
    string bits;
    output_name[index] = name;
    if ($isunknown(value)) begin
      failures++;
      unknown_checks[index]++;
      if (failures <= 10) begin
        bits = $sformatf("%b", value);
        $display("%t: %s is %s", $time, name, bits.substr(64 - width, 63));
      end
    end
  endtask

  task automatic check_outputs();
    checks++;
    expect_known(0, "luma_ready", 1, luma_ready);
    expect_known(1, "bvec_ready", 1, bvec_ready);
    expect_known(2, "pvec_valid", 1, pvec_valid);
    expect_known(3, "s_axi_awready", 1, s_axi_awready);
    expect_known(4, "s_axi_wready", 1, s_axi_wready);
    expect_known(5, "s_axi_bvalid", 1, s_axi_bvalid);
    expect_known(6, "s_axi_bresp", 2, s_axi_bresp);
    expect_known(7, "s_axi_arready", 1, s_axi_arready);
    expect_known(8, "s_axi_rvalid", 1, s_axi_rvalid);
    expect_known(9, "s_axi_rresp", 2, s_axi_rresp);
    expect_known(10, "scan_out", 8, scan_out);
    expect_known(11, "pvec_data while pvec_valid", 56, pvec_valid === 1'b1 ? pvec_data : 56'd0);
    expect_known(12, "s_axi_rdata while s_axi_rvalid", 32, s_axi_rvalid === 1'b1 ? s_axi_rdata : 32'd0);
  endtask

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge aclk or negedge aclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // AXI4-Lite master
  // Inputs change and ready and valid are sampled at the falling edge of aclk, so that a
  // transfer seen there completes at the next rising edge whatever the order of events
  // at that edge. A transfer that the slave never finishes counts as a failure.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < 64 && (s_axi_awvalid || s_axi_wvalid); cycle++) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge aclk);
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid = s_axi_wvalid && !data_taken;
    end
    if (s_axi_awvalid || s_axi_wvalid) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      failures++;
      $display("%t: write of 0x%03h not taken within 64 aclk cycles", $time, address);
      return;
    end
    for (int cycle = 0; cycle < 64; cycle++) begin
      if (s_axi_bvalid === 1'b1) begin
        $display("%t: write of 0x%03h answered %0d", $time, address, s_axi_bresp);
        @(negedge aclk);
        return;
      end
      @(negedge aclk);
    end
    failures++;
    $display("%t: no write response for 0x%03h within 64 aclk cycles", $time, address);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < 64 && s_axi_arvalid; cycle++) begin
      logic address_taken;
      address_taken = s_axi_arready === 1'b1;
      @(negedge aclk);
      s_axi_arvalid = !address_taken;
    end
    if (s_axi_arvalid) begin
      s_axi_arvalid = 1'b0;
      failures++;
      $display("%t: read of 0x%03h not taken within 64 aclk cycles", $time, address);
      return;
    end
    for (int cycle = 0; cycle < 64; cycle++) begin
      if (s_axi_rvalid === 1'b1) begin
        $display("%t: read of 0x%03h gives 0x%08h, answered %0d", $time, address, s_axi_rdata, s_axi_rresp);
        @(negedge aclk);
        return;
      end
      @(negedge aclk);
    end
    failures++;
    $display("%t: no read response for 0x%03h within 64 aclk cycles", $time, address);
  endtask

  // Streams
  // Inputs change on the falling edge of clk, and a beat is taken at a rising edge where
  // valid and ready are both high.
  task automatic send_vector(logic [15:0] data);
    @(negedge clk);
    bvec_data = data;
    bvec_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (bvec_ready !== 1'b1);
    @(negedge clk);
    bvec_valid = 1'b0;
  endtask

  task automatic send_luma(logic [63:0] data, logic [7:0] tag);
    @(negedge clk);
    luma_data = data;
    luma_tag = tag;
    luma_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (luma_ready !== 1'b1);
    @(negedge clk);
    luma_valid = 1'b0;
  endtask

  int east_beats = 0;
  always @(posedge clk) begin
    if (pvec_valid === 1'b1 && pvec_ready === 1'b1) begin
      east_beats++;
    end
  end

  // One frame of one block by two, with zero vectors and even parity
  task automatic send_frame();
    logic [7:0] tag;
    send_vector(16'h6000);
    send_vector(16'h2000);
    for (int row = 0; row < 2; row++) begin
      for (int strip = 0; strip < 4; strip++) begin
        for (int frame = 0; frame < 2; frame++) begin
          for (int line = 0; line < 40; line++) begin
            tag = {frame[0], 1'b0, line[5:0]};
            if (row == 0 && strip == 0 && frame == 0 && line == 0) begin
              tag = 8'b0100_0000;
            end
            send_luma({8{line[3:0], strip[1:0], frame[0], row[0]}}, tag);
          end
        end
      end
    end
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets from power-up, then released apart from each other's clock
    repeat (8) @(posedge aclk);
    #1.7 rst_n = 1'b1;
    #2.3 aresetn = 1'b1;
    checking = 1'b1;
    $display("%t: both resets end", $time);
    repeat (40) @(posedge clk);
    axi_write(CTRL, 32'h1);
    axi_read(ID);

    // core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #2.1 rst_n = 1'b1;
    $display("%t: core reset ends", $time);
    repeat (60) @(posedge clk);
    axi_read(STATUS);

    // control reset alone
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    #3.3 aresetn = 1'b1;
    $display("%t: control reset ends", $time);
    repeat (30) @(posedge aclk);
    axi_read(ID);

    // a small frame, so that pvec_data is seen while pvec_valid is high
    axi_write(CTRL, 32'h0);
    axi_write(FRAME_SIZE, 32'h0002_0001);
    axi_write(CTRL, 32'h1);
    send_frame();
    for (int cycle = 0; cycle < 2000 && east_beats < 32; cycle++) begin
      @(posedge clk);
    end
    $display("%t: %0d of 32 east beats", $time, east_beats);
    if (east_beats != 32) begin
      failures++;
    end
    repeat (10) @(posedge aclk);

    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d checks of every control output", checks);
      $finish;
    end else begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_checks[index] > 0) begin
          $display("%s unknown in %0d of %0d checks", output_name[index], unknown_checks[index], checks);
        end
      end
      $display("FOUR-STATE FAIL: %0d unknown outputs or lost transfers in %0d checks", failures, checks);
      $fatal(1, "four-state check failed");
    end
  end

  initial begin
    #100000;
    $display("FOUR-STATE FAIL: the sequence did not end within 100 us");
    $fatal(1, "four-state check timed out");
  end

endmodule
