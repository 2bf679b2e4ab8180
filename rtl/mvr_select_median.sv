// Level select and pixel medians.
// The quadrant compare picks Q for each quadrant from the level-1 sums, and two cycles
// later the sixteen sub-block compares pick R. The winner of sub-block (0, 0) leaves as
// a one-hot straight to the window banks, where it chooses among the corner addresses
// that the fetch registered a cycle earlier. The median unit turns the three sources of
// a pixel into its median vector and the displacements of the read that the fetch issues.
module mvr_select_median (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 scan_mode,
  input  logic [4:0][15:0][9:0] sub_block_sum,
  input  logic [4:0][3:0][11:0] quadrant_sum,
  input  logic [4:0][12:0]     block_vector,
  input  logic [4:0][4:0]      block_previous_row_displacement,
  input  logic [4:0][5:0]      block_previous_column_displacement,
  input  logic [4:0][4:0]      block_next_row_displacement,
  input  logic [4:0][5:0]      block_next_column_displacement,
  input  logic                 quadrant_compare,
  input  logic                 sub_block_prepare,
  input  logic                 sub_block_compare,
  input  logic [15:0]          median_parent_select,
  input  logic [15:0]          median_vertical_select,
  input  logic [15:0]          median_horizontal_select,
  input  logic [4:0]           median_parent_direct,
  input  logic [4:0]           median_vertical_direct,
  input  logic [4:0]           median_horizontal_direct,
  output logic [2:0]           corner_sel,
  output logic [3:0][2:0]      quadrant_winner,
  output logic [3:0][2:0]      corner_winner,
  output logic [12:0]          median_vector,
  output logic [2:0][4:0]      median_previous_row_displacement,
  output logic [2:0][5:0]      median_previous_column_displacement,
  output logic [2:0][4:0]      median_next_row_displacement,
  output logic [2:0][5:0]      median_next_column_displacement
);

  localparam logic [2:0] VECTOR_B = 3'd0;
  localparam logic [2:0] VECTOR_N = 3'd1;
  localparam logic [2:0] VECTOR_S = 3'd2;
  localparam logic [2:0] VECTOR_W = 3'd3;
  localparam logic [2:0] VECTOR_E = 3'd4;

  // Vectors are named by code in the sum arrays and one-hot (bit per code) in winners.
  localparam logic [4:0] ONE_HOT_B = 5'b00001;
  localparam logic [4:0] ONE_HOT_N = 5'b00010;
  localparam logic [4:0] ONE_HOT_S = 5'b00100;
  localparam logic [4:0] ONE_HOT_W = 5'b01000;
  localparam logic [4:0] ONE_HOT_E = 5'b10000;

  // Lowest error wins, ties go to parent, then vertical. One-hot {horizontal, vertical, parent}.
  function automatic logic [2:0] choose(input logic [11:0] parent, input logic [11:0] vertical, input logic [11:0] horizontal);
    if (parent <= vertical && parent <= horizontal) begin
      choose = 3'b001;
    end else if (vertical <= horizontal) begin
      choose = 3'b010;
    end else begin
      choose = 3'b100;
    end
  endfunction

  function automatic logic [4:0] pick_vector(input logic [2:0] winner, input logic [4:0] parent, input logic [4:0] vertical, input logic [4:0] horizontal);
    pick_vector = ({5{winner[0]}} & parent) | ({5{winner[1]}} & vertical) | ({5{winner[2]}} & horizontal);
  endfunction

  function automatic logic [9:0] role_sum(input logic [2:0] winner, input logic [9:0] parent, input logic [9:0] vertical, input logic [9:0] horizontal);
    role_sum = ({10{winner[0]}} & parent) | ({10{winner[1]}} & vertical) | ({10{winner[2]}} & horizontal);
  endfunction

  // Which of a, b and c is their median, one-hot {c, b, a}.
  function automatic logic [2:0] median_choice(input logic signed [6:0] a, input logic signed [6:0] b, input logic signed [6:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    a_b = a <= b;
    a_c = a <= c;
    b_c = b <= c;
    if (a_b == b_c) begin
      median_choice = 3'b010;
    end else if (a_b) begin
      median_choice = a_c ? 3'b100 : 3'b001;
    end else begin
      median_choice = a_c ? 3'b001 : 3'b100;
    end
  endfunction

  // level 1: quadrants
  wire [3:0][2:0] quadrant_choice;
  wire [3:0][4:0] quadrant_vector;

  for (genvar q = 0; q < 4; q++) begin : quadrant
    localparam logic [2:0] VERTICAL = q / 2 == 0 ? VECTOR_N : VECTOR_S;
    localparam logic [2:0] HORIZONTAL = q % 2 == 0 ? VECTOR_W : VECTOR_E;
    assign quadrant_choice[q] = choose(quadrant_sum[VECTOR_B][q], quadrant_sum[VERTICAL][q], quadrant_sum[HORIZONTAL][q]);
    assign quadrant_vector[q] = pick_vector(quadrant_winner[q], ONE_HOT_B, 5'b1 << VERTICAL, 5'b1 << HORIZONTAL);
  end

  logic quadrant_winner_clk;

  mvr_clock_gate u_quadrant_winner_gate (
    .clk         (clk),
    .enable      (quadrant_compare || !enable),
    .test_enable (scan_mode),
    .gated_clk   (quadrant_winner_clk)
  );

  always_ff @(posedge quadrant_winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_winner <= '0;
    end else if (!enable) begin
      quadrant_winner <= '0;
    end else begin
      quadrant_winner <= quadrant_choice;
    end
  end

  // level 2: sub-blocks
  // Candidates are the parent quadrant and the regions on the sub-block's outer sides. A
  // region that is a quadrant contributes the sum of its winner, picked with the one-hot
  // quadrant winner so that no code is decoded on the way to the compare.
  logic [9:0]      first_parent_sum;
  wire [15:0][2:0] sub_block_choice;
  wire [15:0][4:0] sub_block_choice_vector;
  wire [9:0]       first_parent_next;

  for (genvar sy = 0; sy < 4; sy++) begin : sub_block_row
    for (genvar sx = 0; sx < 4; sx++) begin : sub_block_column
      localparam int K = 4 * sy + sx;
      localparam int PARENT = 2 * (sy / 2) + sx / 2;
      localparam int ABOVE_BELOW = sy == 1 ? 2 + sx / 2 : sx / 2;
      localparam int BESIDE = sx == 1 ? 2 * (sy / 2) + 1 : 2 * (sy / 2);
      wire [3:0][9:0] winner_sum;
      logic [9:0]     parent_sum;
      logic [9:0]     vertical_sum;
      logic [9:0]     horizontal_sum;
      logic [4:0]     vertical_vector;
      logic [4:0]     horizontal_vector;

      for (genvar q = 0; q < 4; q++) begin : region
        assign winner_sum[q] = role_sum(quadrant_winner[q], sub_block_sum[VECTOR_B][K],
                                        sub_block_sum[q / 2 == 0 ? VECTOR_N : VECTOR_S][K],
                                        sub_block_sum[q % 2 == 0 ? VECTOR_W : VECTOR_E][K]);
      end

      if (sy == 0 || sy == 3) begin : outer_row
        assign vertical_vector = sy == 0 ? ONE_HOT_N : ONE_HOT_S;
        assign vertical_sum = sub_block_sum[sy == 0 ? VECTOR_N : VECTOR_S][K];
      end else begin : inner_row
        assign vertical_vector = quadrant_vector[ABOVE_BELOW];
        assign vertical_sum = winner_sum[ABOVE_BELOW];
      end
      if (sx == 0 || sx == 3) begin : outer_column
        assign horizontal_vector = sx == 0 ? ONE_HOT_W : ONE_HOT_E;
        assign horizontal_sum = sub_block_sum[sx == 0 ? VECTOR_W : VECTOR_E][K];
      end else begin : inner_column
        assign horizontal_vector = quadrant_vector[BESIDE];
        assign horizontal_sum = winner_sum[BESIDE];
      end
      if (K == 0) begin : first
        assign first_parent_next = winner_sum[PARENT];
        assign parent_sum = first_parent_sum;
      end else begin : other
        assign parent_sum = winner_sum[PARENT];
      end

      assign sub_block_choice[K] = choose(12'(parent_sum), 12'(vertical_sum), 12'(horizontal_sum));
      assign sub_block_choice_vector[K] = pick_vector(sub_block_choice[K], quadrant_vector[PARENT], vertical_vector, horizontal_vector);
    end
  end

  // The parent sum of sub-block (0, 0) is registered a cycle ahead, so its compare reads
  // three flops and nothing else on the one-cycle path.
  logic first_parent_sum_clk;

  mvr_clock_gate u_first_parent_sum_gate (
    .clk         (clk),
    .enable      (sub_block_prepare),
    .test_enable (scan_mode),
    .gated_clk   (first_parent_sum_clk)
  );

  always_ff @(posedge first_parent_sum_clk) begin
    first_parent_sum <= first_parent_next;
  end

  logic [15:0][4:0] sub_block_vector;
  logic [1:0]       corner_step;
  logic [2:0]       corner_later;
  logic             sub_block_winner_clk;

  mvr_clock_gate u_sub_block_winner_gate (
    .clk         (clk),
    .enable      (sub_block_compare || !enable),
    .test_enable (scan_mode),
    .gated_clk   (sub_block_winner_clk)
  );

  always_ff @(posedge sub_block_winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_block_vector <= '0;
      corner_winner <= '0;
    end else if (!enable) begin
      sub_block_vector <= '0;
      corner_winner <= '0;
    end else begin
      sub_block_vector <= sub_block_choice_vector;
      corner_winner <= {sub_block_choice[15], sub_block_choice[12], sub_block_choice[3], sub_block_choice[0]};
    end
  end

  // corners (0, 7), (7, 0) and (7, 7) from registered winners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_step <= 2'd0;
      corner_later <= 3'd0;
    end else if (!enable) begin
      corner_step <= 2'd0;
      corner_later <= 3'd0;
    end else begin
      case (corner_step)
        2'd0: begin
          corner_later <= sub_block_compare ? sub_block_choice[3] : 3'd0;
          corner_step <= sub_block_compare ? 2'd1 : 2'd0;
        end
        2'd1: begin
          corner_later <= corner_winner[2];
          corner_step <= 2'd2;
        end
        2'd2: begin
          corner_later <= corner_winner[3];
          corner_step <= 2'd3;
        end
        default: begin
          corner_later <= 3'd0;
          corner_step <= 2'd0;
        end
      endcase
    end
  end

  // one-cycle path: sub-block (0, 0) in slot 46, registered winners for the other corners
  assign corner_sel = ({3{sub_block_compare}} & sub_block_choice[0]) | corner_later;

  // median unit
  // Corners give their three candidates B, V and H, so lane 0 is median(B, V, H); other
  // pixels take the median of their parent, vertical and horizontal sub-block winners.
  // The fetch names each source as a one-hot sub-block or a one-hot block vector, and
  // each component of the median comes with the displacements of the vector it was
  // taken from, so that only AND-OR selection and the compares lie on this stage.
  wire [2:0][15:0] source_select;
  wire [2:0][4:0]  source_direct;
  wire [2:0][4:0]  source;
  wire [2:0][12:0] source_vector;
  wire [2:0]       column_choice;
  wire [2:0]       row_choice;

  assign source_select = {median_horizontal_select, median_vertical_select, median_parent_select};
  assign source_direct = {median_horizontal_direct, median_vertical_direct, median_parent_direct};

  for (genvar k = 0; k < 3; k++) begin : candidate
    logic [4:0]  winner;
    logic [12:0] vector;
    always_comb begin
      winner = source_direct[k];
      for (int b = 0; b < 16; b++) begin
        winner = winner | ({5{source_select[k][b]}} & sub_block_vector[b]);
      end
      vector = 13'd0;
      for (int v = 0; v < 5; v++) begin
        vector = vector | ({13{winner[v]}} & block_vector[v]);
      end
    end
    assign source[k] = winner;
    assign source_vector[k] = vector;
  end

  assign column_choice = median_choice(source_vector[0][6:0], source_vector[1][6:0], source_vector[2][6:0]);
  assign row_choice = median_choice(7'(signed'(source_vector[0][12:7])), 7'(signed'(source_vector[1][12:7])), 7'(signed'(source_vector[2][12:7])));

  logic [2:0][4:0] previous_row;
  logic [2:0][5:0] previous_column;
  logic [2:0][4:0] next_row;
  logic [2:0][5:0] next_column;

  for (genvar k = 0; k < 3; k++) begin : source_displacement
    always_comb begin
      previous_row[k] = 5'd0;
      previous_column[k] = 6'd0;
      next_row[k] = 5'd0;
      next_column[k] = 6'd0;
      for (int v = 0; v < 5; v++) begin
        previous_row[k] = previous_row[k] | ({5{source[k][v]}} & block_previous_row_displacement[v]);
        previous_column[k] = previous_column[k] | ({6{source[k][v]}} & block_previous_column_displacement[v]);
        next_row[k] = next_row[k] | ({5{source[k][v]}} & block_next_row_displacement[v]);
        next_column[k] = next_column[k] | ({6{source[k][v]}} & block_next_column_displacement[v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    median_vector[12:7] <= ({6{row_choice[0]}} & source_vector[0][12:7])
                         | ({6{row_choice[1]}} & source_vector[1][12:7])
                         | ({6{row_choice[2]}} & source_vector[2][12:7]);
    median_vector[6:0] <= ({7{column_choice[0]}} & source_vector[0][6:0])
                        | ({7{column_choice[1]}} & source_vector[1][6:0])
                        | ({7{column_choice[2]}} & source_vector[2][6:0]);
    median_previous_row_displacement[0] <= ({5{row_choice[0]}} & previous_row[0])
                                         | ({5{row_choice[1]}} & previous_row[1])
                                         | ({5{row_choice[2]}} & previous_row[2]);
    median_next_row_displacement[0] <= ({5{row_choice[0]}} & next_row[0])
                                     | ({5{row_choice[1]}} & next_row[1])
                                     | ({5{row_choice[2]}} & next_row[2]);
    median_previous_column_displacement[0] <= ({6{column_choice[0]}} & previous_column[0])
                                            | ({6{column_choice[1]}} & previous_column[1])
                                            | ({6{column_choice[2]}} & previous_column[2]);
    median_next_column_displacement[0] <= ({6{column_choice[0]}} & next_column[0])
                                        | ({6{column_choice[1]}} & next_column[1])
                                        | ({6{column_choice[2]}} & next_column[2]);
    median_previous_row_displacement[2:1] <= previous_row[2:1];
    median_next_row_displacement[2:1] <= next_row[2:1];
    median_previous_column_displacement[2:1] <= previous_column[2:1];
    median_next_column_displacement[2:1] <= next_column[2:1];
  end

endmodule
