// The window loader locks onto the luma stream and writes its stored strips into the
// window banks as 2x2 tiles. Every beat is registered at the port, and after a reset or
// enable the registered beats are dropped until the frame start whose parity the vector
// input locked on. From then on they are counted by line, frame half, strip and row, an
// even line is held until its odd partner arrives, and the four tiles of the pair go to
// two banks in each of the next two cycles. Padding strips are dropped, and a stored
// strip waits at its first beat until a slot is free.
module mvr_window_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_mode,
  input  logic [7:0]  frame_width,
  input  logic [7:0]  frame_height,
  input  logic        luma_valid,
  output logic        luma_ready,
  input  logic [63:0] luma_data,
  input  logic [7:0]  luma_tag,
  input  logic        vec_locked,
  input  logic        vec_parity,
  input  logic        slot_release,
  input  logic [2:0]  slot_release_count,
  output logic        strip_done,
  output logic [7:0]  window_write_en,
  output logic [7:0]  window_write_addr,
  output logic [31:0] window_write_data_even,
  output logic [31:0] window_write_data_odd,
  output logic        order_error
);

  localparam int LAST_LINE = 39;
  localparam int SLOTS = 12;

  logic       locked;
  logic       frame_parity;
  logic       next_frame;
  logic [5:0] line;
  logic [7:0] strip;
  logic [6:0] row;
  logic [3:0] slot;
  logic [3:0] free_slots;
  logic       write_first;

  logic        datapath_clk;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_tag;
  logic [63:0] even_line;
  logic [31:0] upper_tile_even;
  logic [31:0] upper_tile_odd;

  // position flags
  // The padding flag is a register, which keeps the frame width out of the write enables.
  logic padding;
  logic strip_first_beat;
  logic strip_last_beat;
  logic strip_last;
  logic row_last;
  logic frame_start_due;

  assign strip_first_beat = !next_frame && line == 6'd0;
  assign strip_last_beat = next_frame && line == 6'(LAST_LINE);
  assign strip_last = strip == 8'(frame_width + 8'd2);
  assign row_last = {1'b0, row} == 8'(frame_height - 8'd1);
  assign frame_start_due = row == 7'd0 && strip == 8'd0 && strip_first_beat;

  // input handshake
  // The registered beat moves on unless it opens a stored strip with no slot free. Ready
  // is a flop, set from the position after this cycle's beat, so that it is low exactly
  // while the registered beat waits.
  logic port_taken;
  logic stall;
  logic beat_taken;
  logic lock_found;
  logic beat_counted;

  assign port_taken = luma_valid && luma_ready;
  assign stall = locked && strip_first_beat && !padding && free_slots == 4'd0;
  assign beat_taken = beat_valid && !stall;
  assign lock_found = !locked && vec_locked && beat_tag[6] && beat_tag[0] == vec_parity;
  assign beat_counted = beat_taken && (locked || lock_found);

  // tag check, the beat is used as counted either way
  logic expected_parity;
  logic line_wrong;
  logic tag_wrong;

  assign expected_parity = locked ? frame_parity : vec_parity;
  assign line_wrong = frame_start_due ? (beat_tag[5:1] != 5'd0 || beat_tag[0] != expected_parity)
                                      : beat_tag[5:0] != line;
  assign tag_wrong = beat_tag[7] != next_frame || beat_tag[6] != frame_start_due || line_wrong;

  // stored beats and slots
  logic       beat_stored;
  logic       pair_complete;
  logic       strip_begin;
  logic       strip_end;
  logic [3:0] released;

  assign beat_stored = beat_counted && !padding;
  assign pair_complete = beat_stored && line[0];
  assign strip_begin = beat_stored && strip_first_beat;
  assign strip_end = beat_counted && strip_last_beat;
  assign released = slot_release ? {1'b0, slot_release_count} : 4'd0;

  // position after this cycle, for the ready flop
  logic [7:0] strip_next;
  logic       padding_next;
  logic [3:0] free_slots_next;
  logic       locked_next;
  logic       first_beat_next;
  logic       stall_next;

  assign strip_next = !(beat_counted && strip_last_beat) ? strip : strip_last ? 8'd0 : strip + 8'd1;
  assign padding_next = strip_next >= frame_width;
  assign free_slots_next = free_slots + released - {3'd0, strip_begin};
  assign locked_next = locked || (beat_taken && lock_found);
  assign first_beat_next = beat_counted ? strip_last_beat : strip_first_beat;
  assign stall_next = locked_next && first_beat_next && !padding_next && free_slots_next == 4'd0;

  // position counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_ready <= 1'b0;
      beat_valid <= 1'b0;
      locked <= 1'b0;
      frame_parity <= 1'b0;
      next_frame <= 1'b0;
      line <= 6'd0;
      padding <= 1'b0;
      row <= 7'd0;
      slot <= 4'd0;
      free_slots <= 4'(SLOTS);
    end else if (!enable) begin
      luma_ready <= 1'b0;
      beat_valid <= 1'b0;
      locked <= 1'b0;
      frame_parity <= 1'b0;
      next_frame <= 1'b0;
      line <= 6'd0;
      padding <= 1'b0;
      row <= 7'd0;
      slot <= 4'd0;
      free_slots <= 4'(SLOTS);
    end else begin
      luma_ready <= !stall_next;
      beat_valid <= port_taken || (beat_valid && stall);
      padding <= padding_next;
      free_slots <= free_slots_next;
      if (beat_taken && lock_found) begin
        locked <= 1'b1;
        frame_parity <= vec_parity;
      end
      if (beat_counted) begin
        if (strip_last_beat) begin
          next_frame <= 1'b0;
          line <= 6'd0;
          if (!padding) begin
            slot <= slot == 4'(SLOTS - 1) ? 4'd0 : slot + 4'd1;
          end
          if (strip_last) begin
            if (row_last) begin
              row <= 7'd0;
              frame_parity <= !frame_parity;
            end else begin
              row <= row + 7'd1;
            end
          end
        end else if (line == 6'(LAST_LINE)) begin
          next_frame <= 1'b1;
          line <= 6'd0;
        end else begin
          line <= line + 6'd1;
        end
      end
    end
  end

  // strip count
  logic strip_clk;

  mvr_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (strip_end || !enable),
    .test_enable (scan_mode),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip <= 8'd0;
    end else if (!enable) begin
      strip <= 8'd0;
    end else begin
      strip <= strip_next;
    end
  end

  // write control and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      window_write_en <= 8'd0;
      strip_done <= 1'b0;
      order_error <= 1'b0;
    end else if (!enable) begin
      write_first <= 1'b0;
      window_write_en <= 8'd0;
      strip_done <= 1'b0;
      order_error <= 1'b0;
    end else begin
      write_first <= pair_complete;
      if (pair_complete) begin
        window_write_en <= 8'b11 << {next_frame, line[1], 1'b0};
      end else if (!write_first) begin
        window_write_en <= 8'd0;
      end
      strip_done <= strip_end;
      order_error <= beat_counted && tag_wrong;
    end
  end

  // The datapath clock runs only for a beat at the port or in the input register, or for
  // the second half of a tile write.
  mvr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (port_taken || beat_taken || write_first),
    .test_enable (scan_mode),
    .gated_clk   (datapath_clk)
  );

  // input register
  // While ready is high the registered beat, if any, moves on in this cycle, so the
  // register can take the port's beat or whatever is there when nothing is offered.
  always_ff @(posedge datapath_clk) begin
    if (luma_ready) begin
      beat_data <= luma_data;
      beat_tag <= luma_tag;
    end
  end

  // line pairing into tiles
  always_ff @(posedge datapath_clk) begin
    if (beat_stored && !line[0]) begin
      even_line <= beat_data;
    end
    if (pair_complete) begin
      window_write_addr <= 8'({line[5:2], 4'd0} + {line[5:2], 3'd0} + {slot, 1'b0});
      window_write_data_even <= {beat_data[15:0], even_line[15:0]};
      window_write_data_odd <= {beat_data[31:16], even_line[31:16]};
      upper_tile_even <= {beat_data[47:32], even_line[47:32]};
      upper_tile_odd <= {beat_data[63:48], even_line[63:48]};
    end else if (write_first) begin
      window_write_addr <= window_write_addr + 8'd1;
      window_write_data_even <= upper_tile_even;
      window_write_data_odd <= upper_tile_odd;
    end
  end

  // The schedule never releases more slots than the loader has filled, ready never
  // takes a beat while the registered one waits, and the padding flag follows the strip.
  always_ff @(posedge clk) begin
    if (rst_n && enable) begin
      assert (5'(free_slots) + 5'(released) <= 5'(SLOTS))
      else $error("window loader: free slot count overflows");
      assert (!(luma_ready && stall))
      else $error("window loader: ready while the registered beat stalls");
      assert (padding == (strip >= frame_width))
      else $error("window loader: padding flag wrong at strip %0d", strip);
    end
  end

endmodule
