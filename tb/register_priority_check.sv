// Outcomes at the registers where a core event meets a write, bound into the register file
module register_priority_check (
  input logic        clk,
  input logic        rst_n,
  input logic        write_ctrl,
  input logic        write_status,
  input logic [3:0]  access_wstrb,
  input logic [31:0] access_wdata,
  input logic        enable,
  input logic        sat,
  input logic        order,
  input logic        sat_set,
  input logic        order_set,
  input logic        block_start
);

  // events of the last cycle
  logic sat_met;
  logic order_met;
  logic start_met;
  logic enable_written;

  int sat_meetings = 0;
  int order_meetings = 0;
  int start_meetings = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_met <= 1'b0;
      order_met <= 1'b0;
      start_met <= 1'b0;
    end else begin
      if (sat_met) begin
        sat_meetings <= sat_meetings + 1;
        assert (sat)
        else $error("register priority: SAT set in the cycle of its clear reads 0");
      end
      if (order_met) begin
        order_meetings <= order_meetings + 1;
        assert (order)
        else $error("register priority: ORDER set in the cycle of its clear reads 0");
      end
      if (start_met) begin
        start_meetings <= start_meetings + 1;
        assert (enable == enable_written)
        else $error("register priority: CTRL write of ENABLE %0b in the cycle of a block start left ENABLE at %0b",
                    enable_written, enable);
      end

      sat_met <= write_status && access_wdata[0] && sat_set;
      order_met <= write_status && access_wdata[2] && order_set;
      start_met <= write_ctrl && access_wstrb[0] && block_start;
      enable_written <= access_wdata[0];
    end
  end

  // The register run moves these events across each other in single cycles, so it must
  // have met each of them.
  string test_name;

  final begin
    if ($value$plusargs("test=%s", test_name) && test_name == "registers") begin
      if (sat_meetings == 0)
        $error("register priority: no SAT event met its clear");
      if (order_meetings == 0)
        $error("register priority: no ORDER event met its clear");
      if (start_meetings == 0)
        $error("register priority: no CTRL write met a block start");
    end
  end

endmodule
