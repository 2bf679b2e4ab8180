`timescale 1ns / 1ps

// Top-level testbench of tillite_mvr, checked against tests/cases from model/gen_cases.py.
module tillite_mvr_tb;

  // case memories
  localparam int LUMA_WORDS = 16384;
  localparam int VECTOR_WORDS = 2048;
  localparam int EAST_WORDS = 16384;
  localparam int INFO_WORDS = 9;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_STRIPS = 4096;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_BLOCKS = 4096;

  // streams and schedule
  localparam int STRIP_BEATS = 80;
  localparam int STRIP_LINES = 40;
  localparam int PADDING_STRIPS = 3;
  localparam int EAST_BEATS = 16;
  localparam int BLOCK_PERIOD = 110;
  localparam longint OPEN = 64'h7fff_ffff_ffff;

  // bounds on the bench's own waits
  localparam int STREAM_SILENCE = 20000;
  localparam int FIRST_ACCESS_CYCLES = 16;
  localparam int BAD_TAGS = 3;
  localparam int AXI_TIMEOUT = 300;
  localparam int HISTORY = 1 << 17;

  // The slave's copy of the core reset is up by the second aclk edge of any rst_n pulse
  // and falls no earlier than the third edge after rst_n rises, and the slave then waits
  // four aclk cycles before it registers ready. No transfer can therefore be taken at the
  // second to seventh edge after the last edge that saw rst_n low.
  localparam int CORE_RELEASE_EDGES = 8;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BLOCKS = 12'h00c;
  localparam logic [11:0] ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4d56_5201;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h005a_00a0;
  localparam logic [31:0] SAT = 32'h1;
  localparam logic [31:0] RESTART = 32'h2;
  localparam logic [31:0] ORDER = 32'h4;
  localparam logic [31:0] BUSY = 32'h100;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic luma_valid = 1'b0;
  logic luma_ready;
  logic [63:0] luma_data = '0;
  logic [7:0] luma_tag = '0;
  logic bvec_valid = 1'b0;
  logic bvec_ready;
  logic [15:0] bvec_data = '0;
  logic pvec_valid;
  logic pvec_ready = 1'b1;
  logic [55:0] pvec_data;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tillite_mvr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .luma_valid(luma_valid),
    .luma_ready(luma_ready),
    .luma_data(luma_data),
    .luma_tag(luma_tag),
    .bvec_valid(bvec_valid),
    .bvec_ready(bvec_ready),
    .bvec_data(bvec_data),
    .pvec_valid(pvec_valid),
    .pvec_ready(pvec_ready),
    .pvec_data(pvec_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string reset_place = "strip";
  real period_ns = 8.51;
  real aclk_phase_ns = 0.0;
  int seed = 1;
  int luma_pace = 0;
  longint watchdog_cycles = 400000;

  // verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // random numbers, one state per stream so that they do not disturb each other
  int unsigned luma_random = 32'h1;
  int unsigned vector_random = 32'h2;
  int unsigned east_random = 32'h3;
  int unsigned axi_random = 32'h4;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(inout int unsigned state, input int limit);
    return int'(xorshift(state) % limit);
  endfunction

  // cycle counts
  longint cycle = 0;
  longint aclk_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge aclk)
    aclk_cycle <= aclk_cycle + 1;

  // case data
  typedef struct {
    int width;
    int height;
    int frames;
    int image_rows;
    int vector_rows;
    int luma_rows;
    int luma_strips;
    int east_blocks;
    int saturated;
  } case_info_t;

  case_info_t cases [2];
  string case_names [2];
  logic [31:0] info_mem [INFO_WORDS];
  logic [63:0] luma_mem_0 [LUMA_WORDS];
  logic [63:0] luma_mem_1 [LUMA_WORDS];
  logic [15:0] vector_mem_0 [VECTOR_WORDS];
  logic [15:0] vector_mem_1 [VECTOR_WORDS];
  logic [55:0] east_mem_0 [EAST_WORDS];
  logic [55:0] east_mem_1 [EAST_WORDS];

  task automatic load_case(int slot, string name);
    string base;
    case_info_t info;
    base = {"tests/cases/", name};
    foreach (info_mem[i])
      info_mem[i] = '0;
    $readmemh({base, "_info.hex"}, info_mem);
    info.width = int'(info_mem[0]);
    info.height = int'(info_mem[1]);
    info.frames = int'(info_mem[2]);
    info.image_rows = int'(info_mem[3]);
    info.vector_rows = int'(info_mem[4]);
    info.luma_rows = int'(info_mem[5]);
    info.luma_strips = int'(info_mem[6]);
    info.east_blocks = int'(info_mem[7]);
    info.saturated = int'(info_mem[8]);
    if (info.width == 0) begin
      fail({"case ", name, " has no info"});
      return;
    end
    if (info.frames * 2 * 8 * info.image_rows * info.width > LUMA_WORDS
        || info.frames * info.vector_rows * info.width > VECTOR_WORDS
        || info.frames * info.east_blocks * EAST_BEATS > EAST_WORDS)
      fail({"case ", name, " does not fit the bench memories"});
    if (slot == 0) begin
      $readmemh({base, "_luma.hex"}, luma_mem_0);
      $readmemh({base, "_vec.hex"}, vector_mem_0);
      $readmemh({base, "_east.hex"}, east_mem_0);
    end else begin
      $readmemh({base, "_luma.hex"}, luma_mem_1);
      $readmemh({base, "_vec.hex"}, vector_mem_1);
      $readmemh({base, "_east.hex"}, east_mem_1);
    end
    cases[slot] = info;
    case_names[slot] = name;
    $display("case %s: %0d x %0d blocks, %0d frames", name, info.width, info.height, info.frames);
  endtask

  // The streams run through a list of segments, one frame of a case each.
  typedef struct {
    int slot;
    int frame;
    bit parity;
  } segment_t;

  segment_t segments [MAX_SEGMENTS];
  int segment_count = 0;
  bit parity_origin = 1'b0;
  longint luma_base [MAX_SEGMENTS + 1];
  int strip_base [MAX_SEGMENTS + 1];
  int vector_base [MAX_SEGMENTS + 1];

  function automatic void clear_segments();
    segment_count = 0;
    luma_base[0] = 0;
    strip_base[0] = 0;
    vector_base[0] = 0;
  endfunction

  function automatic void add_segment(int slot, int frame);
    case_info_t info;
    info = cases[slot];
    segments[segment_count].slot = slot;
    segments[segment_count].frame = frame;
    segments[segment_count].parity = parity_origin ^ segment_count[0];
    strip_base[segment_count + 1] = strip_base[segment_count] + info.luma_rows * info.luma_strips;
    luma_base[segment_count + 1] = luma_base[segment_count]
                                   + longint'(info.luma_rows * info.luma_strips) * STRIP_BEATS;
    vector_base[segment_count + 1] = vector_base[segment_count] + info.vector_rows * info.width;
    segment_count++;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // beat i of strip s of block row r
  function automatic logic [63:0] luma_beat(int k, int r, int s, int i);
    case_info_t info;
    int line;
    int which;
    int index;
    info = cases[segments[k].slot];
    if (s >= info.width)
      return {xorshift(luma_random), xorshift(luma_random)};
    which = i / STRIP_LINES;
    line = clamp(8 * r - 16 + i % STRIP_LINES, 0, 8 * info.height - 1);
    index = ((segments[k].frame * 2 + which) * 8 * info.image_rows + line) * info.width + s;
    return segments[k].slot == 0 ? luma_mem_0[index] : luma_mem_1[index];
  endfunction

  function automatic logic [7:0] luma_beat_tag(int k, int r, int s, int i);
    if (r == 0 && s == 0 && i == 0)
      return {2'b01, 5'd0, segments[k].parity};
    return {i >= STRIP_LINES, 1'b0, 6'(i % STRIP_LINES)};
  endfunction

  function automatic logic [15:0] vector_beat(int k, int i);
    case_info_t info;
    int index;
    logic [15:0] word;
    info = cases[segments[k].slot];
    index = segments[k].frame * info.vector_rows * info.width + i;
    word = segments[k].slot == 0 ? vector_mem_0[index] : vector_mem_1[index];
    return {segments[k].parity, i == 0, i % info.width == 0, word[12:0]};
  endfunction

  function automatic logic [55:0] east_beat(int k, int block, int beat);
    case_info_t info;
    int index;
    info = cases[segments[k].slot];
    index = (segments[k].frame * info.east_blocks + block) * EAST_BEATS + beat;
    return segments[k].slot == 0 ? east_mem_0[index] : east_mem_1[index];
  endfunction

  // stream state
  longint luma_gate = OPEN;
  longint vector_gate = OPEN;
  longint luma_taken = 0;
  int vectors_taken = 0;
  longint strip_end [MAX_STRIPS];
  longint vector_time [MAX_VECTORS];
  int luma_gap_percent = 0;
  int vector_gap_percent = 0;
  int east_ready_percent = 100;
  bit east_stall = 1'b0;
  longint bad_tag_beat [BAD_TAGS];
  logic [7:0] bad_tag_mask [BAD_TAGS];
  int bad_flag_vector = -1;
  bit luma_busy = 1'b0;
  bit vector_busy = 1'b0;
  bit fresh_store = 1'b0;
  int fresh_segment = 0;
  int fresh_rows_checked = 0;
  bit streams_stop = 1'b0;

  // east scoreboard
  int east_segment = 0;
  int east_block = 0;
  int east_beat_index = 0;
  int blocks_seen = 0;
  int blocks_since_reset = 0;
  int east_beats_seen = 0;
  longint last_east_cycle = 0;
  longint block_first [MAX_BLOCKS];
  int block_segment [MAX_BLOCKS];
  int block_number [MAX_BLOCKS];
  bit restart_pending = 1'b0;
  int restart_segment = -1;
  bit enable_dropping = 1'b0;

  function automatic void reset_streams();
    luma_taken = 0;
    vectors_taken = 0;
    east_segment = 0;
    east_block = 0;
    east_beat_index = 0;
    blocks_seen = 0;
    east_beats_seen = 0;
    last_east_cycle = cycle;
    luma_gate = OPEN;
    vector_gate = OPEN;
    foreach (bad_tag_beat[j]) begin
      bad_tag_beat[j] = -1;
      bad_tag_mask[j] = '0;
    end
    bad_flag_vector = -1;
    restart_segment = -1;
  endfunction

  // The luma of a strip waits until the vector stream is a row and a block ahead.
  task automatic wait_vector_lead(int k, int r, int s);
    case_info_t info;
    int need;
    info = cases[segments[k].slot];
    need = (r + 1) * info.width + (s < info.width - 1 ? s : info.width - 1) + 1;
    if (need > info.vector_rows * info.width)
      need = info.vector_rows * info.width;
    wait (vectors_taken >= vector_base[k] + need || streams_stop);
  endtask

  // Every input is driven on the falling edge, because Verilator runs the bench's
  // processes ahead of the design's flops at a rising edge.
  task automatic luma_driver();
    longint n;
    int strip;
    longint origin;
    real started;
    case_info_t info;
    n = 0;
    strip = 0;
    origin = 0;
    luma_busy = 1'b1;
    for (int k = 0; k < segment_count; k++) begin
      info = cases[segments[k].slot];
      for (int r = 0; r < info.luma_rows; r++) begin
        for (int s = 0; s < info.luma_strips; s++) begin
          for (int i = 0; i < STRIP_BEATS; i++) begin
            @(negedge clk);
            luma_valid = 1'b0;
            started = $realtime;
            if (i == 0) begin
              wait_vector_lead(k, r, s);
              if (strip == 0)
                origin = cycle;
              if (luma_pace > 0)
                while (cycle < origin + longint'(strip) * luma_pace)
                  @(posedge clk);
            end
            if (n >= luma_gate)
              wait (n < luma_gate || streams_stop);
            if (luma_gap_percent > 0 && below(luma_random, 100) < luma_gap_percent)
              repeat (1 + below(luma_random, 4))
                @(posedge clk);
            if ($realtime != started)
              @(negedge clk);
            luma_data = luma_beat(k, r, s, i);
            luma_tag = luma_beat_tag(k, r, s, i);
            foreach (bad_tag_beat[j])
              if (n == bad_tag_beat[j])
                luma_tag = luma_tag ^ bad_tag_mask[j];
            luma_valid = 1'b1;
            do
              @(posedge clk);
            while (!luma_ready && !streams_stop);
            if (streams_stop) begin
              @(negedge clk);
              luma_valid = 1'b0;
              luma_busy = 1'b0;
              return;
            end
            n++;
            luma_taken = n;
          end
          strip_end[strip] = cycle;
          strip++;
        end
      end
    end
    @(negedge clk);
    luma_valid = 1'b0;
    luma_busy = 1'b0;
  endtask

  // Until the vector of block (1, 0) is stored after ENABLE is set, the fetch reads
  // nothing, so the pending write is always free and the port must take row 0 and the
  // first vector of row 1 as fast as they come.
  task automatic vector_driver();
    int n;
    int total;
    int width;
    int edges;
    bit fresh;
    bit at_once;
    real started;
    logic [15:0] word;
    n = 0;
    fresh = fresh_store;
    fresh_store = 1'b0;
    vector_busy = 1'b1;
    for (int k = 0; k < segment_count; k++) begin
      width = cases[segments[k].slot].width;
      total = cases[segments[k].slot].vector_rows * width;
      for (int i = 0; i < total; i++) begin
        @(negedge clk);
        bvec_valid = 1'b0;
        started = $realtime;
        if (n >= vector_gate)
          wait (n < vector_gate || streams_stop);
        if (vector_gap_percent > 0 && below(vector_random, 100) < vector_gap_percent)
          repeat (1 + below(vector_random, 4))
            @(posedge clk);
        at_once = $realtime == started;
        if (!at_once)
          @(negedge clk);
        word = vector_beat(k, i);
        if (n == bad_flag_vector)
          word[13] = !word[13];
        bvec_data = word;
        bvec_valid = 1'b1;
        edges = 0;
        do begin
          @(posedge clk);
          edges++;
        end while (!bvec_ready && !streams_stop);
        if (streams_stop) begin
          @(negedge clk);
          bvec_valid = 1'b0;
          vector_busy = 1'b0;
          return;
        end
        if (fresh && k == fresh_segment && i >= 1 && i <= width && at_once) begin
          check(edges == 1, $sformatf("vector %0d of the first frame after ENABLE was set waited %0d cycles", i, edges));
          if (i == width)
            fresh_rows_checked++;
        end
        vector_time[n] = cycle;
        n++;
        vectors_taken = n;

        // after a core reset the east stream restarts with the first frame locked
        if (i == 0 && restart_pending) begin
          restart_pending = 1'b0;
          restart_segment = k;
          east_segment = k;
          east_block = 0;
          east_beat_index = 0;
        end
      end
    end
    @(negedge clk);
    bvec_valid = 1'b0;
    vector_busy = 1'b0;
  endtask

  task automatic start_streams();
    reset_streams();
    fork
      luma_driver();
      vector_driver();
    join_none
  endtask

  task automatic wait_streams_done();
    while (east_segment < segment_count || restart_pending) begin
      @(posedge clk);
      if (!east_stall && cycle - last_east_cycle > STREAM_SILENCE) begin
        fail($sformatf("no east beat for %0d cycles (segment %0d, block %0d, luma beats %0d, vectors %0d)",
                       STREAM_SILENCE, east_segment, east_block, luma_taken, vectors_taken));
        finish_run();
      end
    end
    repeat (300)
      @(posedge clk);
    check(!luma_busy && !vector_busy, "a west stream still has beats after the last east beat");
    $display("%0d blocks checked, %0d luma beats and %0d vectors taken", blocks_seen, luma_taken, vectors_taken);
  endtask

  // east sink
  always @(negedge clk) begin
    if (east_stall)
      pvec_ready = 1'b0;
    else if (east_ready_percent >= 100)
      pvec_ready = 1'b1;
    else
      pvec_ready = below(east_random, 100) < east_ready_percent;
  end

  function automatic string pixels_text(logic [55:0] beat);
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      logic [13:0] pixel;
      pixel = beat[14 * k +: 14];
      text = {text, $sformatf(" (%0d,%0d)%s", $signed(pixel[6:0]), $signed(pixel[12:7]), pixel[13] ? "p" : "f")};
    end
    return text;
  endfunction

  function automatic void east_take(logic [55:0] data);
    case_info_t info;
    logic [55:0] expected;
    east_beats_seen++;
    last_east_cycle = cycle;
    if (restart_pending) begin
      fail("east beat before the vector stream locked on a frame after the core reset");
      return;
    end
    if (east_segment >= segment_count) begin
      fail($sformatf("unexpected east beat %014h after the last expected block", data));
      return;
    end
    info = cases[segments[east_segment].slot];
    expected = east_beat(east_segment, east_block, east_beat_index);
    if (data !== expected)
      fail($sformatf("east mismatch in %s frame %0d block (%0d,%0d) beat %0d: got %014h%s, expected %014h%s",
                     case_names[segments[east_segment].slot], segments[east_segment].frame,
                     east_block / info.width, east_block % info.width, east_beat_index,
                     data, pixels_text(data), expected, pixels_text(expected)));
    if (east_beat_index == 0 && blocks_seen < MAX_BLOCKS) begin
      block_first[blocks_seen] = cycle;
      block_segment[blocks_seen] = east_segment;
      block_number[blocks_seen] = east_block;
    end
    east_beat_index++;
    if (east_beat_index == EAST_BEATS) begin
      east_beat_index = 0;
      blocks_seen++;
      blocks_since_reset++;
      east_block++;
      if (east_block == info.east_blocks) begin
        east_block = 0;
        east_segment++;
      end
    end
  endfunction

  always @(posedge clk)
    if (pvec_valid && pvec_ready)
      east_take(pvec_data);

  // always-on checks: core reset and east stream
  logic east_waiting = 1'b0;
  logic [55:0] east_held = '0;

  always @(posedge clk or negedge clk)
    if (!rst_n) begin
      check(!luma_ready, "luma_ready high while rst_n is low");
      check(!bvec_ready, "bvec_ready high while rst_n is low");
      check(!pvec_valid, "pvec_valid high while rst_n is low");
    end

  always @(posedge clk) begin
    if (!rst_n) begin
      east_waiting <= 1'b0;
    end else begin
      if (east_waiting && !pvec_valid && !enable_dropping)
        fail("pvec_valid fell before the beat was taken");
      if (east_waiting && pvec_valid && pvec_data !== east_held)
        fail("pvec_data changed before the beat was taken");
      east_waiting <= pvec_valid && !pvec_ready;
      east_held <= pvec_data;
    end
  end

  // always-on checks: control port
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit address_taken_alone = 1'b0;
  bit data_taken_alone = 1'b0;
  logic response_b_waiting = 1'b0;
  logic [1:0] response_b_held = '0;
  logic response_r_waiting = 1'b0;
  logic [1:0] response_r_held = '0;
  logic [31:0] read_data_held = '0;
  bit core_low_history [HISTORY];
  bit core_reset_fell = 1'b0;

  always @(negedge rst_n)
    core_reset_fell = 1'b1;
  event write_address_taken;
  event read_address_taken;

  always @(posedge aclk) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    core_low_history[aclk_cycle % HISTORY] = !rst_n || core_reset_fell;
    if (!rst_n || core_reset_fell)
      core_release_edges = 0;
    else if (core_release_edges < CORE_RELEASE_EDGES)
      core_release_edges++;
    core_reset_fell = 1'b0;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    if (!aresetn) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI ready high while aresetn is low");
      check(!s_axi_bvalid && !s_axi_rvalid, "AXI response valid while aresetn is low");
    end

    // the core has been in reset for longer than the crossing needs to tell the slave
    if (core_reset_edges >= 4 && (aw_taken || w_taken || ar_taken))
      fail("AXI transfer accepted while the core is in reset");

    // nor during the slave's hold-off after it
    if (core_release_edges >= 2 && core_release_edges < CORE_RELEASE_EDGES && (aw_taken || w_taken || ar_taken))
      fail($sformatf("AXI transfer accepted %0d aclk edges after the core reset", core_release_edges));

    // a write is taken only with both channels offered
    if (aw_taken && !w_taken && !data_taken_alone && !s_axi_wvalid)
      fail("write address taken without write data");
    if (w_taken && !aw_taken && !address_taken_alone && !s_axi_awvalid)
      fail("write data taken without write address");
  end

  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      writes_open = 0;
      reads_open = 0;
      address_taken_alone = 1'b0;
      data_taken_alone = 1'b0;
      response_b_waiting <= 1'b0;
      response_r_waiting <= 1'b0;
    end else begin
      if (s_axi_bvalid && writes_open == 0)
        fail("BVALID with no write outstanding");
      if (s_axi_rvalid && reads_open == 0)
        fail("RVALID with no read outstanding");
      if (response_b_waiting && (!s_axi_bvalid || s_axi_bresp !== response_b_held))
        fail("write response changed before it was taken");
      if (response_r_waiting && (!s_axi_rvalid || s_axi_rresp !== response_r_held
                                 || s_axi_rdata !== read_data_held))
        fail("read response changed before it was taken");
      response_b_waiting <= s_axi_bvalid && !s_axi_bready;
      response_b_held <= s_axi_bresp;
      response_r_waiting <= s_axi_rvalid && !s_axi_rready;
      response_r_held <= s_axi_rresp;
      read_data_held <= s_axi_rdata;

      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        writes_open++;
        -> write_address_taken;
      end else if (s_axi_awvalid && s_axi_awready) begin
        if (data_taken_alone) begin
          writes_open++;
          data_taken_alone = 1'b0;
          -> write_address_taken;
        end else begin
          address_taken_alone = 1'b1;
        end
      end else if (s_axi_wvalid && s_axi_wready) begin
        if (address_taken_alone) begin
          writes_open++;
          address_taken_alone = 1'b0;
          -> write_address_taken;
        end else begin
          data_taken_alone = 1'b1;
        end
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_open++;
        -> read_address_taken;
      end
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
    end
  end

  // AXI4-Lite master
  typedef struct {
    bit aborted;
    longint accepted;
    longint valid;
    longint taken;
    logic [1:0] response;
    logic [31:0] data;
  } axi_result_t;

  int response_delay = 0;
  bit response_delay_random = 1'b0;

  function automatic int next_response_delay();
    return response_delay_random ? below(axi_random, 4) : response_delay;
  endfunction

  function automatic void clear_result(output axi_result_t result);
    result.aborted = 1'b0;
    result.accepted = -1;
    result.valid = -1;
    result.taken = -1;
    result.response = 2'b11;
    result.data = '0;
  endfunction

  // A transfer starts on the next falling edge of aclk, or at once with now set (the
  // caller is then off the clock edges, as at the end of a reset). A control reset
  // drops every valid and ready at once and ends the transfer.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output axi_result_t result, input bit now = 1'b0);
    bit address_done;
    bit data_done;
    int edges;
    int delay;
    clear_result(result);
    if (!now)
      @(negedge aclk);
    if (!aresetn) begin
      result.aborted = 1'b1;
      return;
    end
    s_axi_awaddr = address;
    s_axi_awprot = 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      address_done |= s_axi_awvalid && s_axi_awready;
      data_done |= s_axi_wvalid && s_axi_wready;
      if (address_done && data_done) begin
        result.accepted = aclk_cycle;
        break;
      end
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken", address));
        break;
      end
      @(negedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    if (result.accepted < 0) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      result.aborted = 1'b1;
      return;
    end

    @(negedge aclk or negedge aresetn);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    delay = next_response_delay();
    s_axi_bready = aresetn && delay == 0;
    edges = 0;
    while (aresetn) begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      if (s_axi_bvalid) begin
        if (result.valid < 0)
          result.valid = aclk_cycle;
        if (s_axi_bready) begin
          result.taken = aclk_cycle;
          result.response = s_axi_bresp;
          break;
        end
      end
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %03h", address));
        break;
      end
      @(negedge aclk or negedge aresetn);
      if (result.valid >= 0)
        delay--;
      if (result.valid >= 0 && delay <= 0)
        s_axi_bready = aresetn;
    end
    if (result.taken < 0) begin
      s_axi_bready = 1'b0;
      result.aborted = 1'b1;
      return;
    end
    @(negedge aclk or negedge aresetn);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output axi_result_t result, input bit now = 1'b0);
    int edges;
    int delay;
    clear_result(result);
    if (!now)
      @(negedge aclk);
    if (!aresetn) begin
      result.aborted = 1'b1;
      return;
    end
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    edges = 0;
    forever begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      if (s_axi_arready) begin
        result.accepted = aclk_cycle;
        break;
      end
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        break;
      end
    end
    if (result.accepted < 0) begin
      s_axi_arvalid = 1'b0;
      result.aborted = 1'b1;
      return;
    end

    @(negedge aclk or negedge aresetn);
    s_axi_arvalid = 1'b0;
    delay = next_response_delay();
    s_axi_rready = aresetn && delay == 0;
    edges = 0;
    while (aresetn) begin
      @(posedge aclk or negedge aresetn);
      if (!aresetn)
        break;
      if (s_axi_rvalid) begin
        if (result.valid < 0)
          result.valid = aclk_cycle;
        if (s_axi_rready) begin
          result.taken = aclk_cycle;
          result.response = s_axi_rresp;
          result.data = s_axi_rdata;
          break;
        end
      end
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %03h", address));
        break;
      end
      @(negedge aclk or negedge aresetn);
      if (result.valid >= 0)
        delay--;
      if (result.valid >= 0 && delay <= 0)
        s_axi_rready = aresetn;
    end
    if (result.taken < 0) begin
      s_axi_rready = 1'b0;
      result.aborted = 1'b1;
      return;
    end
    @(negedge aclk or negedge aresetn);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hf);
    axi_result_t result;
    axi_write(address, data, strobes, result);
    check(!result.aborted && result.response === OKAY,
          $sformatf("write of %08h to %03h answered %b", data, address, result.response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    check(!result.aborted && result.response === OKAY,
          $sformatf("read of %03h answered %b", address, result.response));
    data = result.data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                    expected, mask));
  endtask

  // common steps
  task automatic configure_frame(int width, int height);
    write_register(CTRL, 32'h0);
    write_register(FRAME_SIZE, {8'd0, 8'(height), 8'd0, 8'(width)});
    expect_register(FRAME_SIZE, {8'd0, 8'(height), 8'd0, 8'(width)}, "frame size");
    write_register(CTRL, 32'h1);
    fresh_store = 1'b1;
  endtask

  task automatic clear_restart();
    write_register(STATUS, RESTART);
    expect_register(STATUS, 32'h0, "status after clearing RESTART", SAT | RESTART | ORDER);
  endtask

  task automatic expect_final_status(bit restart, bit saturated, bit order_error);
    expect_register(STATUS, {restart ? RESTART : 32'h0} | {saturated ? SAT : 32'h0} | {order_error ? ORDER : 32'h0},
                    "status at the end", SAT | RESTART | ORDER | BUSY);
    expect_register(BLOCKS, blocks_since_reset, "blocks sent since reset");
  endtask

  // core reset in mid-traffic, released in the middle of a clock cycle
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    restart_pending = 1'b1;
    blocks_since_reset = 0;
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  // Full-rate source for the block period, then a source paced at the block rate with
  // the sink always ready for the latency.
  task automatic run_workload();
    longint longest;
    longint worst;
    int at;
    case_info_t info;
    load_case(0, "workload");
    info = cases[0];
    configure_frame(info.width, info.height);
    clear_restart();
    clear_segments();
    for (int f = 0; f < info.frames; f++)
      add_segment(0, f);
    start_streams();
    wait_streams_done();
    check(fresh_rows_checked == 1, "row 0 of the first frame was not sent back to back");

    // longest interval between first east beats, row and frame ends included
    longest = 0;
    at = 0;
    for (int b = 1; b < blocks_seen; b++)
      if (block_first[b] - block_first[b - 1] > longest) begin
        longest = block_first[b] - block_first[b - 1];
        at = b;
      end
    $display("%0d blocks in %0d cycles, longest interval %0d before block %0d (model period %0d)",
             blocks_seen, block_first[blocks_seen - 1] - block_first[0], longest, at, BLOCK_PERIOD);
    $display("FIGURE block_cycles %0d", longest);

    parity_origin ^= segment_count[0];
    clear_segments();
    add_segment(0, 0);
    luma_pace = BLOCK_PERIOD;
    void'($value$plusargs("pace=%d", luma_pace));
    start_streams();
    wait_streams_done();
    luma_pace = 0;

    // last west beat that a block needs to its first east beat
    worst = 0;
    at = 0;
    for (int b = 0; b < blocks_seen; b++) begin
      int r;
      int c;
      int vector;
      longint needed;
      r = block_number[b] / info.width;
      c = block_number[b] % info.width;
      if (r < info.height - 1)
        vector = (r + 1) * info.width + c;
      else if (c < info.width - 1)
        vector = r * info.width + c + 1;
      else
        vector = r * info.width + c;
      needed = strip_end[strip_base[block_segment[b]] + r * info.luma_strips + c + 3];
      if (vector_time[vector_base[block_segment[b]] + vector] > needed)
        needed = vector_time[vector_base[block_segment[b]] + vector];
      if (block_first[b] - needed > worst) begin
        worst = block_first[b] - needed;
        at = b;
      end
    end
    $display("source paced at %0d cycles a strip, worst latency at block (%0d,%0d)", BLOCK_PERIOD,
             block_number[at] / info.width, block_number[at] % info.width);
    $display("FIGURE latency_cycles %0d", worst);
    expect_final_status(1'b0, cases[0].saturated != 0, 1'b0);
  endtask

  // With more rows than the vector store holds, the first vector of a frame must be taken
  // while the last row of the frame before is still in the schedule.
  task automatic check_frame_overlap();
    case_info_t info;
    int last_block;
    info = cases[0];
    for (int k = 0; k + 1 < segment_count; k++) begin
      last_block = (k + 1) * info.east_blocks - 1;
      check(vector_time[vector_base[k + 1]] < block_first[last_block],
            $sformatf("row 0 of frame %0d taken at cycle %0d, after the last block of frame %0d left at %0d",
                      k + 1, vector_time[vector_base[k + 1]], k, block_first[last_block]));
      $display("row 0 of frame %0d taken %0d cycles before the last block of frame %0d left", k + 1,
               block_first[last_block] - vector_time[vector_base[k + 1]], k);
    end
  endtask

  task automatic run_widths();
    string names [5];
    names = '{"width1", "width2", "width12", "width13", "tall"};
    clear_restart();
    foreach (names[n]) begin
      load_case(0, names[n]);
      configure_frame(cases[0].width, cases[0].height);
      expect_register(STATUS, 32'h0, "RESTART after ENABLE set again", RESTART);
      clear_segments();
      parity_origin = n[0];
      for (int f = 0; f < cases[0].frames; f++)
        add_segment(0, f);
      start_streams();
      wait_streams_done();
      if (cases[0].height > 4)
        check_frame_overlap();
    end
    check(fresh_rows_checked == 5, $sformatf("row 0 was sent back to back in %0d of the 5 first frames", fresh_rows_checked));
    expect_final_status(1'b0, cases[0].saturated != 0, 1'b0);
  endtask

  task automatic expect_order_error(string what);
    repeat (4)
      @(posedge clk);
    expect_register(STATUS, ORDER, {"ORDER after ", what}, ORDER);
    write_register(STATUS, ORDER);
    expect_register(STATUS, 32'h0, {"ORDER cleared after ", what}, ORDER);
  endtask

  task automatic run_vectors();
    case_info_t info;
    load_case(0, "vectors");
    info = cases[0];
    configure_frame(info.width, info.height);
    clear_restart();
    clear_segments();
    parity_origin = 1'b1;
    for (int f = 0; f < info.frames; f++)
      add_segment(0, f);
    start_streams();

    // A wrong window line in frame 1, a missing row start in frame 2, a wrong frame bit in
    // frame 3 and a frame-start mark where none is due in frame 4, all used as counted.
    // Each waits at its stream until the one before has been seen in STATUS and cleared.
    bad_tag_beat[0] = luma_base[1] + (1 * info.luma_strips + 2) * STRIP_BEATS + 7;
    bad_tag_mask[0] = 8'h02;
    bad_flag_vector = vector_base[2] + info.width;
    bad_tag_beat[1] = luma_base[3] + 5 * STRIP_BEATS + STRIP_LINES + 12;
    bad_tag_mask[1] = 8'h80;
    bad_tag_beat[2] = luma_base[4] + (2 * info.luma_strips + 1) * STRIP_BEATS + 20;
    bad_tag_mask[2] = 8'h40;
    vector_gate = bad_flag_vector;
    luma_gate = bad_tag_beat[1];

    wait (east_segment >= 1);
    expect_register(STATUS, 32'h0, "status after the first frame", SAT | ORDER);
    wait (luma_taken > bad_tag_beat[0]);
    expect_order_error("a wrong window line");
    vector_gate = OPEN;
    wait (vectors_taken > bad_flag_vector);
    repeat (4)
      @(posedge clk);
    expect_register(STATUS, ORDER, "ORDER after a missing row start", ORDER);
    wait (east_segment >= 3);
    expect_register(STATUS, ORDER, "status after the tag and flag errors", SAT | ORDER);
    write_register(STATUS, ORDER);
    expect_register(STATUS, 32'h0, "ORDER cleared after the flag error", ORDER);
    luma_gate = bad_tag_beat[2];
    wait (luma_taken > bad_tag_beat[1]);
    expect_order_error("a wrong frame bit");
    luma_gate = OPEN;
    wait_streams_done();
    check(fresh_rows_checked == 1, "row 0 of the first frame was not sent back to back");
    expect_final_status(1'b0, cases[0].saturated != 0, 1'b1);
    write_register(STATUS, SAT);
    expect_register(STATUS, ORDER, "status after clearing SAT", SAT | ORDER | RESTART);
    write_register(STATUS, ORDER);
    expect_register(STATUS, 32'h0, "status after clearing ORDER", SAT | ORDER | RESTART | BUSY);
  endtask

  // The frame in flight is dropped, the ports stay quiet while ENABLE is low, and the
  // registers keep their values.
  task automatic drop_enable(case_info_t info);
    $display("ENABLE dropped: luma beat %0d, vector %0d, east beat %0d", luma_taken, vectors_taken,
             east_beats_seen);
    enable_dropping = 1'b1;
    write_register(CTRL, 32'h0);
    restart_pending = 1'b1;
    repeat (2)
      @(posedge clk);
    enable_dropping = 1'b0;
    repeat (200) begin
      @(posedge clk);
      check(!luma_ready && !bvec_ready && !pvec_valid, "stream port active after ENABLE was dropped");
    end
    expect_register(STATUS, 32'h0, "BUSY after the frame was dropped", BUSY | RESTART);
    expect_register(FRAME_SIZE, {8'd0, 8'(info.height), 8'd0, 8'(info.width)}, "frame size with ENABLE low");
    write_register(CTRL, 32'h1);
  endtask

  task automatic run_stalls();
    case_info_t info;
    load_case(0, "stalls");
    info = cases[0];
    configure_frame(info.width, info.height);
    clear_restart();
    clear_segments();
    add_segment(0, 0);
    add_segment(0, 1);
    add_segment(0, 0);
    luma_gap_percent = 30;
    vector_gap_percent = 40;
    east_ready_percent = 55;
    response_delay_random = 1'b1;
    start_streams();

    // a long stop of the sink in mid-frame backs up into the schedule
    wait (blocks_seen >= 20);
    east_stall = 1'b1;
    repeat (600)
      @(posedge clk);
    expect_register(STATUS, BUSY, "BUSY while the east stream holds beats", BUSY);
    repeat (900)
      @(posedge clk);
    east_stall = 1'b0;
    last_east_cycle = cycle;

    // ENABLE dropped in the middle of a block of frame 1 and set again. The vectors are held
    // before frame 2, whose frame start is then the first one after the drop.
    vector_gate = vector_base[2];
    wait (east_segment == 1 && east_block == info.width + 3 && east_beat_index == 7);
    check(vectors_taken <= vector_base[2], "the vector stream reached frame 2 before ENABLE was dropped");
    drop_enable(info);
    vector_gate = OPEN;
    wait_streams_done();
    check(restart_segment == 2, $sformatf("east stream restarted with segment %0d after ENABLE, expected 2",
                                          restart_segment));
    expect_final_status(1'b0, cases[0].saturated != 0, 1'b0);
  endtask

  // ENABLE dropped while row 1 of the vector store is partly written, then a new frame at
  // the same size. The store's column count must restart with the frame, so the vector
  // of block (1, 0) is read only once it is written and row 0 of the new frame is taken
  // back to back.
  localparam int DROP_COLUMN = 7;

  task automatic run_enable_row();
    case_info_t info;
    int rows_checked;
    load_case(0, "enable_row");
    info = cases[0];
    configure_frame(info.width, info.height);
    clear_restart();
    clear_segments();
    for (int f = 0; f < info.frames; f++)
      add_segment(0, f);
    fresh_segment = 1;
    rows_checked = fresh_rows_checked;
    start_streams();

    // The luma lead lets blocks (0, 0) to (0, 3) of frame 0 through.
    vector_gate = vector_base[0] + info.width + DROP_COLUMN;
    wait (vectors_taken == vector_gate && east_block == DROP_COLUMN - 3);
    repeat (20)
      @(posedge clk);
    check(east_segment == 0 && east_beat_index == 0, "frame 0 went past block (0, 3) before ENABLE was dropped");
    drop_enable(info);
    vector_gate = OPEN;
    wait_streams_done();
    fresh_segment = 0;
    check(restart_segment == 1, $sformatf("east stream restarted with segment %0d after ENABLE, expected 1",
                                          restart_segment));
    check(fresh_rows_checked == rows_checked + 1, "row 0 of the frame after ENABLE was set again was not sent back to back");
    expect_final_status(1'b0, cases[0].saturated != 0, 1'b0);
    enable_sweep("restart_small");
  endtask

  // ENABLE written 0 at each cycle of a block period in the steady stream of one frame.
  // Each trial sets ENABLE, starts the streams one cycle later than the trial before,
  // counted from a fixed aclk edge, and starts the write a fixed number of aclk edges
  // after that edge, so that the write moves back across the stream in single cycles,
  // over every slot of the schedule and every beat of the east stream. The sink is always
  // ready. Every beat taken is checked against the model, BLOCKS must count exactly the
  // blocks whose sixteen beats were taken, and the design's assertions stay on. One cycle
  // earlier costs at most one beat, and the trial whose last block is whole, before a
  // trial that takes one beat fewer, is the one in which the block's sixteenth beat is
  // taken in the first cycle with ENABLE low.
  localparam int SWEEP_TRIALS = 112;
  localparam int SWEEP_BLOCK = 1;

  task automatic enable_sweep(string name);
    axi_result_t result;
    case_info_t info;
    longint origin;
    int write_edges;
    int beats [SWEEP_TRIALS];
    int hit;
    load_case(0, name);
    info = cases[0];

    // Where the first beat of the block falls, counted from the fixed edge
    configure_frame(info.width, info.height);
    clear_segments();
    add_segment(0, 0);
    @(negedge aclk);
    origin = cycle;
    start_streams();
    wait (blocks_seen > SWEEP_BLOCK);
    write_edges = int'(block_first[SWEEP_BLOCK] - origin + EAST_BEATS) / 2;
    enable_dropping = 1'b1;
    write_register(CTRL, 32'h0);
    streams_stop = 1'b1;
    wait (!luma_busy && !vector_busy);
    streams_stop = 1'b0;
    enable_dropping = 1'b0;

    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      configure_frame(info.width, info.height);
      clear_segments();
      add_segment(0, 0);
      @(negedge aclk);
      fork
        begin
          repeat (write_edges)
            @(negedge aclk);
          enable_dropping = 1'b1;
          axi_write(CTRL, 32'h0, 4'hf, result, 1'b1);
        end
        begin
          repeat (t)
            @(negedge clk);
          start_streams();
        end
      join
      streams_stop = 1'b1;
      wait (!luma_busy && !vector_busy);
      repeat (4)
        @(posedge clk);
      streams_stop = 1'b0;
      enable_dropping = 1'b0;
      check(result.response === OKAY, $sformatf("write of ENABLE 0 in sweep trial %0d answered %b", t, result.response));
      check(!luma_ready && !bvec_ready && !pvec_valid, $sformatf("stream port active after ENABLE was written 0 in sweep trial %0d", t));
      expect_register(BLOCKS, blocks_since_reset, $sformatf("BLOCKS after ENABLE was written 0 in sweep trial %0d", t));
      beats[t] = east_beats_seen;
    end

    hit = -1;
    for (int t = 0; t + 1 < SWEEP_TRIALS; t++) begin
      check(beats[t + 1] == beats[t] || beats[t + 1] == beats[t] - 1,
            $sformatf("sweep trials %0d and %0d took %0d and %0d east beats", t, t + 1, beats[t], beats[t + 1]));
      if (hit < 0 && beats[t] > 0 && beats[t] % EAST_BEATS == 0 && beats[t + 1] == beats[t] - 1)
        hit = t;
    end
    check(hit >= 0, "no sweep trial took a block's sixteenth beat in the first cycle with ENABLE low");
    $display("ENABLE sweep over %s: %0d to %0d east beats, last block whole in the first ENABLE-low cycle at trial %0d",
             name, beats[SWEEP_TRIALS - 1], beats[0], hit);
  endtask

  // Core reset in mid-strip, mid-row, between frames, or after the vector stream has
  // entered the next frame while the luma has not. After the reset the registers hold
  // their reset values, so the stream goes on with a frame of the reset size, of which
  // only the first blocks are sent and checked. Between frames the next luma beat is a
  // frame start, which waits for the vector lead, so only the vector stream and the
  // control port have an access in the first cycle there.
  task automatic run_core_reset(string place);
    case_info_t short_frame;
    int expected_segment;
    longint luma_before;
    int vectors_before;
    axi_result_t first;
    load_case(0, "restart_small");
    load_case(1, "restart_big");
    short_frame = cases[0];
    configure_frame(short_frame.width, short_frame.height);
    clear_restart();
    clear_segments();
    add_segment(0, 0);
    if (place == "parity")
      add_segment(0, 1);
    add_segment(1, 0);
    expected_segment = segment_count - 1;
    start_streams();

    // Hold both streams before the frame that the restart must pick. Away from a frame
    // boundary one luma beat is kept back, so that a beat is pending when the reset ends.
    luma_gate = luma_base[1];
    vector_gate = vector_base[expected_segment];
    if (place == "row")
      luma_gate = luma_base[1] - 1;
    if (place == "parity") begin
      luma_gate = (1 * short_frame.luma_strips + 5) * STRIP_BEATS;
      vector_gate = vector_base[1] + 3;
    end

    case (place)
      "strip": wait (luma_taken >= (1 * short_frame.luma_strips + 2) * STRIP_BEATS + 41);
      "row": wait (east_beats_seen >= (short_frame.width + 3) * EAST_BEATS + 6);
      "frame": begin
        wait (east_segment >= 1);
        repeat (20)
          @(posedge clk);
      end
      default: wait (vectors_taken == vector_gate && luma_taken == luma_gate);
    endcase
    $display("core reset %s: luma beat %0d, vector %0d, east beat %0d", place, luma_taken, vectors_taken,
             east_beats_seen);
    luma_before = luma_taken;
    vectors_before = vectors_taken;
    core_reset_pulse(5);

    // first cycle after the reset: both west streams offer a beat and a read is issued
    luma_gate = OPEN;
    vector_gate = OPEN;
    fork
      axi_read(STATUS, first, 1'b1);
      begin
        repeat (FIRST_ACCESS_CYCLES)
          @(posedge clk);
        if (place != "frame")
          check(luma_taken > luma_before, "luma beat offered after the core reset not taken");
        check(vectors_taken > vectors_before, "vector beat offered after the core reset not taken");
      end
    join
    check(first.response === OKAY && (first.data & (RESTART | SAT | ORDER)) === RESTART,
          $sformatf("first read after the core reset answered %b with %08h", first.response, first.data));
    wait_streams_done();
    check(restart_segment == expected_segment,
          $sformatf("east stream restarted with segment %0d, expected %0d", restart_segment, expected_segment));
    expect_register(FRAME_SIZE, FRAME_SIZE_RESET, "frame size after the core reset");
    expect_final_status(1'b1, 1'b0, 1'b0);
    clear_restart();
  endtask

  task automatic control_reset_pulse(real delay_ns);
    #(delay_ns);
    aresetn = 1'b0;
    repeat (3)
      @(posedge aclk);
    #(period_ns * 0.7);
    aresetn = 1'b1;
  endtask

  // Control reset in mid-transaction while the streams run on.
  task automatic run_control_reset();
    axi_result_t result;
    logic [31:0] first;
    logic [31:0] again;
    load_case(0, "restart_small");
    configure_frame(cases[0].width, cases[0].height);
    clear_segments();
    for (int f = 0; f < cases[0].frames; f++)
      add_segment(0, f);
    start_streams();
    wait (blocks_seen >= 2);

    // write of STATUS cut after its address was taken
    fork
      axi_write(STATUS, RESTART, 4'hf, result);
      begin
        @(write_address_taken);
        control_reset_pulse(period_ns * 0.4);
      end
    join
    check(result.aborted, "write answered across a control reset");
    axi_read(STATUS, result, 1'b1);
    check(result.response === OKAY, "read in the first cycle after the control reset");
    first = result.data;
    read_register(STATUS, again);
    check((first & RESTART) === (again & RESTART), "the cut write took effect after the reset");

    // read of BLOCKS whose response waits for RREADY
    response_delay = 6;
    fork
      axi_read(BLOCKS, result);
      begin
        wait (s_axi_rvalid);
        control_reset_pulse(period_ns * 0.9);
      end
    join
    response_delay = 0;
    check(result.aborted, "read answered across a control reset");
    axi_read(ID, result, 1'b1);
    check(result.response === OKAY && result.data === ID_VALUE, "first read after the control reset");

    // read offered as the reset starts, then again in the first cycle after it
    @(posedge aclk);
    fork
      axi_read(ID, result);
      control_reset_pulse(period_ns * 0.25);
    join
    check(result.aborted && result.accepted < 0, "read taken across a control reset");
    axi_read(ID, result, 1'b1);
    check(result.response === OKAY && result.data === ID_VALUE, "read in the first cycle after the control reset");

    // the core kept its registers and the streams ran through
    expect_register(FRAME_SIZE, {8'd0, 8'(cases[0].height), 8'd0, 8'(cases[0].width)},
                    "frame size after the control reset");
    expect_register(CTRL, 32'h1, "CTRL after the control reset");
    wait_streams_done();
    expect_register(BLOCKS, blocks_since_reset, "blocks sent since reset");
  endtask

  // The reset edges are placed on a grid of eighths of aclk, shifted off every clock edge.
  int sweep_counts [2][2][3];

  task automatic sweep_trial(bit core, bit is_write, real offset_ns, real width_ns);
    real aperiod;
    axi_result_t result;
    axi_result_t after;
    bit done;
    bit low_at_accept;
    bit low_near;
    bit low_after;
    longint end_edge;
    logic [31:0] value;
    aperiod = 2.0 * period_ns;
    done = 1'b0;
    @(posedge aclk);
    fork
      begin
        #(8.0 * aperiod + offset_ns);
        if (core)
          rst_n = 1'b0;
        else
          aresetn = 1'b0;
        #(width_ns);
        if (core) begin
          rst_n = 1'b1;
        end else begin
          aresetn = 1'b1;
          if (done) begin
            axi_read(CTRL, after, 1'b1);
            check(after.response === OKAY, "read in the first cycle after the control reset");
          end
        end
      end
      begin
        repeat (8)
          @(posedge aclk);
        if (is_write)
          axi_write(CTRL, 32'h0, 4'hf, result);
        else
          axi_read(ID, result);
        done = 1'b1;
      end
    join
    repeat (14)
      @(posedge aclk);
    end_edge = aclk_cycle;

    if (core) begin
      // outcome of the transaction against the core reset around it
      low_at_accept = result.accepted >= 0 && core_low_history[result.accepted % HISTORY];
      low_near = 1'b0;
      low_after = 1'b0;
      if (result.accepted >= 0) begin
        for (longint e = result.accepted - 6; e <= result.valid; e++)
          low_near |= core_low_history[e % HISTORY];
        for (longint e = result.accepted; e <= end_edge; e++)
          low_after |= core_low_history[e % HISTORY];
      end
      check(!result.aborted, "transaction lost across a core reset");
      if (low_at_accept)
        check(result.response === SLVERR, $sformatf("transfer taken during the core reset answered %b", result.response));
      if (!low_near)
        check(result.response === OKAY, $sformatf("transfer clear of the core reset answered %b", result.response));
      check(result.response === OKAY || result.response === SLVERR, "response neither OKAY nor SLVERR");
      if (!is_write)
        check(result.data === (result.response === OKAY ? ID_VALUE : 32'h0),
              $sformatf("read answered %b with %08h", result.response, result.data));
      read_register(CTRL, value);
      if (is_write && result.response === OKAY && !low_after)
        check(value === 32'h0, "write answered OKAY after the core reset did not take effect");
      else
        check(value === 32'h1, $sformatf("CTRL reads %08h after a core reset, expected the reset value", value));
      sweep_counts[1][is_write][result.response === OKAY ? 0 : 1]++;
    end else begin
      if (result.aborted && result.accepted < 0) begin
        // not taken before the reset: offered again and served
        if (is_write)
          axi_write(CTRL, 32'h0, 4'hf, result);
        else
          axi_read(ID, result);
        check(!result.aborted && result.response === OKAY, "transfer after the control reset not served");
        sweep_counts[0][is_write][0]++;
      end else if (result.aborted) begin
        sweep_counts[0][is_write][2]++;
      end else begin
        check(result.response === OKAY, $sformatf("transfer answered %b around a control reset", result.response));
        sweep_counts[0][is_write][0]++;
      end
      if (!is_write && !result.aborted)
        check(result.data === ID_VALUE, "read of ID across a control reset");
      read_register(CTRL, value);
      read_register(CTRL, after.data);
      check(value === after.data, "CTRL changed after the control reset had ended");
      if (is_write && !result.aborted)
        check(value === 32'h0, "write answered across a control reset did not take effect");
      else if (!is_write)
        check(value === 32'h1, "CTRL changed by a read");
    end
    write_register(CTRL, 32'h1);
  endtask

  // Each reset pulse moves in eighths of aclk from six cycles before a transfer to 14
  // after its start, so that both of its edges pass every phase of the transfer. The
  // short core reset pulse lasts less than one aclk period.
  task automatic run_axi_sweep();
    real aperiod;
    real offset;
    aperiod = 2.0 * period_ns;
    response_delay = 2;
    foreach (sweep_counts[i, j, k])
      sweep_counts[i][j][k] = 0;
    for (int core = 0; core < 2; core++)
      for (int is_write = 0; is_write < 2; is_write++)
        for (int step = -48; step < 112; step++) begin
          offset = step * aperiod / 8.0 + aperiod / 16.0 + 0.037;
          sweep_trial(core[0], is_write[0], offset, 3.375 * aperiod);
          if (core && is_write && step >= -8 && step < 80)
            sweep_trial(1'b1, 1'b1, offset, 0.9 * period_ns);
        end
    $display("control reset: write %0d served, %0d cut; read %0d served, %0d cut",
             sweep_counts[0][1][0], sweep_counts[0][1][2], sweep_counts[0][0][0], sweep_counts[0][0][2]);
    $display("core reset: write %0d OKAY, %0d SLVERR; read %0d OKAY, %0d SLVERR",
             sweep_counts[1][1][0], sweep_counts[1][1][1], sweep_counts[1][0][0], sweep_counts[1][0][1]);
    check(sweep_counts[1][1][1] > 0 && sweep_counts[1][0][1] > 0, "no transfer of the sweep met the core reset");
    check(sweep_counts[0][1][2] > 0 && sweep_counts[0][0][2] > 0, "no transfer of the sweep was cut by the control reset");
  endtask

  // One vector that sets SAT and ORDER together, at a varying distance from a clear of
  // both. Whether a set event in the very cycle of the clear wins cannot be seen from the
  // ports, because the cycle of the access is not visible. The clear must act at one point
  // in time and keep every event after it. The bound register check sees the cycle itself.
  localparam int SWEEP_CYCLES = 50;

  task automatic set_wins_sweep();
    bit seen [SWEEP_CYCLES + 1];
    int first_kept;
    axi_result_t result;
    logic [31:0] value;
    for (int k = 0; k <= SWEEP_CYCLES; k++) begin
      write_register(STATUS, SAT | ORDER);
      expect_register(STATUS, 32'h0, "SAT and ORDER before the trial", SAT | ORDER);
      @(negedge aclk);
      fork
        axi_write(STATUS, SAT | ORDER, 4'hf, result, 1'b1);
        begin
          repeat (k)
            @(negedge clk);

          // out of range horizontally, and a row start where none is due
          bvec_data = {3'b001, 6'd0, 7'h3f};
          bvec_valid = 1'b1;
          do
            @(posedge clk);
          while (!bvec_ready);
          @(negedge clk);
          bvec_valid = 1'b0;
        end
      join
      check(result.response === OKAY, "clear of SAT and ORDER not answered OKAY");
      read_register(STATUS, value);
      seen[k] = value[0];
      check(value[0] == value[2], $sformatf("SAT and ORDER set in one cycle %0d cycles after their clear read %0b and %0b",
                                            k, value[0], value[2]));
    end
    first_kept = -1;
    for (int k = 0; k <= SWEEP_CYCLES; k++) begin
      if (seen[k] && first_kept < 0)
        first_kept = k;
      if (first_kept >= 0 && !seen[k])
        fail($sformatf("SAT set %0d cycles after the start of its clear was lost", k));
    end
    check(first_kept > 0, "the clear of SAT did not fall between the set events of the sweep");
    $display("SAT and ORDER events from %0d cycles after the start of the clear are kept", first_kept);
  endtask

  // ENABLE written 0 at a varying distance from the first block start of a frame of 1 x 2
  // blocks. The streams start k cycles after a fixed point and the write a fixed time
  // after it, so that the start moves across the write in single cycles. Whichever comes
  // first, the write must leave ENABLE at 0 and the block must not be sent. The bound
  // register check sees the trial in which both fall in one cycle.
  localparam int START_TRIALS = 10;
  localparam int START_WRITE_EDGES = 162;

  task automatic enable_start_sweep();
    axi_result_t result;
    bit over;
    write_register(CTRL, 32'h0);
    write_register(FRAME_SIZE, 32'h0002_0001);
    for (int k = 0; k < START_TRIALS; k++) begin
      write_register(CTRL, 32'h1);
      over = 1'b0;
      @(negedge aclk);
      fork
        begin
          repeat (START_WRITE_EDGES)
            @(negedge aclk);
          axi_write(CTRL, 32'h0, 4'hf, result, 1'b1);
          over = 1'b1;
        end
        begin
          repeat (k)
            @(negedge clk);

          // vectors of rows 0 and 1, then row 0 of the luma with its three padding strips
          for (int i = 0; i < 2 && !over; i++) begin
            bvec_data = i == 0 ? 16'h6000 : 16'h2000;
            bvec_valid = 1'b1;
            do
              @(posedge clk);
            while (!bvec_ready && !over);
            @(negedge clk);
          end
          bvec_valid = 1'b0;
          for (int i = 0; i < 4 * STRIP_BEATS && !over; i++) begin
            luma_data = '0;
            luma_tag = i == 0 ? 8'h40 : {i % STRIP_BEATS >= STRIP_LINES, 1'b0, 6'(i % STRIP_LINES)};
            luma_valid = 1'b1;
            do
              @(posedge clk);
            while (!luma_ready && !over);
            @(negedge clk);
          end
          luma_valid = 1'b0;
        end
      join
      check(result.response === OKAY, "write of ENABLE 0 across a block start not answered OKAY");
      expect_register(CTRL, 32'h0, $sformatf("ENABLE written 0 with the block start moved by %0d cycles", k));
      expect_register(STATUS, 32'h0, "BUSY after ENABLE was written 0 at a block start", BUSY);
      check(!luma_ready && !bvec_ready && !pvec_valid, "stream port active after ENABLE was written 0 at a block start");
    end
  endtask

  task automatic run_registers();
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] value;
    bit address_seen;
    bit data_seen;
    response_delay_random = 1'b1;

    // reset values
    expect_register(CTRL, 32'h1, "CTRL reset value");
    expect_register(FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE reset value");
    expect_register(STATUS, RESTART, "STATUS reset value");
    expect_register(BLOCKS, 32'h0, "BLOCKS reset value");
    expect_register(ID, ID_VALUE, "ID");
    expect_register(12'h014, 32'h0, "unmapped 014");
    expect_register(12'h100, 32'h0, "unmapped 100");
    expect_register(12'hffc, 32'h0, "unmapped ffc");

    // CTRL: only ENABLE is held, the reserved field reads zero
    write_register(CTRL, 32'hffff_ffff);
    expect_register(CTRL, 32'h1, "CTRL after writing all ones");
    write_register(CTRL, 32'h0000_00f0);
    expect_register(CTRL, 32'h0, "CTRL reserved field");
    write_register(CTRL, 32'h1, 4'he);
    expect_register(CTRL, 32'h0, "CTRL write without its byte strobe");

    // FRAME_SIZE: clamped, and ignored while enabled
    write_register(FRAME_SIZE, 32'hffff_ffff);
    expect_register(FRAME_SIZE, FRAME_SIZE_RESET, "FRAME_SIZE above both limits");
    write_register(FRAME_SIZE, 32'h0000_0000);
    expect_register(FRAME_SIZE, 32'h0002_0001, "FRAME_SIZE of zero");
    write_register(FRAME_SIZE, 32'h0001_00a1);
    expect_register(FRAME_SIZE, 32'h0002_00a0, "FRAME_SIZE one beyond both limits");
    write_register(FRAME_SIZE, 32'h005b_0002);
    expect_register(FRAME_SIZE, 32'h005a_0002, "FRAME_SIZE height 91");
    write_register(FRAME_SIZE, 32'h0003_0004);
    expect_register(FRAME_SIZE, 32'h0003_0004, "FRAME_SIZE 4 x 3");
    write_register(FRAME_SIZE, 32'h0011_0005, 4'h1);
    expect_register(FRAME_SIZE, 32'h0003_0005, "FRAME_SIZE width byte only");
    write_register(FRAME_SIZE, 32'h0011_0007, 4'h4);
    expect_register(FRAME_SIZE, 32'h0011_0005, "FRAME_SIZE height byte only");
    write_register(FRAME_SIZE, 32'h0000_0000, 4'h1);
    expect_register(FRAME_SIZE, 32'h0011_0001, "FRAME_SIZE width byte of zero");
    write_register(FRAME_SIZE, 32'h0022_0022, 4'h0);
    expect_register(FRAME_SIZE, 32'h0011_0001, "FRAME_SIZE without strobes");
    write_register(CTRL, 32'h1);
    write_register(FRAME_SIZE, 32'h0003_0004);
    expect_register(FRAME_SIZE, 32'h0011_0001, "FRAME_SIZE written while enabled");

    // read-only registers and unmapped space ignore writes
    write_register(BLOCKS, 32'h1234_5678);
    expect_register(BLOCKS, 32'h0, "BLOCKS after a write");
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, "ID after a write");
    write_register(12'h014, 32'hffff_ffff);
    expect_register(12'h014, 32'h0, "unmapped 014 after a write");
    write_register(STATUS, BUSY);
    expect_register(STATUS, RESTART, "STATUS after writing BUSY", RESTART | BUSY);

    // W1C of RESTART: zero and a missing strobe clear nothing
    write_register(STATUS, 32'h0);
    expect_register(STATUS, RESTART, "RESTART after writing 0", RESTART);
    write_register(STATUS, RESTART, 4'he);
    expect_register(STATUS, RESTART, "RESTART after a write without strobe", RESTART);
    write_register(STATUS, RESTART);
    expect_register(STATUS, 32'h0, "RESTART after writing 1", RESTART);

    // write and read offered together while idle: the write goes first
    write_register(CTRL, 32'h0);
    fork
      axi_write(FRAME_SIZE, 32'h0004_0009, 4'hf, write_result);
      axi_read(FRAME_SIZE, read_result);
    join
    check(write_result.response === OKAY && read_result.response === OKAY, "write and read together");
    check(read_result.data === 32'h0004_0009,
          $sformatf("read offered with a write returned %08h, expected the new value", read_result.data));
    fork
      axi_write(CTRL, 32'h1, 4'hf, write_result);
      axi_read(CTRL, read_result);
    join
    check(read_result.data === 32'h1, "read of CTRL offered with its write");

    // a write address alone is not taken until its data comes
    @(negedge aclk);
    s_axi_awaddr = STATUS;
    s_axi_awvalid = 1'b1;
    repeat (12)
      @(negedge aclk);
    check(writes_open == 0, "write address taken without data");
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge aclk);
      address_seen = s_axi_awready;
      data_seen = s_axi_wready;
      @(negedge aclk);
      if (address_seen)
        s_axi_awvalid = 1'b0;
      if (data_seen)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    do
      @(posedge aclk);
    while (!s_axi_bvalid);
    check(s_axi_bresp === OKAY, "write with late data not answered OKAY");
    @(negedge aclk);
    s_axi_bready = 1'b0;

    // with ENABLE low nothing is taken on the streams
    write_register(CTRL, 32'h0);
    repeat (4)
      @(negedge clk);
    luma_data = '0;
    luma_tag = 8'h40;
    luma_valid = 1'b1;
    bvec_data = 16'h6000;
    bvec_valid = 1'b1;
    repeat (100) begin
      @(posedge clk);
      check(!luma_ready && !bvec_ready && !pvec_valid, "stream port active while ENABLE is low");
    end

    // enabled on a frame of 160 x 90: the offered frame starts are taken, then a row
    // start where none is due sets ORDER
    write_register(FRAME_SIZE, FRAME_SIZE_RESET);
    fork
      write_register(CTRL, 32'h1);
      begin
        do
          @(posedge clk);
        while (!luma_ready);
        @(negedge clk);
        luma_valid = 1'b0;
      end
      begin
        do
          @(posedge clk);
        while (!bvec_ready);
        @(negedge clk);
        bvec_data = 16'h2000;
        do
          @(posedge clk);
        while (!bvec_ready);
        @(negedge clk);
        bvec_valid = 1'b0;
      end
    join
    repeat (10)
      @(posedge clk);
    expect_register(STATUS, ORDER, "ORDER after a row start where none is due", ORDER | SAT);
    write_register(STATUS, ORDER);
    expect_register(STATUS, 32'h0, "ORDER after its clear", ORDER | SAT);

    set_wins_sweep();
    write_register(STATUS, SAT | ORDER);
    enable_start_sweep();
    expect_register(STATUS, 32'h0, "STATUS at the end", SAT | ORDER | RESTART | BUSY);
    expect_register(BLOCKS, 32'h0, "BLOCKS at the end");
  endtask

  // watchdog
  initial begin
    wait (period_ns > 0.0);
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("where=%s", reset_place));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("aclk_phase_ns=%f", aclk_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    luma_random ^= seed * 32'h9e37_79b9;
    vector_random ^= seed * 32'h85eb_ca6b;
    east_random ^= seed * 32'hc2b2_ae35;
    axi_random ^= seed * 32'h27d4_eb2f;
    case (test_name)
      "workload": watchdog_cycles = 400000;
      default: watchdog_cycles = 200000;
    endcase
    $display("run %s, clk %0.3f ns, aclk phase %0.3f ns, seed %0d", test_name, period_ns, aclk_phase_ns, seed);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(aclk_phase_ns);
        forever #(period_ns) aclk = ~aclk;
      end
    join_none

    // Both resets fall after time zero, so that every flop with an asynchronous reset sees
    // the edge, and are released off the clock edges.
    #1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    repeat (3)
      @(posedge aclk);
    #(period_ns * 0.7);
    aresetn = 1'b1;
    repeat (4)
      @(posedge aclk);

    case (test_name)
      "workload": run_workload();
      "widths": run_widths();
      "vectors": run_vectors();
      "stalls": run_stalls();
      "enable_row": run_enable_row();
      "core_reset": run_core_reset(reset_place);
      "control_reset": run_control_reset();
      "axi_sweep": run_axi_sweep();
      "registers": run_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
