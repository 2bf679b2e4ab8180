// Checks bound inside the design, for the white-box run of the testbench
bind mvr_candidate_fetch vector_port_check u_vector_port_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .enable        (enable),
  .frame_width   (frame_width),
  .bvec_valid    (bvec_valid),
  .bvec_ready    (bvec_ready),
  .bvec_data     (bvec_data),
  .schedule_row  (current_row_count),
  .pending_valid (pending_valid),
  .pending_write (pending_write)
);

bind mvr_regfile register_priority_check u_register_priority_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_ctrl   (write_ctrl),
  .write_status (write_status),
  .access_wstrb (access_wstrb),
  .access_wdata (access_wdata),
  .enable       (enable),
  .sat          (sat),
  .order        (order),
  .sat_set      (sat_set),
  .order_set    (order_set),
  .block_start  (tillite_mvr.block_start)
);
