// Tillite-MVR, motion-vector refinement block
module tillite_mvr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        luma_valid,
  output logic        luma_ready,
  input  logic [63:0] luma_data,
  input  logic [7:0]  luma_tag,
  input  logic        bvec_valid,
  output logic        bvec_ready,
  input  logic [15:0] bvec_data,
  output logic        pvec_valid,
  input  logic        pvec_ready,
  output logic [55:0] pvec_data,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 16;

  // The chains are stitched by the flow.
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic ctrl_rst_n;
  logic core_reset_aclk_n;
  logic core_in_reset;

  mvr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mvr_reset_sync u_ctrl_reset (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (ctrl_rst_n)
  );

  mvr_reset_sync u_core_reset_aclk (
    .clk       (aclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_aclk_n)
  );

  // Reset value 1: after a control reset the slave treats the core as in reset until the
  // synchroniser has seen it.
  mvr_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_flag (
    .clk   (aclk),
    .rst_n (ctrl_rst_n),
    .d     (!core_reset_aclk_n),
    .q     (core_in_reset)
  );

  // control port
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic [31:0] access_rdata;

  mvr_axil_slave u_axil (
    .aclk              (aclk),
    .rst_n             (ctrl_rst_n),
    .core_in_reset     (core_in_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  mvr_ctrl_cdc u_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .aclk             (aclk),
    .aclk_rst_n       (ctrl_rst_n),
    .scan_mode        (scan_mode),
    .request          (request),
    .acknowledge_aclk (acknowledge),
    .held_rdata       (acknowledge_rdata),
    .access           (access),
    .access_write     (access_write),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_rdata     (access_rdata)
  );

  // registers
  logic       enable;
  logic [7:0] frame_width;
  logic [7:0] frame_height;
  logic       sat_set;
  logic       vector_order_error;
  logic       luma_order_error;
  logic       block_sent;
  logic       busy;

  mvr_regfile u_regfile (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_rdata (access_rdata),
    .enable       (enable),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .tie_margin   (),
    .sat_set      (sat_set),
    .order_set    (vector_order_error | luma_order_error),
    .block_sent   (block_sent),
    .busy         (busy)
  );

  // window loader
  logic        vec_locked;
  logic        vec_parity;
  logic        slot_release;
  logic [2:0]  slot_release_count;
  logic        strip_done;
  logic [7:0]  window_write_en;
  logic [7:0]  window_write_addr;
  logic [31:0] window_write_data_even;
  logic [31:0] window_write_data_odd;

  mvr_window_loader u_loader (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .enable                 (enable),
    .scan_mode              (scan_mode),
    .frame_width            (frame_width),
    .frame_height           (frame_height),
    .luma_valid             (luma_valid),
    .luma_ready             (luma_ready),
    .luma_data              (luma_data),
    .luma_tag               (luma_tag),
    .vec_locked             (vec_locked),
    .vec_parity             (vec_parity),
    .slot_release           (slot_release),
    .slot_release_count     (slot_release_count),
    .strip_done             (strip_done),
    .window_write_en        (window_write_en),
    .window_write_addr      (window_write_addr),
    .window_write_data_even (window_write_data_even),
    .window_write_data_odd  (window_write_data_odd),
    .order_error            (luma_order_error)
  );

  // window banks
  logic            read_enable;
  logic [7:0][7:0] read_address;
  logic            corner_use;
  logic [7:0][23:0] corner_address;
  logic [2:0]      corner_sel;
  logic [3:0][31:0] previous_data;
  logic [3:0][31:0] next_data;

  mvr_window_bank u_win_prev_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[0]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_even),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[0]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[0]),
    .corner_sel    (corner_sel),
    .read_data     (previous_data[0])
  );

  mvr_window_bank u_win_prev_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[1]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_odd),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[1]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[1]),
    .corner_sel    (corner_sel),
    .read_data     (previous_data[1])
  );

  mvr_window_bank u_win_prev_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[2]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_even),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[2]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[2]),
    .corner_sel    (corner_sel),
    .read_data     (previous_data[2])
  );

  mvr_window_bank u_win_prev_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[3]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_odd),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[3]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[3]),
    .corner_sel    (corner_sel),
    .read_data     (previous_data[3])
  );

  mvr_window_bank u_win_next_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[4]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_even),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[4]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[4]),
    .corner_sel    (corner_sel),
    .read_data     (next_data[0])
  );

  mvr_window_bank u_win_next_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[5]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_odd),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[5]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[5]),
    .corner_sel    (corner_sel),
    .read_data     (next_data[1])
  );

  mvr_window_bank u_win_next_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[6]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_even),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[6]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[6]),
    .corner_sel    (corner_sel),
    .read_data     (next_data[2])
  );

  mvr_window_bank u_win_next_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .write_en      (window_write_en[7]),
    .write_addr    (window_write_addr),
    .write_data    (window_write_data_odd),
    .read_en_d     (read_enable),
    .read_addr_d   (read_address[7]),
    .corner_use_d  (corner_use),
    .corner_addr_d (corner_address[7]),
    .corner_sel    (corner_sel),
    .read_data     (next_data[3])
  );

  // candidate fetch
  logic [4:0][12:0]  block_vector;
  logic [4:0][4:0]   block_previous_row_displacement;
  logic [4:0][5:0]   block_previous_column_displacement;
  logic [4:0][4:0]   block_next_row_displacement;
  logic [4:0][5:0]   block_next_column_displacement;
  logic              quadrant_compare;
  logic              sub_block_prepare;
  logic              sub_block_compare;
  logic [15:0]       median_parent_select;
  logic [15:0]       median_vertical_select;
  logic [15:0]       median_horizontal_select;
  logic [4:0]        median_parent_direct;
  logic [4:0]        median_vertical_direct;
  logic [4:0]        median_horizontal_direct;
  logic [12:0]       median_vector;
  logic [2:0][4:0]   median_previous_row_displacement;
  logic [2:0][5:0]   median_previous_column_displacement;
  logic [2:0][4:0]   median_next_row_displacement;
  logic [2:0][5:0]   median_next_column_displacement;
  logic [3:0][2:0]   quadrant_winner;
  logic [3:0][2:0]   corner_winner;
  logic              lane_slot_active;
  logic              lane_pixel_phase;
  logic [2:0]        lane_candidate;
  logic              lane_first_step;
  logic              lane_last_step;
  logic [1:0]        lane_step_row;
  logic [1:0]        lane_step_column;
  logic signed [4:0] lane_origin_row;
  logic signed [4:0] lane_origin_column;
  logic [3:0]        lane_row_mask;
  logic [3:0]        lane_column_mask;
  logic [3:0][1:0]   previous_row_select;
  logic [3:0][1:0]   previous_column_select;
  logic [3:0][1:0]   next_row_select;
  logic [3:0][1:0]   next_column_select;
  logic [2:0]        pixel_row;
  logic [2:0]        pixel_column;
  logic              window_load;
  logic [2:0]        window_row;
  logic              block_start;
  logic              block_buffer;
  logic              pixel_valid;
  logic [12:0]       pixel_vector;
  logic [12:0]       pixel_block_vector;
  logic              pixel_buffer;
  logic [1:0]        buffer_free;

  mvr_candidate_fetch u_fetch (
    .clk                                 (clk),
    .rst_n                               (core_rst_n),
    .enable                              (enable),
    .scan_mode                           (scan_mode),
    .frame_width                         (frame_width),
    .frame_height                        (frame_height),
    .bvec_valid                          (bvec_valid),
    .bvec_ready                          (bvec_ready),
    .bvec_data                           (bvec_data),
    .sat_set                             (sat_set),
    .order_set                           (vector_order_error),
    .vec_locked                          (vec_locked),
    .vec_parity                          (vec_parity),
    .strip_done                          (strip_done),
    .slot_release                        (slot_release),
    .slot_release_count                  (slot_release_count),
    .read_enable                         (read_enable),
    .read_address                        (read_address),
    .corner_use                          (corner_use),
    .corner_address                      (corner_address),
    .block_vector                        (block_vector),
    .block_previous_row_displacement     (block_previous_row_displacement),
    .block_previous_column_displacement  (block_previous_column_displacement),
    .block_next_row_displacement         (block_next_row_displacement),
    .block_next_column_displacement      (block_next_column_displacement),
    .quadrant_compare                    (quadrant_compare),
    .sub_block_prepare                   (sub_block_prepare),
    .sub_block_compare                   (sub_block_compare),
    .median_parent_select                (median_parent_select),
    .median_vertical_select              (median_vertical_select),
    .median_horizontal_select            (median_horizontal_select),
    .median_parent_direct                (median_parent_direct),
    .median_vertical_direct              (median_vertical_direct),
    .median_horizontal_direct            (median_horizontal_direct),
    .median_vector                       (median_vector),
    .median_previous_row_displacement    (median_previous_row_displacement),
    .median_previous_column_displacement (median_previous_column_displacement),
    .median_next_row_displacement        (median_next_row_displacement),
    .median_next_column_displacement     (median_next_column_displacement),
    .quadrant_winner                     (quadrant_winner),
    .corner_winner                       (corner_winner),
    .lane_slot_active                    (lane_slot_active),
    .lane_pixel_phase                    (lane_pixel_phase),
    .lane_candidate                      (lane_candidate),
    .lane_first_step                     (lane_first_step),
    .lane_last_step                      (lane_last_step),
    .lane_step_row                       (lane_step_row),
    .lane_step_column                    (lane_step_column),
    .lane_origin_row                     (lane_origin_row),
    .lane_origin_column                  (lane_origin_column),
    .lane_row_mask                       (lane_row_mask),
    .lane_column_mask                    (lane_column_mask),
    .previous_row_select                 (previous_row_select),
    .previous_column_select              (previous_column_select),
    .next_row_select                     (next_row_select),
    .next_column_select                  (next_column_select),
    .pixel_row                           (pixel_row),
    .pixel_column                        (pixel_column),
    .window_load                         (window_load),
    .window_row                          (window_row),
    .block_start                         (block_start),
    .block_buffer                        (block_buffer),
    .pixel_valid                         (pixel_valid),
    .pixel_vector                        (pixel_vector),
    .pixel_block_vector                  (pixel_block_vector),
    .pixel_buffer                        (pixel_buffer),
    .buffer_free                         (buffer_free)
  );

  // lanes
  logic [LANES-1:0][7:0]     difference;
  logic [8:0][7:0]           block_window;
  logic [4:0][15:0][9:0]     sub_block_sum;
  logic [4:0][3:0][11:0]     quadrant_sum;

  mvr_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .enable                 (enable),
    .scan_mode              (scan_mode),
    .previous_data          (previous_data),
    .next_data              (next_data),
    .slot_active            (lane_slot_active),
    .pixel_phase            (lane_pixel_phase),
    .candidate              (lane_candidate),
    .first_step             (lane_first_step),
    .last_step              (lane_last_step),
    .step_row               (lane_step_row),
    .step_column            (lane_step_column),
    .origin_row             (lane_origin_row),
    .origin_column          (lane_origin_column),
    .row_mask               (lane_row_mask),
    .column_mask            (lane_column_mask),
    .previous_row_select    (previous_row_select),
    .previous_column_select (previous_column_select),
    .next_row_select        (next_row_select),
    .next_column_select     (next_column_select),
    .window_load            (window_load),
    .window_row             (window_row),
    .window_column          (pixel_column),
    .difference             (difference),
    .block_window           (block_window),
    .sub_block_sum          (sub_block_sum),
    .quadrant_sum           (quadrant_sum)
  );

  // level select and medians
  mvr_select_median u_select (
    .clk                                 (clk),
    .rst_n                               (core_rst_n),
    .enable                              (enable),
    .scan_mode                           (scan_mode),
    .sub_block_sum                       (sub_block_sum),
    .quadrant_sum                        (quadrant_sum),
    .block_vector                        (block_vector),
    .block_previous_row_displacement     (block_previous_row_displacement),
    .block_previous_column_displacement  (block_previous_column_displacement),
    .block_next_row_displacement         (block_next_row_displacement),
    .block_next_column_displacement      (block_next_column_displacement),
    .quadrant_compare                    (quadrant_compare),
    .sub_block_prepare                   (sub_block_prepare),
    .sub_block_compare                   (sub_block_compare),
    .median_parent_select                (median_parent_select),
    .median_vertical_select              (median_vertical_select),
    .median_horizontal_select            (median_horizontal_select),
    .median_parent_direct                (median_parent_direct),
    .median_vertical_direct              (median_vertical_direct),
    .median_horizontal_direct            (median_horizontal_direct),
    .corner_sel                          (corner_sel),
    .quadrant_winner                     (quadrant_winner),
    .corner_winner                       (corner_winner),
    .median_vector                       (median_vector),
    .median_previous_row_displacement    (median_previous_row_displacement),
    .median_previous_column_displacement (median_previous_column_displacement),
    .median_next_row_displacement        (median_next_row_displacement),
    .median_next_column_displacement     (median_next_column_displacement)
  );

  // verification and east stream
  mvr_verify_pack u_verify (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .enable             (enable),
    .scan_mode          (scan_mode),
    .block_start        (block_start),
    .block_buffer       (block_buffer),
    .pixel_valid        (pixel_valid),
    .pixel_row          (pixel_row),
    .pixel_column       (pixel_column),
    .pixel_vector       (pixel_vector),
    .pixel_block_vector (pixel_block_vector),
    .pixel_buffer       (pixel_buffer),
    .difference         (difference),
    .block_window       (block_window),
    .buffer_free        (buffer_free),
    .pvec_valid         (pvec_valid),
    .pvec_ready         (pvec_ready),
    .pvec_data          (pvec_data),
    .block_sent         (block_sent),
    .busy               (busy)
  );

endmodule
