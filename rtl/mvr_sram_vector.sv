// Vector SRAM wrapper, single port
module mvr_sram_vector (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // Read enable is held low in a write cycle, so the output keeps the last read word
  // instead of showing the written one.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_en),
    .A_REN       (~write_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
