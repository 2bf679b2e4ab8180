diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 21:02:48.000000000 +0000
+++ b/design.json	2026-12-22 21:06:22.530427901 +0000
@@ -57,14 +57,14 @@
       "+test=widths",
       "+test=vectors",
       "+test=stalls +seed=3",
-      "+test=enable_row",
       "+test=core_reset +where=strip",
       "+test=core_reset +where=row",
       "+test=core_reset +where=frame",
       "+test=core_reset +where=parity",
       "+test=control_reset +aclk_phase_ns=5.3",
       "+test=axi_sweep",
-      "+test=registers +aclk_phase_ns=2.9"
+      "+test=registers +aclk_phase_ns=2.9",
+      "+test=tie_break"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/mvr_regfile.sv b/rtl/mvr_regfile.sv
--- a/rtl/mvr_regfile.sv	2026-12-22 21:02:48.000000000 +0000
+++ b/rtl/mvr_regfile.sv	2026-12-22 21:06:22.530743893 +0000
@@ -32,6 +32,7 @@
 
   logic        sat;
   logic        restart;
+  logic [3:0]  margin;
   logic        order;
   logic [31:0] blocks;
 
@@ -69,6 +70,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b1;
+      margin <= 4'd0;
       frame_width <= WIDTH_MAX;
       frame_height <= HEIGHT_MAX;
       sat <= 1'b0;
@@ -78,6 +80,7 @@
     end else begin
       if (write_ctrl && access_wstrb[0]) begin
         enable <= access_wdata[0];
+        margin <= access_wdata[7:4];
       end
       if (write_frame_size && access_wstrb[0]) begin
         frame_width <= width_written;
@@ -93,8 +96,7 @@
     end
   end
 
-  // The margin field belongs to a later revision and reads as zero here.
-  assign tie_margin = 4'd0;
+  assign tie_margin = margin;
 
   // read mux
   always_comb begin
diff -ruN a/rtl/mvr_select_median.sv b/rtl/mvr_select_median.sv
--- a/rtl/mvr_select_median.sv	2026-12-22 21:02:48.000000000 +0000
+++ b/rtl/mvr_select_median.sv	2026-12-22 21:06:59.870871973 +0000
@@ -1,6 +1,7 @@
 // Level select and pixel medians.
 // The quadrant compare picks Q for each quadrant from the level-1 sums, and two cycles
-// later the sixteen sub-block compares pick R. The winner of sub-block (0, 0) leaves as
+// later the sixteen sub-block compares pick R. Candidates whose errors lie within the
+// tie-break margin of the lowest go to the one nearest the parent. The winner of sub-block (0, 0) leaves as
 // a one-hot straight to the window banks, where it chooses among the corner addresses
 // that the fetch registered a cycle earlier. The median unit turns the three sources of
 // a pixel into its median vector and the displacements of the read that the fetch issues.
@@ -9,6 +10,7 @@
   input  logic                 rst_n,
   input  logic                 enable,
   input  logic                 scan_mode,
+  input  logic [3:0]           tie_margin,
   input  logic [4:0][15:0][9:0] sub_block_sum,
   input  logic [4:0][3:0][11:0] quadrant_sum,
   input  logic [4:0][12:0]     block_vector,
@@ -48,17 +50,75 @@
   localparam logic [4:0] ONE_HOT_W = 5'b01000;
   localparam logic [4:0] ONE_HOT_E = 5'b10000;
 
+  // Tests of an error difference d against a margin m of 1 to 15, from d's bits: d < m
+  // holds for a negative d, or for one below 16 whose low bits are below m. -d < m holds
+  // for a d of 0 or more, or for one of -16 to -1, that is low bits l with 16 - l < m.
+  function automatic logic below_margin(input logic signed [12:0] difference, input logic [3:0] margin);
+    below_margin = difference[12] || (difference[11:4] == 8'd0 && difference[3:0] < margin);
+  endfunction
+
+  function automatic logic above_minus_margin(input logic signed [12:0] difference, input logic [3:0] margin);
+    above_minus_margin = !difference[12] || (difference[11:4] == 8'hff && 5'(difference[3:0]) + 5'(margin) > 5'd16);
+  endfunction
+
   // Lowest error wins, ties go to parent, then vertical. One-hot {horizontal, vertical, parent}.
-  function automatic logic [2:0] choose(input logic [11:0] parent, input logic [11:0] vertical, input logic [11:0] horizontal);
-    if (parent <= vertical && parent <= horizontal) begin
+  // With a margin, every candidate whose error is less than the margin above the lowest
+  // is in the running, and the parent, then the nearer of the other two, wins. The three
+  // differences serve both rules, so the base compare costs nothing extra.
+  function automatic logic [2:0] choose(input logic [11:0] parent, input logic [11:0] vertical, input logic [11:0] horizontal,
+                                        input logic [3:0] margin, input logic vertical_nearer);
+    logic signed [12:0] parent_vertical;
+    logic signed [12:0] parent_horizontal;
+    logic signed [12:0] vertical_horizontal;
+    logic               parent_within;
+    logic               vertical_within;
+    logic               horizontal_within;
+    parent_vertical = signed'({1'b0, parent}) - signed'({1'b0, vertical});
+    parent_horizontal = signed'({1'b0, parent}) - signed'({1'b0, horizontal});
+    vertical_horizontal = signed'({1'b0, vertical}) - signed'({1'b0, horizontal});
+    parent_within = below_margin(parent_vertical, margin) && below_margin(parent_horizontal, margin);
+    vertical_within = above_minus_margin(parent_vertical, margin) && below_margin(vertical_horizontal, margin);
+    horizontal_within = above_minus_margin(parent_horizontal, margin) && above_minus_margin(vertical_horizontal, margin);
+    if (margin == 4'd0) begin
+      if (parent_vertical <= 0 && parent_horizontal <= 0) begin
+        choose = 3'b001;
+      end else if (vertical_horizontal <= 0) begin
+        choose = 3'b010;
+      end else begin
+        choose = 3'b100;
+      end
+    end else if (parent_within) begin
       choose = 3'b001;
-    end else if (vertical <= horizontal) begin
+    end else if (vertical_within && (vertical_nearer || !horizontal_within)) begin
       choose = 3'b010;
     end else begin
       choose = 3'b100;
     end
   endfunction
 
+  // City-block distance between two vector codes, 0 to 96
+  function automatic logic [6:0] distance(input logic [12:0] a, input logic [12:0] b);
+    logic signed [7:0] horizontal;
+    logic signed [6:0] vertical;
+    horizontal = 8'(signed'(a[6:0])) - 8'(signed'(b[6:0]));
+    vertical = 7'(signed'(a[12:7])) - 7'(signed'(b[12:7]));
+    distance = 7'(horizontal < 0 ? -horizontal : horizontal) + 7'(vertical < 0 ? -vertical : vertical);
+  endfunction
+
+  // Distance between two of the block vectors, given as one-hot codes, from the table of
+  // the distances between every two of them. A vector's distance to itself is 0.
+  // The table is passed flat, row a's entry b at bits 7 * (5 * a + b) and up.
+  function automatic logic [6:0] code_distance(input logic [4:0] a, input logic [4:0] b, input logic [174:0] table_);
+    code_distance = 7'd0;
+    for (int i = 0; i < 5; i++) begin
+      for (int j = 0; j < 5; j++) begin
+        if (i != j) begin
+          code_distance = code_distance | ({7{a[i] && b[j]}} & table_[7 * (5 * i + j) +: 7]);
+        end
+      end
+    end
+  endfunction
+
   function automatic logic [4:0] pick_vector(input logic [2:0] winner, input logic [4:0] parent, input logic [4:0] vertical, input logic [4:0] horizontal);
     pick_vector = ({5{winner[0]}} & parent) | ({5{winner[1]}} & vertical) | ({5{winner[2]}} & horizontal);
   endfunction
