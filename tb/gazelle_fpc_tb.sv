// Self-checking top-level testbench of gazelle_fpc
`timescale 1ns/1ps

module gazelle_fpc_tb;

  localparam int LANES = 4;
  localparam int TIDS = 2 * LANES;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_BRICKS = 4096;
  localparam int DROP_FLAG = 1 << 30;
  localparam int HOLD_FLAG = 1 << 29;
  localparam int BEAT_MASK = HOLD_FLAG - 1;
  localparam int REG_TIMEOUT = 400;
  localparam int STALL_LIMIT = 20000;
  localparam int PRINT_LIMIT = 40;

  // Beats of a lane before this one fill its FIFO and skid buffer, so the sustained rate is
  // taken from here on. Counting the fill burst would hide up to about 30 lost cycles.
  localparam int RATE_SKIP_BEATS = 64;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_DROP_COUNT = 8'h04;
  localparam logic [7:0] REG_BIST_START = 8'h08;
  localparam logic [7:0] REG_BIST_DONE = 8'h09;
  localparam logic [7:0] REG_BIST_RESULT = 8'h10;
  localparam logic [7:0] REG_BRICK_COUNT = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4746_5043;

  // Minimum reset lengths
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // March C- makes 10 operations on each of 256 addresses for each of two backgrounds
  localparam int MARCH_OPERATIONS = 2 * 10 * 256;

  // Test length from start to done, the same on every lane
  localparam int BIST_CYCLES = 5144;

  // BIST_START to done (specification, Memory BIST). On an empty lane done is set 5,153 clk edges
  // after the write takes effect, and on a busy lane 5,152 edges after the edge that empties it.
  // The write takes effect at least 10 clk cycles before its reg_ack, and the lane's last word
  // leaves it before that word's transfer on m_axis.
  localparam int START_TO_DONE = 1 + 8 + BIST_CYCLES;
  localparam int EMPTY_TO_DONE = 8 + BIST_CYCLES;
  localparam int WRITE_BEFORE_ACK = 10;

  // Ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [1:0] s_axis_tdest;
  logic s_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire [2:0] m_axis_tid;
  wire m_axis_tlast;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [255:0] pt_in_data;
  logic pt_in_valid;
  logic [7:0] pt_in_tag;
  wire [255:0] pt_out_data;
  wire pt_out_valid;
  wire [7:0] pt_out_tag;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  gazelle_fpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_tag(pt_in_tag),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_tag(pt_out_tag),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Loop bounds are variables so that the build does not unroll the loops around each access.
  // The case files may use every TDEST code. The design's own count comes from CONFIG after
  // reset, and beats for a lane beyond it are dropped by the design as naming no lane.
  int case_lanes = LANES;
  int lane_count = 3;
  logic [31:0] config_value = 32'h0001_0004;
  int tid_count = TIDS;

  // Run settings. test_name is the test now running and run_tests the whole list of the run.
  string test_name;
  string run_tests;
  string test_queue [$];
  string cases_dir;
  string stuck_path;
  int seed;
  real clk_period;
  real reg_period;
  longint cycle;
  longint watchdog_cycles = 0;
  int error_count = 0;
  int test_error_count = 0;
  bit checks_on = 1'b0;
  bit random_inputs = 1'b0;
  bit finished = 1'b0;

  // Clocks
  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reg_clk starts 1.3 ns late so that its edges never meet those of clk
  initial begin
    reg_period = 5.0;
    reg_clk = 1'b0;
    #1.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Error reporting. Each test of a run prints its own first errors.
  function automatic void fail(string message);
    error_count++;
    test_error_count++;
    if (test_error_count <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    else if (test_error_count == PRINT_LIMIT + 1)
      $display("ERROR limit of %0d printed errors reached, counting the rest", PRINT_LIMIT);
  endfunction

  // The end of a run is one process, so that the many places that end a run stay small
  bit finish_requested = 1'b0;
  bit never = 1'b0;

  task automatic finish_run();
    finish_requested = 1'b1;
    wait (never);
  endtask

  initial begin
    wait (finish_requested);
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("RUN test=%s simulated %0d clk cycles, %0.1f ns, %0d errors", run_tests, cycle,
             $realtime, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Case files
  logic [135:0] beat_memory [MAX_BEATS];
  logic [151:0] word_memory [MAX_WORDS];
  int beat_total;
  int word_total;
  int brick_total;
  int beat_brick [MAX_BEATS];
  bit beat_first [MAX_BEATS];
  int brick_lane [MAX_BRICKS];
  int brick_start [MAX_BRICKS];
  int brick_length [MAX_BRICKS];
  int brick_index [MAX_BRICKS];
  int lane_beats [LANES][$];
  int lane_bricks [LANES][$];
  int tid_words [TIDS][$];
  int segment_start [TIDS][$];
  int segment_length [TIDS][$];
  int word_segment [MAX_WORDS];
  int word_offset [MAX_WORDS];

  function automatic int beat_lane(int beat);
    return int'(beat_memory[beat][135:132]);
  endfunction

  task automatic load_case(string name);
    string path;
    int handle;
    int open_brick [LANES];
    int open_segment [TIDS];
    int errors_before;

    errors_before = error_count;

    for (int i = 0; i < MAX_BEATS; i++)
      beat_memory[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      word_memory[i] = '1;
    for (int lane = 0; lane < case_lanes; lane++) begin
      lane_beats[lane].delete();
      lane_bricks[lane].delete();
      open_brick[lane] = -1;
    end
    for (int tid = 0; tid < tid_count; tid++) begin
      tid_words[tid].delete();
      segment_start[tid].delete();
      segment_length[tid].delete();
      open_segment[tid] = 0;
    end
    beat_total = 0;
    word_total = 0;
    brick_total = 0;

    path = {cases_dir, "/", name, "/beats.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    $fclose(handle);
    $readmemh(path, beat_memory);

    path = {cases_dir, "/", name, "/expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    $fclose(handle);
    $readmemh(path, word_memory);

    // Beats into bricks
    while (beat_total < MAX_BEATS && beat_memory[beat_total][135:132] != 4'hF) begin
      int lane;
      int brick;
      lane = beat_lane(beat_total);
      if (lane >= LANES) begin
        fail($sformatf("case %s beat %0d names lane %0d", name, beat_total, lane));
        finish_run();
      end
      if (open_brick[lane] < 0) begin
        brick = brick_total;
        brick_total++;
        brick_lane[brick] = lane;
        brick_start[brick] = lane_beats[lane].size();
        brick_length[brick] = 0;
        brick_index[brick] = lane_bricks[lane].size();
        lane_bricks[lane].push_back(brick);
        open_brick[lane] = brick;
        beat_first[beat_total] = 1'b1;
      end else begin
        beat_first[beat_total] = 1'b0;
      end
      brick = open_brick[lane];
      beat_brick[beat_total] = brick;
      brick_length[brick]++;
      lane_beats[lane].push_back(beat_total);
      if (beat_memory[beat_total][128])
        open_brick[lane] = -1;
      beat_total++;
    end

    // Expected words into substream segments, one per brick
    while (word_total < MAX_WORDS && word_memory[word_total][151:148] != 4'hF) begin
      int tid;
      tid = int'(word_memory[word_total][151:148]);
      if (tid >= TIDS) begin
        fail($sformatf("case %s expected word %0d names tid %0d", name, word_total, tid));
        finish_run();
      end
      if (open_segment[tid] == 0)
        segment_start[tid].push_back(tid_words[tid].size());
      word_segment[word_total] = segment_start[tid].size() - 1;
      word_offset[word_total] = open_segment[tid];
      open_segment[tid]++;
      tid_words[tid].push_back(word_total);
      if (word_memory[word_total][144]) begin
        segment_length[tid].push_back(open_segment[tid]);
        open_segment[tid] = 0;
      end
      word_total++;
    end

    // Both files must agree brick for brick
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (open_brick[lane] >= 0)
        fail($sformatf("case %s: lane %0d ends without TLAST", name, lane));
      for (int stream = 0; stream < 2; stream++) begin
        if (open_segment[2 * lane + stream] != 0)
          fail($sformatf("case %s: tid %0d ends without TLAST", name, 2 * lane + stream));
        if (segment_length[2 * lane + stream].size() != lane_bricks[lane].size())
          fail($sformatf("case %s: lane %0d has %0d bricks but tid %0d has %0d segments", name,
                         lane, lane_bricks[lane].size(), 2 * lane + stream,
                         segment_length[2 * lane + stream].size()));
      end
    end
    if (beat_total == 0 || word_total == 0)
      fail($sformatf("case %s is empty", name));
    if (error_count != errors_before)
      finish_run();
    $display("CASE %s: %0d beats, %0d bricks, %0d expected words", name, beat_total, brick_total,
             word_total);
  endtask

  // Scoreboard
  int expected_queue [TIDS][$];
  int output_count [TIDS];
  int bricks_expected [LANES];
  longint last_progress;

  // A lane on hold keeps its output words until the registers tell whether its held brick was
  // taken or dropped
  bit hold_lane [LANES];
  logic [144:0] held_words [TIDS][$];
  longint brick_first_accept [MAX_BRICKS];
  longint brick_last_accept [MAX_BRICKS];

  function automatic void expect_brick(int brick);
    int lane;
    int segment;
    lane = brick_lane[brick];
    segment = brick_index[brick];
    for (int stream = 0; stream < 2; stream++) begin
      int tid;
      tid = 2 * lane + stream;
      for (int k = 0; k < segment_length[tid][segment]; k++)
        expected_queue[tid].push_back(tid_words[tid][segment_start[tid][segment] + k]);
    end
    bricks_expected[lane]++;
  endfunction

  function automatic void clear_scoreboard();
    for (int tid = 0; tid < tid_count; tid++) begin
      expected_queue[tid].delete();
      held_words[tid].delete();
    end
    for (int lane = 0; lane < case_lanes; lane++) begin
      bricks_expected[lane] = 0;
      hold_lane[lane] = 1'b0;
    end
  endfunction

  function automatic int words_outstanding();
    int total;
    total = 0;
    for (int tid = 0; tid < tid_count; tid++)
      total += expected_queue[tid].size();
    return total;
  endfunction

  function automatic logic [127:0] keep_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int j = 0; j < 16; j++)
      mask[8 * j +: 8] = {8{keep[j]}};
    return mask;
  endfunction

  function automatic void check_word(int tid, logic [127:0] data, logic [15:0] keep, logic last);
    int word;
    logic [127:0] expected_data;
    logic [15:0] expected_keep;
    logic expected_last;
    logic [127:0] mask;

    if (expected_queue[tid].size() == 0) begin
      fail($sformatf("tid %0d word %0d: extra word, none expected: tdata %h tkeep %h tlast %b", tid,
                     output_count[tid], data, keep, last));
      output_count[tid]++;
      return;
    end
    word = expected_queue[tid].pop_front();
    expected_data = word_memory[word][127:0];
    expected_keep = word_memory[word][143:128];
    expected_last = word_memory[word][144];
    mask = keep_mask(expected_keep);
    if (keep !== expected_keep || last !== expected_last || (data & mask) !== (expected_data & mask))
      fail($sformatf("tid %0d word %0d (brick %0d of the lane, its word %0d, expect.hex entry %0d): expected tdata %h tkeep %h tlast %b, got tdata %h tkeep %h tlast %b",
                     tid, output_count[tid], word_segment[word],
                     word_offset[word], word, expected_data & mask, expected_keep, expected_last,
                     data & mask, keep, last));
    output_count[tid]++;
  endfunction

  function automatic void receive_word(int tid, logic [127:0] data, logic [15:0] keep, logic last);
    if (tid < tid_count && hold_lane[tid / 2])
      held_words[tid].push_back({last, keep, data});
    else
      check_word(tid, data, keep, last);
  endfunction

  // Release a lane from hold. A taken brick joins the expected words behind any brick already
  // expected there, and the held words are then checked in their order.
  function automatic void settle_brick(int brick, bit taken);
    int lane;
    lane = brick_lane[brick];
    hold_lane[lane] = 1'b0;
    if (taken)
      expect_brick(brick);
    for (int stream = 0; stream < 2; stream++) begin
      int tid;
      tid = 2 * lane + stream;
      while (held_words[tid].size() != 0) begin
        logic [144:0] word;
        word = held_words[tid].pop_front();
        check_word(tid, word[127:0], word[143:128], word[144]);
      end
    end
  endfunction

  function automatic void report_missing();
    for (int tid = 0; tid < tid_count; tid++)
      if (expected_queue[tid].size() != 0) begin
        int word;
        word = expected_queue[tid][0];
        fail($sformatf("tid %0d: %0d words missing after word %0d, the first being brick %0d word %0d (expect.hex entry %0d) tdata %h tkeep %h tlast %b",
                       tid,
                       expected_queue[tid].size(), output_count[tid], word_segment[word],
                       word_offset[word], word, word_memory[word][127:0], word_memory[word][143:128],
                       word_memory[word][144]));
      end
  endfunction

  // Sampling. Each domain has one process that samples the outputs at the falling edge of its
  // clock, where they hold what the next rising edge takes, and then drives the inputs. Sampling
  // at the rising edge would depend on the order in which the simulator runs one time step.
  //
  // Reset edge index: main_low_edges counts the rising clk edges with rst_n low, the coming one
  // included. Transfers may still complete on edges 1 to 3; from edge 4 the synchronised reset
  // holds every port.
  int main_low_edges;
  int main_high_edges;
  int reg_low_edges;

  function automatic bit main_in_reset();
    return !rst_n && main_low_edges >= 4;
  endfunction

  // Main reset release (specification, Register bridge and resets). The synchronised edge R is the
  // second or third after the pin rises. The demux, merge and register file leave reset on R + 1
  // and the lanes on R + 2, so the first beat can transfer on the third edge at the earliest, into
  // the demux, and reaches a lane on R + 2 or later. s_axis_tready is high in the first cycle after
  // R, so a beat waiting at the port transfers by the fourth edge. +first_transfer_edge=N and
  // +ready_by_edge=N set other edges for the negative test.
  localparam int READY_BY_EDGE = 4;
  int first_transfer_edge = 3;
  int ready_by_edge = READY_BY_EDGE;
  bit accepted_since_rise;
  bit offered_at_rise;
  int exit_transfers [READY_BY_EDGE + 1];

  // Output port rules, in every test. A TID never transfers on two consecutive edges, and only a
  // TLAST word may have invalid bytes, which are then the high bytes. tight_pairs counts the
  // words of a TID that transferred two edges after the one before, the closest allowed.
  longint tid_edge [TIDS];
  int tid_transfers [TIDS];
  int tight_pairs [TIDS];

  function automatic void clear_spacing();
    for (int tid = 0; tid < TIDS; tid++) begin
      tid_edge[tid] = -8;
      tid_transfers[tid] = 0;
      tight_pairs[tid] = 0;
    end
  endfunction

  function automatic void check_port_word(int tid, logic [15:0] keep, logic last);
    longint edge_number;
    edge_number = cycle + 1;
    if (tid_edge[tid] == edge_number - 1)
      fail($sformatf("m_axis tid %0d transferred on consecutive clk edges %0d and %0d", tid,
                     edge_number - 1, edge_number));
    else if (tid_edge[tid] == edge_number - 2)
      tight_pairs[tid]++;
    tid_edge[tid] = edge_number;
    tid_transfers[tid]++;

    if (last && (keep == 16'h0000 || (keep & 16'(keep + 16'h0001)) != 16'h0000))
      fail($sformatf("m_axis tid %0d TLAST word with tkeep %h: valid bytes must be the low bytes, contiguous and at least one",
                     tid, keep));
    if (!last && keep != 16'hFFFF)
      fail($sformatf("m_axis tid %0d word without TLAST has tkeep %h, not all ones", tid, keep));
  endfunction

  // Output monitor state
  logic stall_valid;
  logic [127:0] stall_data;
  logic [15:0] stall_keep;
  logic [2:0] stall_tid;
  logic stall_last;
  logic previous_rst_n;
  logic [264:0] passthrough_sent;
  bit passthrough_known;

  // Output ready. A negative setting draws a new ready probability every 300 cycles. The
  // plusargs +ready=N and +gap=N override a test's own settings when debugging.
  int ready_percent;
  int ready_level;
  int ready_override = -2;
  int gap_override = -1;

  // Set above 0, m_axis_tready drops for single cycles with this chance and is otherwise high
  int single_drop_percent;

  // +sweep_nudge=N moves trials of each sweep by a cycle, those aimed at phase N of each lane's idle
  // wait and the TLAST trials at skew N, so that the negative test sees the sweep checks fail
  int sweep_nudge = -1000;

  // Stream source: beats come from send_queue in order, else round robin from the lane queues
  int send_queue [$];
  int lane_queue [LANES][$];
  int offered_entry;
  int gap_percent;
  int next_lane;
  int accepted_beats [LANES];
  longint first_accept [LANES];
  longint reference_accept [LANES];
  longint last_accept [LANES];
  longint accepted_total;
  longint first_accept_any;
  longint last_accept_any;
  int beats_into_reset;
  int words_into_reset;
  longint tlast_cycle [TIDS];
  bit input_taken;

  function automatic void flush_source();
    send_queue.delete();
    for (int lane = 0; lane < case_lanes; lane++)
      lane_queue[lane].delete();
  endfunction

  function automatic void clear_rates();
    for (int lane = 0; lane < case_lanes; lane++) begin
      accepted_beats[lane] = 0;
      first_accept[lane] = 0;
      reference_accept[lane] = 0;
      last_accept[lane] = 0;
    end
    accepted_total = 0;
  endfunction

  function automatic void beat_accepted(int entry);
    int beat;
    int lane;
    beat = entry & BEAT_MASK;
    lane = beat_lane(beat);
    if (accepted_beats[lane] == 0)
      first_accept[lane] = cycle;
    accepted_beats[lane]++;
    if (accepted_beats[lane] == RATE_SKIP_BEATS)
      reference_accept[lane] = cycle;
    last_accept[lane] = cycle;
    if (accepted_total == 0)
      first_accept_any = cycle;
    accepted_total++;
    last_accept_any = cycle;
    last_progress = cycle;
    if (!rst_n)
      beats_into_reset++;
    if (beat_first[beat])
      brick_first_accept[beat_brick[beat]] = cycle;
    if (beat_memory[beat][128])
      brick_last_accept[beat_brick[beat]] = cycle;
    if (beat_first[beat] && (entry & (DROP_FLAG | HOLD_FLAG)) == 0)
      expect_brick(beat_brick[beat]);
  endfunction

  function automatic int pick_entry();
    if (send_queue.size() != 0)
      return send_queue.pop_front();
    for (int k = 0; k < case_lanes; k++) begin
      int lane;
      lane = (next_lane + k) % LANES;
      if (lane_queue[lane].size() != 0) begin
        next_lane = (lane + 1) % LANES;
        return lane_queue[lane].pop_front();
      end
    end
    return -1;
  endfunction

  function automatic void drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
  endfunction

  function automatic void drive_random();
    s_axis_tvalid = 1'($urandom);
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tdest = 2'($urandom);
    s_axis_tlast = 1'($urandom);
  endfunction

  // Rising edges see what is sampled at the falling edge before them
  function automatic void sample_main();
    if (!rst_n) begin
      main_low_edges++;
      main_high_edges = 0;
    end else begin
      main_low_edges = 0;
      main_high_edges++;
    end

    if (checks_on) begin
      if (main_in_reset()) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high on clk edge %0d after rst_n fell", main_low_edges));
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high on clk edge %0d after rst_n fell", main_low_edges));
      end
      if (rst_n && !previous_rst_n) begin
        if (s_axis_tready)
          fail("s_axis_tready high on the first clk edge after rst_n rose");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high on the first clk edge after rst_n rose");
      end

      // AXI4-Stream: a word offered stays offered and stable until taken
      if (stall_valid && rst_n && previous_rst_n) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid dropped while m_axis_tready was low (tid %0d)", stall_tid));
        else if (m_axis_tdata !== stall_data || m_axis_tkeep !== stall_keep ||
                 m_axis_tid !== stall_tid || m_axis_tlast !== stall_last)
          fail($sformatf("output word changed while stalled: tid %0d tdata %h -> tid %0d tdata %h",
                         stall_tid, stall_data, m_axis_tid, m_axis_tdata));
      end

      if (m_axis_tvalid && m_axis_tready && !main_in_reset()) begin
        check_port_word(int'(m_axis_tid), m_axis_tkeep, m_axis_tlast);
        if (!rst_n)
          words_into_reset++;
        if (m_axis_tlast && int'(m_axis_tid) < tid_count)
          tlast_cycle[m_axis_tid] = cycle + 1;
        receive_word(int'(m_axis_tid), m_axis_tdata, m_axis_tkeep, m_axis_tlast);
        last_progress = cycle;
      end

      // Pass-through stage: one flop, no reset
      if (passthrough_known && {pt_out_valid, pt_out_tag, pt_out_data} !== passthrough_sent)
        fail($sformatf("pass-through output %h, expected %h", {pt_out_valid, pt_out_tag, pt_out_data},
                       passthrough_sent));
    end
    stall_valid = m_axis_tvalid && !m_axis_tready;
    stall_data = m_axis_tdata;
    stall_keep = m_axis_tkeep;
    stall_tid = m_axis_tid;
    stall_last = m_axis_tlast;
    previous_rst_n = rst_n;
    passthrough_sent = {pt_in_valid, pt_in_tag, pt_in_data};
    passthrough_known = 1'b1;
  endfunction

  // No beat is taken before the demux leaves reset, and one waiting is taken by R + 1
  function automatic void check_release();
    if (rst_n && main_high_edges <= READY_BY_EDGE && checks_on && !random_inputs) begin
      if (main_high_edges == 1) begin
        accepted_since_rise = 1'b0;
        offered_at_rise = s_axis_tvalid;
      end
      if (input_taken && !accepted_since_rise) begin
        if (main_high_edges < first_transfer_edge)
          fail($sformatf("s_axis beat taken on clk edge %0d after rst_n rose, before the demux leaves reset on edge %0d",
                         main_high_edges, first_transfer_edge));
        if (offered_at_rise)
          exit_transfers[main_high_edges]++;
        accepted_since_rise = 1'b1;
      end
      if (main_high_edges == ready_by_edge && offered_at_rise && !accepted_since_rise)
        fail($sformatf("s_axis beat offered since rst_n rose still not taken on clk edge %0d", main_high_edges));
    end
  endfunction

  function automatic void take_input();
    input_taken = s_axis_tvalid && s_axis_tready;
    check_release();
    if (input_taken && offered_entry >= 0 && !random_inputs) begin
      beat_accepted(offered_entry);
      offered_entry = -1;
    end
  endfunction

  // The next beat for the rising edge with reset index edge_index. Inside reset the source is cleared
  // and offers junk that must not be taken.
  function automatic void drive_source(int edge_index);
    if (random_inputs) begin
      drive_random();
    end else if (checks_on && !rst_n && edge_index >= 4) begin
      offered_entry = -1;
      flush_source();
      drive_random();
      s_axis_tvalid = 1'b1;
    end else if (offered_entry < 0) begin
      if (gap_percent > 0 && ($urandom % 100) < gap_percent)
        drive_idle();
      else begin
        offered_entry = pick_entry();
        if (offered_entry < 0)
          drive_idle();
        else begin
          int beat;
          beat = offered_entry & BEAT_MASK;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beat_memory[beat][127:0];
          s_axis_tdest = 2'(beat_lane(beat));
          s_axis_tlast = beat_memory[beat][128];
        end
      end
    end
  endfunction

  function automatic void drive_main();
    if (ready_override >= -1)
      ready_percent = ready_override;
    if (gap_override >= 0)
      gap_percent = gap_override;
    if (ready_percent < 0 && cycle % 300 == 0)
      case ($urandom % 4)
        0: ready_level = 5;
        1: ready_level = 30;
        2: ready_level = 60;
        default: ready_level = 95;
      endcase
    if (random_inputs)
      m_axis_tready = 1'($urandom);
    else if (single_drop_percent > 0)
      m_axis_tready = !m_axis_tready || ($urandom % 100) >= single_drop_percent;
    else if (ready_percent < 0)
      m_axis_tready = ($urandom % 100) < ready_level;
    else if (ready_percent >= 100)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = ($urandom % 100) < ready_percent;
    pt_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_tag = 8'($urandom);
    pt_in_valid = 1'($urandom);
  endfunction

  // A free input port takes a new beat at once; one that completes a transfer on the coming
  // edge changes only after it. The transfer is judged a tenth of a period after any change.
  initial begin
    forever begin
      @(negedge clk);
      sample_main();
      if (!(s_axis_tvalid && s_axis_tready))
        drive_source(main_low_edges);
      #(clk_period / 10.0);
      take_input();
      @(posedge clk);
      #(clk_period / 10.0);
      if (input_taken)
        drive_source(rst_n ? 0 : main_low_edges + 1);
      drive_main();
    end
  end

  function automatic bit source_empty();
    if (send_queue.size() != 0 || offered_entry >= 0)
      return 1'b0;
    for (int lane = 0; lane < case_lanes; lane++)
      if (lane_queue[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void queue_brick(int brick, bit dropped, bit round_robin);
    int lane;
    lane = brick_lane[brick];
    for (int k = 0; k < brick_length[brick]; k++) begin
      int entry;
      entry = lane_beats[lane][brick_start[brick] + k] | (dropped ? DROP_FLAG : 0);
      if (round_robin)
        lane_queue[lane].push_back(entry);
      else
        send_queue.push_back(entry);
    end
  endfunction

  // Beats for a lane the design lacks are either left out or sent to be dropped; returns the
  // number sent for such lanes
  function automatic int queue_whole_case(bit send_missing_lanes);
    int missing;
    missing = 0;
    for (int beat = 0; beat < beat_total; beat++)
      if (beat_lane(beat) < lane_count)
        send_queue.push_back(beat);
      else if (send_missing_lanes) begin
        send_queue.push_back(beat | DROP_FLAG);
        missing++;
      end
    return missing;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Stall monitor: a wait that sees no progress for STALL_LIMIT cycles gives up
  bit waiting = 1'b0;
  bit stalled = 1'b0;
  string wait_label;

  always @(posedge clk) begin
    if (waiting && !stalled && cycle - last_progress > STALL_LIMIT) begin
      stalled = 1'b1;
      fail($sformatf("%s: no progress for %0d cycles", wait_label, STALL_LIMIT));
      report_missing();
      clear_scoreboard();
      flush_source();
      offered_entry = -1;
    end
  end

  task automatic begin_wait(string what);
    wait_label = what;
    last_progress = cycle;
    stalled = 1'b0;
    waiting = 1'b1;
  endtask

  task automatic wait_source_empty(string what);
    begin_wait({what, ", input"});
    while (!source_empty() && !stalled)
      @(posedge clk);
    waiting = 1'b0;
  endtask

  task automatic wait_drain(string what);
    begin_wait({what, ", output"});
    while (words_outstanding() != 0 && !stalled)
      @(posedge clk);
    waiting = 1'b0;
  endtask

  // Register port master and monitor, one process sampling at the falling edge of reg_clk. The
  // master behaves as a synchronous one: it holds reg_req through the rising edge that ends the
  // reg_ack pulse, and through the third rising edge after reg_rst_n falls, as a master reset
  // through its own synchroniser would, before it abandons the access.
  bit reg_busy = 1'b0;
  bit job_valid = 1'b0;
  bit job_write;
  logic [7:0] job_address;
  logic [31:0] job_data;
  logic [31:0] job_result;
  int job_status;
  bit job_check;
  bit job_must_finish;
  logic [31:0] job_expected;
  string job_what;
  int job_waited;
  int master_state;
  longint reg_request_cycle;
  longint reg_ack_cycle;
  logic previous_reg_ack;

  function automatic void end_job();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    if (job_must_finish && job_status == 1)
      fail($sformatf("%s of %h cut off by reg_rst_n", job_write ? "write" : "read", job_address));
    if (job_check && job_status == 0 && job_result !== job_expected)
      fail($sformatf("%s: register %h reads %h, expected %h", job_what, job_address, job_result,
                     job_expected));
    job_valid = 1'b0;
    master_state = 0;
  endfunction

  initial begin
    master_state = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        reg_low_edges++;
      else
        reg_low_edges = 0;

      if (checks_on) begin
        if (reg_ack && previous_reg_ack)
          fail("reg_ack high for two reg_clk cycles");
        if (reg_ack && !reg_req)
          fail("reg_ack with no request");
        if (!reg_rst_n && reg_low_edges >= 4 && reg_ack)
          fail($sformatf("reg_ack high on reg_clk edge %0d after reg_rst_n fell", reg_low_edges));
      end
      previous_reg_ack = reg_ack;

      if (random_inputs) begin
        reg_req = 1'($urandom);
        reg_we = 1'($urandom);
        reg_addr = 8'($urandom);
        reg_wdata = $urandom;
      end else begin
        case (master_state)
          0: begin
            if (job_valid && reg_rst_n) begin
              reg_req = 1'b1;
              reg_we = job_write;
              reg_addr = job_address;
              reg_wdata = job_data;
              reg_request_cycle = cycle;
              job_waited = 0;
              job_result = '0;
              job_status = 0;
              master_state = 1;
            end
          end
          1: begin
            if (reg_ack) begin
              job_result = reg_rdata;
              reg_ack_cycle = cycle;
              job_status = 0;
              master_state = 2;
            end else if (!reg_rst_n && reg_low_edges >= 4) begin
              job_status = 1;
              end_job();
            end else begin
              job_waited++;
              if (job_waited > REG_TIMEOUT) begin
                fail($sformatf("register %s of address %h: no reg_ack in %0d reg_clk cycles",
                               job_write ? "write" : "read", job_address, REG_TIMEOUT));
                job_status = 2;
                end_job();
              end
            end
          end
          default: end_job();
        endcase
      end
    end
  end

  task automatic reg_job(input bit write, input logic [7:0] address, input logic [31:0] data,
                         input bit must_finish, input bit check, input logic [31:0] expected,
                         input string what);
    wait (!reg_busy);
    reg_busy = 1'b1;
    job_write = write;
    job_address = address;
    job_data = data;
    job_must_finish = must_finish;
    job_check = check;
    job_expected = expected;
    job_what = what;
    job_valid = 1'b1;
    wait (!job_valid);
    reg_busy = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int status);
    reg_job(write, address, data, 1'b0, 1'b0, '0, "");
    read_data = job_result;
    status = job_status;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_job(1'b0, address, '0, 1'b1, 1'b0, '0, "");
    data = job_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_job(1'b1, address, data, 1'b1, 1'b0, '0, "");
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    reg_job(1'b0, address, '0, 1'b1, 1'b1, expected, what);
  endtask

  // Resets. Each pin changes a quarter period after an edge of its own clock.
  task automatic main_reset(int cycles);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
    clear_scoreboard();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b1;
  endtask

  // Both pins fall together and each is held for its own minimum
  task automatic both_resets();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        #(clk_period / 4.0);
        clear_scoreboard();
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(reg_period / 4.0);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8) @(posedge clk);
    read_lane_count();
  endtask

  // Lane count from CONFIG, 3 or 4
  task automatic read_lane_count();
    logic [31:0] data;
    reg_read(REG_CONFIG, data);
    if (data[31:4] !== 28'h0001_000 || (data[3:0] != 4'd3 && data[3:0] != 4'd4)) begin
      fail($sformatf("CONFIG reads %h, expected 0001000N with N = 3 or 4", data));
      data = 32'h0001_0004;
    end
    lane_count = int'(data[3:0]);
    config_value = data;
    $display("CONFIG %h: %0d lanes", data, lane_count);
  endtask

  // Register checks after traffic has drained, served by one process
  bit idle_check_valid = 1'b0;
  string idle_check_what;
  logic [31:0] idle_check_error;
  logic [31:0] idle_check_drops;

  initial begin
    idle_check_valid = 1'b0;
    forever begin
      wait (idle_check_valid);
      wait_cycles(40);
      reg_expect(REG_STATUS, 32'h0, {idle_check_what, ": STATUS after drain"});
      reg_expect(REG_ERROR, idle_check_error, {idle_check_what, ": ERROR"});
      reg_expect(REG_DROP_COUNT, idle_check_drops, {idle_check_what, ": DROP_COUNT"});
      for (int lane = 0; lane < case_lanes; lane++)
        reg_expect(REG_BRICK_COUNT + 8'(lane), 32'(bricks_expected[lane]),
                   $sformatf("%s: BRICK_COUNT of lane %0d", idle_check_what, lane));
      idle_check_valid = 1'b0;
    end
  end

  task automatic check_idle_registers(string what, logic [31:0] error_value, logic [31:0] drops);
    idle_check_what = what;
    idle_check_error = error_value;
    idle_check_drops = drops;
    idle_check_valid = 1'b1;
    wait (!idle_check_valid);
  endtask

  // Whole case in file order
  task automatic run_case(string name, string what, bit send_missing_lanes);
    int missing;
    load_case(name);
    initial_reset();
    clear_rates();
    missing = queue_whole_case(send_missing_lanes);
    wait_source_empty(what);
    wait_drain(what);
    if (missing != 0)
      $display("%s: %0d beats sent to TDEST values beyond the %0d lanes", what, missing, lane_count);
    check_idle_registers(what, missing != 0 ? 32'h1 : 32'h0, 32'(missing));
    for (int tid = 0; tid < tid_count; tid++)
      $display("%s: tid %0d carried %0d words", what, tid, output_count[tid]);
  endtask

  function automatic void check_source_rule(string name);
    int run;
    int worst;
    run = 0;
    worst = 0;
    for (int beat = 0; beat < beat_total; beat++) begin
      if (beat > 0 && beat_lane(beat) == beat_lane(beat - 1))
        run++;
      else
        run = 1;
      if (run > worst)
        worst = run;
    end
    if (worst > 2)
      fail($sformatf("case %s sends %0d beats in a row to one lane, more than the source rule allows",
                     name, worst));
  endfunction

  // Sustained lane rate: 4 values for every beat accepted after the lane's RATE_SKIP_BEATS-th
  // beat, over the cycles from that beat's acceptance to the lane's last accepted beat. At the
  // lane's steady rate a beat is taken every 8 cycles, so a lane that loses no slot at brick
  // boundaries measures exactly 0.5.
  task automatic test_workload();
    real slowest;
    run_case("workload", "workload", 1'b0);
    check_source_rule("workload");
    slowest = 1.0e9;
    for (int lane = 0; lane < lane_count; lane++) begin
      real rate;
      real window_rate;
      if (accepted_beats[lane] <= RATE_SKIP_BEATS) begin
        fail($sformatf("lane %0d took only %0d beats, too few for a rate", lane, accepted_beats[lane]));
        continue;
      end
      rate = 4.0 * (accepted_beats[lane] - RATE_SKIP_BEATS) /
             real'(last_accept[lane] - reference_accept[lane]);
      window_rate = 4.0 * accepted_beats[lane] / real'(last_accept[lane] - first_accept[lane] + 8);
      $display("lane %0d: %0d beats accepted from cycle %0d to %0d, sustained %0.5f values/cycle (whole window %0.5f)",
               lane, accepted_beats[lane], first_accept[lane], last_accept[lane], rate, window_rate);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE lane_values_per_cycle %0.5f", slowest);
    if (slowest < 0.5)
      fail($sformatf("slowest lane sustains %0.5f values per cycle, below 0.5", slowest));
  endtask

  task automatic test_serial();
    real rate;
    run_case("serial", "serial", 1'b0);
    rate = 4.0 * accepted_total / real'(last_accept_any - first_accept_any + 8);
    $display("serial: %0d beats accepted from cycle %0d to %0d", accepted_total, first_accept_any,
             last_accept_any);
    $display("FIGURE serial_slice_values_per_cycle %0.5f", rate);
    if (rate < 0.5)
      fail($sformatf("brick-serial order gives the slice %0.5f values per cycle, below 0.5", rate));
  endtask

  // A brick counts once the lane has passed both TLAST words to the merge. The merge holds two
  // words, so a brick on another lane fills it first while m_axis_tready is low. A one-beat brick
  // on the lane under test then keeps its TLAST words in the lane, offered but not taken, for
  // longer than the lane's brick bookkeeping can count.
  function automatic int one_beat_brick(int lane, int skip);
    foreach (lane_bricks[lane][k])
      if (brick_length[lane_bricks[lane][k]] == 1) begin
        if (skip == 0)
          return lane_bricks[lane][k];
        skip--;
      end
    return -1;
  endfunction

  task automatic test_held_close();
    for (int lane = 0; lane < lane_count; lane++) begin
      int filler_lane;
      int filler;
      int brick;
      int lane_before;
      int filler_before;
      string what;
      logic [31:0] data;

      filler_lane = (lane + 1) % lane_count;
      filler = one_beat_brick(filler_lane, 2 * lane);
      brick = one_beat_brick(lane, 2 * lane + 1);
      what = $sformatf("held TLAST words on lane %0d", lane);
      if (filler < 0 || brick < 0) begin
        fail($sformatf("%s: the case has too few one-beat bricks", what));
        return;
      end
      lane_before = bricks_expected[lane];
      filler_before = bricks_expected[filler_lane];

      ready_percent = 0;
      queue_brick(filler, 1'b0, 1'b1);
      wait_source_empty(what);
      wait_cycles(100);
      queue_brick(brick, 1'b0, 1'b1);
      wait_source_empty(what);
      wait_cycles(400);
      reg_expect(REG_BRICK_COUNT + 8'(lane), 32'(lane_before),
                 $sformatf("%s: BRICK_COUNT with its TLAST words still in the lane", what));
      reg_read(REG_BRICK_COUNT + 8'(filler_lane), data);
      if (data > 32'(filler_before + 1))
        fail($sformatf("%s: BRICK_COUNT of lane %0d reads %0d after one more brick from %0d", what,
                       filler_lane, data, filler_before));

      $display("%s: BRICK_COUNT %0d after 400 cycles of m_axis_tready low", what, lane_before);

      ready_percent = 100;
      wait_drain(what);
      check_idle_registers(what, 32'h0, 32'h0);
    end
  endtask

  function automatic logic [3:0] lane_mask();
    return 4'((1 << lane_count) - 1);
  endfunction

  // BIST through the register port
  int stuck_lane;
  int stuck_macro;
  int bist_cycles [LANES];

  function automatic void parse_stuck();
    string names [5];
    names[0] = "u_bank0";
    names[1] = "u_bank1";
    names[2] = "u_bank2";
    names[3] = "u_bank3";
    names[4] = "u_rowbuf";
    stuck_lane = -1;
    stuck_macro = -1;
    if (!$value$plusargs("stuck=%s", stuck_path))
      return;
    for (int lane = 0; lane < case_lanes; lane++)
      for (int macro = 0; macro < 5; macro++)
        if (stuck_path == $sformatf("g_lane[%0d].u_lane.%s", lane, names[macro])) begin
          stuck_lane = lane;
          stuck_macro = macro;
        end
    if (stuck_lane < 0)
      fail($sformatf("+stuck=%s names no macro of the design", stuck_path));
  endfunction

  // Done time of a BIST. The deadline is the latest presentation of a BIST_DONE read that must
  // see every lane of mask done, or -1 while a lane of mask still has output words to come, since
  // its last word is not known yet.
  localparam int POLL_LEAD = 60;

  function automatic longint lane_last_word(int lane);
    if (tlast_cycle[2 * lane] > tlast_cycle[2 * lane + 1])
      return tlast_cycle[2 * lane];
    return tlast_cycle[2 * lane + 1];
  endfunction

  function automatic longint bist_deadline(logic [3:0] mask, longint ack);
    longint deadline;
    deadline = ack + START_TO_DONE - WRITE_BEFORE_ACK;
    for (int lane = 0; lane < lane_count; lane++)
      if (mask[lane]) begin
        if (hold_lane[lane] || expected_queue[2 * lane].size() != 0 ||
            expected_queue[2 * lane + 1].size() != 0)
          return -1;
        if (lane_last_word(lane) + EMPTY_TO_DONE > deadline)
          deadline = lane_last_word(lane) + EMPTY_TO_DONE;
      end
    return deadline;
  endfunction

  // Poll BIST_DONE until every lane of mask reads done. A poll is placed on the deadline once it
  // is near, and must see done there. No read acknowledged within START_TO_DONE cycles of the
  // write's request may see it.
  task automatic await_bist_done(input logic [3:0] mask, input longint request, input longint ack,
                                 input string what, output logic [31:0] data,
                                 output longint last_busy_poll, output longint done_ack,
                                 output int polls);
    longint deadline;
    longint margin;
    bit late;

    late = 1'b0;
    last_busy_poll = -1;
    polls = 0;
    forever begin
      deadline = bist_deadline(mask, ack);
      if (deadline >= 0 && cycle < deadline && cycle + POLL_LEAD > deadline)
        while (cycle < deadline)
          @(posedge clk);
      reg_read(REG_BIST_DONE, data);
      if ((data[3:0] & mask) == mask) begin
        done_ack = reg_ack_cycle;
        if (reg_ack_cycle < request + START_TO_DONE)
          fail($sformatf("%s: BIST_DONE %h in a read acknowledged %0d cycles after the BIST_START request, sooner than the %0d of the test",
                         what, data, reg_ack_cycle - request, START_TO_DONE));
        deadline = bist_deadline(mask, ack);
        margin = deadline - reg_request_cycle;
        $display("%s: done seen in a read presented %0d cycles after the deadline, %0d after the write's reg_ack",
                 what, -margin, reg_request_cycle - ack);
        break;
      end
      last_busy_poll = reg_request_cycle;
      polls++;
      deadline = bist_deadline(mask, ack);
      if (!late && deadline >= 0 && reg_request_cycle >= deadline) begin
        late = 1'b1;
        for (int lane = 0; lane < lane_count; lane++)
          if (mask[lane] && !data[lane])
            fail($sformatf("%s: BIST_DONE %h, lane %0d not done in a read presented %0d cycles after the write's reg_ack, %0d past the specification's bound",
                           what, data, lane, reg_request_cycle - ack, reg_request_cycle - deadline));
      end
      if (cycle - request > 100000) begin
        fail($sformatf("%s: BIST_DONE still %h 100000 cycles after BIST_START %h", what, data, mask));
        done_ack = cycle;
        break;
      end
    end
  endtask

  // Start BIST on the lanes of mask, poll until done and check each result. The cycle count
  // that BIST_RESULT reports must lie between bounds taken from the register transfers.
  task automatic run_bist(logic [3:0] mask, logic [3:0] already_done, output int slowest);
    logic [31:0] data;
    longint start_request;
    longint start_ack;
    longint last_busy_poll;
    longint done_ack;
    int polls;

    reg_expect(REG_BIST_DONE, {28'h0, already_done}, "BIST_DONE before start");
    // Start bits of lanes the design lacks are set too and must be ignored
    reg_write(REG_BIST_START, {28'h0, mask | ~lane_mask()});
    start_request = reg_request_cycle;
    start_ack = reg_ack_cycle;
    reg_read(REG_STATUS, data);
    if (((data[7:4] | data[11:8]) & mask) != mask)
      fail($sformatf("STATUS %h right after BIST_START %h shows no BIST running or pending", data, mask));
    reg_read(REG_BIST_DONE, data);
    if ((data[3:0] & mask) != 0)
      fail($sformatf("BIST_DONE %h right after BIST_START %h", data, mask));
    await_bist_done(mask, start_request, start_ack, $sformatf("BIST on lanes %h", mask), data,
                    last_busy_poll, done_ack, polls);
    if (data !== {28'h0, mask | already_done})
      fail($sformatf("BIST_DONE reads %h after BIST on lanes %h", data, mask));
    reg_read(REG_STATUS, data);
    if ((data[7:4] | data[11:8]) != 0)
      fail($sformatf("STATUS %h after every BIST is done", data));

    slowest = 0;
    for (int lane = 0; lane < case_lanes; lane++) begin
      if (mask[lane]) begin
        logic [4:0] expected_fail;
        int count;
        expected_fail = (lane == stuck_lane) ? 5'(1 << stuck_macro) : 5'h0;
        reg_read(REG_BIST_RESULT + 8'(lane), data);
        count = int'(data[31:16]);
        bist_cycles[lane] = count;
        $display("BIST lane %0d: result %h (done %b pass %b fail %b), %0d cycles", lane, data, data[0],
                 data[1], data[6:2], count);
        if (data[0] !== 1'b1)
          fail($sformatf("BIST_RESULT of lane %0d: done bit clear (%h)", lane, data));
        if (data[1] !== (expected_fail == 0))
          fail($sformatf("BIST_RESULT of lane %0d: pass bit %b, expected %b (%h)", lane, data[1],
                         expected_fail == 0, data));
        if (data[6:2] !== expected_fail)
          fail($sformatf("BIST_RESULT of lane %0d: fail bits %b, expected %b", lane, data[6:2],
                         expected_fail));
        if (data[15:7] !== 0)
          fail($sformatf("BIST_RESULT of lane %0d: reserved bits set (%h)", lane, data));
        if (count < MARCH_OPERATIONS)
          fail($sformatf("BIST lane %0d reports %0d cycles, fewer than the %0d operations of March C-",
                         lane, count, MARCH_OPERATIONS));
        else if (count != BIST_CYCLES)
          fail($sformatf("BIST lane %0d reports %0d cycles, expected %0d", lane, count, BIST_CYCLES));
        if (last_busy_poll >= 0 && count < last_busy_poll - start_ack - 16)
          fail($sformatf("BIST lane %0d reports %0d cycles, but was not done %0d cycles after the start",
                         lane, count, last_busy_poll - start_ack));
        if (count > done_ack - start_request + 16)
          fail($sformatf("BIST lane %0d reports %0d cycles, but was done within %0d cycles of the start",
                         lane, count, done_ack - start_request));
        if (count > slowest)
          slowest = count;
      end else if (!already_done[lane]) begin
        reg_expect(REG_BIST_RESULT + 8'(lane), 32'h0, $sformatf("BIST_RESULT of idle lane %0d", lane));
      end
    end
    $display("BIST on lanes %h: done seen %0d cycles after the start request (%0d polls)", mask,
             done_ack - start_request, polls);
  endtask

  task automatic send_one_brick_per_lane(int skip_lane, string what);
    for (int lane = 0; lane < lane_count; lane++)
      if (lane != skip_lane)
        queue_brick(lane_bricks[lane][lane_bricks[lane].size() - 1], 1'b0, 1'b1);
    wait_source_empty(what);
    wait_drain(what);
  endtask

  task automatic test_mbist(bit stuck);
    int slowest;
    int first_cycles [LANES];
    parse_stuck();
    if (stuck && stuck_lane < 0)
      fail("mbist_stuck run without a +stuck plusarg naming a macro");
    load_case("short");
    initial_reset();
    if (stuck_lane >= lane_count)
      fail($sformatf("+stuck=%s names lane %0d of a %0d-lane design", stuck_path, stuck_lane, lane_count));
    run_bist(lane_mask(), 4'h0, slowest);
    $display("FIGURE mbist_cycles %0d", slowest);
    if (slowest >= 40000)
      fail($sformatf("March C- takes %0d cycles, 40000 or more", slowest));

    // The stuck cell corrupts function reads too, so that lane carries no traffic
    send_one_brick_per_lane(stuck ? stuck_lane : -1, "traffic after BIST");
    check_idle_registers("after BIST", 32'h0, 32'h0);

    // A second test on every lane starts from the state the first one left and must repeat it
    for (int lane = 0; lane < lane_count; lane++)
      first_cycles[lane] = bist_cycles[lane];
    run_bist(lane_mask(), lane_mask(), slowest);
    for (int lane = 0; lane < lane_count; lane++)
      if (bist_cycles[lane] != first_cycles[lane])
        fail($sformatf("second BIST on lane %0d took %0d cycles, the first %0d", lane, bist_cycles[lane],
                       first_cycles[lane]));
    send_one_brick_per_lane(stuck ? stuck_lane : -1, "traffic after the second BIST");
    check_idle_registers("after the second BIST", 32'h0, 32'h0);
  endtask

  // BIST on lane 0 while lanes 1 to 3 carry traffic
  bit feed_other_lanes = 1'b0;

  task automatic feed_lanes_1_to_3();
    int position [LANES];
    for (int lane = 0; lane < case_lanes; lane++)
      position[lane] = 0;
    while (feed_other_lanes) begin
      for (int lane = 1; lane < lane_count; lane++)
        if (lane_queue[lane].size() < 16) begin
          queue_brick(lane_bricks[lane][position[lane]], 1'b0, 1'b1);
          position[lane] = (position[lane] + 1) % lane_bricks[lane].size();
        end
      @(posedge clk);
    end
  endtask

  task automatic wait_lane_queue_empty(int lane, string what);
    begin_wait(what);
    while ((lane_queue[lane].size() != 0 ||
            (offered_entry >= 0 && beat_lane(offered_entry & BEAT_MASK) == lane)) && !stalled)
      @(posedge clk);
    waiting = 1'b0;
  endtask

  function automatic void queue_beats(int brick, int from, int to, bit dropped);
    int lane;
    lane = brick_lane[brick];
    for (int k = from; k < to && k < brick_length[brick]; k++)
      lane_queue[lane].push_back(lane_beats[lane][brick_start[brick] + k] | (dropped ? DROP_FLAG : 0));
  endfunction

  task automatic test_bist_traffic();
    int brick_a;
    int brick_b;
    int brick_c;
    int dropped;
    int slowest;
    int head;
    int polls;
    logic [31:0] data;
    longint start_request;
    longint start_ack;
    longint busy_poll;
    longint done_ack;

    load_case("short");
    initial_reset();
    clear_rates();

    // A is lane 0's longest brick, B the next longest and C the shortest
    brick_a = -1;
    brick_b = -1;
    brick_c = -1;
    foreach (lane_bricks[0][k]) begin
      int brick;
      brick = lane_bricks[0][k];
      if (brick_a < 0 || brick_length[brick] > brick_length[brick_a])
        brick_a = brick;
    end
    foreach (lane_bricks[0][k]) begin
      int brick;
      brick = lane_bricks[0][k];
      if (brick != brick_a && (brick_b < 0 || brick_length[brick] > brick_length[brick_b]))
        brick_b = brick;
      if (brick != brick_a && (brick_c < 0 || brick_length[brick] < brick_length[brick_c]))
        brick_c = brick;
    end
    if (brick_b < 0 || brick_length[brick_a] < 16 || brick_length[brick_b] < 2) begin
      fail("case short lacks the lane 0 bricks this test needs");
      return;
    end
    $display("bist_traffic: lane 0 bricks of %0d, %0d and %0d beats", brick_length[brick_a],
             brick_length[brick_b], brick_length[brick_c]);

    feed_other_lanes = 1'b1;
    fork
      feed_lanes_1_to_3();
    join_none

    // The start arrives in the middle of brick A
    head = brick_length[brick_a] / 2;
    queue_beats(brick_a, 0, head, 1'b0);
    wait_lane_queue_empty(0, "brick A head");
    reg_write(REG_BIST_START, 32'h1);
    start_request = reg_request_cycle;
    start_ack = reg_ack_cycle;
    reg_read(REG_STATUS, data);
    if (data[8] !== 1'b1 || data[4] !== 1'b0 || data[0] !== 1'b1)
      fail($sformatf("STATUS %h in the middle of a brick: lane 0 should be busy with BIST pending", data));
    queue_beats(brick_a, head, brick_length[brick_a], 1'b0);
    wait_lane_queue_empty(0, "brick A tail");

    // B begins while BIST is pending or running and is dropped whole, even past done
    dropped = 0;
    queue_beats(brick_b, 0, brick_length[brick_b] - 1, 1'b1);
    dropped += brick_length[brick_b] - 1;
    wait_lane_queue_empty(0, "brick B head");
    await_bist_done(4'h1, start_request, start_ack, "BIST on lane 0 behind brick A", data, busy_poll,
                    done_ack, polls);
    if (data[0] !== 1'b1)
      fail("BIST on lane 0 never done");
    reg_read(REG_STATUS, data);
    if (data[4] !== 1'b0 || data[8] !== 1'b0)
      fail($sformatf("STATUS %h after lane 0 BIST is done", data));
    queue_beats(brick_b, brick_length[brick_b] - 1, brick_length[brick_b], 1'b1);
    dropped += 1;
    wait_lane_queue_empty(0, "brick B end");

    // C after done compresses normally
    queue_brick(brick_c, 1'b0, 1'b1);
    wait_lane_queue_empty(0, "brick C");
    feed_other_lanes = 1'b0;
    wait_source_empty("bist_traffic");
    wait_drain("bist_traffic");

    reg_read(REG_BIST_RESULT, data);
    $display("bist_traffic: BIST_RESULT of lane 0 %h, %0d beats dropped", data, dropped);
    if (data[1:0] !== 2'b11 || data[6:2] !== 5'h0 || data[31:16] != 16'(BIST_CYCLES))
      fail($sformatf("BIST_RESULT of lane 0 %h, expected done and pass after %0d cycles", data,
                     BIST_CYCLES));
    check_idle_registers("bist_traffic", 32'h2, 32'(dropped));

    // ERROR is write-one-to-clear and a write clears DROP_COUNT
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2, "ERROR after writing 1 to bit 0");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h0, "ERROR after writing 1 to bit 1");
    reg_write(REG_DROP_COUNT, 32'h0);
    reg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
  endtask

  // BIST_START against brick boundaries. Every trial begins with a main reset, which aborts the
  // tests of the trial before, so that a trial costs a brick and not a whole March C-. A trial
  // holds the output of its bricks until BRICK_COUNT tells whether each was taken, and then
  // checks it word for word.
  localparam int SWEEP_LEAD = 40;
  localparam int SWEEP_BEFORE = 32;

  int sweep_taken;
  int sweep_dropped;

  function automatic void queue_held_brick(int brick);
    int lane;
    lane = brick_lane[brick];
    hold_lane[lane] = 1'b1;
    for (int k = 0; k < brick_length[brick]; k++)
      lane_queue[lane].push_back(lane_beats[lane][brick_start[brick] + k] | HOLD_FLAG);
  endfunction

  // A write acts between its request and its acknowledge, so a brick whose first beat was taken
  // after the acknowledge must be dropped. The demux decides when that beat leaves its buffer,
  // within two cycles of being taken if the lane was empty, so such a brick taken before the
  // request must be coded. Behind a full lane FIFO the beat can wait longer.
  task automatic settle_held(input int held [LANES], input logic [3:0] started, input longint request,
                             input longint ack, input bit lanes_empty, input string what,
                             output logic [3:0] taken);
    logic [31:0] data;
    longint deadline;
    int drops;

    wait_source_empty(what);
    deadline = cycle + STALL_LIMIT;
    do
      reg_read(REG_STATUS, data);
    while (data[3:0] != 4'h0 && cycle < deadline);
    if (data[3:0] != 4'h0)
      fail($sformatf("%s: STATUS %h, lanes still busy %0d cycles on", what, data, STALL_LIMIT));
    if ((data[7:4] | data[11:8]) != started)
      fail($sformatf("%s: STATUS %h, expected BIST pending or running on lanes %h", what, data, started));

    taken = 4'h0;
    drops = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      int brick;
      brick = held[lane];
      if (brick < 0)
        continue;
      reg_read(REG_BRICK_COUNT + 8'(lane), data);
      if (data == 32'(bricks_expected[lane] + 1))
        taken[lane] = 1'b1;
      else if (data == 32'(bricks_expected[lane]))
        drops += brick_length[brick];
      else
        fail($sformatf("%s: BRICK_COUNT of lane %0d reads %0d, expected %0d or %0d", what, lane, data,
                       bricks_expected[lane], bricks_expected[lane] + 1));
      if (lanes_empty && !taken[lane] && brick_first_accept[brick] < request)
        fail($sformatf("%s: lane %0d's brick began in cycle %0d, before the BIST_START request in %0d, and was dropped",
                       what, lane, brick_first_accept[brick], request));
      if (taken[lane] && brick_first_accept[brick] > ack)
        fail($sformatf("%s: lane %0d's brick began in cycle %0d, after BIST_START was acknowledged in %0d, and was coded",
                       what, lane, brick_first_accept[brick], ack));
      settle_brick(brick, taken[lane]);
    end
    wait_drain(what);
    reg_expect(REG_DROP_COUNT, 32'(drops), {what, ": DROP_COUNT"});
    reg_expect(REG_ERROR, drops != 0 ? 32'h2 : 32'h0, {what, ": ERROR"});
  endtask

  // Lane L's brick is offered offset + L cycles after the BIST_START write is posted, which sits on
  // the reg_clk grid. Before it every lane codes a warm-up brick whose output is held back for
  // 150 + phase cycles. Lane clocks run only while a lane has work, so idle time moves nothing in
  // a lane, but each cycle of the hold moves the lane's own cycle count by one against the start.
  task automatic bist_start_trial(input int phase, input int offset, input int bricks [LANES],
                                  input string what, output logic [3:0] taken, output longint request);
    int held [LANES];
    longint write_request;
    longint write_ack;

    @(posedge reg_clk);
    main_reset(MAIN_RESET_CYCLES);
    clear_rates();
    wait_cycles(20);
    ready_percent = 0;
    for (int lane = 0; lane < lane_count; lane++)
      queue_brick(bricks[lane], 1'b0, 1'b1);
    wait_cycles(150 + phase);
    ready_percent = 100;
    wait_source_empty({what, ", warm-up"});
    wait_drain({what, ", warm-up"});

    @(posedge reg_clk);
    wait_cycles(20);
    fork
      begin
        wait_cycles(SWEEP_LEAD);
        reg_write(REG_BIST_START, {28'h0, lane_mask()});
        write_request = reg_request_cycle;
        write_ack = reg_ack_cycle;
      end
      begin
        wait_cycles(SWEEP_LEAD + offset);
        for (int lane = 0; lane < lane_count; lane++) begin
          queue_held_brick(bricks[lane]);
          @(posedge clk);
        end
      end
    join
    for (int lane = 0; lane < case_lanes; lane++)
      held[lane] = lane < lane_count ? bricks[lane] : -1;
    settle_held(held, lane_mask(), write_request, write_ack, 1'b1, what, taken);
    request = write_request;
  endtask

  task automatic sweep_point(input int phase, input int offset, input int bricks [LANES], inout int turn);
    logic [3:0] taken;
    longint request;
    string what;
    string line;

    what = $sformatf("BIST_START phase %0d offset %0d", phase, offset);
    bist_start_trial(phase, offset, bricks, what, taken, request);
    line = "";
    for (int lane = 0; lane < lane_count; lane++) begin
      string outcome;
      if (taken[lane])
        outcome = "coded";
      else
        outcome = "dropped";
      line = {line, $sformatf(", lane %0d %s at %0d", lane, outcome,
                              brick_first_accept[bricks[lane]] - request)};
      if (taken[lane]) begin
        sweep_taken++;
      end else begin
        sweep_dropped++;
        if (offset + lane < turn)
          turn = offset + lane;
      end
      if (lane > 0 && taken[lane] && !taken[lane - 1])
        fail($sformatf("%s: lane %0d's brick was coded, though lane %0d's began a cycle earlier and was dropped",
                       what, lane, lane - 1));
    end
    $display("%s (first beats, cycles from the request)%s", what, line);
  endtask

  // BIST_START around the first beats of a brick on every lane. The first pass, at one phase, runs
  // from the brick's fourth beat to past the write's acknowledge and finds where the outcome
  // turns. The other seven phases repeat the cycles around the turn with every lane on each of
  // them, each after a warm-up brick held one cycle longer. The ports do not show what the warm-up
  // moves, so the idle wait itself is swept in +test=bist_wait, where they do.
  task automatic test_bist_start_sweep();
    int bricks [LANES];
    int span;
    int turn;
    int ignored;
    longint posted;
    logic [31:0] data;

    // Each lane's shortest brick with a second row, whose coding reads back the plane buffer
    for (int lane = 0; lane < case_lanes; lane++) begin
      bricks[lane] = -1;
      if (lane >= lane_count)
        continue;
      foreach (lane_bricks[lane][k]) begin
        int brick;
        brick = lane_bricks[lane][k];
        if (brick_length[brick] > 16 && (bricks[lane] < 0 || brick_length[brick] < brick_length[bricks[lane]]))
          bricks[lane] = brick;
      end
      if (bricks[lane] < 0) begin
        fail($sformatf("case short has no brick of two rows on lane %0d", lane));
        return;
      end
    end

    posted = cycle;
    reg_read(REG_ID, data);
    span = int'(reg_ack_cycle - posted) + 4;

    sweep_taken = 0;
    sweep_dropped = 0;
    turn = span + LANES;
    for (int offset = -SWEEP_BEFORE; offset <= span; offset += lane_count)
      sweep_point(0, offset, bricks, turn);
    if (sweep_taken == 0 || sweep_dropped == 0) begin
      fail($sformatf("BIST_START sweep: %0d bricks coded and %0d dropped, so it never crossed the demux decision",
                     sweep_taken, sweep_dropped));
      return;
    end
    $display("BIST_START sweep: the first brick dropped was offered %0d cycles after the write was posted", turn);

    for (int phase = 1; phase < 8; phase++)
      for (int offset = turn - lane_count; offset <= turn; offset++) begin
        ignored = turn;
        sweep_point(phase, offset, bricks, ignored);
      end
    $display("BIST_START sweep: %0d bricks coded and %0d dropped whole", sweep_taken, sweep_dropped);
  endtask

  // BIST_START around the TLAST of a brick A, with a brick B right behind it on the same lane. A
  // must complete and B is coded or dropped whole. The write's request sits on the reg_clk grid,
  // so the delay after A's beat moves it in steps of five cycles, and a skew of the brick against
  // reg_clk fills in the cycles between. The offset of a trial is the request less A's TLAST
  // acceptance, both seen at the ports.
  localparam int TLAST_STEP = 5;

  task automatic tlast_trial(input int brick_a, input int brick_b, input int skew, input int delay,
                             output bit taken, output int offset);
    int lane;
    int trigger;
    int held [LANES];
    logic [3:0] outcome;
    longint request;
    longint ack;
    string what;

    lane = brick_lane[brick_a];
    trigger = brick_length[brick_a] - 2;
    what = $sformatf("BIST_START on lane %0d, %0d cycles after beat %0d of brick A, skew %0d", lane, delay,
                     trigger, skew);
    @(posedge reg_clk);
    main_reset(MAIN_RESET_CYCLES);
    clear_rates();
    wait_cycles(20 + skew);
    queue_brick(brick_a, 1'b0, 1'b1);
    queue_held_brick(brick_b);
    while (accepted_beats[lane] < trigger)
      @(posedge clk);
    wait_cycles(delay);
    reg_write(REG_BIST_START, 32'(1 << lane));
    request = reg_request_cycle;
    ack = reg_ack_cycle;
    for (int other = 0; other < case_lanes; other++)
      held[other] = -1;
    held[lane] = brick_b;
    settle_held(held, 4'(1 << lane), request, ack, 1'b0, what, outcome);
    taken = outcome[lane];
    offset = int'(request - brick_last_accept[brick_a]);
    if (taken)
      $display("%s: request %0d cycles from A's TLAST beat, B coded (its first beat %0d cycles from the request)",
               what, offset, brick_first_accept[brick_b] - request);
    else
      $display("%s: request %0d cycles from A's TLAST beat, B dropped (its first beat %0d cycles from the request)",
               what, offset, brick_first_accept[brick_b] - request);
  endtask

  // On each lane a first pass at skew 0 finds the delays between which B's outcome turns, and
  // skews 1 to 4 repeat the two delays on either side of the turn. The sweep fails unless the
  // offsets met on each lane include every cycle from the last trial of the first pass before the
  // turn to the first after it, so that the turn is found to the cycle.
  task automatic test_bist_start_at_tlast();
    for (int lane = 0; lane < lane_count; lane++) begin
      int brick_a;
      int brick_b;
      int turn;
      int turn_offset;
      int before_offset;
      int offset;
      bit taken;
      bit first_taken;
      bit seen [int];
      string line;

      brick_a = -1;
      brick_b = -1;
      foreach (lane_bricks[lane][k]) begin
        int brick;
        brick = lane_bricks[lane][k];
        if (brick_a < 0 || brick_length[brick] < brick_length[brick_a])
          brick_a = brick;
      end
      foreach (lane_bricks[lane][k]) begin
        int brick;
        brick = lane_bricks[lane][k];
        if (brick != brick_a && brick_length[brick] > 16 &&
            (brick_b < 0 || brick_length[brick] < brick_length[brick_b]))
          brick_b = brick;
      end
      if (brick_b < 0 || brick_length[brick_a] < 4) begin
        fail($sformatf("case short lacks the lane %0d bricks of the TLAST sweep", lane));
        continue;
      end

      turn = -1;
      turn_offset = 0;
      first_taken = 1'b0;
      before_offset = 0;
      for (int delay = 0; delay <= 40; delay += TLAST_STEP) begin
        tlast_trial(brick_a, brick_b, 0, delay, taken, offset);
        seen[offset] = taken;
        if (delay == 0)
          first_taken = taken;
        if (taken == first_taken && turn < 0)
          before_offset = offset;
        else if (turn < 0) begin
          turn = delay;
          turn_offset = offset;
        end
      end
      if (turn < 0) begin
        fail($sformatf("TLAST sweep on lane %0d: brick B %s in every trial, so the sweep missed the decision",
                       lane, first_taken ? "coded" : "dropped"));
        continue;
      end

      for (int skew = 1; skew < TLAST_STEP; skew++) begin
        int moved;
        moved = skew == sweep_nudge ? skew + 1 : skew;
        tlast_trial(brick_a, brick_b, moved, turn - TLAST_STEP, taken, offset);
        seen[offset] = taken;
        tlast_trial(brick_a, brick_b, moved, turn, taken, offset);
        seen[offset] = taken;
      end
      line = "";
      for (int k = before_offset; k <= turn_offset; k++)
        if (!seen.exists(k))
          fail($sformatf("TLAST sweep on lane %0d: no trial met offset %0d, between %0d and %0d where B's outcome turned",
                         lane, k, before_offset, turn_offset));
        else if (seen[k])
          line = {line, $sformatf(" %0d coded", k)};
        else
          line = {line, $sformatf(" %0d dropped", k)};
      $display("TLAST sweep on lane %0d, B by offset:%s", lane, line);
    end

    // Every lane codes again after the aborted tests
    main_reset(MAIN_RESET_CYCLES);
    send_one_brick_per_lane(-1, "traffic after the BIST_START sweeps");
    check_idle_registers("after the BIST_START sweeps", 32'h0, 32'h0);
  endtask

  // BIST_START against the end of a brick's output. The lane's output is held with m_axis_tready
  // low, so the lane stays busy, and released a chosen number of cycles from the write. The phase
  // of a trial is the lane's last TLAST transfer less the write's reg_ack, both seen at the ports.
  // The write takes effect 10 to 20 cycles before its reg_ack, and the lane empties 1 or 2 cycles
  // before its last word transfers, so phases -22 to 3 take the lane's emptying from before the
  // start reaches the controller to past the end of its eight-cycle wait, one cycle at a time.
  localparam int PHASE_FIRST = -22;
  localparam int PHASE_LAST = 3;
  localparam int WAIT_LEAD = 80;

  task automatic bist_wait_trial(input int lane, input int brick, input int opening, output int phase);
    logic [31:0] data;
    longint request;
    longint ack;
    longint busy_poll;
    longint done_ack;
    int polls;
    string what;

    what = $sformatf("BIST_START on lane %0d, output released %0d cycles after the write is posted", lane,
                     opening - WAIT_LEAD);
    @(posedge reg_clk);
    main_reset(MAIN_RESET_CYCLES);
    clear_rates();
    wait_cycles(20);
    queue_brick(brick, 1'b0, 1'b1);
    wait_source_empty(what);
    ready_percent = 0;
    wait_cycles(100);
    reg_read(REG_STATUS, data);
    if (data[lane] !== 1'b1)
      fail($sformatf("%s: STATUS %h, lane not busy with its output held", what, data));

    @(posedge reg_clk);
    fork
      begin
        wait_cycles(WAIT_LEAD);
        reg_write(REG_BIST_START, 32'(1 << lane));
        request = reg_request_cycle;
        ack = reg_ack_cycle;
      end
      begin
        wait_cycles(opening);
        ready_percent = 100;
      end
    join
    wait_drain(what);
    phase = int'(lane_last_word(lane) - ack);
    await_bist_done(4'(1 << lane), request, ack, $sformatf("%s, phase %0d", what, phase), data,
                    busy_poll, done_ack, polls);
    reg_read(REG_BIST_RESULT + 8'(lane), data);
    if (data[1:0] !== 2'b11 || data[6:2] !== 5'h0 || data[31:16] != 16'(BIST_CYCLES))
      fail($sformatf("%s: BIST_RESULT %h, expected done and pass after %0d cycles", what, data, BIST_CYCLES));
    check_idle_registers(what, 32'h0, 32'h0);
  endtask

  // On each lane a first trial finds the phase of one opening, and the others step it over every
  // phase from PHASE_FIRST to PHASE_LAST. The sweep fails unless the ports showed each of them on
  // every lane.
  task automatic test_bist_wait_sweep();
    load_case("short");
    initial_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      int brick;
      int phase;
      int first;
      bit seen [int];

      seen.delete();
      brick = lane_bricks[lane][0];
      foreach (lane_bricks[lane][k])
        if (brick_length[lane_bricks[lane][k]] > brick_length[brick])
          brick = lane_bricks[lane][k];
      $display("BIST idle wait: lane %0d, brick of %0d beats", lane, brick_length[brick]);

      bist_wait_trial(lane, brick, WAIT_LEAD, first);
      seen[first] = 1'b1;
      for (int target = PHASE_FIRST; target <= PHASE_LAST; target++) begin
        int opening;
        opening = WAIT_LEAD + target - first + (target == sweep_nudge ? 1 : 0);
        if (opening < 0) begin
          fail($sformatf("BIST idle wait on lane %0d: phase %0d needs an opening %0d cycles before the write's lead",
                         lane, target, -opening));
          continue;
        end
        if (target != first) begin
          bist_wait_trial(lane, brick, opening, phase);
          seen[phase] = 1'b1;
        end
      end
      for (int target = PHASE_FIRST; target <= PHASE_LAST; target++)
        if (!seen.exists(target))
          fail($sformatf("BIST idle wait on lane %0d: no trial met phase %0d", lane, target));
      $display("BIST idle wait on lane %0d: %0d phases met, %0d to %0d wanted", lane, seen.num(), PHASE_FIRST,
               PHASE_LAST);
    end
  endtask

  // Every register of the map
  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CONFIG)
      return config_value;
    return 32'h0;
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] result;
    longint start_request;
    longint start_ack;
    longint busy_poll;
    longint done_ack;
    int polls;
    int slowest;
    int brick;
    int dropped;
    int clean_cycles;

    load_case("short");
    initial_reset();

    // Reset values over the whole address space
    for (int address = 0; address < 256; address++)
      reg_expect(8'(address), reset_value(8'(address)), "reset value");

    // Read-only registers and unmapped addresses ignore writes
    for (int address = 0; address < 256; address++)
      if (address != REG_BIST_START && address != REG_ERROR && address != REG_DROP_COUNT)
        reg_write(8'(address), 32'hFFFF_FFFF);
    wait_cycles(200);
    for (int address = 0; address < 256; address++)
      reg_expect(8'(address), reset_value(8'(address)), "after writes to read-only and unmapped addresses");

    // STATUS busy and BRICK_COUNT
    brick = lane_bricks[1][0];
    foreach (lane_bricks[1][k])
      if (brick_length[lane_bricks[1][k]] > brick_length[brick])
        brick = lane_bricks[1][k];
    queue_brick(brick, 1'b0, 1'b1);
    wait_cycles(40);
    reg_read(REG_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("STATUS %h while lane 1 carries a brick, expected 00000002", data));
    wait_source_empty("registers");
    wait_drain("registers");
    check_idle_registers("one brick on lane 1", 32'h0, 32'h0);

    // BIST on lane 2 with beats dropped while it runs
    reg_write(REG_BIST_START, 32'h4);
    start_request = reg_request_cycle;
    start_ack = reg_ack_cycle;
    reg_read(REG_STATUS, data);
    if (data !== 32'h40)
      fail($sformatf("STATUS %h with BIST running on idle lane 2, expected 00000040", data));
    reg_expect(REG_BIST_START, 32'h0, "BIST_START while BIST runs");
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE while lane 2's test runs");
    reg_expect(REG_BIST_RESULT + 8'd2, 32'h0, "BIST_RESULT of lane 2 while its test runs");
    brick = lane_bricks[2][0];
    queue_brick(brick, 1'b1, 1'b1);
    dropped = brick_length[brick];
    wait_source_empty("dropped brick");
    reg_expect(REG_ERROR, 32'h2, "ERROR after beats for a lane under BIST");
    reg_expect(REG_DROP_COUNT, 32'(dropped), "DROP_COUNT after beats for a lane under BIST");

    // A second start for a running lane is ignored
    while (cycle - start_request < 1500)
      @(posedge clk);
    reg_write(REG_BIST_START, 32'h4);
    await_bist_done(4'h4, start_request, start_ack, "BIST on lane 2 with a second start", data,
                    busy_poll, done_ack, polls);
    reg_expect(REG_BIST_DONE, 32'h4, "BIST_DONE after lane 2");
    reg_read(REG_BIST_RESULT + 8'd2, result);
    if (result[1:0] !== 2'b11 || result[15:2] !== 0 || result[31:16] == 0)
      fail($sformatf("BIST_RESULT of lane 2 %h, expected done and pass with a cycle count", result));
    if (cycle - start_request > int'(result[31:16]) + 1000)
      fail($sformatf("BIST on lane 2 done %0d cycles after its start for a %0d-cycle test: the second start restarted it",
                     cycle - start_request, result[31:16]));

    // W1C and write-to-clear
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h2, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2, "ERROR after writing 1 to bit 0");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, "ERROR after writing ones");
    reg_write(REG_DROP_COUNT, 32'h1234_5678);
    reg_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");

    // Read-only writes leave the BIST results alone
    reg_write(REG_BIST_DONE, 32'h0);
    reg_write(REG_BIST_RESULT + 8'd2, 32'h0);
    reg_expect(REG_BIST_DONE, 32'h4, "BIST_DONE after a write");
    reg_expect(REG_BIST_RESULT + 8'd2, result, "BIST_RESULT after a write");

    // Lane 2 works again after its BIST
    queue_brick(lane_bricks[2][1], 1'b0, 1'b1);
    wait_source_empty("lane 2 after BIST");
    wait_drain("lane 2 after BIST");
    check_idle_registers("lane 2 after BIST", 32'h0, 32'h0);

    // A clean BIST on lane 1 takes as long as lane 2's
    run_bist(4'h2, 4'h4, slowest);
    clean_cycles = bist_cycles[1];
    if (clean_cycles != int'(result[31:16]))
      fail($sformatf("BIST on lane 1 took %0d cycles, lane 2 after a second start %0d", clean_cycles,
                     result[31:16]));

    // A TDEST beyond the lanes is taken, dropped and counted, and the port goes on
    if (lane_count < LANES) begin
      brick = lane_bricks[lane_count][0];
      queue_brick(brick, 1'b1, 1'b1);
      queue_brick(lane_bricks[0][0], 1'b0, 1'b1);
      wait_source_empty("TDEST beyond the lanes");
      wait_drain("TDEST beyond the lanes");
      check_idle_registers("TDEST beyond the lanes", 32'h1, 32'(brick_length[brick]));
      reg_write(REG_ERROR, 32'h2);
      reg_expect(REG_ERROR, 32'h1, "ERROR after writing 1 to bit 1");
      reg_write(REG_ERROR, 32'h1);
      reg_expect(REG_ERROR, 32'h0, "ERROR after writing 1 to bit 0");
    end else begin
      $display("NOTE: ERROR bit 0 (TDEST naming no lane) cannot be reached, since four lanes use every code of the two TDEST bits");
    end
    $display("NOTE: DROP_COUNT saturation needs 2^32 dropped beats and is not simulated");
  endtask

  // Resets
  int reset_brick_position [LANES];
  bit shortest_only = 1'b0;

  function automatic void queue_short_bricks();
    for (int lane = 0; lane < lane_count; lane++) begin
      int brick;
      brick = lane_bricks[lane][reset_brick_position[lane]];
      reset_brick_position[lane] = (reset_brick_position[lane] + 1) % lane_bricks[lane].size();
      if (shortest_only)
        foreach (lane_bricks[lane][k])
          if (brick_length[lane_bricks[lane][k]] < brick_length[brick])
            brick = lane_bricks[lane][k];
      queue_brick(brick, 1'b0, 1'b1);
    end
  endfunction

  task automatic read_right_away(string what);
    logic [31:0] data;
    int status;
    reg_access(1'b0, REG_ID, '0, data, status);
    if (status == 0 && data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h right after the reset", what, data));
  endtask

  task automatic traffic_after_reset(string what);
    wait_source_empty(what);
    wait_drain(what);
  endtask

  // One register access with a reset starting at the given clk cycle of it
  task automatic reset_in_access(int kind, int offset, bit write);
    logic [31:0] data;
    int status;
    string what;
    what = $sformatf("%s reset %0d cycles into a %s", kind == 0 ? "main" : (kind == 1 ? "register" : "both"),
                     offset, write ? "write" : "read");
    fork
      begin
        reg_access(write, write ? REG_ERROR : REG_CONFIG, 32'h3, data, status);
        if (status == 0 && !write && data !== config_value)
          fail($sformatf("%s: CONFIG reads %h", what, data));
        if (status == 1 && kind == 0)
          fail($sformatf("%s: access abandoned", what));
      end
      begin
        wait_cycles(offset);
        if (kind == 0)
          main_reset(MAIN_RESET_CYCLES);
        else if (kind == 1)
          reg_reset(REG_RESET_CYCLES);
        else
          both_resets();
        queue_short_bricks();
      end
    join
    read_right_away(what);
    traffic_after_reset(what);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int access_cycles;
    int offset;
    longint started;

    load_case("short");
    for (int lane = 0; lane < case_lanes; lane++)
      reset_brick_position[lane] = 0;
    shortest_only = 1'b0;

    // Random start: inputs toggle before any reset
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    random_inputs = 1'b1;
    wait_cycles(40);
    fork
      both_resets();
      begin
        wait_cycles(3);
        random_inputs = 1'b0;
        drive_idle();
        reg_req = 1'b0;
        m_axis_tready = 1'b1;
      end
    join
    checks_on = 1'b1;
    fork
      queue_short_bricks();
      read_right_away("both resets from a random start");
    join
    traffic_after_reset("both resets from a random start");
    read_lane_count();
    for (int address = 0; address < 'h24; address++)
      if (address != REG_BRICK_COUNT && address != REG_BRICK_COUNT + 1 &&
          address != REG_BRICK_COUNT + 2 && address != REG_BRICK_COUNT + 3)
        reg_expect(8'(address), reset_value(8'(address)), "reset value after a random start");
    check_idle_registers("after a random start", 32'h0, 32'h0);

    // Main reset alone in mid-traffic, with a register read in flight
    for (int trial = 0; trial < 3; trial++) begin
      int delay;
      string what;
      delay = 150 + 211 * trial;
      what = $sformatf("main reset in mid-traffic %0d", trial);
      ready_percent = 50;
      for (int lane = 0; lane < lane_count; lane++)
        foreach (lane_bricks[lane][k])
          queue_brick(lane_bricks[lane][k], 1'b0, 1'b1);
      fork
        begin
          wait_cycles(delay - 20);
          read_right_away({what, " (read in flight)"});
        end
        begin
          wait_cycles(delay);
          beats_into_reset = 0;
          main_reset(MAIN_RESET_CYCLES);
          ready_percent = 100;
          queue_short_bricks();
        end
      join
      $display("%s: %0d beats taken between the pin and the synchronised reset", what, beats_into_reset);
      traffic_after_reset(what);
      check_idle_registers(what, 32'h0, 32'h0);
    end

    // Both ports busy on the edges between the pin and the synchronised reset: output words held
    // back by m_axis_tready are released, and new beats offered, as rst_n falls
    for (int trial = 0; trial < 2; trial++) begin
      string what;
      what = $sformatf("transfers offered into a main reset %0d", trial);
      queue_short_bricks();
      wait_source_empty(what);
      ready_percent = 0;
      wait_cycles(600 + 7 * trial);
      beats_into_reset = 0;
      words_into_reset = 0;
      fork
        main_reset(MAIN_RESET_CYCLES);
        begin
          wait (!rst_n);
          ready_percent = 100;
          queue_short_bricks();
        end
      join
      $display("%s: %0d beats and %0d words taken between the pin and the synchronised reset", what,
               beats_into_reset, words_into_reset);
      queue_short_bricks();
      traffic_after_reset(what);
      check_idle_registers(what, 32'h0, 32'h0);
    end

    // A brick on every lane offered from each cycle around the release. Its beats must wait for
    // the demux to leave reset and then be coded whole, which they could not be if a lane took one
    // while still in reset.
    for (int delay = 0; delay <= 4; delay++) begin
      string what;
      what = $sformatf("bricks offered %0d cycles after rst_n rises", delay);
      queue_short_bricks();
      traffic_after_reset(what);
      main_reset(MAIN_RESET_CYCLES);
      wait_cycles(delay);
      queue_short_bricks();
      traffic_after_reset(what);
      check_idle_registers(what, 32'h0, 32'h0);
    end
    $display("resets: a beat waiting as rst_n rose was taken on edge 3 after it %0d times and on edge 4 %0d times",
             exit_transfers[3], exit_transfers[4]);
    if (exit_transfers[3] + exit_transfers[4] == 0)
      fail("resets: no beat was waiting at s_axis as rst_n rose");

    // Main reset aborts a BIST and clears its results
    reg_write(REG_BIST_START, 32'h2);
    wait_cycles(500);
    fork
      main_reset(MAIN_RESET_CYCLES);
      begin
        wait_cycles(6);
        read_right_away("read in flight during a main reset");
      end
    join
    reg_expect(REG_STATUS, 32'h0, "STATUS after a main reset during BIST");
    reg_expect(REG_BIST_DONE, 32'h0, "BIST_DONE after a main reset during BIST");
    reg_expect(REG_BIST_RESULT + 8'd1, 32'h0, "BIST_RESULT after a main reset during BIST");
    queue_short_bricks();
    traffic_after_reset("main reset during BIST");
    check_idle_registers("main reset during BIST", 32'h0, 32'h0);

    // Register reset alone in mid-access while traffic runs on
    for (int lane = 0; lane < lane_count; lane++)
      queue_brick(lane_bricks[lane][0], 1'b0, 1'b1);
    wait_cycles(100);
    fork
      begin
        int status;
        reg_access(1'b0, REG_BRICK_COUNT, '0, data, status);
      end
      begin
        wait_cycles(12);
        reg_reset(REG_RESET_CYCLES);
        read_right_away("register reset in mid-access");
      end
    join
    traffic_after_reset("register reset in mid-access");
    check_idle_registers("register reset in mid-access", 32'h0, 32'h0);

    // Length of one register access in clk cycles
    started = cycle;
    reg_read(REG_ID, data);
    access_cycles = int'(reg_ack_cycle - started) + 6;
    $display("resets: one register access spans %0d clk cycles; sweeping resets over each", access_cycles);

    // Each reset started in each clk cycle of a register transfer
    shortest_only = 1'b1;
    for (int kind = 0; kind < 3; kind++)
      for (offset = 0; offset < access_cycles; offset++)
        reset_in_access(kind, offset, offset % 4 == 3);
    check_idle_registers("after the sweeps", 32'h0, 32'h0);
  endtask

  // Output port tests. Each begins with a main reset of its own, so that it can follow another
  // test in one run.
  task automatic begin_port_test(string name);
    load_case(name);
    if (checks_on) begin
      main_reset(MAIN_RESET_CYCLES);
      wait_cycles(8);
    end else begin
      initial_reset();
    end
    clear_rates();
    clear_spacing();
    ready_percent = 100;
    single_drop_percent = 0;
    gap_percent = 0;
  endtask

  function automatic void report_spacing(string what, int tid, bit must_be_tight);
    $display("%s: tid %0d sent %0d words, %0d of them two edges after the one before", what, tid,
             tid_transfers[tid], tight_pairs[tid]);
    if (must_be_tight && tight_pairs[tid] == 0)
      fail($sformatf("%s: tid %0d never sent two words two edges apart, so it never had several words waiting",
                     what, tid));
  endfunction

  // m_axis_tready rises this long after lane 0's first beat, when the lane and the merge are full
  localparam int STALL_RELEASE_CYCLES = 300;
  localparam int SINGLE_DROP_PERCENT = 25;

  // Lane 0's alternating row makes 16 tail words, which pile up while m_axis_tready is low from
  // before the first beat and must still leave a cycle between them once it rises. Then every
  // lane sends while m_axis_tready drops for single cycles. Each lane releases a long pending run
  // as a burst of coded words, which must show words two edges apart and none closer.
  task automatic test_stall_spacing();
    string what;

    begin_port_test("stall_spacing");

    // Row held back from its first beat
    what = "stall_spacing, m_axis_tready low from before the first beat";
    ready_percent = 0;
    queue_brick(lane_bricks[0][0], 1'b0, 1'b1);
    wait (accepted_beats[0] != 0);
    wait (cycle >= first_accept[0] + STALL_RELEASE_CYCLES);
    ready_percent = 100;
    wait_source_empty(what);
    wait_drain(what);
    report_spacing(what, 0, 1'b0);
    report_spacing(what, 1, 1'b1);
    check_idle_registers(what, 32'h0, 32'h0);

    // Single-cycle drops on every lane
    what = "stall_spacing, single-cycle drops of m_axis_tready";
    clear_spacing();
    single_drop_percent = SINGLE_DROP_PERCENT;
    for (int lane = 0; lane < lane_count; lane++)
      foreach (lane_bricks[lane][k])
        if (lane != 0 || k != 0)
          queue_brick(lane_bricks[lane][k], 1'b0, 1'b1);
    wait_source_empty(what);
    wait_drain(what);
    single_drop_percent = 0;
    for (int tid = 0; tid < 2 * lane_count; tid++)
      report_spacing(what, tid, tid % 2 == 0);
    check_idle_registers(what, 32'h0, 32'h0);
  endtask

  // Tail and coded substreams that meet a word boundary before their end, with m_axis_tready high
  // and then high half the time
  task automatic test_tail_boundary();
    begin_port_test("tail_boundary");
    void'(queue_whole_case(1'b0));
    wait_source_empty("tail_boundary");
    wait_drain("tail_boundary");
    check_idle_registers("tail_boundary", 32'h0, 32'h0);

    ready_percent = 50;
    void'(queue_whole_case(1'b0));
    wait_source_empty("tail_boundary with m_axis_tready high half the time");
    wait_drain("tail_boundary with m_axis_tready high half the time");
    ready_percent = 100;
    check_idle_registers("tail_boundary with m_axis_tready high half the time", 32'h0, 32'h0);
  endtask

  bit started = 1'b0;
  bit test_known = 1'b0;
  string test_names [13] = '{"workload", "mbist", "mbist_stuck", "bist_traffic", "bist_wait", "resets",
                             "backpressure", "serial", "registers", "specials", "short",
                             "stall_spacing", "tail_boundary"};

  function automatic bit port_test(string name);
    return name == "stall_spacing" || name == "tail_boundary";
  endfunction

  // A run may list tests with commas, because sign-off takes twelve runs at most. Only the output
  // port tests, which reset the design first, may follow another.
  function automatic void split_tests(string list);
    int start;
    test_queue.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_queue.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  bit port_turn = 1'b0;

  task automatic end_test();
    if (test_queue.size() == 0)
      finish_run();
    test_name = test_queue.pop_front();
    port_turn = port_test(test_name);
    test_error_count = 0;
  endtask

  // Watchdog
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    report_missing();
    finish_run();
  end

  initial begin
    started = 1'b0;
    case_lanes = LANES;
    lane_count = 3;
    tid_count = TIDS;
    error_count = 0;
    finished = 1'b0;
    checks_on = 1'b0;
    random_inputs = 1'b0;
    watchdog_cycles = 0;
    ready_percent = 100;
    ready_level = 50;
    single_drop_percent = 0;
    gap_percent = 0;
    next_lane = 0;
    offered_entry = -1;
    reg_busy = 1'b0;
    job_valid = 1'b0;
    waiting = 1'b0;
    stalled = 1'b0;
    never = 1'b0;
    finish_requested = 1'b0;
    feed_other_lanes = 1'b0;
    main_low_edges = 0;
    main_high_edges = 0;
    reg_low_edges = 0;
    previous_reg_ack = 1'b0;
    previous_rst_n = 1'b0;
    stall_valid = 1'b0;
    passthrough_known = 1'b0;
    beats_into_reset = 0;
    words_into_reset = 0;
    last_progress = 0;
    for (int tid = 0; tid < tid_count; tid++) begin
      output_count[tid] = 0;
      tlast_cycle[tid] = 0;
    end
    clear_scoreboard();
    clear_rates();
    clear_spacing();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    pt_in_tag = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", run_tests))
      run_tests = "workload";
    split_tests(run_tests);
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    void'($value$plusargs("ready=%d", ready_override));
    void'($value$plusargs("gap=%d", gap_override));
    void'($value$plusargs("sweep_nudge=%d", sweep_nudge));
    void'($value$plusargs("first_transfer_edge=%d", first_transfer_edge));
    void'($value$plusargs("ready_by_edge=%d", ready_by_edge));
    foreach (exit_transfers[k])
      exit_transfers[k] = 0;
    accepted_since_rise = 1'b1;
    offered_at_rise = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("RUN test=%s seed=%0d clk %0.3f ns reg_clk %0.3f ns", run_tests, seed, clk_period, 5.0);

    foreach (test_queue[k]) begin
      test_known = 1'b0;
      foreach (test_names[n])
        if (test_queue[k] == test_names[n])
          test_known = 1'b1;
      if (!test_known) begin
        fail($sformatf("unknown test %s", test_queue[k]));
        finish_run();
      end
      if (k > 0 && !port_test(test_queue[k])) begin
        fail($sformatf("test %s cannot follow another in one run", test_queue[k]));
        finish_run();
      end
    end
    test_name = test_queue.pop_front();
    port_turn = port_test(test_name);
    started = 1'b1;
  end

  // One process per test keeps each compiled routine small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      watchdog_cycles = 200000;
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist" || test_name == "mbist_stuck") begin
      watchdog_cycles = 100000;
      test_mbist(test_name == "mbist_stuck");
      end_test();
    end
  end

  // Whole cases in file order: specials as sent and then with TLAST words held back, specials
  // with a random m_axis_tready, and short with random gaps in s_axis_tvalid
  initial begin
    wait (started);
    if (test_name == "specials" || test_name == "backpressure" || test_name == "short") begin
      watchdog_cycles = 300000;
      if (test_name == "backpressure")
        ready_percent = -1;
      if (test_name == "short")
        gap_percent = 30;
      run_case(test_name == "short" ? "short" : "specials", test_name, 1'b1);
      if (test_name == "specials")
        test_held_close();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_traffic") begin
      watchdog_cycles = 300000;
      test_bist_traffic();
      test_bist_start_sweep();
      test_bist_start_at_tlast();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_wait") begin
      watchdog_cycles = 600000;
      test_bist_wait_sweep();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      watchdog_cycles = 400000;
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "serial") begin
      watchdog_cycles = 200000;
      test_serial();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      watchdog_cycles = 200000;
      test_registers();
      end_test();
    end
  end

  // Output port tests, alone or after another test
  initial begin
    wait (started);
    forever begin
      wait (port_turn);
      watchdog_cycles = cycle + 100000;
      if (test_name == "stall_spacing")
        test_stall_spacing();
      else
        test_tail_boundary();
      end_test();
    end
  end

endmodule
