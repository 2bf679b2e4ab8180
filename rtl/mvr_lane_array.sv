// Absolute-difference lanes, 2x2 and quadrant sums, and the store of B's differences.
// Each lane (i, j) takes row i and column j of a read: the alignment muxes pick the
// previous and next pixel out of the bank-ordered 4x4 squares, with selects that every
// lane row registers for itself, and the lane registers |P - N|. In the level-1 sweep
// the masked differences are binned by sub-block, and the bins are added into sixteen
// 2x2 and four quadrant accumulators that are copied to the candidate's store on its
// last step. The pipeline runs on a gated clock that is open only while a slot of the
// sweep or the pixel phase is in flight, and the stores, windows and running sums have
// gates of their own that open only in the cycles that write them.
module mvr_lane_array #(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     scan_mode,
  input  logic [3:0][31:0]         previous_data,
  input  logic [3:0][31:0]         next_data,
  input  logic                     slot_active,
  input  logic                     pixel_phase,
  input  logic [2:0]               candidate,
  input  logic                     first_step,
  input  logic                     last_step,
  input  logic [1:0]               step_row,
  input  logic [1:0]               step_column,
  input  logic signed [4:0]        origin_row,
  input  logic signed [4:0]        origin_column,
  input  logic [3:0]               row_mask,
  input  logic [3:0]               column_mask,
  input  logic [3:0][1:0]          previous_row_select,
  input  logic [3:0][1:0]          previous_column_select,
  input  logic [3:0][1:0]          next_row_select,
  input  logic [3:0][1:0]          next_column_select,
  input  logic                     window_load,
  input  logic [2:0]               window_row,
  input  logic [2:0]               window_column,
  output logic [LANES-1:0][7:0]    difference,
  output logic [8:0][7:0]          block_window,
  output logic [4:0][15:0][9:0]    sub_block_sum,
  output logic [4:0][3:0][11:0]    quadrant_sum
);

  localparam logic [2:0] VECTOR_B = 3'd0;

  // The 4x4 grid, the bins and the sub-block wiring below are built for 16 lanes.
  if (LANES != 16) begin : lanes_check
    $error("mvr_lane_array: LANES must be 16, the lane grid is 4x4");
  end

  // Region of a candidate's stored sums, by sub-block.
  function automatic logic stored_sub_block(input int code, input int sy, input int sx);
    case (code)
      0: stored_sub_block = 1'b1;
      1: stored_sub_block = sy <= 2;
      2: stored_sub_block = sy >= 1;
      3: stored_sub_block = sx <= 2;
      default: stored_sub_block = sx >= 1;
    endcase
  endfunction

  function automatic logic stored_quadrant(input int code, input int qy, input int qx);
    case (code)
      0: stored_quadrant = 1'b1;
      1: stored_quadrant = qy == 0;
      2: stored_quadrant = qy == 1;
      3: stored_quadrant = qx == 0;
      default: stored_quadrant = qx == 1;
    endcase
  endfunction

  // A row select is {bank row parity, pixel row} and picks four pixels of the square in
  // column order {even bank pixel 0, pixel 1, odd bank pixel 0, pixel 1}, two from each
  // bank column; a column select picks one of them.
  function automatic logic [15:0] grid_half(input logic [31:0] even_row_bank, input logic [31:0] odd_row_bank, input logic [1:0] row_select);
    case (row_select)
      2'd0: grid_half = even_row_bank[15:0];
      2'd1: grid_half = even_row_bank[31:16];
      2'd2: grid_half = odd_row_bank[15:0];
      default: grid_half = odd_row_bank[31:16];
    endcase
  endfunction

  function automatic logic [7:0] grid_column(input logic [31:0] row, input logic [1:0] column_select);
    case (column_select)
      2'd0: grid_column = row[7:0];
      2'd1: grid_column = row[15:8];
      2'd2: grid_column = row[23:16];
      default: grid_column = row[31:24];
    endcase
  endfunction

  // OR of the bins picked for one sub-block, at most one of them
  function automatic logic [9:0] picked_bin(input logic [89:0] bin_set, input logic [2:0] row_pick, input logic [2:0] column_pick);
    picked_bin = 10'd0;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        picked_bin = picked_bin | ({10{row_pick[a] & column_pick[b]}} & bin_set[10 * (3 * a + b) +: 10]);
      end
    end
  endfunction

  // clock gate
  logic window_capture;
  logic stage2_active;
  logic stage3_active;
  logic lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_capture <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
    end else if (!enable) begin
      window_capture <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
    end else begin
      window_capture <= window_load;
      stage2_active <= slot_active;
      stage3_active <= stage2_active;
    end
  end

  mvr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (window_load | window_capture | slot_active | stage2_active | stage3_active),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // stage 1: alignment muxes and absolute differences
  // The selects arrive a cycle ahead of the data. Each lane row registers its own copy,
  // with one row select for each bank column, so that no select register drives more
  // than 16 mux bits. The copies are kept, because synthesis merges equal registers.
  wire [LANES-1:0][7:0] lane_result;

  for (genvar i = 0; i < 4; i++) begin : lane_row
    logic [1:0][1:0] previous_row_copy;
    logic [1:0][1:0] next_row_copy;
    logic [3:0][1:0] previous_column_copy;
    logic [3:0][1:0] next_column_copy;
    logic [31:0]     previous_row;
    logic [31:0]     next_row;

    (* keep *)
    always_ff @(posedge clk) begin
      previous_row_copy <= {2{previous_row_select[i]}};
      next_row_copy <= {2{next_row_select[i]}};
      previous_column_copy <= previous_column_select;
      next_column_copy <= next_column_select;
    end

    assign previous_row = {grid_half(previous_data[1], previous_data[3], previous_row_copy[1]),
                           grid_half(previous_data[0], previous_data[2], previous_row_copy[0])};
    assign next_row = {grid_half(next_data[1], next_data[3], next_row_copy[1]),
                       grid_half(next_data[0], next_data[2], next_row_copy[0])};
    for (genvar j = 0; j < 4; j++) begin : lane
      logic [7:0] previous_pixel;
      logic [7:0] next_pixel;
      logic [8:0] delta;
      assign previous_pixel = grid_column(previous_row, previous_column_copy[j]);
      assign next_pixel = grid_column(next_row, next_column_copy[j]);
      assign delta = {1'b0, previous_pixel} - {1'b0, next_pixel};
      assign lane_result[4 * i + j] = delta[8] ? 8'(next_pixel - previous_pixel) : delta[7:0];
    end
  end

  logic              stage2_level1;
  logic [2:0]        stage2_candidate;
  logic              stage2_first;
  logic              stage2_last;
  logic [1:0]        stage2_step_row;
  logic [1:0]        stage2_step_column;
  logic signed [4:0] stage2_origin_row;
  logic signed [4:0] stage2_origin_column;
  logic [3:0]        stage2_row_mask;
  logic [3:0]        stage2_column_mask;

  always_ff @(posedge lane_clk) begin
    if (slot_active) begin
      difference <= lane_result;
      stage2_level1 <= !pixel_phase;
      stage2_candidate <= candidate;
      stage2_first <= first_step;
      stage2_last <= last_step;
      stage2_step_row <= step_row;
      stage2_step_column <= step_column;
      stage2_origin_row <= origin_row;
      stage2_origin_column <= origin_column;
      stage2_row_mask <= row_mask;
      stage2_column_mask <= column_mask;
    end
  end

  // store of B's differences
  // Entry (R, C) holds block pixel (R - 1, C - 1). Step (ky, kx) of the B sweep writes
  // entries 3 ky .. 3 ky + 2 by 3 kx .. 3 kx + 2 from lanes (0..2, 0..2), so every
  // entry has one fixed source lane. Each step's region has its own gate on clk, which
  // needs no term of lane_clk's enable because store_block implies stage2_active.
  wire [7:0] block_difference [10][10];
  logic      store_block;

  assign store_block = stage2_active && stage2_level1 && stage2_candidate == VECTOR_B;

  for (genvar ky = 0; ky < 4; ky++) begin : store_step_row
    for (genvar kx = 0; kx < 4; kx++) begin : store_step_column
      logic block_difference_clk;

      mvr_clock_gate u_block_difference_gate (
        .clk         (clk),
        .enable      (store_block && stage2_step_row == 2'(ky) && stage2_step_column == 2'(kx)),
        .test_enable (scan_mode),
        .gated_clk   (block_difference_clk)
      );

      for (genvar r = 3 * ky; r < 3 * ky + 3 && r < 10; r++) begin : store_row
        for (genvar c = 3 * kx; c < 3 * kx + 3 && c < 10; c++) begin : store_column
          logic [7:0] entry;
          always_ff @(posedge block_difference_clk) begin
            entry <= difference[4 * (r % 3) + (c % 3)];
          end
          assign block_difference[r][c] = entry;
        end
      end
    end
  end

  // 3x3 window of B around a pixel of the pixel phase
  // The three rows are picked a cycle ahead of the lanes' data and the columns with it,
  // to split the 100-way selection. The pixel's row comes a cycle before the pick and is
  // registered in one copy for each window line and pair of entries, kept apart in
  // synthesis, so that each copy drives 16 bits of the pick.
  logic [79:0]     window_rows [3];
  wire [8:0][7:0]  window;
  logic            window_row_copy_clk;
  logic            window_rows_clk;
  logic            block_window_clk;

  // window_load, window_capture and slot_active are terms of lane_clk's enable
  mvr_clock_gate u_window_row_copy_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_mode),
    .gated_clk   (window_row_copy_clk)
  );

  mvr_clock_gate u_window_rows_gate (
    .clk         (clk),
    .enable      (window_capture),
    .test_enable (scan_mode),
    .gated_clk   (window_rows_clk)
  );

  mvr_clock_gate u_block_window_gate (
    .clk         (clk),
    .enable      (slot_active && pixel_phase),
    .test_enable (scan_mode),
    .gated_clk   (block_window_clk)
  );

  for (genvar a = 0; a < 3; a++) begin : window_line
    logic [79:0] row;
    for (genvar g = 0; g < 5; g++) begin : entry_pair
      logic [2:0] window_row_copy;
      (* keep *)
      always_ff @(posedge window_row_copy_clk) begin
        window_row_copy <= window_row;
      end
      for (genvar c = 2 * g; c < 2 * g + 2; c++) begin : entry
        assign row[8 * c +: 8] = block_difference[4'(window_row_copy) + 4'(a)][c];
      end
    end
    always_ff @(posedge window_rows_clk) begin
      window_rows[a] <= row;
    end
    for (genvar b = 0; b < 3; b++) begin : window_entry
      assign window[3 * a + b] = window_rows[a][8 * (4'(window_column) + 4'(b)) +: 8];
    end
  end

  always_ff @(posedge block_window_clk) begin
    block_window <= window;
  end

  // stage 2: bins by sub-block
  // Bin (a, b) collects the lanes of sub-block (Y0 + a, X0 + b), Y0 = floor(y0 / 2). By
  // rows, bin 0 takes lanes 0..1 and bin 1 lanes 2..3 when y0 is even, and lanes 0,
  // 1..2 and 3 when it is odd; columns likewise.
  wire [3:0][3:0][7:0] masked;
  wire [2:0][3:0][9:0] row_bin;
  wire [2:0][2:0][9:0] bin;
  logic                row_odd;
  logic                column_odd;

  assign row_odd = stage2_origin_row[0];
  assign column_odd = stage2_origin_column[0];

  for (genvar i = 0; i < 4; i++) begin : mask_row
    for (genvar j = 0; j < 4; j++) begin : mask_column
      assign masked[i][j] = (stage2_row_mask[i] && stage2_column_mask[j]) ? difference[4 * i + j] : 8'd0;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : row_bins
    assign row_bin[0][j] = row_odd ? 10'(masked[0][j]) : 10'(masked[0][j]) + 10'(masked[1][j]);
    assign row_bin[1][j] = row_odd ? 10'(masked[1][j]) + 10'(masked[2][j]) : 10'(masked[2][j]) + 10'(masked[3][j]);
    assign row_bin[2][j] = row_odd ? 10'(masked[3][j]) : 10'd0;
  end

  for (genvar a = 0; a < 3; a++) begin : column_bins
    assign bin[a][0] = column_odd ? row_bin[a][0] : row_bin[a][0] + row_bin[a][1];
    assign bin[a][1] = column_odd ? row_bin[a][1] + row_bin[a][2] : row_bin[a][2] + row_bin[a][3];
    assign bin[a][2] = column_odd ? row_bin[a][3] : 10'd0;
  end

  // sub-block row s takes bin a when Y0 + a = s
  logic signed [3:0] origin_sub_row;
  logic signed [3:0] origin_sub_column;
  wire [3:0][2:0]    row_pick;
  wire [3:0][2:0]    column_pick;

  assign origin_sub_row = 4'(stage2_origin_row >>> 1);
  assign origin_sub_column = 4'(stage2_origin_column >>> 1);

  for (genvar s = 0; s < 4; s++) begin : picks
    for (genvar a = 0; a < 3; a++) begin : pick
      assign row_pick[s][a] = origin_sub_row + 4'(a) == 4'(s);
      assign column_pick[s][a] = origin_sub_column + 4'(a) == 4'(s);
    end
  end

  wire [3:0][3:0][9:0]  picked;

  for (genvar sy = 0; sy < 4; sy++) begin : pick_row
    for (genvar sx = 0; sx < 4; sx++) begin : pick_column
      assign picked[sy][sx] = picked_bin(bin, row_pick[sy], column_pick[sx]);
    end
  end

  logic [3:0][3:0][9:0] increment;
  logic                 stage3_level1;
  logic [2:0]           stage3_candidate;
  logic                 stage3_first;
  logic                 stage3_last;

  always_ff @(posedge lane_clk) begin
    if (stage2_active) begin
      increment <= picked;
      stage3_level1 <= stage2_level1;
      stage3_candidate <= stage2_candidate;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
    end
  end

  // stage 3: accumulators
  wire [3:0][3:0][9:0]   sub_block_next;
  wire [3:0][11:0]       quadrant_next;
  logic [3:0][3:0][9:0]  sub_block_total;
  logic [3:0][11:0]      quadrant_total;

  for (genvar sy = 0; sy < 4; sy++) begin : accumulate_row
    for (genvar sx = 0; sx < 4; sx++) begin : accumulate_column
      assign sub_block_next[sy][sx] = (stage3_first ? 10'd0 : sub_block_total[sy][sx]) + increment[sy][sx];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : accumulate_quadrant
    localparam int SY = 2 * (q / 2);
    localparam int SX = 2 * (q % 2);
    assign quadrant_next[q] = (stage3_first ? 12'd0 : quadrant_total[q])
                            + 12'(increment[SY][SX]) + 12'(increment[SY][SX + 1])
                            + 12'(increment[SY + 1][SX]) + 12'(increment[SY + 1][SX + 1]);
  end

  logic running_total_clk;

  // stage3_active implies lane_clk's enable
  mvr_clock_gate u_running_total_gate (
    .clk         (clk),
    .enable      (stage3_active && stage3_level1),
    .test_enable (scan_mode),
    .gated_clk   (running_total_clk)
  );

  always_ff @(posedge running_total_clk) begin
    sub_block_total <= sub_block_next;
    quadrant_total <= quadrant_next;
  end

  // candidate stores, only where level 1 and 2 look
  // store_now implies stage3_active, so each code's gate needs no term of lane_clk's enable.
  logic store_now;

  assign store_now = stage3_active && stage3_level1 && stage3_last;

  for (genvar code = 0; code < 5; code++) begin : candidate_store
    logic candidate_store_clk;

    mvr_clock_gate u_candidate_store_gate (
      .clk         (clk),
      .enable      (store_now && stage3_candidate == 3'(code)),
      .test_enable (scan_mode),
      .gated_clk   (candidate_store_clk)
    );

    for (genvar sy = 0; sy < 4; sy++) begin : sub_row
      for (genvar sx = 0; sx < 4; sx++) begin : sub_column
        if (stored_sub_block(code, sy, sx)) begin : kept
          logic [9:0] total;
          always_ff @(posedge candidate_store_clk) begin
            total <= sub_block_next[sy][sx];
          end
          assign sub_block_sum[code][4 * sy + sx] = total;
        end else begin : unused
          assign sub_block_sum[code][4 * sy + sx] = 10'd0;
        end
      end
    end
    for (genvar q = 0; q < 4; q++) begin : quadrant
      if (stored_quadrant(code, q / 2, q % 2)) begin : kept
        logic [11:0] total;
        always_ff @(posedge candidate_store_clk) begin
          total <= quadrant_next[q];
        end
        assign quadrant_sum[code][q] = total;
      end else begin : unused
        assign quadrant_sum[code][q] = 12'd0;
      end
    end
  end

endmodule
