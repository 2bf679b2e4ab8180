// Control and status registers in the core domain
module mvr_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic [31:0] access_rdata,
  output logic        enable,
  output logic [7:0]  frame_width,
  output logic [7:0]  frame_height,
  output logic [3:0]  tie_margin,
  input  logic        sat_set,
  input  logic        order_set,
  input  logic        block_sent,
  input  logic        busy
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_FRAME_SIZE = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BLOCKS = 10'h003;
  localparam logic [9:0] WORD_ID = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h4D56_5201;

  localparam logic [7:0] WIDTH_MIN = 8'd1;
  localparam logic [7:0] WIDTH_MAX = 8'd160;
  localparam logic [7:0] HEIGHT_MIN = 8'd2;
  localparam logic [7:0] HEIGHT_MAX = 8'd90;

  logic        sat;
  logic        restart;
  logic        order;
  logic [31:0] blocks;

  // decode, byte address bits 1:0 ignored
  logic [9:0] word;
  logic       write_ctrl;
  logic       write_frame_size;
  logic       write_status;

  assign word = access_addr[11:2];
  assign write_ctrl = access && access_write && word == WORD_CTRL;
  assign write_frame_size = access && access_write && word == WORD_FRAME_SIZE && !enable;
  assign write_status = access && access_write && word == WORD_STATUS && access_wstrb[0];

  // frame size clamping
  logic [7:0] width_written;
  logic [7:0] height_written;

  always_comb begin
    width_written = access_wdata[7:0];
    if (width_written < WIDTH_MIN) begin
      width_written = WIDTH_MIN;
    end else if (width_written > WIDTH_MAX) begin
      width_written = WIDTH_MAX;
    end
    height_written = access_wdata[23:16];
    if (height_written < HEIGHT_MIN) begin
      height_written = HEIGHT_MIN;
    end else if (height_written > HEIGHT_MAX) begin
      height_written = HEIGHT_MAX;
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      frame_width <= WIDTH_MAX;
      frame_height <= HEIGHT_MAX;
      sat <= 1'b0;
      restart <= 1'b1;
      order <= 1'b0;
      blocks <= 32'd0;
    end else begin
      if (write_ctrl && access_wstrb[0]) begin
        enable <= access_wdata[0];
      end
      if (write_frame_size && access_wstrb[0]) begin
        frame_width <= width_written;
      end
      if (write_frame_size && access_wstrb[2]) begin
        frame_height <= height_written;
      end
      // a set event in the same cycle as the clear wins
      sat <= sat_set || (sat && !(write_status && access_wdata[0]));
      restart <= restart && !(write_status && access_wdata[1]);
      order <= order_set || (order && !(write_status && access_wdata[2]));
      blocks <= blocks + {31'd0, block_sent};
    end
  end

  // The margin field belongs to a later revision and reads as zero here.
  assign tie_margin = 4'd0;

  // read mux
  always_comb begin
    case (word)
      WORD_CTRL: access_rdata = {24'd0, tie_margin, 3'd0, enable};
      WORD_FRAME_SIZE: access_rdata = {8'd0, frame_height, 8'd0, frame_width};
      WORD_STATUS: access_rdata = {23'd0, busy, 5'd0, order, restart, sat};
      WORD_BLOCKS: access_rdata = blocks;
      WORD_ID: access_rdata = ID_VALUE;
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
