// Write activity of the register groups, bound into the RTL for a bench run
module write_activity #(
  parameter string GROUP = "",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic write
);

  longint cycles = 0;
  longint writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (write) begin
      writes <= writes + 1;
    end
  end

  final begin
    $display("ACTIVITY %s %0d %0d %0d %m", GROUP, FLOPS, writes, cycles);
  end

endmodule

// Groups by unit
// FLOPS is the group's width in the synthesised netlist. The buffer is one group of 128
// entries written one at a time, so an entry is written in 1/128 of its writes.
bind mvr_verify_pack write_activity #(.GROUP("u_verify.buffer"), .FLOPS(1792)) u_buffer_activity (.clk(clk), .write(store_valid));
bind mvr_verify_pack write_activity #(.GROUP("u_verify.check"), .FLOPS(33)) u_check_activity (.clk(clk), .write(pixel_valid));
bind mvr_verify_pack write_activity #(.GROUP("u_verify.compare"), .FLOPS(57)) u_compare_activity (.clk(clk), .write(check_valid));
bind mvr_verify_pack write_activity #(.GROUP("u_verify.store"), .FLOPS(22)) u_store_activity (.clk(clk), .write(compare_valid));
bind mvr_verify_pack write_activity #(.GROUP("u_verify.stage_data"), .FLOPS(57)) u_stage_activity (.clk(clk), .write(fill));
bind mvr_verify_pack write_activity #(.GROUP("u_verify.pvec_data"), .FLOPS(57)) u_pvec_activity (.clk(clk), .write(stage_moves));

bind mvr_candidate_fetch write_activity #(.GROUP("u_fetch.context"), .FLOPS(215)) u_context_activity (.clk(clk), .write(context_load));
bind mvr_candidate_fetch write_activity #(.GROUP("u_fetch.input_data"), .FLOPS(16)) u_input_activity (.clk(clk), .write(bvec_ready));
bind mvr_candidate_fetch write_activity #(.GROUP("u_fetch.pending"), .FLOPS(23)) u_pending_activity (.clk(clk), .write(beat_used));
bind mvr_candidate_fetch write_activity #(.GROUP("u_fetch.sram_capture"), .FLOPS(26)) u_capture_activity (.clk(clk), .write(|sram_read_done));

bind mvr_ctrl_cdc write_activity #(.GROUP("u_cdc.held_rdata"), .FLOPS(32)) u_rdata_activity (.clk(clk), .write(access));

bind mvr_select_median write_activity #(.GROUP("u_select.sub_block_vector"), .FLOPS(92)) u_vector_activity (.clk(clk), .write(sub_block_compare));
bind mvr_select_median write_activity #(.GROUP("u_select.quadrant_winner"), .FLOPS(12)) u_winner_activity (.clk(clk), .write(quadrant_compare));
bind mvr_select_median write_activity #(.GROUP("u_select.first_parent_sum"), .FLOPS(10)) u_parent_activity (.clk(clk), .write(sub_block_prepare));

bind mvr_lane_array write_activity #(.GROUP("u_lanes.lane_clk"), .FLOPS(2486)) u_lane_activity (.clk(clk), .write(window_load | window_capture | slot_active | stage2_active | stage3_active));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.block_difference"), .FLOPS(800)) u_difference_activity (.clk(clk), .write(store_block));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.candidate_store"), .FLOPS(784)) u_store_activity (.clk(clk), .write(store_now));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.window_rows"), .FLOPS(240)) u_rows_activity (.clk(clk), .write(window_capture));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.block_window"), .FLOPS(72)) u_window_activity (.clk(clk), .write(slot_active && pixel_phase));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.totals"), .FLOPS(208)) u_totals_activity (.clk(clk), .write(stage3_active && stage3_level1));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.difference"), .FLOPS(156)) u_lane_difference_activity (.clk(clk), .write(slot_active));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.increment"), .FLOPS(166)) u_increment_activity (.clk(clk), .write(stage2_active));
bind mvr_lane_array write_activity #(.GROUP("u_lanes.window_row_copy"), .FLOPS(45)) u_row_copy_activity (.clk(clk), .write(window_load));

bind mvr_window_loader write_activity #(.GROUP("u_loader.datapath_clk"), .FLOPS(272)) u_datapath_activity (.clk(clk), .write(port_taken || beat_taken || write_first));

bind mvr_window_bank write_activity #(.GROUP("u_win.read_data"), .FLOPS(32)) u_read_activity (.clk(clk), .write(read_en_q));

// Every clock gate, open while its enable or its test enable is high
bind mvr_clock_gate write_activity #(.GROUP("gate")) u_gate_activity (.clk(clk), .write(enable | test_enable));
