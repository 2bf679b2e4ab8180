// A window bank holds one window macro with its read-address register, corner mux and
// read-data capture at the pin face. Plain reads and the three corner candidates are
// registered here a cycle ahead, and the one-hot winner of the sub-block compare picks a
// candidate on its way to the address pins. Read data is captured in flops after the
// macro, so the lanes see an address given in cycle t in cycle t + 3.
module mvr_window_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en_d,
  input  logic [7:0]  read_addr_d,
  input  logic        corner_use_d,
  input  logic [23:0] corner_addr_d,
  input  logic [2:0]  corner_sel,
  output logic [31:0] read_data
);

  logic            read_en_q;
  logic            corner_use_q;
  logic [7:0]      plain_addr_q;
  logic [2:0][7:0] corner_addr_q;
  logic [7:0]      macro_read_addr;
  logic [31:0]     macro_read_data;

  // address registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      corner_use_q <= 1'b0;
    end else begin
      read_en_q <= read_en_d | corner_use_d;
      corner_use_q <= corner_use_d;
    end
  end

  // The unused side is registered as zero, so that corner_sel only passes an AND-OR
  // level on the one-cycle path to the address pins.
  always_ff @(posedge clk) begin
    plain_addr_q <= corner_use_d ? 8'd0 : read_addr_d;
    for (int k = 0; k < 3; k++) begin
      corner_addr_q[k] <= corner_use_d ? corner_addr_d[8*k +: 8] : 8'd0;
    end
  end

  // corner mux
  always_comb begin
    macro_read_addr = plain_addr_q;
    for (int k = 0; k < 3; k++) begin
      macro_read_addr = macro_read_addr | ({8{corner_sel[k]}} & corner_addr_q[k]);
    end
  end

  mvr_sram_window u_sram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en_q),
    .read_addr  (macro_read_addr),
    .read_data  (macro_read_data)
  );

  // read-data capture
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // The macro has no collision logic, so a read of the word being written returns
  // undefined data.
  always_ff @(posedge clk) begin
    if (rst_n && write_en && read_en_q) begin
      assert (write_addr != macro_read_addr)
      else $error("window bank: read and write of address %0d in one cycle", write_addr);
    end
    // ENABLE low drops the block and clears the sub-block winners, so a corner read
    // already registered then has no select; only a running block's reads are checked.
    // enable drives nothing else here.
    if (rst_n && enable && corner_use_q) begin
      assert (corner_sel == 3'b001 || corner_sel == 3'b010 || corner_sel == 3'b100)
      else $error("window bank: corner select %b is not one-hot", corner_sel);
    end
  end

endmodule