@@ -88,13 +148,60 @@
   wire [3:0][2:0] quadrant_choice;
   wire [3:0][4:0] quadrant_vector;
 
+  // Distances between every two block vectors. The block vectors change only when the
+  // fetch loads a block's context at the block's start, and the compares read the
+  // distances tens of cycles later, so these registers, one cycle behind the vectors,
+  // always hold the distances of the block being compared, and no distance lies on a
+  // compare's path.
+  logic [9:0][6:0]      pair_register;
+  wire [4:0][4:0][6:0]  pair_distance;
+
+  // Register of the pair a < b: 0 to 3 for a = 0, then 4 to 6, 7 to 8 and 9
+  function automatic int pair_index(input int a, input int b);
+    pair_index = 4 * a - a * (a - 1) / 2 + b - a - 1;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    for (int a = 0; a < 5; a++) begin
+      for (int b = a + 1; b < 5; b++) begin
+        pair_register[pair_index(a, b)] <= distance(block_vector[a], block_vector[b]);
+      end
+    end
+  end
+
+  for (genvar a = 0; a < 5; a++) begin : distance_row
+    for (genvar b = 0; b < 5; b++) begin : distance_column
+      if (a < b) begin : pair
+        assign pair_distance[a][b] = pair_register[pair_index(a, b)];
+      end else if (a > b) begin : mirror
+        assign pair_distance[a][b] = pair_register[pair_index(b, a)];
+      end else begin : same
+        assign pair_distance[a][b] = 7'd0;
+      end
+    end
+  end
+
   for (genvar q = 0; q < 4; q++) begin : quadrant
     localparam logic [2:0] VERTICAL = q / 2 == 0 ? VECTOR_N : VECTOR_S;
     localparam logic [2:0] HORIZONTAL = q % 2 == 0 ? VECTOR_W : VECTOR_E;
-    assign quadrant_choice[q] = choose(quadrant_sum[VECTOR_B][q], quadrant_sum[VERTICAL][q], quadrant_sum[HORIZONTAL][q]);
+    wire vertical_nearer = pair_distance[VERTICAL][VECTOR_B] <= pair_distance[HORIZONTAL][VECTOR_B];
+    assign quadrant_choice[q] = choose(quadrant_sum[VECTOR_B][q], quadrant_sum[VERTICAL][q], quadrant_sum[HORIZONTAL][q],
+                                       tie_margin, vertical_nearer);
     assign quadrant_vector[q] = pick_vector(quadrant_winner[q], ONE_HOT_B, 5'b1 << VERTICAL, 5'b1 << HORIZONTAL);
   end
 
