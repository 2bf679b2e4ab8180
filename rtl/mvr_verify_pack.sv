// Pixel verification, output buffers and the east stream.
// For each pixel of the pixel phase the nine lane differences of its median and the nine
// stored differences of B are added, and the pixel keeps the median when its error is no
// worse than B's. Results go into one of two 64-pixel buffers, and a beat moves through a
// staging register to the east port as soon as its four pixels are written and the beats
// before it have gone.
module mvr_verify_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             scan_mode,
  input  logic             block_start,
  input  logic             block_buffer,
  input  logic             pixel_valid,
  input  logic [2:0]       pixel_row,
  input  logic [2:0]       pixel_column,
  input  logic [12:0]      pixel_vector,
  input  logic [12:0]      pixel_block_vector,
  input  logic             pixel_buffer,
  input  logic [15:0][7:0] difference,
  input  logic [8:0][7:0]  block_window,
  output logic [1:0]       buffer_free,
  output logic             pvec_valid,
  input  logic             pvec_ready,
  output logic [55:0]      pvec_data,
  output logic             block_sent,
  output logic             busy
);

  // The pixel that completes a beat: the four corners go first, then the other pixels
  // in raster order, so a beat is complete with its last non-corner pixel.
  function automatic logic completes_beat(input logic [2:0] row, input logic [2:0] column);
    if (row == 3'd0 || row == 3'd7) begin
      completes_beat = column == 3'd3 || column == 3'd6;
    end else begin
      completes_beat = column == 3'd3 || column == 3'd7;
    end
  endfunction

  // error sums
  logic        check_valid;
  logic [11:0] median_error;
  logic [11:0] block_error;
  logic [5:0]  check_pixel;
  logic [12:0] check_vector;
  logic [12:0] check_block_vector;
  logic        check_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (!enable) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= pixel_valid;
    end
  end

  logic check_clk;

  mvr_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_mode),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_pixel <= {pixel_row, pixel_column};
    check_vector <= pixel_vector;
    check_block_vector <= pixel_block_vector;
    check_buffer <= pixel_buffer;
  end

  always_comb begin
    median_error = 12'd0;
    block_error = 12'd0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        median_error = median_error + 12'(difference[4 * i + j]);
        block_error = block_error + 12'(block_window[3 * i + j]);
      end
    end
  end

  logic        compare_valid;
  logic [11:0] compare_median_error;
  logic [11:0] compare_block_error;
  logic [5:0]  compare_pixel;
  logic [12:0] compare_vector;
  logic [12:0] compare_block_vector;
  logic        compare_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!enable) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= check_valid;
    end
  end

  logic compare_clk;

  mvr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_median_error <= median_error;
    compare_block_error <= block_error;
    compare_pixel <= check_pixel;
    compare_vector <= check_vector;
    compare_block_vector <= check_block_vector;
    compare_buffer <= check_buffer;
  end

  // pass flag
  logic        store_valid;
  logic [6:0]  store_index;
  logic [13:0] store_result;
  logic        store_completes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (!enable) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= compare_valid;
    end
  end

  logic store_clk;

  mvr_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_index <= {compare_buffer, compare_pixel};
    store_completes <= completes_beat(compare_pixel[5:3], compare_pixel[2:0]);
    if (compare_median_error <= compare_block_error) begin
      store_result <= {1'b1, compare_vector};
    end else begin
      store_result <= {1'b0, compare_block_vector};
    end
  end

  // output buffers, one clock gate per entry
  logic [127:0][13:0] buffer;

  for (genvar e = 0; e < 128; e++) begin : entry
    logic        buffer_clk;
    logic [13:0] word;

    mvr_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (store_valid && store_index == 7'(e)),
      .test_enable (scan_mode),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= store_result;
    end

    assign buffer[e] = word;
  end

  // buffer state
  // A buffer is claimed when its block starts and freed once its last beat has moved to
  // the staging register.
  logic [1:0]      claimed;
  logic [1:0][4:0] ready_beats;
  logic            read_buffer;
  logic [3:0]      read_beat;
  logic [31:0]     read_select;
  logic            stage_valid;
  logic            stage_last;
  logic [55:0]     stage_data;
  logic            stage_moves;
  logic            fill;
  logic            output_last;

  assign stage_moves = stage_valid && (!pvec_valid || pvec_ready);
  assign fill = (!stage_valid || stage_moves) && claimed[read_buffer] && ready_beats[read_buffer] > {1'b0, read_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 2'b00;
      ready_beats <= '0;
      read_buffer <= 1'b0;
      read_beat <= 4'd0;
      read_select <= 32'd1;
      stage_valid <= 1'b0;
      pvec_valid <= 1'b0;
    end else if (!enable) begin
      claimed <= 2'b00;
      ready_beats <= '0;
      read_buffer <= 1'b0;
      read_beat <= 4'd0;
      read_select <= 32'd1;
      stage_valid <= 1'b0;
      pvec_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (block_start && block_buffer == 1'(k)) begin
          claimed[k] <= 1'b1;
          ready_beats[k] <= 5'd0;
        end else begin
          if (fill && read_beat == 4'd15 && read_buffer == 1'(k)) begin
            claimed[k] <= 1'b0;
          end
          if (store_valid && store_completes && store_index[6] == 1'(k)) begin
            ready_beats[k] <= ready_beats[k] + 5'd1;
          end
        end
      end
      if (fill) begin
        read_beat <= read_beat + 4'd1;
        read_select <= {read_select[30:0], read_select[31]};
        if (read_beat == 4'd15) begin
          read_buffer <= !read_buffer;
        end
        stage_valid <= 1'b1;
      end else if (stage_moves) begin
        stage_valid <= 1'b0;
      end
      if (stage_moves) begin
        pvec_valid <= 1'b1;
      end else if (pvec_valid && pvec_ready) begin
        pvec_valid <= 1'b0;
      end
    end
  end

  // A block counts once its sixteenth beat is taken. pvec_valid is a register, so a beat
  // can still be taken in the first cycle with ENABLE low, and that beat counts too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= pvec_valid && pvec_ready && output_last;
    end
  end

  // Read multiplexer
  // {read_buffer, read_beat} counts the 32 beats of the two buffers, and read_select
  // holds the same count one-hot, so that each beat's 56 flops are gated by a register
  // of their own rather than by a decoder whose select nets span the whole buffer.
  logic [3:0][13:0] read_word;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 32; w++) begin
      for (int k = 0; k < 4; k++) begin
        read_word[k] = read_word[k] | ({14{read_select[w]}} & buffer[{5'(w), 2'(k)}]);
      end
    end
  end

  // staging and east port registers
  // The east pins of pixels 0 and 1 lie north of the east banks and those of pixels 2 and
  // 3 south of them, about 400 um apart, so each half of both registers has gates of its
  // own beside it. The last-beat flags go with the northern half, beside pvec_valid.
  logic [1:0] stage_clk;
  logic [1:0] output_clk;

  for (genvar h = 0; h < 2; h++) begin : east_half
    logic [27:0] stage_half;
    logic [27:0] output_half;

    mvr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[h])
    );

    mvr_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (stage_moves),
      .test_enable (scan_mode),
      .gated_clk   (output_clk[h])
    );

    always_ff @(posedge stage_clk[h]) begin
      stage_half <= {read_word[2 * h + 1], read_word[2 * h]};
    end

    always_ff @(posedge output_clk[h]) begin
      output_half <= stage_half;
    end

    assign stage_data[28 * h +: 28] = stage_half;
    assign pvec_data[28 * h +: 28] = output_half;
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_last <= read_beat == 4'd15;
  end

  always_ff @(posedge output_clk[0]) begin
    output_last <= stage_last;
  end

  // The one-hot select always names the beat that the counter names.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_select == 32'd1 << {read_buffer, read_beat})
      else $error("verify pack: read select %h does not match beat %0d of buffer %0d",
                  read_select, read_beat, read_buffer);
    end
  end

  assign buffer_free = ~claimed;
  assign busy = |claimed || stage_valid || pvec_valid;

endmodule
