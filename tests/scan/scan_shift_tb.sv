// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 600;
  localparam int MAXIMUM_LENGTH = max_length();
  localparam int CYCLES = MAXIMUM_LENGTH + PATTERN_BITS;
  localparam logic [7:0] RUN = 8'b11001100;

  function automatic int max_length();
    int result = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  // Tester clocks
  // Both pins run at 25 MHz from separate channels. aclk runs a quarter period behind
  // clk, so a chain that passes from a clk flop to an aclk flop loses a bit.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) aclk = ~aclk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Functional inputs idle and both resets inactive. scan_mode bypasses the reset
  // synchronisers and holds the clock gates open.
  tillite_mvr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .aclk          (aclk),
    .aresetn       (1'b1),
    .luma_valid    (1'b0),
    .luma_ready    (),
    .luma_data     (64'd0),
    .luma_tag      (8'd0),
    .bvec_valid    (1'b0),
    .bvec_ready    (),
    .bvec_data     (16'd0),
    .pvec_valid    (),
    .pvec_ready    (1'b0),
    .pvec_data     (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stimulus
  // A 16-bit LFSR with its own seed for each chain, so that crossed chains show, broken
  // every 40 bits by the run 00110011 for slow edges and pairs.
  logic stimulus [CHAIN_COUNT][CYCLES];
  logic response [CHAIN_COUNT][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle % 40 < 8) begin
          stimulus[chain][cycle] = RUN[cycle % 40];
        end else begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift
  // Each falling edge first samples scan_out and then drives the next scan_in bit, so the
  // bit driven at falling edge t is sampled at falling edge t + length.
  initial begin
    int failures;
    failures = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int wrong;
      length = CHAIN_LENGTH[chain];
      wrong = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (response[chain][length + bit_index] !== stimulus[chain][bit_index]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles", chain, length, PATTERN_BITS, length);
      end else begin
        failures++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong after %0d cycles%s", chain, length, wrong,
                 PATTERN_BITS, length, pattern_found(chain));
      end
    end

    if (sum_lengths() != SCAN_FLOPS) begin
      failures++;
      $display("%0d of %0d scan flops lie on a chain", sum_lengths(), SCAN_FLOPS);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAIN_COUNT, SCAN_FLOPS);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d problems", failures);
      $fatal(1, "scan shift failed");
    end
  end

  function automatic int sum_lengths();
    int total = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total += CHAIN_LENGTH[chain];
    end
    return total;
  endfunction

  // Where the pattern does come out, if anywhere, to tell a wrong length from an inversion
  function automatic string pattern_found(int chain);
    for (int delay = 0; delay + PATTERN_BITS / 2 <= CYCLES; delay++) begin
      bit same = 1'b1;
      bit inverted = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS / 2; bit_index++) begin
        same &= response[chain][delay + bit_index] === stimulus[chain][bit_index];
        inverted &= response[chain][delay + bit_index] === !stimulus[chain][bit_index];
      end
      if (same) begin
        return $sformatf(" (the pattern comes out after %0d cycles)", delay);
      end
      if (inverted) begin
        return $sformatf(" (the pattern comes out inverted after %0d cycles)", delay);
      end
    end
    return " (the pattern does not come out)";
  endfunction

endmodule