+  // The block keeps the margin of its quadrant compare for its sub-block compares.
+  logic [3:0] block_margin;
+
+  // The revision adds no clock gate because the ECO keeps the base's clock tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_margin <= 4'd0;
+    end else if (quadrant_compare) begin
+      block_margin <= tie_margin;
+    end
+  end
+
   logic quadrant_winner_clk;
 
   mvr_clock_gate u_quadrant_winner_gate (
@@ -119,6 +226,8 @@
   // region that is a quadrant contributes the sum of its winner, picked with the one-hot
   // quadrant winner so that no code is decoded on the way to the compare.
   logic [9:0]      first_parent_sum;
+  logic [15:0]     sub_block_nearer;
+  wire [15:0]      sub_block_nearer_next;
   wire [15:0][2:0] sub_block_choice;
   wire [15:0][4:0] sub_block_choice_vector;
   wire [9:0]       first_parent_next;
@@ -130,6 +239,7 @@
       localparam int ABOVE_BELOW = sy == 1 ? 2 + sx / 2 : sx / 2;
       localparam int BESIDE = sx == 1 ? 2 * (sy / 2) + 1 : 2 * (sy / 2);
       wire [3:0][9:0] winner_sum;
+      logic           vertical_nearer;
       logic [9:0]     parent_sum;
       logic [9:0]     vertical_sum;
       logic [9:0]     horizontal_sum;
@@ -156,6 +266,14 @@
         assign horizontal_vector = quadrant_vector[BESIDE];
         assign horizontal_sum = winner_sum[BESIDE];
       end
+
+      // Whether the vertical neighbour is no farther from the parent than the horizontal
+      // one depends only on the quadrant winners and the block vectors, which hold still
+      // from the quadrant compare on, so it is registered in the cycle before the compare.
+      assign sub_block_nearer_next[K] = code_distance(vertical_vector, quadrant_vector[PARENT], pair_distance)
+                                     <= code_distance(horizontal_vector, quadrant_vector[PARENT], pair_distance);
+      assign vertical_nearer = sub_block_nearer[K];
+
       if (K == 0) begin : first
         assign first_parent_next = winner_sum[PARENT];
         assign parent_sum = first_parent_sum;
@@ -163,13 +281,14 @@
         assign parent_sum = winner_sum[PARENT];
       end
 
-      assign sub_block_choice[K] = choose(12'(parent_sum), 12'(vertical_sum), 12'(horizontal_sum));
+      assign sub_block_choice[K] = choose(12'(parent_sum), 12'(vertical_sum), 12'(horizontal_sum),
+                                          block_margin, vertical_nearer);
       assign sub_block_choice_vector[K] = pick_vector(sub_block_choice[K], quadrant_vector[PARENT], vertical_vector, horizontal_vector);
     end
   end
 
   // The parent sum of sub-block (0, 0) is registered a cycle ahead, so its compare reads
-  // three flops and nothing else on the one-cycle path.
+  // flops and nothing else on the one-cycle path.
   logic first_parent_sum_clk;
 
   mvr_clock_gate u_first_parent_sum_gate (
@@ -183,6 +302,15 @@
     first_parent_sum <= first_parent_next;
   end
 
+  // The nearer-neighbour bits of all sixteen sub-blocks are registered in the same cycle as
+  // that sum, which keeps the distances off the compares.
+  // The revision adds no clock gate because the ECO keeps the base's clock tree.
+  always_ff @(posedge clk) begin
+    if (sub_block_prepare) begin
+      sub_block_nearer <= sub_block_nearer_next;
+    end
+  end
+
   logic [15:0][4:0] sub_block_vector;
   logic [1:0]       corner_step;
   logic [2:0]       corner_later;
diff -ruN a/rtl/tillite_mvr.sv b/rtl/tillite_mvr.sv
--- a/rtl/tillite_mvr.sv	2026-12-22 21:02:48.000000000 +0000
+++ b/rtl/tillite_mvr.sv	2026-12-22 21:06:34.656336443 +0000
@@ -154,6 +154,7 @@
   logic       enable;
   logic [7:0] frame_width;
   logic [7:0] frame_height;
+  logic [3:0] tie_margin;
   logic       sat_set;
   logic       vector_order_error;
   logic       luma_order_error;
@@ -172,7 +173,7 @@
     .enable       (enable),
     .frame_width  (frame_width),
     .frame_height (frame_height),
-    .tie_margin   (),
+    .tie_margin   (tie_margin),
     .sat_set      (sat_set),
     .order_set    (vector_order_error | luma_order_error),
     .block_sent   (block_sent),
@@ -498,6 +499,7 @@
     .rst_n                               (core_rst_n),
     .enable                              (enable),
     .scan_mode                           (scan_mode),
+    .tie_margin                          (tie_margin),
     .sub_block_sum                       (sub_block_sum),
     .quadrant_sum                        (quadrant_sum),
     .block_vector                        (block_vector),
diff -ruN a/tb/tillite_mvr_tb.sv b/tb/tillite_mvr_tb.sv
--- a/tb/tillite_mvr_tb.sv	2026-12-22 21:02:48.000000000 +0000
+++ b/tb/tillite_mvr_tb.sv	2026-12-22 21:06:22.532037520 +0000
@@ -243,11 +243,14 @@
     $display("case %s: %0d x %0d blocks, %0d frames", name, info.width, info.height, info.frames);
   endtask
 
-  // The streams run through a list of segments, one frame of a case each.
+  // The streams run through a list of segments, one frame of a case each. The blocks of
+  // an open segment may match any frame of its case, which holds one image expected at
+  // several tie-break margins.
   typedef struct {
     int slot;
     int frame;
     bit parity;
+    bit open;
   } segment_t;
 
   segment_t segments [MAX_SEGMENTS];
@@ -270,6 +273,7 @@
     segments[segment_count].slot = slot;
     segments[segment_count].frame = frame;
     segments[segment_count].parity = parity_origin ^ segment_count[0];
+    segments[segment_count].open = 1'b0;
     strip_base[segment_count + 1] = strip_base[segment_count] + info.luma_rows * info.luma_strips;
     luma_base[segment_count + 1] = luma_base[segment_count]
                                    + longint'(info.luma_rows * info.luma_strips) * STRIP_BEATS;
@@ -313,11 +317,13 @@
   endfunction
 
   function automatic logic [55:0] east_beat(int k, int block, int beat);
-    case_info_t info;
+    return east_beat_of(segments[k].slot, segments[k].frame, block, beat);
+  endfunction
+
+  function automatic logic [55:0] east_beat_of(int slot, int frame, int block, int beat);
     int index;
-    info = cases[segments[k].slot];
-    index = (segments[k].frame * info.east_blocks + block) * EAST_BEATS + beat;
-    return segments[k].slot == 0 ? east_mem_0[index] : east_mem_1[index];
+    index = (frame * cases[slot].east_blocks + block) * EAST_BEATS + beat;
+    return slot == 0 ? east_mem_0[index] : east_mem_1[index];
   endfunction
 
   // stream state
@@ -354,6 +360,8 @@
   bit restart_pending = 1'b0;
   int restart_segment = -1;
   bit enable_dropping = 1'b0;
+  logic [MAX_SEGMENTS-1:0] frames_matched = '0;
+  logic [MAX_SEGMENTS-1:0] block_frames [MAX_BLOCKS];
 
   function automatic void reset_streams();
     luma_taken = 0;
@@ -565,12 +573,27 @@
       return;
     end
     info = cases[segments[east_segment].slot];
-    expected = east_beat(east_segment, east_block, east_beat_index);
-    if (data !== expected)
-      fail($sformatf("east mismatch in %s frame %0d block (%0d,%0d) beat %0d: got %014h%s, expected %014h%s",
-                     case_names[segments[east_segment].slot], segments[east_segment].frame,
-                     east_block / info.width, east_block % info.width, east_beat_index,
-                     data, pixels_text(data), expected, pixels_text(expected)));
+    if (segments[east_segment].open) begin
+      if (east_beat_index == 0)
+        frames_matched = '0;
+      for (int f = 0; f < info.frames; f++)
+        if (east_beat_index == 0 || frames_matched[f])
+          frames_matched[f] = data === east_beat_of(segments[east_segment].slot, f, east_block, east_beat_index);
+      if (east_beat_index == EAST_BEATS - 1) begin
+        if (blocks_seen < MAX_BLOCKS)
+          block_frames[blocks_seen] = frames_matched;
+        if (frames_matched == '0)
+          fail($sformatf("block (%0d,%0d) of %s matches the model at none of its margins",
+                         east_block / info.width, east_block % info.width, case_names[segments[east_segment].slot]));
+      end
+    end else begin
+      expected = east_beat(east_segment, east_block, east_beat_index);
+      if (data !== expected)
+        fail($sformatf("east mismatch in %s frame %0d block (%0d,%0d) beat %0d: got %014h%s, expected %014h%s",
+                       case_names[segments[east_segment].slot], segments[east_segment].frame,
+                       east_block / info.width, east_block % info.width, east_beat_index,
+                       data, pixels_text(data), expected, pixels_text(expected)));
+    end
     if (east_beat_index == 0 && blocks_seen < MAX_BLOCKS) begin
       block_first[blocks_seen] = cycle;
       block_segment[blocks_seen] = east_segment;
@@ -1639,13 +1662,13 @@
     expect_register(12'h100, 32'h0, "unmapped 100");
     expect_register(12'hffc, 32'h0, "unmapped ffc");
 
-    // CTRL: only ENABLE is held, the reserved field reads zero
+    // CTRL: ENABLE and the tie-break margin are held
     write_register(CTRL, 32'hffff_ffff);
-    expect_register(CTRL, 32'h1, "CTRL after writing all ones");
+    expect_register(CTRL, 32'hf1, "CTRL after writing all ones");
     write_register(CTRL, 32'h0000_00f0);
-    expect_register(CTRL, 32'h0, "CTRL reserved field");
+    expect_register(CTRL, 32'hf0, "CTRL margin field");
     write_register(CTRL, 32'h1, 4'he);
-    expect_register(CTRL, 32'h0, "CTRL write without its byte strobe");
+    expect_register(CTRL, 32'hf0, "CTRL write without its byte strobe");
 
     // FRAME_SIZE: clamped, and ignored while enabled
     write_register(FRAME_SIZE, 32'hffff_ffff);
@@ -1783,6 +1806,603 @@
     expect_register(BLOCKS, 32'h0, "BLOCKS at the end");
   endtask
 
+  // tie-break revision
+
+  localparam int MAX_MARGIN = 15;
+  localparam int MAX_WRITES = 256;
+
+  int frame_margin [2][MAX_SEGMENTS];
+  logic [31:0] margin_mem [MAX_SEGMENTS];
+  longint write_taken [MAX_WRITES];
+  longint write_answered [MAX_WRITES];
+  int write_value [MAX_WRITES];
+  int write_count = 0;
+  int block_write [MAX_BLOCKS];
+
+  task automatic load_margins(int slot, string name);
+    foreach (margin_mem[i])
+      margin_mem[i] = '1;
+    $readmemh({"tests/cases/", name, "_margin.hex"}, margin_mem);
+    for (int f = 0; f < cases[slot].frames; f++) begin
+      frame_margin[slot][f] = int'(margin_mem[f]);
+      if (margin_mem[f] > MAX_MARGIN)
+        fail($sformatf("case %s has no margin for frame %0d", name, f));
+    end
+  endtask
+
+  function automatic logic [31:0] ctrl_word(int margin);
+    return {24'd0, 4'(margin), 3'd0, 1'b1};
+  endfunction
+
+  function automatic void record_write(longint taken, longint answered, int margin);
+    check(write_count < MAX_WRITES, "more margin writes than the bench keeps");
+    if (write_count < MAX_WRITES) begin
+      write_taken[write_count] = taken;
+      write_answered[write_count] = answered;
+      write_value[write_count] = margin;
+      write_count++;
+    end
+  endfunction
+
+  // A CTRL write whose acceptance (address and data taken) and response (BVALID) are kept
+  // as clk counts. Both happen on aclk edges, which lie between clk edges in this run.
+  task automatic write_margin(int margin, input bit now = 1'b0);
+    axi_result_t result;
+    longint taken;
+    longint answered;
+    taken = -1;
+    answered = -1;
+    fork
+      axi_write(CTRL, ctrl_word(margin), 4'hf, result, now);
+      begin
+        @(write_address_taken);
+        taken = cycle;
+        wait (s_axi_bvalid);
+        answered = cycle;
+      end
+    join
+    check(!result.aborted && result.response === OKAY,
+          $sformatf("write of margin %0d answered %b", margin, result.response));
+    record_write(taken, answered, margin);
+  endtask
+
+  // last west beat that block b of the streams needs
+  function automatic longint block_needed(int b);
+    case_info_t info;
+    int r;
+    int c;
+    int vector;
+    longint needed;
+    info = cases[segments[block_segment[b]].slot];
+    r = block_number[b] / info.width;
+    c = block_number[b] % info.width;
+    if (r < info.height - 1)
+      vector = (r + 1) * info.width + c;
+    else if (c < info.width - 1)
+      vector = r * info.width + c + 1;
+    else
+      vector = r * info.width + c;
+    needed = strip_end[strip_base[block_segment[b]] + r * info.luma_strips + c + 3];
+    if (vector_time[vector_base[block_segment[b]] + vector] > needed)
+      needed = vector_time[vector_base[block_segment[b]] + vector];
+    return needed;
+  endfunction
+
+  function automatic string block_text(int b);
+    int width;
+    width = cases[segments[block_segment[b]].slot].width;
+    return $sformatf("(%0d,%0d) of segment %0d", block_number[b] / width, block_number[b] % width, block_segment[b]);
+  endfunction
+
+  function automatic bit used_margin(int b, int margin);
+    int slot;
+    slot = segments[block_segment[b]].slot;
+    for (int f = 0; f < cases[slot].frames; f++)
+      if (block_frames[b][f] && frame_margin[slot][f] == margin)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit same_at_every_margin(int b);
+    int slot;
+    slot = segments[block_segment[b]].slot;
+    for (int f = 0; f < cases[slot].frames; f++)
+      if (!block_frames[b][f])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Each block of the open segments must match the model at the margin of one write that
+  // the port events allow, and that write may only move forward in block order. A block
+  // whose first east beat left before a write was taken has not seen it, and a block whose
+  // last needed beat came after the response has. Beats are counted at the clk edge that
+  // takes them and writes between two edges, hence one strict and one non-strict compare.
+  // block_write gets the write that each block used, or -1 where the margins agree.
+  task automatic check_margin_history(int first_write, string what);
+    int last;
+    int lower;
+    int upper;
+    int chosen;
+    longint needed;
+    last = first_write - 1;
+    for (int b = 0; b < blocks_seen && b < MAX_BLOCKS; b++) begin
+      block_write[b] = -1;
+      if (!segments[block_segment[b]].open)
+        continue;
+      needed = block_needed(b);
+      lower = first_write - 1;
+      upper = first_write - 1;
+      for (int w = first_write; w < write_count; w++) begin
+        if (write_answered[w] <= needed)
+          lower = w;
+        if (write_taken[w] <= block_first[b])
+          upper = w;
+      end
+      if (same_at_every_margin(b)) begin
+        $display("%s: block %s is the same at every margin", what, block_text(b));
+        continue;
+      end
+      chosen = -1;
+      for (int w = lower > last ? lower : last; w <= upper && chosen < 0; w++)
+        if (used_margin(b, write_value[w]))
+          chosen = w;
+      if (chosen < 0) begin
+        fail($sformatf("%s: block %s (last needed beat %0d, first east beat %0d) used no margin of writes %0d to %0d, nor of a later write than %0d",
+                       what, block_text(b), needed, block_first[b], lower, upper, last));
+        continue;
+      end
+      block_write[b] = chosen;
+      last = chosen;
+    end
+  endtask
+
+  // CTRL read-back: the margin in bits 7:4, ENABLE in bit 0, nothing else
+  task automatic tie_registers();
+    logic [31:0] word;
+    expect_register(CTRL, 32'h1, "CTRL reset value");
+    for (int m = 0; m <= MAX_MARGIN; m++) begin
+      word = {~24'(m * 32'h1357), 4'(m), ~3'(m), 1'(m + 1)};
+      write_register(CTRL, word);
+      expect_register(CTRL, {24'd0, 4'(m), 3'd0, 1'(m + 1)}, $sformatf("CTRL after writing %08h", word));
+    end
+    write_register(CTRL, 32'h0000_0031, 4'he);
+    expect_register(CTRL, 32'hf0, "CTRL after a write without its byte strobe");
+    write_register(CTRL, 32'hffff_ff51, 4'h1);
+    expect_register(CTRL, 32'h51, "CTRL after a write of byte 0 alone");
+
+    // each reset alone, with no traffic
+    write_register(CTRL, ctrl_word(MAX_MARGIN));
+    control_reset_pulse(period_ns * 0.4);
+    expect_register(CTRL, ctrl_word(MAX_MARGIN), "CTRL after the control reset alone");
+    core_reset_pulse(5);
+    restart_pending = 1'b0;
+    expect_register(CTRL, 32'h1, "CTRL after the core reset alone");
+    clear_restart();
+  endtask
+
+  // One frame at each margin of a case, the margin written while the streams are held
+  // between frames. A control reset falls in the middle of a frame at margin 15.
+  task automatic tie_frames(string name);
+    case_info_t info;
+    int at_top;
+    load_case(0, name);
+    load_margins(0, name);
+    info = cases[0];
+    configure_frame(info.width, info.height);
+    clear_restart();
+    clear_segments();
+    at_top = -1;
+    for (int f = 0; f < info.frames; f++) begin
+      add_segment(0, f);
+      if (frame_margin[0][f] == MAX_MARGIN)
+        at_top = f;
+    end
+    write_margin(frame_margin[0][0]);
+    luma_gate = luma_base[1];
+    vector_gate = vector_base[1];
+    start_streams();
+    for (int k = 0; k < segment_count; k++) begin
+      if (k > 0) begin
+        wait (east_segment == k);
+        write_margin(frame_margin[0][k]);
+        luma_gate = k + 1 < segment_count ? luma_base[k + 1] : OPEN;
+        vector_gate = k + 1 < segment_count ? vector_base[k + 1] : OPEN;
+      end
+      expect_register(CTRL, ctrl_word(frame_margin[0][k]), $sformatf("CTRL for frame %0d", k));
+      if (k == at_top) begin
+        wait (east_segment == k && east_block == info.east_blocks / 2);
+        $display("control reset at margin %0d: luma beat %0d, vector %0d, east beat %0d", MAX_MARGIN, luma_taken,
+                 vectors_taken, east_beats_seen);
+        control_reset_pulse(period_ns * 0.4);
+        expect_register(CTRL, ctrl_word(MAX_MARGIN), "CTRL after the control reset alone");
+      end
+    end
+    wait_streams_done();
+    expect_final_status(1'b0, 1'b0, 1'b0);
+  endtask
+
+  // Offsets of the block start sweep: one cycle apart near the quadrant compare, three
+  // further out, up to where the block's beat follows the write's response.
+  function automatic int sweep_offset(int b);
+    return b < 48 ? b - 72 : 3 * (b - 48) - 24;
+  endfunction
+
+  // last luma beat that block b of the streams needs, counted from the first segment
+  function automatic longint last_luma_beat(int b);
+    case_info_t info;
+    int k;
+    int block;
+    info = cases[segments[0].slot];
+    k = b / info.east_blocks;
+    block = b % info.east_blocks;
+    return luma_base[k] + longint'((block / info.width) * info.luma_strips + block % info.width + 3) * STRIP_BEATS
+           + STRIP_BEATS - 1;
+  endfunction
+
+  // One frame, expected at two margins, whose margin is changed in mid-frame at full rate
+  // and then, block by block, at a moving distance from the block's start.
+  task automatic tie_switch();
+    case_info_t info;
+    int first_write;
+    int switch_block;
+    int offset;
+    int write_edges;
+    int luma_cycles;
+    int total;
+    int old_side;
+    int new_side;
+    int last_old;
+    int first_new;
+    longint gate;
+    longint next_gate;
+    load_case(0, "tie_switch");
+    load_margins(0, "tie_switch");
+    info = cases[0];
+    check(info.frames == 2 && frame_margin[0][0] != frame_margin[0][1], "tie_switch needs two margins");
+    configure_frame(info.width, info.height);
+    clear_restart();
+
+    // mid-frame: the first frame open, the second at the new margin
+    clear_segments();
+    add_segment(0, 0);
+    add_segment(0, 1);
+    segments[0].open = 1'b1;
+    write_margin(frame_margin[0][0]);
+    first_write = write_count;
+    start_streams();
+    wait (blocks_seen >= info.east_blocks / 2);
+    write_margin(frame_margin[0][1]);
+    $display("margin %0d written in mid-frame: taken at cycle %0d, answered at cycle %0d", frame_margin[0][1],
+             write_taken[first_write], write_answered[first_write]);
+    wait_streams_done();
+    check_margin_history(first_write, "mid-frame margin change");
+    switch_block = -1;
+    for (int b = 0; b < info.east_blocks; b++)
+      if (block_write[b] == first_write && switch_block < 0)
+        switch_block = b;
+    check(switch_block > 0, "the margin written in mid-frame was not taken up inside the frame");
+    if (switch_block > 0)
+      $display("mid-frame: new margin from block %s (last needed beat %0d, first east beat %0d)",
+               block_text(switch_block), block_needed(switch_block), block_first[switch_block]);
+
+    // Block by block: block b waits at its last needed luma beat, then the beat and a
+    // write of the other margin are released `offset` clk cycles apart, moving by one
+    // cycle a block near the quadrant compare and by two further out.
+    parity_origin ^= segment_count[0];
+    clear_segments();
+    add_segment(0, 0);
+    add_segment(0, 1);
+    segments[0].open = 1'b1;
+    segments[1].open = 1'b1;
+    first_write = write_count;
+    total = 2 * info.east_blocks;
+    gate = last_luma_beat(0);
+    luma_gate = gate;
+    start_streams();
+    for (int b = 0; b < total; b++) begin
+      next_gate = b + 1 < total ? last_luma_beat(b + 1) : OPEN;
+      offset = sweep_offset(b);
+      if (offset >= 0) begin
+        write_edges = 0;
+        luma_cycles = offset;
+      end else begin
+        write_edges = (1 - offset) / 2;
+        luma_cycles = offset + 2 * write_edges;
+      end
+      wait (luma_taken == gate && blocks_seen == b);
+      repeat (4)
+        @(posedge clk);
+      @(negedge aclk);
+      fork
+        begin
+          repeat (write_edges)
+            @(negedge aclk);
+          write_margin(frame_margin[0][b % 2], 1'b1);
+        end
+        begin
+          repeat (luma_cycles)
+            @(negedge clk);
+          luma_gate = next_gate;
+        end
+      join
+      gate = next_gate;
+    end
+    wait_streams_done();
+    check_margin_history(first_write, "margin changed at a block start");
+
+    // where the blocks switched, by the distance between the luma beat and the write
+    old_side = 0;
+    new_side = 0;
+    last_old = -1000;
+    first_new = 1000;
+    for (int b = 0; b < total; b++) begin
+      offset = sweep_offset(b);
+      if (block_write[b] == first_write + b) begin
+        new_side++;
+        if (offset < first_new)
+          first_new = offset;
+      end else if (block_write[b] == first_write + b - 1) begin
+        old_side++;
+        if (offset > last_old)
+          last_old = offset;
+      end
+    end
+    $display("block start sweep: %0d blocks took the write released with them, %0d the one before; old up to offset %0d, new from offset %0d",
+             new_side, old_side, last_old, first_new);
+    check(old_side > 0 && new_side > 0, "the sweep did not cross the point where a block takes up the margin");
+    expect_final_status(1'b0, 1'b0, 1'b0);
+  endtask
+
+  // Sustained workload at a non-zero margin: a full-rate source for the block period and
+  // the power window, then a source paced at the block rate for the latency.
+  task automatic tie_workload();
+    case_info_t info;
+    longint longest;
+    longint worst;
+    int at;
+    real started;
+    real ended;
+    load_case(0, "tie_workload");
+    load_margins(0, "tie_workload");
+    info = cases[0];
+    configure_frame(info.width, info.height);
+    clear_restart();
+    write_margin(frame_margin[0][0]);
+    expect_register(CTRL, ctrl_word(frame_margin[0][0]), "CTRL for the sustained workload");
+    clear_segments();
+    for (int f = 0; f < info.frames; f++) begin
+      add_segment(0, f);
+      check(frame_margin[0][f] == frame_margin[0][0], "tie_workload changes its margin between frames");
+    end
+    started = $realtime;
+    start_streams();
+    wait (east_segment == segment_count);
+    ended = $realtime;
+    wait_streams_done();
+    longest = 0;
+    at = 0;
+    for (int b = 1; b < blocks_seen; b++)
+      if (block_first[b] - block_first[b - 1] > longest) begin
+        longest = block_first[b] - block_first[b - 1];
+        at = b;
+      end
+    $display("margin %0d: %0d blocks in %0d cycles, longest interval %0d before block %0d (model period %0d)",
+             frame_margin[0][0], blocks_seen, block_first[blocks_seen - 1] - block_first[0], longest, at, BLOCK_PERIOD);
+    $display("FIGURE block_cycles %0d", longest);
+    $display("FIGURE sustained_start_ns %0d", longint'(started));
+    $display("FIGURE sustained_end_ns %0d", longint'(ended));
+
+    parity_origin ^= segment_count[0];
+    clear_segments();
+    add_segment(0, 0);
+    luma_pace = BLOCK_PERIOD;
+    start_streams();
+    wait_streams_done();
+    luma_pace = 0;
+    worst = 0;
+    at = 0;
+    for (int b = 0; b < blocks_seen; b++)
+      if (block_first[b] - block_needed(b) > worst) begin
+        worst = block_first[b] - block_needed(b);
+        at = b;
+      end
+    $display("source paced at %0d cycles a strip, worst latency at block %s", BLOCK_PERIOD, block_text(at));
+    $display("FIGURE latency_cycles %0d", worst);
+    expect_final_status(1'b0, info.saturated != 0, 1'b0);
+  endtask
+
+  // Core reset alone in the middle of a frame at margin 15. The registers return to their
+  // reset values, so the east stream goes on with the first blocks of a frame of the reset
+  // size, which must come out at margin 0.
+  task automatic tie_core_reset();
+    axi_result_t first;
+    int at_top;
+    load_case(0, "tie_margins");
+    load_margins(0, "tie_margins");
+    load_case(1, "tie_restart");
+    load_margins(1, "tie_restart");
+    check(frame_margin[1][0] == 0, "tie_restart is not expected at margin 0");
+    at_top = 0;
+    for (int f = 0; f < cases[0].frames; f++)
+      if (frame_margin[0][f] == MAX_MARGIN)
+        at_top = f;
+    configure_frame(cases[0].width, cases[0].height);
+    write_margin(MAX_MARGIN);
+    clear_segments();
+    add_segment(0, at_top);
+    add_segment(1, 0);
+    luma_gate = luma_base[1];
+    vector_gate = vector_base[1];
+    start_streams();
+    wait (blocks_seen >= cases[0].east_blocks / 3);
+    $display("core reset at margin %0d: luma beat %0d, vector %0d, east beat %0d", MAX_MARGIN, luma_taken,
+             vectors_taken, east_beats_seen);
+    core_reset_pulse(5);
+    luma_gate = OPEN;
+    vector_gate = OPEN;
+    axi_read(CTRL, first, 1'b1);
+    check(first.response === OKAY && first.data === 32'h1,
+          $sformatf("CTRL after the core reset alone answered %b with %08h, expected 00000001", first.response,
+                    first.data));
+    wait_streams_done();
+    check(restart_segment == 1, $sformatf("east stream restarted with segment %0d, expected 1", restart_segment));
+    expect_register(CTRL, 32'h1, "CTRL after the frame that followed the core reset");
+    expect_final_status(1'b1, 1'b0, 1'b0);
+    clear_restart();
+  endtask
+
+  // Control reset alone during a CTRL write of the other margin, with the source paced at
+  // the block rate so that a block's first east beat follows its last needed beat closely.
+  // The reset falls a quarter of aclk later in each trial, from the offer of the write to
+  // past its response, so that it cuts the write before and after the handshake, while the
+  // request crosses and while the acknowledge comes back. The read in the first cycle after
+  // the reset tells whether the write reached the core. A write that did goes into the
+  // history as answered at its response, or at the rise of aresetn if no response came.
+  localparam int CUT_TRIALS = 28;
+  localparam int CUT_SPACING = 2;
+
+  task automatic tie_control_reset();
+    case_info_t info;
+    axi_result_t result;
+    axi_result_t readback;
+    real aperiod;
+    real cut_ns;
+    int first_write;
+    int margin;
+    int written;
+    int read_margin;
+    int stage;
+    longint taken;
+    longint answered;
+    longint needed;
+    longint offered [CUT_TRIALS + 1];
+    longint risen [CUT_TRIALS];
+    int trial_margin [CUT_TRIALS];
+    bit trial_changed [CUT_TRIALS];
+    int outcomes [3][2];
+    int bound [2];
+    longint closest;
+    string stage_names [3];
+    stage_names = '{"not taken", "taken, no response yet", "response offered"};
+    aperiod = 2.0 * period_ns;
+    foreach (outcomes[i, j])
+      outcomes[i][j] = 0;
+    bound = '{0, 0};
+    closest = OPEN;
+    load_case(0, "tie_switch");
+    load_margins(0, "tie_switch");
+    info = cases[0];
+    configure_frame(info.width, info.height);
+    clear_restart();
+    clear_segments();
+    for (int k = 0; k < 2; k++) begin
+      add_segment(0, 0);
+      segments[k].open = 1'b1;
+    end
+    margin = frame_margin[0][0];
+    write_margin(margin);
+    first_write = write_count;
+    luma_pace = BLOCK_PERIOD;
+    start_streams();
+
+    for (int t = 0; t < CUT_TRIALS; t++) begin
+      wait (blocks_seen >= CUT_SPACING * (t + 1));
+      repeat ((37 * t) % BLOCK_PERIOD)
+        @(posedge clk);
+      written = margin == frame_margin[0][0] ? frame_margin[0][1] : frame_margin[0][0];
+      cut_ns = t * aperiod / 4.0 + aperiod / 16.0 + 0.037;
+      taken = -1;
+      answered = -1;
+      @(negedge aclk);
+      offered[t] = cycle;
+      fork
+        axi_write(CTRL, ctrl_word(written), 4'hf, result, 1'b1);
+        control_reset_pulse(cut_ns);
+        begin
+          @(write_address_taken or negedge aresetn);
+          if (aresetn) begin
+            taken = cycle;
+            @(posedge s_axi_bvalid or negedge aresetn);
+            if (aresetn)
+              answered = cycle;
+          end
+        end
+      join
+      risen[t] = cycle;
+      axi_read(CTRL, readback, 1'b1);
+      check(readback.response === OKAY && (readback.data === ctrl_word(margin) || readback.data === ctrl_word(written)),
+            $sformatf("CTRL after a control reset %0.1f ns into a write of %08h answered %b with %08h, expected %08h or %08h",
+                      cut_ns, ctrl_word(written), readback.response, readback.data, ctrl_word(margin), ctrl_word(written)));
+      read_margin = int'(readback.data[7:4]);
+      stage = taken < 0 ? 0 : (answered < 0 ? 1 : 2);
+      trial_changed[t] = read_margin == written;
+      outcomes[stage][trial_changed[t]]++;
+      $display("control reset %0.1f ns into a write of margin %0d (%s): CTRL reads margin %0d", cut_ns, written,
+               stage_names[stage], read_margin);
+      if (stage == 0)
+        check(!trial_changed[t], "a CTRL write cut before its handshake took effect");
+      if (stage == 2)
+        check(trial_changed[t], "a CTRL write whose response was offered before the control reset did not take effect");
+      if (trial_changed[t]) begin
+        record_write(taken, answered < 0 ? risen[t] : answered, written);
+        margin = written;
+      end
+      trial_margin[t] = margin;
+    end
+    offered[CUT_TRIALS] = OPEN;
+    wait_streams_done();
+    luma_pace = 0;
+
+    // blocks bound by the end of a reset
+    for (int b = 0; b < blocks_seen && b < MAX_BLOCKS; b++) begin
+      if (same_at_every_margin(b))
+        continue;
+      needed = block_needed(b);
+      for (int t = 0; t < CUT_TRIALS; t++)
+        if (needed >= risen[t] && block_first[b] < offered[t + 1]) begin
+          bound[trial_changed[t]]++;
+          if (needed - risen[t] < closest)
+            closest = needed - risen[t];
+          check(used_margin(b, trial_margin[t]),
+                $sformatf("block %s (last needed beat %0d) does not match margin %0d, which CTRL read back after the control reset that ended at cycle %0d",
+                          block_text(b), needed, trial_margin[t], risen[t]));
+        end
+    end
+    check_margin_history(first_write, "control reset during a margin write");
+    $display("control reset during a margin write: %0d trials not taken, %0d taken with no response yet, %0d with the response offered; of the second, %0d kept the old margin and %0d took the new",
+             outcomes[0][0] + outcomes[0][1], outcomes[1][0] + outcomes[1][1], outcomes[2][0] + outcomes[2][1],
+             outcomes[1][0], outcomes[1][1]);
+    $display("blocks bound by the end of a reset: %0d at a margin left as it was, %0d at a margin the cut write set, the nearest last needed beat at cycle %0d after the rise",
+             bound[0], bound[1], closest);
+    check(outcomes[0][0] > 0 && outcomes[1][0] > 0 && outcomes[1][1] > 0 && outcomes[2][1] > 0,
+          "the sweep missed a stage of the write: before its handshake, before and after it reached the core, or with its response offered");
+    check(bound[0] > 0 && bound[1] > 0, "no block was bound by the end of a reset at both outcomes");
+    expect_final_status(1'b0, 1'b0, 1'b0);
+  endtask
+
+  // +part= runs one part alone
+  task automatic run_tie_break();
+    string part;
+    part = "all";
+    void'($value$plusargs("part=%s", part));
+    if (part == "all" || part == "registers")
+      tie_registers();
+    if (part == "all" || part == "margins") begin
+      tie_frames("tie_margins");
+      tie_frames("tie_far");
+    end
+    if (part == "all" || part == "switch")
+      tie_switch();
+    if (part == "all" || part == "workload")
+      tie_workload();
+    if (part == "all" || part == "core_reset")
+      tie_core_reset();
+    if (part == "all" || part == "control_reset")
+      tie_control_reset();
+    if (part == "all" || part == "enable_row")
+      run_enable_row();
+  endtask
+
   // watchdog
   initial begin
     wait (period_ns > 0.0);
@@ -1804,7 +2424,7 @@
     east_random ^= seed * 32'hc2b2_ae35;
     axi_random ^= seed * 32'h27d4_eb2f;
     case (test_name)
-      "workload": watchdog_cycles = 400000;
+      "workload", "tie_break": watchdog_cycles = 400000;
       default: watchdog_cycles = 200000;
     endcase
     $display("run %s, clk %0.3f ns, aclk phase %0.3f ns, seed %0d", test_name, period_ns, aclk_phase_ns, seed);
@@ -1843,6 +2463,7 @@
       "control_reset": run_control_reset();
       "axi_sweep": run_axi_sweep();
       "registers": run_registers();
+      "tie_break": run_tie_break();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
