// Candidate fetch: vector input and store, block start, slot sequencer and read addresses.
// Vectors are registered at the port, then saturated, counted against the frame and
// written into two single-port SRAMs by running row count. The next block's vectors are
// read ahead into a holding context, and the block starts once its strips, its vectors
// and an output buffer are there. The slot counter then runs the fixed 110-slot schedule
// through a four-stage address pipeline (decode, displacement, tile coordinates, bank
// addresses), and the lane controls follow the read for three more cycles to meet the
// data at the lanes, where the alignment selects and the window row are registered.
module mvr_candidate_fetch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 scan_mode,
  input  logic [7:0]           frame_width,
  input  logic [7:0]           frame_height,
  input  logic                 bvec_valid,
  output logic                 bvec_ready,
  input  logic [15:0]          bvec_data,
  output logic                 sat_set,
  output logic                 order_set,
  output logic                 vec_locked,
  output logic                 vec_parity,
  input  logic                 strip_done,
  output logic                 slot_release,
  output logic [2:0]           slot_release_count,
  output logic                 read_enable,
  output logic [7:0][7:0]      read_address,
  output logic                 corner_use,
  output logic [7:0][23:0]     corner_address,
  output logic [4:0][12:0]     block_vector,
  output logic [4:0][4:0]      block_previous_row_displacement,
  output logic [4:0][5:0]      block_previous_column_displacement,
  output logic [4:0][4:0]      block_next_row_displacement,
  output logic [4:0][5:0]      block_next_column_displacement,
  output logic                 quadrant_compare,
  output logic                 sub_block_prepare,
  output logic                 sub_block_compare,
  output logic [15:0]          median_parent_select,
  output logic [15:0]          median_vertical_select,
  output logic [15:0]          median_horizontal_select,
  output logic [4:0]           median_parent_direct,
  output logic [4:0]           median_vertical_direct,
  output logic [4:0]           median_horizontal_direct,
  input  logic [12:0]          median_vector,
  input  logic [2:0][4:0]      median_previous_row_displacement,
  input  logic [2:0][5:0]      median_previous_column_displacement,
  input  logic [2:0][4:0]      median_next_row_displacement,
  input  logic [2:0][5:0]      median_next_column_displacement,
  input  logic [3:0][2:0]      quadrant_winner,
  input  logic [3:0][2:0]      corner_winner,
  output logic                 lane_slot_active,
  output logic                 lane_pixel_phase,
  output logic [2:0]           lane_candidate,
  output logic                 lane_first_step,
  output logic                 lane_last_step,
  output logic [1:0]           lane_step_row,
  output logic [1:0]           lane_step_column,
  output logic signed [4:0]    lane_origin_row,
  output logic signed [4:0]    lane_origin_column,
  output logic [3:0]           lane_row_mask,
  output logic [3:0]           lane_column_mask,
  output logic [3:0][1:0]      previous_row_select,
  output logic [3:0][1:0]      previous_column_select,
  output logic [3:0][1:0]      next_row_select,
  output logic [3:0][1:0]      next_column_select,
  output logic [2:0]           pixel_row,
  output logic [2:0]           pixel_column,
  output logic                 window_load,
  output logic [2:0]           window_row,
  output logic                 block_start,
  output logic                 block_buffer,
  output logic                 pixel_valid,
  output logic [12:0]          pixel_vector,
  output logic [12:0]          pixel_block_vector,
  output logic                 pixel_buffer,
  input  logic [1:0]           buffer_free
);

  localparam logic [2:0] VECTOR_B = 3'd0;
  localparam logic [2:0] VECTOR_N = 3'd1;
  localparam logic [2:0] VECTOR_S = 3'd2;
  localparam logic [2:0] VECTOR_W = 3'd3;
  localparam logic [2:0] VECTOR_E = 3'd4;

  localparam logic [4:0] ONE_HOT_B = 5'b00001;
  localparam logic [4:0] ONE_HOT_N = 5'b00010;
  localparam logic [4:0] ONE_HOT_S = 5'b00100;
  localparam logic [4:0] ONE_HOT_W = 5'b01000;
  localparam logic [4:0] ONE_HOT_E = 5'b10000;

  localparam int LAST_SLOT = 109;
  localparam int FIRST_PIXEL_SLOT = 46;
  localparam int FIRST_RASTER_SLOT = 50;
  localparam int ROW_ENTRIES = 160;

  function automatic logic [15:0] sub_block_bit(input logic [1:0] row, input logic [1:0] column);
    sub_block_bit = 16'd1 << {row, column};
  endfunction

  // Strip slot in the ring of 12, offset by -3..3 strips.
  function automatic logic [3:0] table_slot(input logic [27:0] table_entries, input logic signed [2:0] offset);
    table_slot = table_entries[4 * (offset + 3'sd3) +: 4];
  endfunction

  function automatic logic [3:0] ring_slot(input logic [3:0] base, input logic signed [2:0] offset);
    logic signed [4:0] sum;
    sum = 5'(signed'({1'b0, base})) + 5'(offset);
    if (sum < 0) begin
      ring_slot = 4'(sum + 5'sd12);
    end else if (sum > 5'sd11) begin
      ring_slot = 4'(sum - 5'sd12);
    end else begin
      ring_slot = 4'(sum);
    end
  endfunction

  // vector input

  logic              input_active;
  logic              input_valid;
  logic [15:0]       input_data;
  logic              input_locked;
  logic              locked_parity;
  logic [7:0]        input_column;
  logic              input_row_end;
  logic [6:0]        input_row;
  logic [1:0]        input_row_count;
  logic              pending_valid;
  logic [12:0]       pending_vector;
  logic [1:0]        pending_row_count;
  logic [7:0]        pending_column;
  logic              pending_write;

  logic signed [6:0] input_x;
  logic signed [5:0] input_y;
  logic signed [6:0] saturated_x;
  logic signed [5:0] saturated_y;
  logic              saturated;
  logic              input_accept;
  logic              beat_taken;
  logic              beat_used;
  logic              row_first;
  logic              frame_first;
  logic              flags_wrong;
  logic              input_room;
  logic [1:0]        rows_ahead;
  logic              room_after_row;
  logic              pending_free;
  logic [1:0]        current_row_count;

  assign input_x = signed'(input_data[6:0]);
  assign input_y = signed'(input_data[12:7]);
  assign saturated_x = input_x > 7'sd32 ? 7'sd32 : input_x < -7'sd32 ? -7'sd32 : input_x;
  assign saturated_y = input_y > 6'sd16 ? 6'sd16 : input_y < -6'sd16 ? -6'sd16 : input_y;
  assign saturated = saturated_x != input_x || saturated_y != input_y;

  // The registered beat is taken under the store's rules, and the port refills the
  // register in the same cycle. The port takes a beat only if the store will have room
  // for it after the registered beat, so that a beat never waits here for a row to
  // finish, only for a cycle or two while its SRAM is read. Before the lock only a
  // frame-start beat counts.
  assign rows_ahead = input_row_count - current_row_count;
  assign input_room = rows_ahead != 2'd3;
  assign room_after_row = !(rows_ahead == 2'd2 && input_row_end);
  assign pending_free = !pending_valid || pending_write;
  assign input_accept = input_active && (!input_locked || (input_room && pending_free));
  assign bvec_ready = input_active && (input_locked ? input_room && (!input_valid || (pending_free && room_after_row))
                                                    : !(input_valid && input_data[14]) || (input_room && room_after_row));
  assign beat_taken = input_valid && input_accept;
  assign beat_used = beat_taken && (input_locked || input_data[14]);
  assign row_first = input_column == 8'd0;
  assign frame_first = row_first && input_row == 7'd0;
  assign flags_wrong = input_data[13] != row_first || input_data[14] != frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_active <= 1'b0;
      input_valid <= 1'b0;
      input_locked <= 1'b0;
      locked_parity <= 1'b0;
      pending_valid <= 1'b0;
      sat_set <= 1'b0;
      order_set <= 1'b0;
    end else if (!enable) begin
      input_active <= 1'b0;
      input_valid <= 1'b0;
      input_locked <= 1'b0;
      locked_parity <= 1'b0;
      pending_valid <= 1'b0;
      sat_set <= 1'b0;
      order_set <= 1'b0;
    end else begin
      input_active <= 1'b1;
      input_valid <= (bvec_valid && bvec_ready) || (input_valid && !input_accept);
      sat_set <= beat_used && saturated;
      order_set <= beat_used && flags_wrong;
      if (beat_taken && !input_locked && input_data[14]) begin
        input_locked <= 1'b1;
        locked_parity <= input_data[15];
      end
      if (beat_used) begin
        pending_valid <= 1'b1;
      end else if (pending_write) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // position in the frame
  // The last column of a row is kept as a flag, which keeps the frame width out of the
  // path to bvec_ready. The width changes only while ENABLE is low, and it is 160 after a
  // core reset.
  logic input_column_clk;
  logic input_row_clk;

  mvr_clock_gate u_input_column_gate (
    .clk         (clk),
    .enable      (beat_used || !enable),
    .test_enable (scan_mode),
    .gated_clk   (input_column_clk)
  );

  always_ff @(posedge input_column_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_column <= 8'd0;
      input_row_end <= 1'b0;
    end else if (!enable || input_row_end) begin
      input_column <= 8'd0;
      input_row_end <= frame_width == 8'd1;
    end else begin
      input_column <= input_column + 8'd1;
      input_row_end <= input_column + 8'd2 == frame_width;
    end
  end

  mvr_clock_gate u_input_row_gate (
    .clk         (clk),
    .enable      ((beat_used && input_row_end) || !enable),
    .test_enable (scan_mode),
    .gated_clk   (input_row_clk)
  );

  always_ff @(posedge input_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_row <= 7'd0;
      input_row_count <= 2'd0;
    end else if (!enable) begin
      input_row <= 7'd0;
      input_row_count <= 2'd0;
    end else begin
      input_row <= {1'b0, input_row} == frame_height - 8'd1 ? 7'd0 : input_row + 7'd1;
      input_row_count <= input_row_count + 2'd1;
    end
  end

  // input register and pending write
  logic input_data_clk;
  logic pending_clk;

  mvr_clock_gate u_input_data_gate (
    .clk         (clk),
    .enable      (bvec_ready),
    .test_enable (scan_mode),
    .gated_clk   (input_data_clk)
  );

  always_ff @(posedge input_data_clk) begin
    input_data <= bvec_data;
  end

  mvr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (beat_used),
    .test_enable (scan_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_vector <= {saturated_y, saturated_x};
    pending_row_count <= input_row_count;
    pending_column <= input_column;
  end

  assign vec_locked = input_locked;
  assign vec_parity = locked_parity;

  // A locked beat in the input register always has room in the store, and the row end
  // flag follows the column.
  always_ff @(posedge clk) begin
    if (rst_n && enable) begin
      assert (!(input_valid && input_locked && !input_room))
      else $error("candidate fetch: vector beat held without room in the store");
      assert (input_row_end == (input_column == frame_width - 8'd1))
      else $error("candidate fetch: row end flag wrong at column %0d", input_column);
    end
  end

  // vector store
  // Row q lives in SRAM q mod 2 at 160 * ((q / 2) mod 2) + c. A vector of row q is taken
  // once row q - 2 is the row of the running block, and its write waits for a cycle in
  // which its SRAM is not read.

  logic [1:0]        fetch_row_count;
  logic [1:0]        stored_row_count;
  logic [7:0]        stored_column;
  logic [1:0]        sram_read;
  logic [1:0][8:0]   sram_read_address;
  logic [1:0]        sram_read_done;
  logic [1:0][15:0]  sram_read_data;
  wire [1:0][12:0]   sram_capture;
  logic [1:0]        sram_write;
  logic [1:0]        sram_enable;
  logic [1:0][8:0]   sram_address;
  logic [8:0]        pending_address;

  assign pending_write = pending_valid && !sram_read[pending_row_count[0]];
  assign pending_address = (pending_row_count[1] ? 9'(ROW_ENTRIES) : 9'd0) + 9'(pending_column);

  for (genvar k = 0; k < 2; k++) begin : port
    assign sram_write[k] = pending_write && pending_row_count[0] == 1'(k);
    assign sram_enable[k] = sram_read[k] || sram_write[k];
    assign sram_address[k] = sram_write[k] ? pending_address : sram_read_address[k];
  end

  mvr_sram_vector u_vec_even (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write_en   (sram_write[0]),
    .addr       (sram_address[0]),
    .write_data ({3'd0, pending_vector}),
    .read_data  (sram_read_data[0])
  );

  mvr_sram_vector u_vec_odd (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write_en   (sram_write[1]),
    .addr       (sram_address[1]),
    .write_data ({3'd0, pending_vector}),
    .read_data  (sram_read_data[1])
  );

  // Read data arrives late in the cycle after the read, so it is captured before use.
  for (genvar k = 0; k < 2; k++) begin : capture
    logic        sram_capture_clk;
    logic [12:0] captured;

    mvr_clock_gate u_sram_capture_gate (
      .clk         (clk),
      .enable      (sram_read_done[k]),
      .test_enable (scan_mode),
      .gated_clk   (sram_capture_clk)
    );

    always_ff @(posedge sram_capture_clk) begin
      captured <= sram_read_data[k][12:0];
    end

    assign sram_capture[k] = captured;
  end

  // stored position
  logic stored_row_end;
  logic stored_column_clk;

  assign stored_row_end = stored_column == frame_width - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_row_count <= 2'd0;
    end else if (!enable) begin
      stored_row_count <= 2'd0;
    end else if (pending_write && stored_row_end) begin
      stored_row_count <= stored_row_count + 2'd1;
    end
  end

  mvr_clock_gate u_stored_column_gate (
    .clk         (clk),
    .enable      (pending_write || !enable),
    .test_enable (scan_mode),
    .gated_clk   (stored_column_clk)
  );

  always_ff @(posedge stored_column_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_column <= 8'd0;
    end else if (!enable || stored_row_end) begin
      stored_column <= 8'd0;
    end else begin
      stored_column <= stored_column + 8'd1;
    end
  end

  // next block's vectors
  // B and W of a block are the previous block's E and B, so a block reads N and S from
  // one SRAM and E from the other, and B as well at the start of a row.

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ_FIRST,
    FETCH_READ_SECOND,
    FETCH_LOAD_FIRST,
    FETCH_LOAD_SECOND
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [6:0]   fetch_row;
  logic [7:0]   fetch_column;
  logic         fetch_top;
  logic         fetch_bottom;
  logic         fetch_left;
  logic         fetch_right;
  logic [1:0]   stored_ahead;
  logic         vectors_stored;
  logic         next_valid;
  logic [12:0]  next_block;
  logic [12:0]  next_north;
  logic [12:0]  next_south;
  logic [12:0]  next_west;
  logic [12:0]  next_east;
  logic         context_load;
  logic         context_clk;
  logic         north_sram;

  assign fetch_top = fetch_row == 7'd0;
  assign fetch_bottom = {1'b0, fetch_row} == frame_height - 8'd1;
  assign fetch_left = fetch_column == 8'd0;
  assign fetch_right = fetch_column == frame_width - 8'd1;
  assign stored_ahead = stored_row_count - fetch_row_count;
  assign north_sram = !fetch_row_count[0];

  // The last row needs E of its own row instead of S.
  always_comb begin
    if (!fetch_bottom) begin
      vectors_stored = stored_ahead >= 2'd2 || (stored_ahead == 2'd1 && stored_column > fetch_column);
    end else begin
      vectors_stored = stored_ahead >= 2'd1 || stored_column > (fetch_right ? fetch_column : fetch_column + 8'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      sram_read <= 2'b00;
      sram_read_done <= 2'b00;
      next_valid <= 1'b0;
    end else if (!enable) begin
      fetch_state <= FETCH_IDLE;
      sram_read <= 2'b00;
      sram_read_done <= 2'b00;
      next_valid <= 1'b0;
    end else begin
      sram_read_done <= sram_read;
      case (fetch_state)
        FETCH_IDLE: begin
          if (!next_valid && vectors_stored) begin
            sram_read[north_sram] <= !fetch_top;
            sram_read[!north_sram] <= fetch_left;
            fetch_state <= FETCH_READ_FIRST;
          end
        end
        FETCH_READ_FIRST: begin
          sram_read[north_sram] <= !fetch_bottom;
          sram_read[!north_sram] <= !fetch_right;
          fetch_state <= FETCH_READ_SECOND;
        end
        FETCH_READ_SECOND: begin
          sram_read <= 2'b00;
          fetch_state <= FETCH_LOAD_FIRST;
        end
        FETCH_LOAD_FIRST: begin
          fetch_state <= FETCH_LOAD_SECOND;
        end
        default: begin
          next_valid <= 1'b1;
          fetch_state <= FETCH_IDLE;
        end
      endcase
      if (context_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (fetch_state)
      FETCH_IDLE: begin
        sram_read_address[north_sram] <= ((2'(fetch_row_count - 2'd1) >> 1) != 2'd0 ? 9'(ROW_ENTRIES) : 9'd0) + 9'(fetch_column);
        sram_read_address[!north_sram] <= (fetch_row_count[1] ? 9'(ROW_ENTRIES) : 9'd0) + 9'(fetch_column);
      end
      FETCH_READ_FIRST: begin
        sram_read_address[north_sram] <= ((2'(fetch_row_count + 2'd1) >> 1) != 2'd0 ? 9'(ROW_ENTRIES) : 9'd0) + 9'(fetch_column);
        sram_read_address[!north_sram] <= (fetch_row_count[1] ? 9'(ROW_ENTRIES) : 9'd0) + 9'(fetch_column) + 9'd1;
      end
      default: begin
      end
    endcase
  end

  // next-block registers
  logic next_north_clk;
  logic next_block_clk;
  logic next_south_east_clk;

  mvr_clock_gate u_next_north_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_LOAD_FIRST),
    .test_enable (scan_mode),
    .gated_clk   (next_north_clk)
  );

  always_ff @(posedge next_north_clk) begin
    next_north <= sram_capture[north_sram];
  end

  mvr_clock_gate u_next_block_gate (
    .clk         (clk),
    .enable      ((fetch_state == FETCH_LOAD_FIRST && fetch_left) || context_load),
    .test_enable (scan_mode),
    .gated_clk   (next_block_clk)
  );

  always_ff @(posedge next_block_clk) begin
    next_block <= context_load ? next_east : sram_capture[!north_sram];
  end

  mvr_clock_gate u_next_south_east_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_LOAD_SECOND),
    .test_enable (scan_mode),
    .gated_clk   (next_south_east_clk)
  );

  always_ff @(posedge next_south_east_clk) begin
    next_south <= sram_capture[north_sram];
    next_east <= sram_capture[!north_sram];
  end

  always_ff @(posedge context_clk) begin
    next_west <= next_block;
  end

  // block start

  logic [8:0]        strips_ahead;
  logic [3:0]        next_slot;
  logic              next_buffer;
  logic              running;
  logic [6:0]        slot_counter;
  logic              start;

  assign start = next_valid && !context_load && strips_ahead >= 9'(fetch_column) + 9'd4 && buffer_free[next_buffer]
              && (!running || slot_counter == 7'(LAST_SLOT));
  assign context_load = running && slot_counter == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strips_ahead <= 9'd0;
      running <= 1'b0;
      slot_counter <= 7'd0;
    end else if (!enable) begin
      strips_ahead <= 9'd0;
      running <= 1'b0;
      slot_counter <= 7'd0;
    end else begin
      strips_ahead <= strips_ahead + 9'(strip_done) - (context_load && fetch_right ? 9'(frame_width) + 9'd3 : 9'd0);
      if (start) begin
        running <= 1'b1;
        slot_counter <= 7'd0;
      end else if (running) begin
        if (slot_counter == 7'(LAST_SLOT)) begin
          running <= 1'b0;
        end else begin
          slot_counter <= slot_counter + 7'd1;
        end
      end
    end
  end

  // block position, stepped at every block start
  logic fetch_position_clk;
  logic fetch_row_clk;

  mvr_clock_gate u_fetch_position_gate (
    .clk         (clk),
    .enable      (context_load || !enable),
    .test_enable (scan_mode),
    .gated_clk   (fetch_position_clk)
  );

  always_ff @(posedge fetch_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_column <= 8'd0;
      current_row_count <= 2'd0;
      next_slot <= 4'd0;
      next_buffer <= 1'b0;
    end else if (!enable) begin
      fetch_column <= 8'd0;
      current_row_count <= 2'd0;
      next_slot <= 4'd0;
      next_buffer <= 1'b0;
    end else begin
      fetch_column <= fetch_right ? 8'd0 : fetch_column + 8'd1;
      current_row_count <= fetch_row_count;
      next_slot <= ring_slot(next_slot, 3'sd1);
      next_buffer <= !next_buffer;
    end
  end

  mvr_clock_gate u_fetch_row_gate (
    .clk         (clk),
    .enable      ((context_load && fetch_right) || !enable),
    .test_enable (scan_mode),
    .gated_clk   (fetch_row_clk)
  );

  always_ff @(posedge fetch_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= 7'd0;
      fetch_row_count <= 2'd0;
    end else if (!enable) begin
      fetch_row <= 7'd0;
      fetch_row_count <= 2'd0;
    end else begin
      fetch_row <= fetch_bottom ? 7'd0 : fetch_row + 7'd1;
      fetch_row_count <= fetch_row_count + 2'd1;
    end
  end

  assign block_start = context_load;
  assign block_buffer = next_buffer;

  // block context
  // It changes at the end of slot 0's decode, after slot 109 of the previous block has
  // left the first pipeline stage.
  logic [4:0][12:0]  block_context;
  // The tile bounds are multiples of four, the high one less 1: only their top four
  // bits are stored.
  logic [3:0]        tile_low_top;
  logic [3:0]        tile_high_top;
  logic [6:0][3:0]   slot_table;
  logic              current_buffer;
  logic [2:0]        release_count;
  logic [7:0]        columns_left;
  wire [4:0][12:0]   context_next;

  assign columns_left = frame_width - fetch_column;
  assign context_next[VECTOR_B] = next_block;
  assign context_next[VECTOR_N] = fetch_top ? next_block : next_north;
  assign context_next[VECTOR_S] = fetch_bottom ? next_block : next_south;
  assign context_next[VECTOR_W] = fetch_left ? next_block : next_west;
  assign context_next[VECTOR_E] = fetch_right ? next_block : next_east;

  // One gate clocks the whole context, W of the next block included.
  mvr_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_mode),
    .gated_clk   (context_clk)
  );

  // displacements: previous frame -floor(v / 2), next frame ceil(v / 2)
  for (genvar v = 0; v < 5; v++) begin : displacement
    logic signed [6:0] x;
    logic signed [5:0] y;
    assign x = signed'(context_next[v][6:0]);
    assign y = signed'(context_next[v][12:7]);
    always_ff @(posedge context_clk) begin
      block_previous_column_displacement[v] <= -6'(x >>> 1);
      block_next_column_displacement[v] <= 6'((x + 7'sd1) >>> 1);
      block_previous_row_displacement[v] <= -5'(y >>> 1);
      block_next_row_displacement[v] <= 5'((y + 6'sd1) >>> 1);
    end
  end

  // ring slots of the strips c - 3 .. c + 3
  for (genvar k = 0; k < 7; k++) begin : ring
    always_ff @(posedge context_clk) begin
      slot_table[k] <= ring_slot(next_slot, 3'(k - 3));
    end
  end

  always_ff @(posedge context_clk) begin
    block_context <= context_next;
    tile_low_top <= fetch_column >= 8'd4 ? 4'b1100 : 4'd0 - 4'(fetch_column[1:0]);
    tile_high_top <= columns_left >= 8'd4 ? 4'd3 : 4'(columns_left[1:0]) - 4'd1;
    current_buffer <= next_buffer;
    if (fetch_right) begin
      release_count <= frame_width >= 8'd4 ? 3'd4 : 3'(frame_width);
    end else begin
      release_count <= fetch_column >= 8'd3 ? 3'd1 : 3'd0;
    end
  end

  assign block_vector = block_context;

  // slot release, in the cycle after the macros have taken slot 109
  logic [4:0] release_delay;
  logic [2:0] release_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= 5'd0;
      release_pending <= 3'd0;
    end else if (!enable) begin
      release_delay <= 5'd0;
      release_pending <= 3'd0;
    end else begin
      release_delay <= {release_delay[3:0], running && slot_counter == 7'(LAST_SLOT)};
      if (running && slot_counter == 7'(LAST_SLOT)) begin
        release_pending <= release_count;
      end
    end
  end

  assign slot_release = release_delay[4] && release_pending != 3'd0;
  assign slot_release_count = release_pending;

  // decode stage
  // Slot s is decoded four cycles before the macros read it.

  logic       slot_level1;
  logic       slot_pixel;
  logic       slot_corner;
  logic [2:0] slot_candidate;
  logic [1:0] slot_step_row;
  logic [1:0] slot_step_column;
  logic       slot_first;
  logic       slot_last;
  logic [2:0] slot_pixel_row;
  logic [2:0] slot_pixel_column;
  logic [6:0] sweep_step;
  logic [6:0] raster_index;
  logic [6:0] inner_index;
  logic [1:0] slot_corner_index;

  assign slot_corner_index = slot_counter[1:0] - 2'(FIRST_PIXEL_SLOT);
  assign raster_index = slot_counter - 7'(FIRST_RASTER_SLOT);
  assign inner_index = raster_index - 7'd6;

  always_comb begin
    slot_level1 = slot_counter < 7'd40;
    slot_corner = slot_counter >= 7'(FIRST_PIXEL_SLOT) && slot_counter < 7'(FIRST_RASTER_SLOT);
    slot_pixel = slot_counter >= 7'(FIRST_PIXEL_SLOT);
    if (slot_counter < 7'd16) begin
      slot_candidate = VECTOR_B;
      sweep_step = slot_counter;
    end else if (slot_counter < 7'd22) begin
      slot_candidate = VECTOR_N;
      sweep_step = slot_counter - 7'd16;
    end else if (slot_counter < 7'd28) begin
      slot_candidate = VECTOR_S;
      sweep_step = slot_counter - 7'd22;
    end else if (slot_counter < 7'd34) begin
      slot_candidate = VECTOR_W;
      sweep_step = slot_counter - 7'd28;
    end else begin
      slot_candidate = VECTOR_E;
      sweep_step = slot_counter - 7'd34;
    end
    case (slot_candidate)
      VECTOR_B: begin
        slot_step_row = sweep_step[3:2];
        slot_step_column = sweep_step[1:0];
        slot_last = sweep_step == 7'd15;
      end
      VECTOR_N, VECTOR_S: begin
        slot_step_row = sweep_step >= 7'd3 ? 2'd1 : 2'd0;
        slot_step_column = sweep_step >= 7'd3 ? 2'(sweep_step - 7'd3) : 2'(sweep_step);
        slot_last = sweep_step == 7'd5;
      end
      default: begin
        slot_step_row = 2'(sweep_step >> 1);
        slot_step_column = {1'b0, sweep_step[0]};
        slot_last = sweep_step == 7'd5;
      end
    endcase
    slot_first = sweep_step == 7'd0;
    if (slot_corner) begin
      slot_pixel_row = slot_corner_index[1] ? 3'd7 : 3'd0;
      slot_pixel_column = slot_corner_index[0] ? 3'd7 : 3'd0;
    end else if (raster_index < 7'd6) begin
      slot_pixel_row = 3'd0;
      slot_pixel_column = 3'(raster_index + 7'd1);
    end else if (raster_index < 7'd54) begin
      slot_pixel_row = 3'(inner_index >> 3) + 3'd1;
      slot_pixel_column = inner_index[2:0];
    end else begin
      slot_pixel_row = 3'd7;
      slot_pixel_column = 3'(raster_index - 7'd53);
    end
  end

  // Sources of a pixel's median, as a one-hot sub-block whose winner is taken or a
  // one-hot block vector: B, V and H for a corner, N, S, W or E at the block edge.
  logic [1:0] sub_row;
  logic [1:0] sub_column;
  logic [1:0] vertical_row;
  logic [1:0] horizontal_column;
  logic       vertical_outside;
  logic       horizontal_outside;

  assign sub_row = slot_pixel_row[2:1];
  assign sub_column = slot_pixel_column[2:1];
  assign vertical_row = slot_pixel_row[0] ? sub_row + 2'd1 : sub_row - 2'd1;
  assign horizontal_column = slot_pixel_column[0] ? sub_column + 2'd1 : sub_column - 2'd1;
  assign vertical_outside = slot_pixel_row == 3'd0 || slot_pixel_row == 3'd7;
  assign horizontal_outside = slot_pixel_column == 3'd0 || slot_pixel_column == 3'd7;

  logic       decode_valid;
  logic       decode_pixel;
  logic       decode_corner;
  logic [1:0] decode_corner_index;
  logic [2:0] decode_candidate;
  logic [1:0] decode_step_row;
  logic [1:0] decode_step_column;
  logic       decode_first;
  logic       decode_last;
  logic [2:0] decode_pixel_row;
  logic [2:0] decode_pixel_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      quadrant_compare <= 1'b0;
      sub_block_prepare <= 1'b0;
      sub_block_compare <= 1'b0;
    end else if (!enable) begin
      decode_valid <= 1'b0;
      quadrant_compare <= 1'b0;
      sub_block_prepare <= 1'b0;
      sub_block_compare <= 1'b0;
    end else begin
      decode_valid <= running && (slot_level1 || slot_pixel);
      quadrant_compare <= running && slot_counter == 7'd47;
      sub_block_prepare <= running && slot_counter == 7'd48;
      sub_block_compare <= running && slot_counter == 7'd49;
    end
  end

  always_ff @(posedge clk) begin
    decode_pixel <= slot_pixel;
    decode_corner <= slot_corner;
    decode_corner_index <= slot_corner_index;
    decode_candidate <= slot_candidate;
    decode_step_row <= slot_step_row;
    decode_step_column <= slot_step_column;
    decode_first <= slot_first;
    decode_last <= slot_last;
    decode_pixel_row <= slot_pixel_row;
    decode_pixel_column <= slot_pixel_column;
    median_parent_select <= slot_corner ? 16'd0 : sub_block_bit(sub_row, sub_column);
    median_parent_direct <= slot_corner ? ONE_HOT_B : 5'd0;
    median_vertical_select <= slot_corner || vertical_outside ? 16'd0 : sub_block_bit(vertical_row, sub_column);
    median_vertical_direct <= slot_corner || vertical_outside ? (slot_pixel_row[2] ? ONE_HOT_S : ONE_HOT_N) : 5'd0;
    median_horizontal_select <= slot_corner || horizontal_outside ? 16'd0 : sub_block_bit(sub_row, horizontal_column);
    median_horizontal_direct <= slot_corner || horizontal_outside ? (slot_pixel_column[2] ? ONE_HOT_E : ONE_HOT_W) : 5'd0;
  end

  // stage 1: step origin, lane masks and displacement of a level-1 step
  // B steps by 3 from (-1, -1). The others step by 4 along an even component, from the
  // region start moved back by bit 1 of the component so that both frames read at even
  // coordinates, and by 3 along an odd one. Steps that begin past the region are idle.

  wire [4:0][3:0]    context_low_bits;
  logic [1:0]        sweep_column_bits;
  logic [1:0]        sweep_row_bits;
  logic signed [4:0] region_row_first;
  logic signed [4:0] region_row_last;
  logic signed [4:0] region_column_first;
  logic signed [4:0] region_column_last;
  logic              row_step_three;
  logic              column_step_three;
  logic signed [4:0] sweep_origin_row;
  logic signed [4:0] sweep_origin_column;
  logic [3:0]        sweep_row_mask;
  logic [3:0]        sweep_column_mask;
  logic              sweep_idle;

  for (genvar v = 0; v < 5; v++) begin : low_bits
    assign context_low_bits[v] = {block_context[v][8:7], block_context[v][1:0]};
  end

  assign {sweep_row_bits, sweep_column_bits} = context_low_bits[decode_candidate];

  always_comb begin
    region_row_first = 5'sd0;
    region_row_last = 5'sd7;
    region_column_first = 5'sd0;
    region_column_last = 5'sd7;
    case (decode_candidate)
      VECTOR_N: region_row_last = 5'sd5;
      VECTOR_S: region_row_first = 5'sd2;
      VECTOR_W: region_column_last = 5'sd5;
      VECTOR_E: region_column_first = 5'sd2;
      default: begin
      end
    endcase
    row_step_three = decode_candidate == VECTOR_B || sweep_row_bits[0];
    column_step_three = decode_candidate == VECTOR_B || sweep_column_bits[0];
    if (decode_candidate == VECTOR_B) begin
      sweep_origin_row = 5'(3 * decode_step_row) - 5'sd1;
      sweep_origin_column = 5'(3 * decode_step_column) - 5'sd1;
    end else begin
      sweep_origin_row = region_row_first - (row_step_three ? 5'sd0 : 5'(sweep_row_bits[1])) + 5'(decode_step_row * (row_step_three ? 3 : 4));
      sweep_origin_column = region_column_first - (column_step_three ? 5'sd0 : 5'(sweep_column_bits[1])) + 5'(decode_step_column * (column_step_three ? 3 : 4));
    end
    for (int i = 0; i < 4; i++) begin
      sweep_row_mask[i] = (i < 3 || !row_step_three) && sweep_origin_row + 5'(i) >= region_row_first && sweep_origin_row + 5'(i) <= region_row_last;
      sweep_column_mask[i] = (i < 3 || !column_step_three) && sweep_origin_column + 5'(i) >= region_column_first && sweep_origin_column + 5'(i) <= region_column_last;
    end
    sweep_idle = decode_candidate != VECTOR_B && (sweep_origin_row > region_row_last || sweep_origin_column > region_column_last);
  end

  logic              stage1_valid;
  logic              stage1_read;
  logic              stage1_pixel;
  logic              stage1_corner;
  logic [1:0]        stage1_corner_index;
  logic [2:0]        stage1_candidate;
  logic [1:0]        stage1_step_row;
  logic [1:0]        stage1_step_column;
  logic              stage1_first;
  logic              stage1_last;
  logic [2:0]        stage1_pixel_row;
  logic [2:0]        stage1_pixel_column;
  logic signed [4:0] stage1_origin_row;
  logic signed [4:0] stage1_origin_column;
  logic [3:0]        stage1_row_mask;
  logic [3:0]        stage1_column_mask;
  logic [4:0]        stage1_previous_row_displacement;
  logic [5:0]        stage1_previous_column_displacement;
  logic [4:0]        stage1_next_row_displacement;
  logic [5:0]        stage1_next_column_displacement;
  logic [3:0]        stage1_tile_low_top;
  logic [3:0]        stage1_tile_high_top;
  logic signed [5:0] stage1_tile_low;
  logic signed [5:0] stage1_tile_high;
  logic [6:0][3:0]   stage1_slot_table;

  assign stage1_tile_low = signed'({stage1_tile_low_top, 2'b00});
  assign stage1_tile_high = signed'({stage1_tile_high_top, 2'b11});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
    end else if (!enable) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
    end else begin
      stage1_valid <= decode_valid;
      stage1_read <= decode_valid && (decode_pixel || !sweep_idle);
    end
  end

  always_ff @(posedge clk) begin
    stage1_pixel <= decode_pixel;
    stage1_corner <= decode_corner;
    stage1_corner_index <= decode_corner_index;
    stage1_candidate <= decode_candidate;
    stage1_step_row <= decode_step_row;
    stage1_step_column <= decode_step_column;
    stage1_first <= decode_first;
    stage1_last <= decode_last;
    stage1_pixel_row <= decode_pixel_row;
    stage1_pixel_column <= decode_pixel_column;
    stage1_origin_row <= decode_pixel ? 5'(decode_pixel_row) - 5'sd1 : sweep_origin_row;
    stage1_origin_column <= decode_pixel ? 5'(decode_pixel_column) - 5'sd1 : sweep_origin_column;
    stage1_row_mask <= decode_pixel || sweep_idle ? 4'd0 : sweep_row_mask;
    stage1_column_mask <= decode_pixel || sweep_idle ? 4'd0 : sweep_column_mask;
    stage1_previous_row_displacement <= block_previous_row_displacement[decode_candidate];
    stage1_previous_column_displacement <= block_previous_column_displacement[decode_candidate];
    stage1_next_row_displacement <= block_next_row_displacement[decode_candidate];
    stage1_next_column_displacement <= block_next_column_displacement[decode_candidate];
    stage1_tile_low_top <= tile_low_top;
    stage1_tile_high_top <= tile_high_top;
    stage1_slot_table <= slot_table;
  end

  // stage 2: tile coordinates, three address lanes
  // Lane 0 carries every read; lanes 1 and 2 carry the vertical and horizontal
  // candidates of a corner. Columns are clamped to the frame by tile, keeping the tile
  // parity, so that each bank still gets a tile of its own parity.

  logic              stage2_valid;
  logic              stage2_read;
  logic              stage2_pixel;
  logic              stage2_corner;
  logic [1:0]        stage2_corner_index;
  logic [2:0]        stage2_candidate;
  logic [1:0]        stage2_step_row;
  logic [1:0]        stage2_step_column;
  logic              stage2_first;
  logic              stage2_last;
  logic [2:0]        stage2_pixel_row;
  logic [2:0]        stage2_pixel_column;
  logic signed [4:0] stage2_origin_row;
  logic signed [4:0] stage2_origin_column;
  logic [3:0]        stage2_row_mask;
  logic [3:0]        stage2_column_mask;
  logic [6:0][3:0]   stage2_slot_table;
  logic [12:0]       stage2_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else if (!enable) begin
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pixel <= stage1_pixel;
    stage2_corner <= stage1_corner;
    stage2_corner_index <= stage1_corner_index;
    stage2_candidate <= stage1_candidate;
    stage2_step_row <= stage1_step_row;
    stage2_step_column <= stage1_step_column;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_pixel_row <= stage1_pixel_row;
    stage2_pixel_column <= stage1_pixel_column;
    stage2_origin_row <= stage1_origin_row;
    stage2_origin_column <= stage1_origin_column;
    stage2_row_mask <= stage1_row_mask;
    stage2_column_mask <= stage1_column_mask;
    stage2_slot_table <= stage1_slot_table;
    stage2_vector <= median_vector;
  end

  logic signed [6:0] pixel_low;
  logic signed [6:0] pixel_high;

  assign pixel_low = signed'({stage1_tile_low, 1'b0});
  assign pixel_high = signed'({stage1_tile_high, 1'b1});

  // Each lane and frame computes its tile coordinates in stage 2 and its four bank
  // addresses and lane selects in stage 3.
  wire [2:0][1:0][3:0][7:0] lane_address;
  wire [2:0][1:0][3:0][1:0] lane_row_select;
  wire [2:0][1:0][3:0][1:0] lane_column_select;

  for (genvar l = 0; l < 3; l++) begin : address_lane
    for (genvar f = 0; f < 2; f++) begin : frame
      logic [4:0]        sweep_row_displacement;
      logic [5:0]        sweep_column_displacement;
      logic [4:0]        median_row_displacement;
      logic [5:0]        median_column_displacement;
      logic signed [4:0] row_displacement;
      logic signed [5:0] column_displacement;
      logic signed [5:0] line;
      logic [4:0]        tile_row;
      logic signed [6:0] column;
      logic signed [5:0] tile;
      logic signed [5:0] tile_even;
      logic signed [5:0] tile_odd;
      logic signed [5:0] even_tile;
      logic signed [5:0] odd_tile;
      logic [3:0]        clamp_left;
      logic [3:0]        clamp_right;

      assign sweep_row_displacement = f == 0 ? stage1_previous_row_displacement : stage1_next_row_displacement;
      assign sweep_column_displacement = f == 0 ? stage1_previous_column_displacement : stage1_next_column_displacement;
      assign median_row_displacement = f == 0 ? median_previous_row_displacement[l] : median_next_row_displacement[l];
      assign median_column_displacement = f == 0 ? median_previous_column_displacement[l] : median_next_column_displacement[l];
      assign row_displacement = signed'(l == 0 && !stage1_pixel ? sweep_row_displacement : median_row_displacement);
      assign column_displacement = signed'(l == 0 && !stage1_pixel ? sweep_column_displacement : median_column_displacement);
      assign line = 6'(stage1_origin_row) + 6'(row_displacement);
      assign tile_row = 5'(line >>> 1) + 5'd8;
      assign column = 7'(stage1_origin_column) + 7'(column_displacement);
      assign tile = 6'(column >>> 1);
      assign tile_even = tile + 6'(tile[0]);
      assign tile_odd = tile + 6'(!tile[0]);
      assign even_tile = tile_even < stage1_tile_low ? stage1_tile_low : tile_even > stage1_tile_high ? stage1_tile_high - 6'sd1 : tile_even;
      assign odd_tile = tile_odd < stage1_tile_low ? stage1_tile_low + 6'sd1 : tile_odd > stage1_tile_high ? stage1_tile_high : tile_odd;

      for (genvar j = 0; j < 4; j++) begin : clamp
        assign clamp_left[j] = column + 7'(j) < pixel_low;
        assign clamp_right[j] = column + 7'(j) > pixel_high;
      end

      logic [7:0]        row_base_even;
      logic [7:0]        row_base_odd;
      logic              tile_row_odd;
      logic              row_odd;
      logic              tile_column_odd;
      logic              column_odd;
      logic signed [5:0] even_column_tile;
      logic signed [5:0] odd_column_tile;
      logic [3:0]        left;
      logic [3:0]        right;

      always_ff @(posedge clk) begin
        row_base_even <= 8'(5'(tile_row + 5'd1) >> 1) * 8'd24;
        row_base_odd <= 8'(tile_row >> 1) * 8'd24;
        tile_row_odd <= tile_row[0];
        row_odd <= line[0];
        tile_column_odd <= tile[0];
        column_odd <= column[0];
        even_column_tile <= even_tile;
        odd_column_tile <= odd_tile;
        left <= clamp_left;
        right <= clamp_right;
      end

      // Bank (row parity, column parity) takes the tile of its parity, at address
      // 24 * (tile row / 2) + 2 * ring slot + bit 1 of the frame tile column.
      logic [7:0] column_base_even;
      logic [7:0] column_base_odd;

      assign column_base_even = {3'd0, table_slot(stage2_slot_table, 3'(even_column_tile >>> 2)), even_column_tile[1]};
      assign column_base_odd = {3'd0, table_slot(stage2_slot_table, 3'(odd_column_tile >>> 2)), odd_column_tile[1]};
      assign lane_address[l][f][0] = row_base_even + column_base_even;
      assign lane_address[l][f][1] = row_base_even + column_base_odd;
      assign lane_address[l][f][2] = row_base_odd + column_base_even;
      assign lane_address[l][f][3] = row_base_odd + column_base_odd;

      for (genvar i = 0; i < 4; i++) begin : select
        logic [1:0] read_row;
        logic [1:0] read_column;
        assign read_row = 2'(i) + 2'(row_odd);
        assign read_column = 2'(i) + 2'(column_odd);
        assign lane_row_select[l][f][i] = {tile_row_odd ^ read_row[1], read_row[0]};
        assign lane_column_select[l][f][i] = left[i] ? 2'd0 : right[i] ? 2'd3 : {tile_column_odd ^ read_column[1], read_column[0]};
      end
    end
  end

  // The parent candidate of a corner is median(B, V, H) if Q is B, else Q itself.
  // The quadrant winners are registered just before corner (0, 0) reaches this stage, so
  // only its winner comes straight from the compare. The later corners take theirs from
  // a register loaded a stage ahead, to keep the compare's load small.
  logic [2:0] corner_quadrant;
  logic [2:0] later_quadrant;

  always_ff @(posedge clk) begin
    later_quadrant <= quadrant_winner[stage1_corner_index];
  end

  assign corner_quadrant = stage2_corner_index == 2'd0 ? quadrant_winner[0] : later_quadrant;
  assign read_enable = stage2_read && !stage2_corner;
  assign corner_use = stage2_read && stage2_corner;

  for (genvar f = 0; f < 2; f++) begin : frame_bank
    for (genvar b = 0; b < 4; b++) begin : bank
      logic [7:0] parent_address;
      assign parent_address = ({8{corner_quadrant[0]}} & lane_address[0][f][b])
                            | ({8{corner_quadrant[1]}} & lane_address[1][f][b])
                            | ({8{corner_quadrant[2]}} & lane_address[2][f][b]);
      assign read_address[4 * f + b] = lane_address[0][f][b];
      assign corner_address[4 * f + b] = {lane_address[2][f][b], lane_address[1][f][b], parent_address};
    end
  end

  // lane control, three cycles behind the address
  // A corner's parent selects and vector are picked a cycle after its address. The
  // corner keeps its three candidates' selects until the cycle before its data, when the
  // registered sub-block winner picks one, and the lane array registers the result.

  logic [2:0]                      control_valid;
  logic [2:0]                      control_pixel;
  logic [1:0]                      control_corner;
  logic [1:0][1:0]                 control_corner_index;
  logic [2:0][2:0]                 control_candidate;
  logic [2:0][1:0]                 control_step_row;
  logic [2:0][1:0]                 control_step_column;
  logic [2:0]                      control_first;
  logic [2:0]                      control_last;
  logic [2:0][2:0]                 control_pixel_row;
  logic [2:0][2:0]                 control_pixel_column;
  logic [2:0][4:0]                 control_origin_row;
  logic [2:0][4:0]                 control_origin_column;
  logic [2:0][3:0]                 control_row_mask;
  logic [2:0][3:0]                 control_column_mask;
  logic [1:0][2:0][1:0][3:0][1:0]  candidate_row_select;
  logic [1:0][2:0][1:0][3:0][1:0]  candidate_column_select;
  logic [1:0][12:0]                candidate_vector;
  logic [2:0]                      control_quadrant;
  logic [1:0][3:0][1:0]            parent_row_select;
  logic [1:0][3:0][1:0]            parent_column_select;
  logic [12:0]                     parent_vector;
  logic [1:0][3:0][1:0]            chosen_row_select;
  logic [1:0][3:0][1:0]            chosen_column_select;
  logic [12:0]                     chosen_vector;
  logic [2:0]                      corner_role;

  assign parent_row_select = ({16{control_quadrant[0]}} & candidate_row_select[0][0])
                           | ({16{control_quadrant[1]}} & candidate_row_select[0][1])
                           | ({16{control_quadrant[2]}} & candidate_row_select[0][2]);
  assign parent_column_select = ({16{control_quadrant[0]}} & candidate_column_select[0][0])
                              | ({16{control_quadrant[1]}} & candidate_column_select[0][1])
                              | ({16{control_quadrant[2]}} & candidate_column_select[0][2]);
  assign parent_vector = ({13{control_quadrant[0]}} & candidate_vector[0])
                       | ({13{control_quadrant[1]}} & block_context[control_pixel_row[0][2] ? VECTOR_S : VECTOR_N])
                       | ({13{control_quadrant[2]}} & block_context[control_pixel_column[0][2] ? VECTOR_E : VECTOR_W]);

  assign corner_role = control_corner[1] ? corner_winner[control_corner_index[1]] : 3'b001;
  assign chosen_row_select = ({16{corner_role[0]}} & candidate_row_select[1][0])
                           | ({16{corner_role[1]}} & candidate_row_select[1][1])
                           | ({16{corner_role[2]}} & candidate_row_select[1][2]);
  assign chosen_column_select = ({16{corner_role[0]}} & candidate_column_select[1][0])
                              | ({16{corner_role[1]}} & candidate_column_select[1][1])
                              | ({16{corner_role[2]}} & candidate_column_select[1][2]);
  assign chosen_vector = ({13{corner_role[0]}} & candidate_vector[1])
                       | ({13{corner_role[1]}} & block_context[control_pixel_row[1][2] ? VECTOR_S : VECTOR_N])
                       | ({13{corner_role[2]}} & block_context[control_pixel_column[1][2] ? VECTOR_E : VECTOR_W]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 3'd0;
    end else if (!enable) begin
      control_valid <= 3'd0;
    end else begin
      control_valid <= {control_valid[1:0], stage2_valid};
    end
  end

  always_ff @(posedge clk) begin
    control_pixel <= {control_pixel[1:0], stage2_pixel};
    control_corner <= {control_corner[0], stage2_corner};
    control_corner_index <= {control_corner_index[0], stage2_corner_index};
    control_candidate <= {control_candidate[1:0], stage2_candidate};
    control_step_row <= {control_step_row[1:0], stage2_step_row};
    control_step_column <= {control_step_column[1:0], stage2_step_column};
    control_first <= {control_first[1:0], stage2_first};
    control_last <= {control_last[1:0], stage2_last};
    control_pixel_row <= {control_pixel_row[1:0], stage2_pixel_row};
    control_pixel_column <= {control_pixel_column[1:0], stage2_pixel_column};
    control_origin_row <= {control_origin_row[1:0], stage2_origin_row};
    control_origin_column <= {control_origin_column[1:0], stage2_origin_column};
    control_row_mask <= {control_row_mask[1:0], stage2_row_mask};
    control_column_mask <= {control_column_mask[1:0], stage2_column_mask};
    control_quadrant <= corner_quadrant;
    candidate_row_select[0] <= lane_row_select;
    candidate_column_select[0] <= lane_column_select;
    candidate_vector[0] <= stage2_vector;
    candidate_row_select[1] <= {candidate_row_select[0][2:1], control_corner[0] ? parent_row_select : candidate_row_select[0][0]};
    candidate_column_select[1] <= {candidate_column_select[0][2:1], control_corner[0] ? parent_column_select : candidate_column_select[0][0]};
    candidate_vector[1] <= control_corner[0] ? parent_vector : candidate_vector[0];
    pixel_vector <= chosen_vector;
  end

  // block vector and buffer for the verification, taken with corner (0, 0)
  logic pixel_block_clk;

  mvr_clock_gate u_pixel_block_gate (
    .clk         (clk),
    .enable      (control_valid[1] && control_corner[1] && control_corner_index[1] == 2'd0),
    .test_enable (scan_mode),
    .gated_clk   (pixel_block_clk)
  );

  always_ff @(posedge pixel_block_clk) begin
    pixel_block_vector <= block_context[VECTOR_B];
    pixel_buffer <= current_buffer;
  end

  assign lane_slot_active = control_valid[2];
  assign lane_pixel_phase = control_pixel[2];
  assign lane_candidate = control_candidate[2];
  assign lane_first_step = control_first[2];
  assign lane_last_step = control_last[2];
  assign lane_step_row = control_step_row[2];
  assign lane_step_column = control_step_column[2];
  assign lane_origin_row = signed'(control_origin_row[2]);
  assign lane_origin_column = signed'(control_origin_column[2]);
  assign lane_row_mask = control_row_mask[2];
  assign lane_column_mask = control_column_mask[2];
  assign pixel_row = control_pixel_row[2];
  assign pixel_column = control_pixel_column[2];
  assign previous_row_select = chosen_row_select[0];
  assign previous_column_select = chosen_column_select[0];
  assign next_row_select = chosen_row_select[1];
  assign next_column_select = chosen_column_select[1];
  assign pixel_valid = control_valid[2] && control_pixel[2];
  assign window_load = control_valid[0] && control_pixel[0];
  assign window_row = control_pixel_row[0];

endmodule
