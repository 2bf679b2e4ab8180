// Vector port flow control against the interface rule, bound into the candidate fetch
module vector_port_check (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic [7:0]  frame_width,
  input logic        bvec_valid,
  input logic        bvec_ready,
  input logic [15:0] bvec_data,
  input logic [1:0]  schedule_row,
  input logic        pending_valid,
  input logic        pending_write
);

  // The bench's own view of the port register, the lock and the rows that have entered
  // the store. Rows are compared modulo 4, as the store counts them.
  logic       active;
  logic       locked;
  logic       held;
  logic       held_frame_start;
  logic [7:0] column;
  logic [1:0] store_row;

  logic       row_end;
  logic       store_free;
  logic [1:0] next_row;
  logic       moves;
  logic       expected;

  assign row_end = column == frame_width - 8'd1;
  assign store_free = !pending_valid || pending_write;
  assign moves = held && (!locked || (2'(store_row - schedule_row) <= 2'd2 && store_free));
  assign next_row = held && row_end ? store_row + 2'd1 : store_row;
  assign expected = active && (!locked || ((!held || moves) && 2'(next_row - schedule_row) <= 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      locked <= 1'b0;
      held <= 1'b0;
      column <= 8'd0;
      store_row <= 2'd0;
    end else begin
      assert (bvec_ready == expected)
      else $error("vector port: bvec_ready %0b, rule gives %0b (locked %0b, held %0b, row end %0b, store row %0d, schedule row %0d, store free %0b)",
                  bvec_ready, expected, locked, held, row_end, store_row, schedule_row, store_free);

      if (!enable) begin
        active <= 1'b0;
        locked <= 1'b0;
        held <= 1'b0;
        column <= 8'd0;
        store_row <= 2'd0;
      end else begin
        active <= 1'b1;
        held <= (bvec_valid && bvec_ready) || (held && !moves);
        if (bvec_valid && bvec_ready)
          held_frame_start <= bvec_data[14];

        // a beat counts from the frame start that locks the input
        if (moves && (locked || held_frame_start)) begin
          locked <= 1'b1;
          if (row_end) begin
            column <= 8'd0;
            store_row <= store_row + 2'd1;
          end else begin
            column <= column + 8'd1;
          end
        end
      end
    end
  end

endmodule
