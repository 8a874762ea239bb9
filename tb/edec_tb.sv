`timescale 1ns/1ps

module edec_tb;

  // the design's default, checked against ID
  localparam int LANES = 4;
  localparam int SUBS = 3 * LANES;
  localparam int CASE_LANES = 8;
  localparam int CHUNK_DEPTH = 1 << 15;
  localparam int RP_SLOTS = 1 << 14;
  localparam longint RP_PERIOD_PS = 5000;
  localparam longint RP_OFFSET_PS = 1300;
  // An access takes about 3 rp_clk and 4 clk cycles, and a table write waits for a cycle free of table reads, so
  // 3 us is far beyond either.
  localparam int RP_TIMEOUT_NS = 3000;

  // A longer pm_ready low run outside reset means a credit that does not come back.
  localparam int PM_LOW_LIMIT = 32;

  // Every place is free again well within this many cycles of the last accepted write (an idle lane writes within
  // 16), so pm_ready low after such a quiet spell is a place that the write path has lost track of.
  localparam int PM_QUIET_LIMIT = 64;

  // Words of one lane that can sit between the lane and the lat_ port (packer stages and skid buffer).
  localparam int PACKER_SLACK = 16;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_ERROR = 12'h003;
  localparam logic [11:0] REG_WEIGHT = 12'h004;
  localparam logic [11:0] REG_RATES = 12'h005;
  localparam logic [11:0] REG_LEN = 12'h008;
  localparam logic [11:0] REG_BINS = 12'h010;
  localparam logic [11:0] REG_TAB_LO = 12'h018;
  localparam logic [11:0] REG_TAB_HI = 12'h019;
  localparam logic [11:0] REG_TAB_ADDR = 12'h01A;

  localparam logic [31:0] ID_RESET = {16'hEDEC, LANES[7:0], 8'h01};
  localparam logic [31:0] WEIGHT_RESET = 32'h80808080;
  localparam logic [31:0] RATES_RESET = 32'h00000074;
  localparam logic [31:0] LEN_RESET = 32'h00000100;
  localparam logic [31:0] BAD_TAG = 32'h80000000;

  localparam logic [63:0] CHUNK_SENTINEL = 64'hC0DE5EED0BADF00D;
  localparam logic [139:0] EXPECT_SENTINEL = {3'b111, 137'd0};

  // CLOCKS
  real period_ns;
  longint clk_period_ps;
  longint clk_low_ps;
  logic clk = 1'b0;
  logic rp_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_low_ps = clk_period_ps / 2;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps - clk_low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(real'(RP_OFFSET_PS) / 1000.0);
    forever begin
      #(real'(RP_PERIOD_PS / 2) / 1000.0);
      rp_clk = 1'b1;
      #(real'(RP_PERIOD_PS / 2) / 1000.0);
      rp_clk = 1'b0;
    end
  end

  // DUT
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic bs_valid = 1'b0;
  logic [63:0] bs_data = '0;
  logic [2:0] bs_lane = '0;
  logic [1:0] bs_sub = '0;
  logic pm_valid = 1'b0;
  logic [2:0] pm_lane = '0;
  logic [7:0] pm_addr = '0;
  logic [127:0] pm_data = '0;
  logic lat_ready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  wire bs_ready;
  wire [3*LANES-1:0] bs_room;
  wire pm_ready;
  wire lat_valid;
  wire [127:0] lat_data;
  wire [2:0] lat_lane;
  wire [7:0] lat_addr;
  wire lat_last;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [19:0] scan_out;

  edec dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_lane(bs_lane),
    .bs_sub(bs_sub),
    .bs_room(bs_room),
    .pm_valid(pm_valid),
    .pm_ready(pm_ready),
    .pm_lane(pm_lane),
    .pm_addr(pm_addr),
    .pm_data(pm_data),
    .lat_valid(lat_valid),
    .lat_ready(lat_ready),
    .lat_data(lat_data),
    .lat_lane(lat_lane),
    .lat_addr(lat_addr),
    .lat_last(lat_last),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  string test_name;
  int failures = 0;

  // The run stops at the failure limit, which keeps failing runs short. A higher +fail_limit lets a run go on past
  // one broken part to the checks after it.
  int fail_limit = 25;

  initial
    void'($value$plusargs("fail_limit=%d", fail_limit));

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
    if (failures >= fail_limit) begin
      $display("BENCH FAIL test=%s: stopped after %0d failed checks", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE test=%s t=%0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  // EDGE COUNTERS
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  bit core_checks_on = 1'b0;
  longint rp_cycle = 0;
  int rp_low_edges = 0;
  int rp_high_edges = 0;
  int rp_last_low = 0;
  bit rp_checks_on = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 2)
        core_checks_on = 1'b1;
    end else begin
      if (core_high_edges == 0)
        core_last_low = core_low_edges;
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end
  end

  always @(posedge rp_clk) begin
    rp_cycle = rp_cycle + 1;
    if (!rp_rst_n) begin
      rp_low_edges = rp_low_edges + 1;
      rp_high_edges = 0;
      if (rp_low_edges >= 2)
        rp_checks_on = 1'b1;
    end else begin
      if (rp_high_edges == 0)
        rp_last_low = rp_low_edges;
      rp_high_edges = rp_high_edges + 1;
      rp_low_edges = 0;
    end
  end

  // The registered reset acts two edges after the pin changes, in both directions. In test mode the pin acts at once.
  // Between a release and the next edge the low count still belongs to the reset being released.
  function automatic bit core_in_reset();
    if (test_mode)
      return !rst_n;
    if (!rst_n || core_high_edges == 0)
      return core_low_edges >= 2;
    return core_high_edges <= 1 && core_last_low >= 2;
  endfunction

  function automatic bit rp_in_reset();
    if (!rp_rst_n || rp_high_edges == 0)
      return rp_low_edges >= 2;
    return rp_high_edges <= 1 && rp_last_low >= 2;
  endfunction

  // rp_ack is a flop with a synchronous reset, so an acknowledge launched at the edge where the reset takes
  // effect is still seen for one cycle; the access it ends was performed before the reset.
  function automatic bit rp_ack_held_low();
    if (!rp_rst_n || rp_high_edges == 0)
      return rp_low_edges >= 3;
    return rp_high_edges <= 1 && rp_last_low >= 3;
  endfunction

  // Reset pins never move within 20 ps of an edge of either clock, so that bench and synchronizer agree on the edge count.
  function automatic bit near_edge();
    real now;
    longint now_ps;
    longint clk_phase;
    longint rp_phase;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    clk_phase = now_ps % clk_period_ps;
    rp_phase = (now_ps + RP_PERIOD_PS - RP_OFFSET_PS) % (RP_PERIOD_PS / 2);
    return clk_phase < 20 || clk_phase > clk_period_ps - 20 || (clk_phase > clk_low_ps - 20 && clk_phase < clk_low_ps + 20)
           || rp_phase < 20 || rp_phase > RP_PERIOD_PS / 2 - 20;
  endfunction

  task automatic clear_of_edges();
    while (near_edge())
      #0.025;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_rp_reset(input real length_ns);
    clear_of_edges();
    rp_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rp_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
  endtask

  // CASE DATA
  string case_name;
  logic [63:0] case_cdf [128];
  logic [31:0] case_config [16];
  logic [127:0] case_map [256 * CASE_LANES];
  logic [63:0] case_chunks [CHUNK_DEPTH];
  logic [63:0] case_chunk_index [3 * CASE_LANES];
  logic [139:0] case_expect [256 * CASE_LANES];
  logic [63:0] case_expect_index [CASE_LANES];
  logic [31:0] case_bins [CASE_LANES];
  logic [31:0] case_finish [256 * CASE_LANES];
  logic [63:0] table_held [128];
  bit table_known = 1'b0;
  bit case_notes = 1'b1;

  function automatic int case_len(input int lane);
    return int'(case_config[2 + lane][8:0]);
  endfunction

  function automatic logic [7:0] case_lanes();
    logic [7:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = case_len(lane) != 0;
    return mask;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [9];
    int start;
    int count;
    folder = {"tests/cases/", name, "/"};
    files = '{"cdf.hex", "config.hex", "map.hex", "chunks.hex", "chunk_index.hex", "expect.hex", "expect_index.hex", "bins.hex", "finish.hex"};
    case_name = name;
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case file %s%s missing", folder, files[i]));
        finish_run();
      end

    // sentinels show short files
    foreach (case_cdf[i]) case_cdf[i] = CHUNK_SENTINEL;
    foreach (case_config[i]) case_config[i] = 32'hFFFFFFFF;
    foreach (case_map[i]) case_map[i] = {2{CHUNK_SENTINEL}};
    foreach (case_chunks[i]) case_chunks[i] = CHUNK_SENTINEL;
    foreach (case_chunk_index[i]) case_chunk_index[i] = CHUNK_SENTINEL;
    foreach (case_expect[i]) case_expect[i] = EXPECT_SENTINEL;
    foreach (case_expect_index[i]) case_expect_index[i] = CHUNK_SENTINEL;
    foreach (case_bins[i]) case_bins[i] = 32'hFFFFFFFF;
    foreach (case_finish[i]) case_finish[i] = 32'hFFFFFFFF;

    $readmemh({folder, "cdf.hex"}, case_cdf);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "map.hex"}, case_map);
    $readmemh({folder, "chunks.hex"}, case_chunks);
    $readmemh({folder, "chunk_index.hex"}, case_chunk_index);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "expect_index.hex"}, case_expect_index);
    $readmemh({folder, "bins.hex"}, case_bins);
    $readmemh({folder, "finish.hex"}, case_finish);

    // consistency
    if (case_cdf[127] == CHUNK_SENTINEL || case_config[15] == 32'hFFFFFFFF || case_map[256 * CASE_LANES - 1] == {2{CHUNK_SENTINEL}}
        || case_chunk_index[3 * CASE_LANES - 1] == CHUNK_SENTINEL || case_expect_index[CASE_LANES - 1] == CHUNK_SENTINEL
        || case_bins[CASE_LANES - 1] == 32'hFFFFFFFF)
      fail($sformatf("case %s: a file is shorter than its format", name));
    for (int lane = 0; lane < LANES; lane++) begin
      start = int'(case_expect_index[lane][63:32]);
      count = int'(case_expect_index[lane][31:0]);
      if (case_config[2 + lane] > 256 || count != case_len(lane) || start + count > 256 * CASE_LANES)
        fail($sformatf("case %s lane %0d: LEN %0d does not match %0d expected words", name, lane, case_config[2 + lane], count));
      for (int word = 0; word < count && start + word < 256 * CASE_LANES; word++)
        if (case_expect[start + word][139:137] != 3'b000 || case_expect[start + word][136] != (word == count - 1)
            || case_finish[start + word] == 32'hFFFFFFFF || (word > 0 && case_finish[start + word] <= case_finish[start + word - 1]))
          fail($sformatf("case %s lane %0d: expected word %0d malformed", name, lane, word));
      for (int sub = 0; sub < 3; sub++) begin
        start = int'(case_chunk_index[3 * lane + sub][63:32]);
        count = int'(case_chunk_index[3 * lane + sub][31:0]);
        if (start + count > CHUNK_DEPTH || (count > 0 && case_chunks[start + count - 1] == CHUNK_SENTINEL))
          fail($sformatf("case %s lane %0d sub %0d: chunk range outside chunks.hex", name, lane, sub));
      end
    end
    if (case_notes)
      note($sformatf("case %s loaded, WEIGHT %08x RATES %08x", name, case_config[0], case_config[1]));
  endtask

  // LANE EXPECTATIONS
  logic [139:0] lane_expect [LANES][256];
  int lane_finish [LANES][256];
  int lane_expect_count [LANES];
  int lane_received [LANES];
  bit lane_armed [LANES];
  bit lane_ignore [LANES];
  int lane_bins [LANES];
  longint lane_start_cycle [LANES];
  longint lane_last_cycle [LANES];
  int ignored_words = 0;

  // A probed lane counts the words that differ from the case instead of failing on them.
  bit lane_probe [LANES];
  int lane_mismatches [LANES];

  // A lane whose last word has been taken must read idle in the next STATUS read, unless a start for it comes first.
  bit idle_due [LANES];
  longint idle_due_cycle [LANES];

  task automatic arm_expect(input int lane);
    int start;
    start = int'(case_expect_index[lane][63:32]);
    lane_expect_count[lane] = case_len(lane);
    for (int word = 0; word < case_len(lane); word++) begin
      lane_expect[lane][word] = case_expect[start + word];
      lane_finish[lane][word] = int'(case_finish[start + word]);
    end
    lane_received[lane] = 0;
    lane_bins[lane] = int'(case_bins[lane]);
    lane_ignore[lane] = 1'b0;
    lane_armed[lane] = 1'b1;
  endtask

  function automatic bit lane_done(input int lane);
    return lane_armed[lane] && lane_received[lane] >= lane_expect_count[lane];
  endfunction

  function automatic bit lanes_done(input logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && !lane_done(lane))
        return 1'b0;
    return 1'b1;
  endfunction

  // BITSTREAM SOURCE
  typedef struct packed {
    logic [2:0] lane;
    logic [1:0] sub;
    logic [63:0] data;
  } raw_chunk_t;

  // Each substream's chunks sit in a fixed store with head and tail counts.
  // An array of queues filled by push_back is built wrongly by the simulator
  // (every queue also received the earlier queues' chunks), so none is used.
  localparam int SOURCE_DEPTH = 4096;
  logic [63:0] source_store [SUBS][SOURCE_DEPTH];
  int          source_head [SUBS];
  int          source_tail [SUBS];
  raw_chunk_t raw_chunks [$];
  bit source_enable [LANES];
  int source_gap_percent = 0;
  bit source_random_order = 1'b0;
  bit source_paced = 1'b0;
  int source_spacing [LANES];
  longint source_last_sent [LANES];
  int source_pointer = 0;
  int source_current = 0;
  bit source_raw = 1'b0;
  bit bs_taken = 1'b0;
  longint chunks_sent = 0;

  task automatic arm_source(input int lane);
    int start;
    int count;
    source_enable[lane] = 1'b1;
    for (int sub = 0; sub < 3; sub++) begin
      start = int'(case_chunk_index[3 * lane + sub][63:32]);
      count = int'(case_chunk_index[3 * lane + sub][31:0]);
      for (int index = 0; index < count; index++) begin
        source_store[3 * lane + sub][source_tail[3 * lane + sub] % SOURCE_DEPTH] = case_chunks[start + index];
        source_tail[3 * lane + sub]++;
      end
    end
  endtask

  // Stop a lane's chunks, including the one on the port, at a falling edge before the caller acts.
  task automatic stop_source(input int lane);
    @(negedge clk);
    source_enable[lane] = 1'b0;
    for (int sub = 0; sub < 3; sub++)
      source_head[3 * lane + sub] = source_tail[3 * lane + sub];
    while (bs_valid && !source_raw && source_current / 3 == lane)
      @(negedge clk);
  endtask

  function automatic int source_backlog(input int lane);
    int total;
    total = 0;
    for (int sub = 0; sub < 3; sub++)
      total += source_tail[3 * lane + sub] - source_head[3 * lane + sub];
    return total;
  endfunction

  // MAP WRITER
  typedef struct packed {
    logic [2:0] lane;
    logic [7:0] addr;
    logic [127:0] data;
  } map_write_t;

  map_write_t map_writes [$];
  int map_gap_percent = 0;
  bit pm_taken = 1'b0;
  longint pm_accepted = 0;
  longint pm_busy_cycles = 0;
  longint pm_stall_cycles = 0;
  int pm_low_run = 0;
  int pm_low_longest = 0;
  int pm_quiet = 0;
  bit burst_measure = 1'b0;
  int burst_count = 0;
  bit burst_stalled = 1'b0;

  task automatic queue_maps(input logic [7:0] mask);
    for (int addr = 0; addr < 256; addr++)
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && addr < case_len(lane))
          map_writes.push_back('{lane[2:0], addr[7:0], case_map[256 * lane + addr]});
  endtask

  // A write reaches an idle lane's map within 16 cycles of its acceptance.
  task automatic wait_maps_written();
    longint deadline;
    deadline = cycle + 200000;
    while ((map_writes.size() != 0 || pm_valid) && cycle < deadline)
      @(negedge clk);
    if (cycle >= deadline)
      fail($sformatf("map writes stuck, %0d left, pm_ready %0b", map_writes.size(), pm_ready));
    repeat (24) @(negedge clk);
  endtask

  // LATENT PORT
  int lat_ready_mode = 0;  // 0 always ready, 1 random phases, 2 one cycle in lat_ready_period
  int lat_ready_period = 1;
  int lat_phase_left = 0;
  int lat_phase_percent = 100;
  bit lat_held = 1'b0;
  logic [139:0] lat_held_word;
  logic [2:0] lat_held_lane;

  function automatic logic [139:0] lat_word();
    return {3'b000, lat_last, lat_addr, lat_data};
  endfunction

  function automatic string word_text(input logic [139:0] word);
    return $sformatf("addr %02x last %0b data %032x", word[135:128], word[136], word[127:0]);
  endfunction

  // START TIMING
  // With its chunks in the FIFOs, lat_ready high and the other lanes idle, a lane has no cause to stall before its first
  // word is finished, so that word leaves a fixed number of cycles after the ring time of its last bin, whatever the
  // job's length. The count starts at the rp_clk edge that takes the start write, and the first timed job of each lane
  // sets the number. Later words are not timed, because the output places a lane holds are not specified.
  bit timing_on [LANES];
  bit timing_known [LANES];
  longint timing_anchor [LANES];
  longint timing_offset [LANES];
  int timed_jobs = 0;

  function automatic void check_timing(input int lane, input longint edge_cycle);
    longint offset;
    if (lane_received[lane] != 0)
      return;
    offset = edge_cycle - timing_anchor[lane] - longint'(lane_finish[lane][0]);
    timed_jobs++;
    if (!timing_known[lane]) begin
      timing_offset[lane] = offset;
      timing_known[lane] = 1'b1;
      note($sformatf("lane %0d: the first word leaves %0d cycles after the start edge plus its ring time", lane, offset));
    end else if (offset != timing_offset[lane]) begin
      fail($sformatf("lane %0d: first word (addr %02x, ring time %0d, case %s, LEN %0d) left %0d cycles after the start edge plus its ring time, %0d in the first timed job",
                     lane, lat_addr, lane_finish[lane][0], case_name, lane_expect_count[lane], offset, timing_offset[lane]));
    end
  endfunction

  function automatic void take_word(input longint edge_cycle);
    int lane;
    logic [139:0] expected;
    lane = int'(lat_lane);
    if (lane >= LANES) begin
      fail($sformatf("word from lane %0d, which does not exist: %s", lane, word_text(lat_word())));
      return;
    end
    if (lane_ignore[lane]) begin
      ignored_words++;
      return;
    end
    if (!lane_armed[lane]) begin
      fail($sformatf("lane %0d: word with no job running: %s", lane, word_text(lat_word())));
      return;
    end
    if (lane_received[lane] >= lane_expect_count[lane]) begin
      fail($sformatf("lane %0d: word after the job's %0d words: %s", lane, lane_expect_count[lane], word_text(lat_word())));
      return;
    end
    expected = lane_expect[lane][lane_received[lane]];
    if (lat_word() != expected && lane_probe[lane])
      lane_mismatches[lane]++;
    else if (lat_word() != expected)
      fail($sformatf("lane %0d word %0d: expected %s, got %s", lane, lane_received[lane], word_text(expected), word_text(lat_word())));
    if (timing_on[lane])
      check_timing(lane, edge_cycle);
    lane_received[lane]++;
    lane_last_cycle[lane] = edge_cycle;
    if (lat_last) begin
      idle_due[lane] = 1'b1;
      idle_due_cycle[lane] = edge_cycle;
    end
  endfunction

  function automatic void check_idle_due(input logic [31:0] data, input longint request_cycle);
    for (int lane = 0; lane < LANES; lane++)
      if (idle_due[lane] && idle_due_cycle[lane] < request_cycle) begin
        if (data[lane])
          fail($sformatf("STATUS %08x shows lane %0d busy in the first read after its last word", data, lane));
        idle_due[lane] = 1'b0;
      end
  endfunction

  function automatic void choose_lat_ready();
    if (lat_ready_mode == 0) begin
      lat_ready = 1'b1;
      return;
    end
    if (lat_ready_mode == 2) begin
      lat_ready = cycle % longint'(lat_ready_period) == 0;
      return;
    end
    if (lat_phase_left == 0) begin
      lat_phase_left = $urandom_range(200, 1);
      case ($urandom_range(5))
        0: lat_phase_percent = 0;
        1: lat_phase_percent = 10;
        2: lat_phase_percent = 50;
        3: lat_phase_percent = 90;
        default: lat_phase_percent = 100;
      endcase
    end
    lat_phase_left--;
    lat_ready = $urandom_range(99) < lat_phase_percent;
  endfunction

  // CORE SIDE
  // Everything on the core ports is sampled and driven at the falling edge of clk: outputs are stable there,
  // and a valid/ready pair seen there is a transfer at the next rising edge.
  bit core_cleared = 1'b0;
  bit core_eager = 1'b0;  // present from the first cycle after rst_n rises, before the ports are ready

  function automatic bit core_may_present();
    return !core_in_reset() || (core_eager && rst_n);
  endfunction

  always @(negedge clk) begin
    core_reset_step();
    source_step();
    map_step();
    latent_step();
  end

  task automatic core_reset_step();
    if (core_checks_on && core_in_reset()) begin
      if (bs_ready)
        fail("bs_ready high while the core is in reset");
      if (pm_ready)
        fail("pm_ready high while the core is in reset");
      if (lat_valid)
        fail("lat_valid high while the core is in reset");
      if (!core_cleared) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_armed[lane] = 1'b0;
          lane_ignore[lane] = 1'b0;
          source_enable[lane] = 1'b0;
          idle_due[lane] = 1'b0;
        end
        for (int sub = 0; sub < SUBS; sub++)
          source_head[sub] = source_tail[sub];
        raw_chunks.delete();
        map_writes.delete();
        bs_valid = 1'b0;
        pm_valid = 1'b0;
        bs_taken = 1'b0;
        pm_taken = 1'b0;
        lat_held = 1'b0;
        pm_low_run = 0;
        pm_quiet = 0;
        core_cleared = 1'b1;
      end
    end else if (core_checks_on) begin
      core_cleared = 1'b0;
      if (!bs_ready)
        fail("bs_ready low outside reset");
      if (!pm_ready) begin
        pm_low_run++;
        if (pm_low_run == PM_LOW_LIMIT + 1)
          fail($sformatf("pm_ready low for more than %0d cycles outside reset", PM_LOW_LIMIT));
        if (pm_quiet > PM_QUIET_LIMIT)
          fail($sformatf("pm_ready low %0d cycles after the last accepted map write", pm_quiet));
      end else begin
        pm_low_run = 0;
      end
      if (pm_low_run > pm_low_longest)
        pm_low_longest = pm_low_run;
    end
  endtask

  task automatic source_step();
    int sub;
    int first;

    // Some lanes get a chunk only every so many cycles, fewer than they decode, so that their substreams run out of
    // bits at any bin of a word.
    if (source_paced && cycle % 2048 == 0)
      for (int lane = 0; lane < LANES; lane++)
        source_spacing[lane] = $urandom_range(3) == 0 ? 0 : $urandom_range(400, 150);

    if (bs_valid && bs_taken) begin
      if (source_raw)
        void'(raw_chunks.pop_front());
      else
        source_head[source_current]++;
      bs_valid = 1'b0;
      chunks_sent++;
    end
    bs_taken = 1'b0;
    if (!bs_valid && core_may_present()) begin
      if (raw_chunks.size() != 0) begin
        // rule-breaking chunks ignore bs_room
        bs_valid = 1'b1;
        bs_lane = raw_chunks[0].lane;
        bs_sub = raw_chunks[0].sub;
        bs_data = raw_chunks[0].data;
        source_raw = 1'b1;
      end else if ($urandom_range(99) >= source_gap_percent) begin
        first = source_random_order ? $urandom_range(SUBS - 1) : source_pointer;
        for (int step = 0; step < SUBS; step++) begin
          sub = (first + step) % SUBS;
          if (source_tail[sub] != source_head[sub] && source_enable[sub / 3] && bs_room[sub]
              && cycle - source_last_sent[sub / 3] >= longint'(source_spacing[sub / 3])) begin
            bs_valid = 1'b1;
            bs_lane = 3'(sub / 3);
            bs_sub = 2'(sub % 3);
            bs_data = source_store[sub][source_head[sub] % SOURCE_DEPTH];
            source_raw = 1'b0;
            source_current = sub;
            source_last_sent[sub / 3] = cycle;
            source_pointer = (sub + 1) % SUBS;
            break;
          end
        end
      end
    end
    if (bs_valid)
      bs_taken = bs_ready;
  endtask

  task automatic map_step();
    pm_quiet++;
    if (pm_valid && pm_taken) begin
      pm_quiet = 0;
      void'(map_writes.pop_front());
      pm_valid = 1'b0;
      pm_accepted++;
      if (burst_measure && !burst_stalled)
        burst_count++;
    end
    pm_taken = 1'b0;
    if (!pm_valid && core_may_present() && map_writes.size() != 0 && $urandom_range(99) >= map_gap_percent) begin
      pm_valid = 1'b1;
      pm_lane = map_writes[0].lane;
      pm_addr = map_writes[0].addr;
      pm_data = map_writes[0].data;
    end
    if (pm_valid) begin
      pm_taken = pm_ready;
      pm_busy_cycles++;
      if (!pm_ready) begin
        pm_stall_cycles++;
        if (burst_measure)
          burst_stalled = 1'b1;
      end
    end
  endtask

  task automatic latent_step();
    if (lat_held && rst_n && !core_in_reset()) begin
      if (!lat_valid)
        fail($sformatf("lat_valid fell before the word was taken: %s", word_text(lat_held_word)));
      else if (lat_word() != lat_held_word || {3'b000, lat_lane} != {3'b000, lat_held_lane})
        fail($sformatf("lat_ word changed before it was taken: %s became lane %0d %s", word_text(lat_held_word), lat_lane, word_text(lat_word())));
    end
    choose_lat_ready();
    lat_held = 1'b0;
    if (core_checks_on && !core_in_reset() && lat_valid) begin
      if (lat_ready)
        take_word(cycle + 1);
      else begin
        lat_held = 1'b1;
        lat_held_word = lat_word();
        lat_held_lane = lat_lane;
      end
    end
  endtask

  // REGISTER PORT
  // The requester runs at the falling edge of rp_clk. An acknowledge seen there completes the access, and the next
  // access (or a low rp_req) follows one falling edge later, in the cycle after rp_ack.
  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] id;
  } rp_command_t;

  localparam int RP_IDLE = 0;
  localparam int RP_WAIT = 1;
  localparam int RP_ACKED = 2;

  rp_command_t rp_commands [$];
  int rp_next_id = 0;
  bit rp_eager = 1'b0;  // present while the port's own reset is still being released
  int rp_resets = 0;
  int rp_resets_at_present = 0;
  int rp_state = RP_IDLE;
  int rp_current = 0;
  int rp_wait_edges = 0;
  longint rp_take_edge = 0;
  bit rp_take_known = 1'b0;
  real rp_now;
  real rp_deadline;
  bit rp_done [RP_SLOTS];
  bit rp_presented [RP_SLOTS];
  bit rp_acked [RP_SLOTS];
  logic [31:0] rp_result [RP_SLOTS];
  longint rp_req_cycle [RP_SLOTS];
  longint rp_ack_cycle [RP_SLOTS];
  longint rp_accesses = 0;
  longint rp_ack_edges = 0;

  always @(negedge rp_rst_n)
    rp_resets++;

  always @(negedge rp_clk) begin
    rp_now = $realtime;
    if (rp_ack)
      rp_ack_edges++;
    if (rp_checks_on && rp_ack_held_low() && rp_ack)
      fail("rp_ack high while the register port is in reset");
    case (rp_state)
      RP_IDLE: begin
        // An acknowledge raised at the edge at which the reset takes effect still shows for one cycle, and from a
        // random start state that flop may hold a 1 with no access behind it, so that cycle is not judged here.
        if (rp_ack && rp_checks_on && !rp_in_reset())
          fail("rp_ack with no access presented");
      end
      RP_WAIT: begin
        // The access crosses to the core and back, so an acknowledge at the first falling edge belongs to no access.
        if (rp_ack && rp_wait_edges == 0)
          fail($sformatf("rp_ack one cycle after access %0d was presented", rp_current));

        // The acknowledge is never high before the third rp_clk edge after the edge at which the port, out of its own
        // reset, could take the access.
        if (rp_ack && rp_take_known && rp_cycle - rp_take_edge < 3)
          fail($sformatf("rp_ack for access %0d %0d rp_clk edges after the port could first take it", rp_current,
                         rp_cycle - rp_take_edge));
        if (!rp_take_known && !rp_in_reset()) begin
          rp_take_edge = rp_cycle + 1;
          rp_take_known = 1'b1;
        end
        if (rp_ack) begin
          rp_acked[rp_current % RP_SLOTS] = 1'b1;
          rp_result[rp_current % RP_SLOTS] = rp_rdata;
          rp_ack_cycle[rp_current % RP_SLOTS] = cycle;
          rp_done[rp_current % RP_SLOTS] = 1'b1;
          rp_accesses++;
          rp_state = RP_ACKED;
          if (!rp_write && rp_addr == REG_STATUS)
            check_idle_due(rp_rdata, rp_req_cycle[rp_current % RP_SLOTS]);
        end else if (rp_checks_on && rp_in_reset() && rp_resets != rp_resets_at_present) begin
          // dropped by the port's reset
          rp_done[rp_current % RP_SLOTS] = 1'b1;
          rp_req = 1'b0;
          rp_state = RP_IDLE;
        end else if (rp_now > rp_deadline) begin
          fail($sformatf("no rp_ack for access %0d (%s %03x) within %0d ns", rp_current, rp_write ? "write" : "read", rp_addr, RP_TIMEOUT_NS));
          rp_done[rp_current % RP_SLOTS] = 1'b1;
          rp_req = 1'b0;
          rp_state = RP_IDLE;
        end else begin
          rp_wait_edges++;
        end
      end
      default: begin
        if (rp_ack)
          fail($sformatf("rp_ack high for more than one cycle after access %0d", rp_current));
        rp_state = RP_IDLE;
      end
    endcase
    if (rp_state == RP_IDLE) begin
      if (rp_commands.size() != 0 && rp_rst_n && (rp_high_edges >= 1 || rp_eager)) begin
        rp_current = int'(rp_commands[0].id);
        rp_req = 1'b1;
        rp_write = rp_commands[0].write;
        rp_addr = rp_commands[0].addr;
        rp_wdata = rp_commands[0].data;
        void'(rp_commands.pop_front());
        rp_presented[rp_current % RP_SLOTS] = 1'b1;
        rp_req_cycle[rp_current % RP_SLOTS] = cycle;
        if (rp_write && rp_addr == REG_CTRL)
          for (int lane = 0; lane < LANES; lane++)
            if (rp_wdata[lane])
              idle_due[lane] = 1'b0;
        rp_deadline = rp_now + real'(RP_TIMEOUT_NS);
        rp_wait_edges = 0;
        rp_take_edge = rp_cycle + 1;
        rp_take_known = !rp_in_reset();
        rp_resets_at_present = rp_resets;
        rp_state = RP_WAIT;
      end else begin
        rp_req = 1'b0;
      end
    end
  end

  // The core edge count at the first rising edge after an access is presented dates a timed start. Where that edge
  // lies within 100 ps of a clk edge, bench and design may order the two differently.
  longint rp_take_cycle [RP_SLOTS];
  bit rp_take_clear [RP_SLOTS];

  function automatic bit near_clk_rise();
    real now;
    longint phase;
    now = $realtime;
    phase = (longint'(now * 1000.0) - clk_low_ps) % clk_period_ps;
    return phase < 100 || phase > clk_period_ps - 100;
  endfunction

  always @(posedge rp_clk)
    if (rp_state == RP_WAIT && rp_wait_edges == 0) begin
      rp_take_cycle[rp_current % RP_SLOTS] = cycle;
      rp_take_clear[rp_current % RP_SLOTS] = !near_clk_rise();
    end

  task automatic rp_post(input bit write, input logic [11:0] addr, input logic [31:0] data, output int id);
    id = rp_next_id;
    rp_next_id++;
    rp_done[id % RP_SLOTS] = 1'b0;
    rp_presented[id % RP_SLOTS] = 1'b0;
    rp_acked[id % RP_SLOTS] = 1'b0;
    rp_commands.push_back('{write, addr, data, 32'(id)});
  endtask

  task automatic rp_wait(input int id);
    wait (rp_done[id % RP_SLOTS]);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    rp_post(1'b1, addr, data, id);
    rp_wait(id);
    if (!rp_acked[id % RP_SLOTS])
      fail($sformatf("write of %08x to %03x was not acknowledged", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    rp_post(1'b0, addr, 32'd0, id);
    rp_wait(id);
    if (!rp_acked[id % RP_SLOTS])
      fail($sformatf("read of %03x was not acknowledged", addr));
    data = rp_result[id % RP_SLOTS];
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x (mask %08x)", what, addr, data, value, mask));
  endtask

  // Post a run of writes back to back and wait for the last.
  int write_burst_first = -1;
  int write_burst_last;

  task automatic post_write(input logic [11:0] addr, input logic [31:0] data);
    rp_post(1'b1, addr, data, write_burst_last);
    if (write_burst_first < 0)
      write_burst_first = write_burst_last;
  endtask

  task automatic wait_writes();
    for (int id = write_burst_first; id <= write_burst_last; id++) begin
      rp_wait(id);
      if (!rp_acked[id % RP_SLOTS])
        fail($sformatf("posted write %0d was not acknowledged", id));
    end
    write_burst_first = -1;
  endtask

  // JOB HELPERS
  task automatic write_config();
    post_write(REG_WEIGHT, case_config[0]);
    post_write(REG_RATES, case_config[1]);
    for (int lane = 0; lane < LANES; lane++)
      if (case_len(lane) != 0)
        post_write(REG_LEN + 12'(lane), case_config[2 + lane]);
    wait_writes();
  endtask

  task automatic load_table(input int lane, input bit all_lanes, input bit garbage);
    logic [63:0] word;
    post_write(REG_TAB_ADDR, {20'd0, all_lanes, 3'(lane), 8'd0});
    for (int addr = 0; addr < 128; addr++) begin
      word = garbage ? ~case_cdf[addr] ^ {4{16'(addr * 40503)}} : case_cdf[addr];
      post_write(REG_TAB_LO, word[31:0]);
      post_write(REG_TAB_HI, word[63:32]);
    end
    wait_writes();
  endtask

  task automatic ensure_table();
    bit same;
    same = table_known;
    for (int addr = 0; addr < 128; addr++)
      if (table_held[addr] != case_cdf[addr])
        same = 1'b0;
    if (!same) begin
      load_table(0, 1'b1, 1'b0);
      foreach (table_held[addr])
        table_held[addr] = case_cdf[addr];
      table_known = 1'b1;
    end
  endtask

  task automatic start_lanes(input logic [7:0] mask);
    int id;
    rp_post(1'b1, REG_CTRL, {24'd0, mask}, id);
    rp_wait(id);
    if (!rp_acked[id % RP_SLOTS])
      fail($sformatf("start write %02x not acknowledged", mask));
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        lane_start_cycle[lane] = rp_req_cycle[id % RP_SLOTS];
  endtask

  task automatic prepare(input logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        arm_source(lane);
    queue_maps(mask);
    wait_maps_written();
  endtask

  task automatic wait_lanes(input logic [7:0] mask, input int factor);
    longint limit;
    longint deadline;
    bit all;
    limit = job_limit(mask, factor);
    deadline = cycle + limit;
    forever begin
      all = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !lane_done(lane))
          all = 1'b0;
      if (all)
        break;
      if (cycle > deadline) begin
        for (int lane = 0; lane < LANES; lane++)
          if (mask[lane] && !lane_done(lane))
            fail($sformatf("lane %0d: %0d of %0d words after %0d cycles (case %s), %0d chunks unsent", lane, lane_received[lane],
                           lane_expect_count[lane], limit, case_name, source_backlog(lane)));
        break;
      end
      @(negedge clk);
    end
  endtask

  // Busy falls before the last word reaches the port, so a STATUS read after it must show the lane idle.
  task automatic check_finished(input logic [7:0] mask, input bit check_error);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if ((data[7:0] & mask) != 0 || data[15:8] != 0)
      fail($sformatf("STATUS %08x after lanes %02x finished", data, mask));
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        reg_read(REG_BINS + 12'(lane), data);
        if (data != 32'(lane_bins[lane]))
          fail($sformatf("lane %0d: BINS %0d, expected %0d (case %s)", lane, data, lane_bins[lane], case_name));
      end
    if (check_error) begin
      reg_read(REG_ERROR, data);
      if (data != 0)
        fail($sformatf("ERROR %08x after a clean job", data));
    end
    check_room(mask, "after the job");
  endtask

  // A lane with no chunks left to send has every credit back.
  task automatic check_room(input logic [7:0] mask, input string when);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && source_backlog(lane) == 0 && !(bs_valid && bs_lane == 3'(lane)) && bs_room[3 * lane +: 3] != 3'b111)
        fail($sformatf("lane %0d: bs_room %03b %s with no chunk outstanding", lane, bs_room[3 * lane +: 3], when));
  endtask

  task automatic run_case_job(input logic [7:0] mask, input int factor);
    prepare(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        arm_expect(lane);
    start_lanes(mask);
    wait_lanes(mask, factor);
    check_finished(mask, 1'b1);
  endtask

  function automatic real lane_rate(input int lane);
    return real'(lane_bins[lane]) / real'(lane_last_cycle[lane] - lane_start_cycle[lane]);
  endfunction

  task automatic report_rates(input logic [7:0] mask, input string figure);
    real lowest;
    lowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        $display("lane %0d case %s: %0d words, %0d bins in %0d cycles, %0.4f bins per cycle", lane, case_name, lane_expect_count[lane],
                 lane_bins[lane], lane_last_cycle[lane] - lane_start_cycle[lane], lane_rate(lane));
        if (lane_rate(lane) < lowest)
          lowest = lane_rate(lane);
      end
    if (figure != "")
      $display("FIGURE %s %0.4f", figure, lowest);
  endtask

  task automatic check_reset_values(input string when);
    check_control_reset_values(when);
    expect_reg(REG_TAB_LO, 32'hFFFFFFFF, 32'd0, when);
    expect_reg(REG_TAB_ADDR, 32'h00000F7F, 32'd0, when);
  endtask

  task automatic check_control_reset_values(input string when);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_RESET, when);
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, when);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, 32'd0, when);
    expect_reg(REG_WEIGHT, 32'hFFFFFFFF, WEIGHT_RESET, when);
    expect_reg(REG_RATES, 32'h000000FF, RATES_RESET, when);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(REG_LEN + 12'(lane), 32'h000001FF, LEN_RESET, when);
      expect_reg(REG_BINS + 12'(lane), 32'hFFFFFFFF, 32'd0, when);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    string name;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      if (!$value$plusargs("test=%s", name))
        name = "workload";
      limit_ns = name == "rst_core" ? 300000.0 : name == "regs" || name == "backpressure" || name == "corner_cases" || name == "long_short" ? 150000.0
                 : 100000.0;
    end
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    finish_run();
  end

  // Time allowed for a job: about one bin per cycle, with room for stalls and the start-up.
  function automatic longint job_limit(input logic [7:0] mask, input int factor);
    longint most;
    most = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && lane_bins[lane] > most)
        most = lane_bins[lane];
    return most * factor + 3000;
  endfunction

  // The 10 % margin covers the start crossing and the output path on a 256-word job.
  function automatic void check_full_rate(input logic [7:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && lane_rate(lane) < 0.9)
        fail($sformatf("lane %0d decodes %0.3f bins per cycle with no stall source (case %s), the design decodes one per cycle", lane,
                       lane_rate(lane), case_name));
  endfunction

  // TEST: WORKLOAD
  // A lane's span runs from the core cycle in which the start write is presented at the register port to the edge
  // at which its last word is taken at lat_. It holds the register-port crossing and the output path, so the figure
  // understates the decoder's own rate.
  task automatic test_workload(input string name);
    logic [7:0] mask;
    longint first;
    longint last;
    load_case(name);
    write_config();
    ensure_table();
    mask = case_lanes();
    run_case_job(mask, 2);
    report_rates(mask, "lane_bins_per_cycle");
    first = lane_start_cycle[0];
    last = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && lane_last_cycle[lane] > last)
        last = lane_last_cycle[lane];
    $display("FIGURE cycles %0d", last - first);
    check_full_rate(mask);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure(input string name);
    logic [7:0] mask;
    load_case(name);
    write_config();
    ensure_table();
    mask = case_lanes();
    lat_ready_mode = 1;
    source_gap_percent = 40;
    source_random_order = 1'b1;
    source_paced = 1'b1;
    map_gap_percent = 30;
    prepare(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        arm_expect(lane);
        start_lanes(8'(1 << lane));
        wait_cycles($urandom_range(300));
      end
    wait_lanes(mask, 8);
    lat_ready_mode = 0;
    check_finished(mask, 1'b1);
    report_rates(mask, "");
  endtask

  // TEST: MAPWRITE
  function automatic map_write_t map_entry(input int lane, input int addr, input bit garbage);
    logic [127:0] data;
    data = case_map[256 * lane + addr];
    if (garbage)
      data = ~data ^ {4{32'(addr) * 32'h9E3779B1}};
    return '{lane[2:0], addr[7:0], data};
  endfunction

  // The writes an idle lane takes before pm_ready falls show its credits, so a burst shorter at the end of the test
  // than at the start means a lost credit.
  task automatic measure_burst(input int lane, output int count);
    wait_maps_written();
    burst_count = 0;
    burst_stalled = 1'b0;
    burst_measure = 1'b1;
    for (int addr = 0; addr < 64; addr++)
      map_writes.push_back(map_entry(lane, addr, 1'b0));
    wait_maps_written();
    burst_measure = 1'b0;
    count = burst_count;
  endtask

  task automatic test_mapwrite(input string name);
    logic [7:0] busy;
    logic [7:0] idle;
    int burst_start [LANES];
    int burst_end;
    int plan_lane;
    int plan_addr;
    int idle_addr;
    int offset;
    longint start_accepted;
    longint start_cycle;
    string bursts;
    load_case(name);
    write_config();
    ensure_table();

    // lower half of the lanes decodes, upper half stays idle
    busy = 8'((1 << (LANES / 2)) - 1) & case_lanes();
    idle = 8'((1 << LANES) - 1) & ~busy & case_lanes();

    bursts = "";
    for (int lane = 0; lane < LANES; lane++) begin
      burst_start[lane] = 0;
      if (case_len(lane) >= 64)
        measure_burst(lane, burst_start[lane]);
      bursts = {bursts, $sformatf(" %0d", burst_start[lane])};
    end
    note($sformatf("write burst before stalling, lanes 0..%0d:%s", LANES - 1, bursts));
    prepare(busy);
    for (int lane = 0; lane < LANES; lane++)
      if (busy[lane])
        arm_expect(lane);
    start_lanes(busy);

    // Keep a write on the port in every cycle: words being fetched and decoded on the busy lanes are rewritten with
    // their own contents, and each word of the idle lanes is written with other data first and then with its own.
    plan_lane = 0;
    idle_addr = 0;
    offset = 0;
    start_accepted = pm_accepted;
    start_cycle = cycle;
    while (!lanes_done(busy) || idle_addr < 256) begin
      for (int step = 0; step < 2 * LANES && map_writes.size() < 4; step++) begin
        plan_lane = (plan_lane + 1) % LANES;
        if (busy[plan_lane] && !lane_done(plan_lane)) begin
          plan_addr = lane_received[plan_lane] + offset % 8;
          offset++;
          if (plan_addr >= case_len(plan_lane))
            plan_addr = case_len(plan_lane) - 1;
          map_writes.push_back(map_entry(plan_lane, plan_addr, 1'b0));
        end else if (idle[plan_lane] && idle_addr < case_len(plan_lane)) begin
          map_writes.push_back(map_entry(plan_lane, idle_addr, 1'b1));
          map_writes.push_back(map_entry(plan_lane, idle_addr, 1'b0));
        end
        if (plan_lane == LANES - 1 && idle_addr < 256)
          idle_addr++;
      end
      if (cycle - start_cycle > job_limit(busy, 3)) begin
        fail("mapwrite: busy lanes did not finish");
        break;
      end
      @(negedge clk);
    end
    note($sformatf("%0d map writes accepted in %0d cycles, pm_ready low on %0d of %0d cycles with a write waiting, longest low run %0d",
                   pm_accepted - start_accepted, cycle - start_cycle, pm_stall_cycles, pm_busy_cycles, pm_low_longest));
    check_finished(busy, 1'b1);
    wait_maps_written();
    for (int lane = 0; lane < LANES; lane++)
      if (case_len(lane) >= 64) begin
        measure_burst(lane, burst_end);
        if (burst_end != burst_start[lane])
          fail($sformatf("lane %0d: %0d map writes taken before pm_ready fell, %0d at the start", lane, burst_end, burst_start[lane]));
      end
    for (int lane = 0; lane < LANES; lane++)
      if (idle[lane]) begin
        arm_source(lane);
        arm_expect(lane);
      end
    start_lanes(idle);
    wait_lanes(idle, 2);
    check_finished(idle, 1'b1);
  endtask

  // TEST: REGS
  logic [31:0] bins_seen [LANES];

  task automatic check_status_read(input logic [31:0] data, input int id, input logic [7:0] running);
    longint req;
    req = rp_req_cycle[id % RP_SLOTS];
    if (data[31:16] != 0 || data[15:8] != 0 || (data[7:0] >> LANES) != 0)
      fail($sformatf("STATUS %08x during decode has flushing, reserved or missing-lane bits", data));
    for (int lane = 0; lane < LANES; lane++) begin
      if (running[lane] && lane_received[lane] < lane_expect_count[lane] - PACKER_SLACK && !data[lane])
        fail($sformatf("STATUS %08x shows lane %0d idle with %0d of %0d words out", data, lane, lane_received[lane], lane_expect_count[lane]));
      if (lane_done(lane) && lane_last_cycle[lane] < req && data[lane])
        fail($sformatf("STATUS %08x shows lane %0d busy after its last word", data, lane));
      if (!running[lane] && !lane_armed[lane] && data[lane])
        fail($sformatf("STATUS %08x shows idle lane %0d busy", data, lane));
    end
  endtask

  task automatic poll_running(input logic [7:0] running);
    logic [31:0] data;
    int id;
    rp_post(1'b0, REG_STATUS, 32'd0, id);
    rp_wait(id);
    check_status_read(rp_result[id % RP_SLOTS], id, running);
    for (int lane = 0; lane < LANES; lane++)
      if (running[lane]) begin
        reg_read(REG_BINS + 12'(lane), data);
        if (data < bins_seen[lane] || data > 32'(lane_bins[lane]))
          fail($sformatf("lane %0d: BINS read %0d during decode, earlier %0d, final %0d", lane, data, bins_seen[lane], lane_bins[lane]));
        bins_seen[lane] = data;
      end
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_RESET, "ID during decode");
  endtask

  task automatic test_regs(input string name);
    logic [31:0] data;
    logic [7:0] running;
    int spare;
    logic [11:0] unlisted [7];
    logic [31:0] other_weight;
    logic [31:0] other_rates;

    // reset values
    check_reset_values("reset value");
    unlisted = '{12'h006, 12'h007, 12'h01B, 12'h01F, 12'h020, 12'h3FF, 12'hFFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFFFFFF);
      expect_reg(unlisted[i], 32'hFFFFFFFF, 32'd0, "unlisted address");
    end
    reg_write(REG_ID, 32'h12345678);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_RESET, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a write");
    reg_write(REG_BINS, 32'hFFFFFFFF);
    expect_reg(REG_BINS, 32'hFFFFFFFF, 32'd0, "BINS after a write");
    reg_write(REG_ERROR, 32'hFFFFFFFF);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, 32'd0, "ERROR after W1C of nothing");
    reg_write(REG_CTRL, {24'd0, ~8'((1 << LANES) - 1)});
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a start of lanes that do not exist");
    reg_write(REG_CTRL, {16'd0, ~8'((1 << LANES) - 1), 8'd0});
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a flush of lanes that do not exist");
    for (int lane = LANES; lane < 8; lane++) begin
      expect_reg(REG_LEN + 12'(lane), 32'hFFFFFFFF, 32'd0, $sformatf("LEN of lane %0d, which does not exist", lane));
      reg_write(REG_LEN + 12'(lane), 32'hFFFFFFFF);
      expect_reg(REG_LEN + 12'(lane), 32'hFFFFFFFF, 32'd0, $sformatf("LEN of lane %0d, which does not exist, after a write", lane));
      reg_write(REG_BINS + 12'(lane), 32'hFFFFFFFF);
      expect_reg(REG_BINS + 12'(lane), 32'hFFFFFFFF, 32'd0, $sformatf("BINS of lane %0d, which does not exist", lane));
    end
    reg_write(REG_CTRL, 32'h00000101);
    wait_cycles(40);
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a start and a flush of lane 0 in one write");

    // read back
    for (int i = 0; i < 4; i++) begin
      data = $urandom();
      reg_write(REG_WEIGHT, data);
      expect_reg(REG_WEIGHT, 32'hFFFFFFFF, data, "WEIGHT read back");
      reg_write(REG_RATES, data);
      expect_reg(REG_RATES, 32'h000000FF, data, "RATES read back");
      reg_write(REG_LEN + 12'(i % LANES), data);
      expect_reg(REG_LEN + 12'(i % LANES), 32'h000001FF, data, "LEN read back");
      reg_write(REG_TAB_LO, data);
      expect_reg(REG_TAB_LO, 32'hFFFFFFFF, data, "TAB_LO read back");
      reg_write(REG_TAB_ADDR, data);
      expect_reg(REG_TAB_ADDR, 32'h00000F7F, data, "TAB_ADDR read back");
    end

    // W1C of the tag error
    if (LANES < 8)
      raw_chunks.push_back('{3'd7, 2'd0, 64'h0123456789ABCDEF});
    raw_chunks.push_back('{3'd0, 2'd3, 64'hFEDCBA9876543210});
    wait_cycles(40);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, BAD_TAG, "ERROR after bad tags");
    reg_write(REG_ERROR, 32'h7FFFFFFF);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, BAD_TAG, "ERROR after W1C of other bits");
    reg_write(REG_ERROR, 32'h00000000);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, BAD_TAG, "ERROR after a write of 0");
    reg_write(REG_ERROR, BAD_TAG);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, 32'd0, "ERROR after W1C");

    // jobs with register traffic, the last lane waiting with a wrong table and LEN
    load_case(name);
    write_config();
    ensure_table();
    spare = LANES - 1;
    load_table(spare, 1'b0, 1'b1);
    table_known = 1'b0;
    reg_write(REG_LEN + 12'(spare), 32'd1);
    running = case_lanes() & ~(8'(1 << spare));
    prepare(case_lanes());
    for (int lane = 0; lane < LANES; lane++) begin
      bins_seen[lane] = 0;
      if (running[lane])
        arm_expect(lane);
    end
    start_lanes(running);
    poll_running(running);
    for (int lane = 0; lane < LANES; lane++)
      if (running[lane] && lane_received[lane] >= lane_expect_count[lane] - PACKER_SLACK)
        fail($sformatf("regs: lane %0d nearly done before the second start, test too short", lane));
    reg_write(REG_CTRL, {24'd0, running});
    other_weight = ~case_config[0];
    other_rates = {24'd0, ~case_config[1][7:0]};
    reg_write(REG_WEIGHT, other_weight);
    reg_write(REG_RATES, other_rates);
    for (int lane = 0; lane < LANES; lane++)
      if (running[lane])
        reg_write(REG_LEN + 12'(lane), 32'd3);
    poll_running(running);
    load_table(spare, 1'b0, 1'b0);
    expect_reg(REG_TAB_ADDR, 32'h00000F7F, {20'd0, 1'b0, 3'(spare), 8'd0}, "TAB_ADDR after 128 words");
    reg_write(REG_LEN + 12'(spare), case_config[2 + spare]);
    while (!lanes_done(running) && failures == 0)
      poll_running(running);
    wait_lanes(running, 2);
    check_finished(running, 1'b1);
    expect_reg(REG_WEIGHT, 32'hFFFFFFFF, other_weight, "WEIGHT after decode");
    expect_reg(REG_RATES, 32'h000000FF, other_rates, "RATES after decode");
    for (int lane = 0; lane < LANES; lane++)
      if (running[lane])
        expect_reg(REG_LEN + 12'(lane), 32'h000001FF, 32'd3, "LEN after decode");

    // the idle lane with its new table and LEN
    reg_write(REG_WEIGHT, case_config[0]);
    reg_write(REG_RATES, case_config[1]);
    arm_expect(spare);
    start_lanes(8'(1 << spare));
    wait_lanes(8'(1 << spare), 2);
    check_finished(8'(1 << spare), 1'b1);
    expect_reg(REG_STATUS, 32'hFFFFFFFF, 32'd0, "STATUS at the end");
  endtask

  // TEST: MALFORMED
  localparam int BROKEN = 2;
  localparam int BROKEN_SUB = 1;

  task automatic test_malformed(input string name);
    logic [7:0] mask;
    logic [7:0] good;
    logic [31:0] data;
    int id;
    longint flush_ack;
    load_case(name);
    write_config();
    ensure_table();
    mask = case_lanes();
    good = mask & ~(8'(1 << BROKEN));
    prepare(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (good[lane])
        arm_expect(lane);
    lane_ignore[BROKEN] = 1'b1;
    start_lanes(mask);

    // bad tags and an overfilled substream
    if (LANES < 8) begin
      raw_chunks.push_back('{3'(LANES), 2'd0, 64'h1111111111111111});
      raw_chunks.push_back('{3'd7, 2'd2, 64'h2222222222222222});
    end
    raw_chunks.push_back('{3'd0, 2'd3, 64'h3333333333333333});
    raw_chunks.push_back('{3'd4, 2'd3, 64'h4444444444444444});
    for (int count = 0; count < 8; count++)
      raw_chunks.push_back('{3'(BROKEN), 2'(BROKEN_SUB), {$urandom(), $urandom()}});
    while (raw_chunks.size() != 0)
      @(negedge clk);
    wait_cycles(20);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, BAD_TAG | (32'd1 << (3 * BROKEN + BROKEN_SUB)), "ERROR after bad tags and overflow");

    // flush the broken lane
    stop_source(BROKEN);
    rp_post(1'b1, REG_CTRL, 32'(1 << (8 + BROKEN)), id);
    rp_wait(id);
    flush_ack = rp_ack_cycle[id % RP_SLOTS];
    forever begin
      rp_post(1'b0, REG_STATUS, 32'd0, id);
      rp_wait(id);
      data = rp_result[id % RP_SLOTS];
      if (data[8 + BROKEN] && rp_req_cycle[id % RP_SLOTS] > flush_ack + 32) begin
        fail($sformatf("lane %0d still flushing %0d cycles after the flush write", BROKEN, rp_req_cycle[id % RP_SLOTS] - flush_ack));
        break;
      end
      if (!data[8 + BROKEN])
        break;
    end
    if (data[BROKEN])
      fail($sformatf("STATUS %08x: lane %0d busy after its flush", data, BROKEN));
    check_room(8'(1 << BROKEN), "after the flush");
    expect_reg(REG_ERROR, 32'hFFFFFFFF, BAD_TAG, "ERROR after the flush");
    reg_write(REG_ERROR, BAD_TAG);
    expect_reg(REG_ERROR, 32'hFFFFFFFF, 32'd0, "ERROR after W1C");
    wait_cycles(64);
    note($sformatf("%0d words of the broken lane ignored", ignored_words));
    lane_ignore[BROKEN] = 1'b0;
    lane_armed[BROKEN] = 1'b0;

    // other lanes, then a clean job on the flushed lane
    wait_lanes(good, 2);
    check_finished(good, 1'b1);
    arm_source(BROKEN);
    arm_expect(BROKEN);
    start_lanes(8'(1 << BROKEN));
    wait_lanes(8'(1 << BROKEN), 2);
    check_finished(8'(1 << BROKEN), 1'b1);
  endtask

  // TEST: RST_CORE
  task automatic clean_short_job(input string when);
    logic [7:0] mask;
    mask = case_lanes();
    write_config();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        arm_source(lane);
        arm_expect(lane);
      end
    start_lanes(mask);
    wait_lanes(mask, 2);
    check_finished(mask, 1'b1);
    if (failures != 0)
      note($sformatf("failures seen by the clean job %s", when));
  endtask

  task automatic busy_traffic(input logic [7:0] mask);
    write_config();
    lat_ready_mode = 1;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        arm_source(lane);
        arm_expect(lane);
        for (int addr = 0; addr < case_len(lane); addr++)
          map_writes.push_back(map_entry(lane, addr, 1'b0));
      end
    start_lanes(mask);
  endtask

  task automatic idle_check(input string when);
    logic [31:0] data;
    wait_cycles(200);
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("%s: STATUS %08x some time after the reset, an access was replayed", when, data));
  endtask

  task automatic test_rst_core(input string name);
    int id;
    int delays [8];
    real offsets [$];
    logic [31:0] value;
    logic [31:0] data;
    bit strict;
    int late_kept;
    int late_lost;
    load_case(name);
    write_config();
    ensure_table();
    prepare(case_lanes());
    clean_short_job("before the resets");

    // mid-traffic, with and without an access pending
    delays = '{0, 3, 9, 17, 26, 40, 61, 90};
    foreach (delays[k]) begin
      busy_traffic(case_lanes());
      wait_cycles(delays[k]);
      #(period_ns * 0.13 * real'(k));
      if (k % 2 == 1) begin
        value = $urandom();
        rp_post(1'b1, REG_WEIGHT, value, id);
      end
      pulse_core_reset(25.0);
      lat_ready_mode = 0;
      reg_read(REG_STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %08x in the first access after a core reset at %0d cycles", data, delays[k]));
      if (k % 2 == 1) begin
        rp_wait(id);
        if (!rp_acked[id % RP_SLOTS])
          fail("a write pending across a core reset was not acknowledged");
        reg_read(REG_WEIGHT, data);
        if (data != value && data != WEIGHT_RESET)
          fail($sformatf("WEIGHT %08x after a write of %08x across a core reset", data, value));
        reg_write(REG_WEIGHT, WEIGHT_RESET);
      end
      check_reset_values($sformatf("after a core reset %0d cycles into a job", delays[k]));
      idle_check("core reset");
      clean_short_job($sformatf("after a core reset %0d cycles into a job", delays[k]));
    end

    // a pending WEIGHT write and a pending start, with the reset before the access could reach the core (strict)
    // and in every half core cycle of the transfer up to beyond its acknowledge (either outcome, never a second one)
    offsets = '{-9.0, -3.0};
    for (int step = 0; step < 48; step++)
      offsets.push_back(0.5 * real'(step));
    late_kept = 0;
    late_lost = 0;
    foreach (offsets[k]) begin
      strict = offsets[k] <= 1.0;
      for (int kind = 0; kind < 2; kind++) begin
        value = kind == 0 ? $urandom() | 32'h1 : 32'h00000001;
        if (offsets[k] < 0.0) begin
          fork
            pulse_core_reset(25.0);
          join_none
          #(-offsets[k]);
          rp_post(1'b1, kind == 0 ? REG_WEIGHT : REG_CTRL, value, id);
        end else begin
          rp_post(1'b1, kind == 0 ? REG_WEIGHT : REG_CTRL, value, id);
          wait (rp_presented[id % RP_SLOTS]);
          #(offsets[k]);
          pulse_core_reset(25.0);
        end
        wait (rst_n);
        rp_wait(id);
        if (!rp_acked[id % RP_SLOTS])
          fail($sformatf("access pending across a core reset at %0.1f ns was not acknowledged", offsets[k]));
        if (kind == 0) begin
          reg_read(REG_WEIGHT, data);
          if (data == value)
            late_kept += strict ? 0 : 1;
          else if (!strict && data == WEIGHT_RESET)
            late_lost++;
          else
            fail($sformatf("WEIGHT %08x after a write of %08x pending across a core reset at %0.1f ns", data, value, offsets[k]));
          reg_write(REG_WEIGHT, WEIGHT_RESET);
        end else begin
          reg_read(REG_STATUS, data);
          if (strict && data != 32'h00000001)
            fail($sformatf("STATUS %08x after a start of lane 0 pending across a core reset at %0.1f ns", data, offsets[k]));
          if ((data & ~32'h00000001) != 0)
            fail($sformatf("STATUS %08x after a start of lane 0 only", data));
          if (data[0]) begin
            // the start ran against LEN's reset value with no chunks, so the lane waits until flushed
            reg_write(REG_CTRL, 32'h00000100);
            wait_cycles(40);
          end
          idle_check("start pending across a core reset");
        end
      end
    end
    note($sformatf("late core resets: %0d writes kept, %0d performed before the reset", late_kept, late_lost));
    check_reset_values("after the pending-access resets");

    // a TAB_HI write across a core reset, then the case's job on the table and maps written back
    table_sweep();
    load_case(name);
    ensure_table();
    queue_maps(case_lanes());
    wait_maps_written();
    clean_short_job("at the end");
  endtask

  // TEST: RST_RP
  // TAB_HI is the counter: each performed write moves TAB_ADDR on by one, so a lost or repeated access shows.
  localparam int SPARE = LANES - 1;

  task automatic test_rst_rp(input string name);
    logic [7:0] running;
    logic [31:0] data;
    logic [31:0] value;
    int id;
    int addr;
    int performed;
    int dropped;
    real offset;
    load_case(name);
    write_config();
    ensure_table();
    running = case_lanes() & ~(8'(1 << SPARE));
    prepare(case_lanes());
    for (int lane = 0; lane < LANES; lane++)
      if (running[lane])
        arm_expect(lane);
    start_lanes(running);

    performed = 0;
    dropped = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int step = 0; step < 48; step++) begin
        offset = 0.61 * real'(step);
        addr = (step * 37 + parity * 11) % 127;
        reg_write(REG_TAB_ADDR, {20'd0, 1'b0, 3'(SPARE), 1'b0, 7'(addr)});
        reg_write(REG_TAB_LO, case_cdf[addr][31:0]);
        repeat (parity + 1)
          reg_read(REG_ID, data);
        rp_post(1'b1, REG_TAB_HI, case_cdf[addr][63:32], id);
        wait (rp_presented[id % RP_SLOTS]);
        #(offset);
        pulse_rp_reset(25.0);
        rp_wait(id);
        reg_read(REG_TAB_ADDR, data);
        if (data[11:8] != 4'(SPARE) || (data[6:0] != 7'(addr + 1) && (rp_acked[id % RP_SLOTS] || data[6:0] != 7'(addr))))
          fail($sformatf("TAB_ADDR %08x after a TAB_HI write at %02x %s, port reset %0.2f ns into it", data, addr,
                         rp_acked[id % RP_SLOTS] ? "acknowledged" : "dropped", offset));
        if (data[6:0] == 7'(addr + 1))
          performed++;
        else
          dropped++;
        value = $urandom();
        reg_write(REG_WEIGHT, value);
        expect_reg(REG_WEIGHT, 32'hFFFFFFFF, value, "WEIGHT after a port reset");
      end
    note($sformatf("port resets: %0d table writes performed, %0d dropped", performed, dropped));

    // core traffic went on, and the counter lane's table is whole
    wait_lanes(running, 2);
    check_finished(running, 1'b1);
    reg_write(REG_WEIGHT, case_config[0]);
    reg_write(REG_RATES, case_config[1]);
    arm_expect(SPARE);
    start_lanes(8'(1 << SPARE));
    wait_lanes(8'(1 << SPARE), 2);
    check_finished(8'(1 << SPARE), 1'b1);
  endtask

  // TEST: RST_BOTH
  // The first access after both resets reads ID, which no access just before the resets reads.
  task automatic first_read_after_resets(input string when);
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data != ID_RESET)
      fail($sformatf("ID %08x in the first access after %s", data, when));
  endtask

  task automatic test_rst_both(input string name);
    int id;
    logic [31:0] data;
    logic [7:0] mask;
    real offset;
    load_case(name);
    write_config();
    ensure_table();
    prepare(case_lanes());
    clean_short_job("before the resets");

    // random stimulus states
    for (int round = 0; round < 6; round++) begin
      mask = 8'($urandom()) & case_lanes();
      busy_traffic(mask);
      if (round % 2 == 0)
        rp_post(1'b0, REG_BINS, 32'd0, id);
      wait_cycles($urandom_range(120));
      #(period_ns * real'($urandom_range(9)) / 10.0);
      pulse_both_resets(25.0);
      lat_ready_mode = 0;
      first_read_after_resets("both resets in a job");
      reg_read(REG_STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %08x in the first access after both resets", data));
      check_reset_values("after both resets");
      idle_check("both resets");
      clean_short_job("after both resets");
    end

    // in each cycle of a start access
    // Both resets restart the handshake, so a start caught by them is either performed before the core reset or
    // dropped, and the lane is idle afterwards in both cases.
    for (int step = 0; step < 40; step++) begin
      offset = 0.67 * real'(step);
      rp_post(1'b1, REG_CTRL, 32'(1 << (step % LANES)), id);
      wait (rp_presented[id % RP_SLOTS]);
      #(offset);
      pulse_both_resets(25.0);
      rp_wait(id);
      first_read_after_resets($sformatf("both resets %0.2f ns into a start access", offset));
      reg_read(REG_STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS %08x after both resets %0.2f ns into a start access", data, offset));
      idle_check("both resets in a start access");

      // reset values before the clean job, which writes LEN and counts bins
      if (step % 10 == 9) begin
        check_reset_values($sformatf("after both resets %0.2f ns into a start access", offset));
        clean_short_job("after both resets in a start access");
      end
    end
    clean_short_job("at the end");
  endtask

  // TEST: RST_MIN
  // Each reset at its minimum length, alone and with the other, from random states of traffic. The first access after
  // each reset is presented in the first cycle after release. On the register port it is a TAB_HI write, whose address
  // count shows that it was performed exactly once; after a core reset the map writes and chunks of the next job also
  // wait on their ports from that cycle.
  localparam real RESET_MIN_NS = 25.0;

  localparam int MIN_CORE = 0;
  localparam int MIN_RP = 1;
  localparam int MIN_BOTH = 2;
  localparam int MIN_CORE_FIRST = 3;
  localparam int MIN_RP_FIRST = 4;
  localparam int MIN_CORE_LAST = 5;
  localparam int MIN_KINDS = 6;

  function automatic string minimum_name(input int kind);
    case (kind)
      MIN_CORE: return "rst_n alone";
      MIN_RP: return "rp_rst_n alone";
      MIN_BOTH: return "both resets together";
      MIN_CORE_FIRST: return "both resets, rst_n falling first";
      MIN_RP_FIRST: return "both resets, rp_rst_n falling first";
      default: return "both resets, rst_n rising last";
    endcase
  endfunction

  // Pins that move at different times overlap by exactly the minimum length.
  task automatic pulse_minimum(input int kind, input real lead_ns);
    case (kind)
      MIN_CORE: pulse_core_reset(RESET_MIN_NS);
      MIN_RP: pulse_rp_reset(RESET_MIN_NS);
      MIN_BOTH: pulse_both_resets(RESET_MIN_NS);
      MIN_CORE_FIRST, MIN_RP_FIRST: begin
        clear_of_edges();
        if (kind == MIN_CORE_FIRST)
          rst_n = 1'b0;
        else
          rp_rst_n = 1'b0;
        #(lead_ns);
        pulse_both_resets(RESET_MIN_NS);
      end
      default: begin
        clear_of_edges();
        rst_n = 1'b0;
        rp_rst_n = 1'b0;
        #(RESET_MIN_NS);
        clear_of_edges();
        rp_rst_n = 1'b1;
        #(lead_ns);
        clear_of_edges();
        rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic test_rst_min(input string name);
    int id;
    int kind;
    int table_address;
    logic [7:0] busy;
    logic [7:0] next;
    logic [31:0] value;
    string when;
    load_case(name);
    write_config();
    ensure_table();
    prepare(case_lanes());
    clean_short_job("after the power-up reset");

    for (int round = 0; round < 2 * MIN_KINDS; round++) begin
      kind = round % MIN_KINDS;
      when = $sformatf("%s at the minimum length, round %0d", minimum_name(kind), round);
      busy = (8'($urandom()) & case_lanes()) | 8'h01;
      next = case_lanes();

      // the register port's write lands in a lane's table at an address the count can follow
      table_address = $urandom_range(126);
      reg_write(REG_TAB_ADDR, {20'd0, 1'b0, 3'(SPARE), 1'b0, 7'(table_address)});
      reg_write(REG_TAB_LO, case_cdf[table_address][31:0]);

      busy_traffic(busy);
      wait_cycles($urandom_range(150));
      #(period_ns * real'($urandom_range(9)) / 10.0);
      fork
        pulse_minimum(kind, 1.0 + 0.5 * real'($urandom_range(20)));
      join_none
      #0.1;
      if (kind != MIN_RP) begin
        wait (core_cleared);
        queue_maps(next);
        for (int lane = 0; lane < LANES; lane++)
          if (next[lane])
            arm_source(lane);
        core_eager = 1'b1;
      end
      wait (rst_n && rp_rst_n);

      // first access
      rp_eager = 1'b1;
      value = kind == MIN_RP ? case_cdf[table_address][63:32] : case_cdf[0][63:32];
      rp_post(1'b1, REG_TAB_HI, value, id);
      rp_wait(id);
      rp_eager = 1'b0;
      core_eager = 1'b0;
      lat_ready_mode = 0;
      if (!rp_acked[id % RP_SLOTS])
        fail($sformatf("TAB_HI write presented in the first cycle after %s not acknowledged", when));

      if (kind == MIN_RP) begin
        expect_reg(REG_TAB_ADDR, 32'h00000F7F, {20'd0, 1'b0, 3'(SPARE), 1'b0, 7'(table_address + 1)}, {"TAB_ADDR after ", when});

        // core traffic went on through the port's reset
        wait_lanes(busy, 2);
        check_finished(busy, 1'b1);
      end else begin
        // performed once, against the reset value of TAB_ADDR, so lane 0's word 0 is put back
        expect_reg(REG_TAB_ADDR, 32'h00000F7F, 32'h00000001, {"TAB_ADDR after ", when});
        expect_reg(REG_TAB_LO, 32'hFFFFFFFF, 32'd0, {"TAB_LO after ", when});
        check_control_reset_values({"after ", when});
        load_word_zero();
        idle_check(when);

        // the job whose map writes and chunks were presented from the first cycle
        wait_maps_written();
        write_config();
        for (int lane = 0; lane < LANES; lane++)
          if (next[lane])
            arm_expect(lane);
        start_lanes(next);
        wait_lanes(next, 2);
        check_finished(next, 1'b1);
      end
      if (failures != 0)
        note($sformatf("failures seen by the end of %s", when));
    end
    clean_short_job("at the end");
  endtask

  task automatic load_word_zero();
    post_write(REG_TAB_ADDR, 32'h00000800);
    post_write(REG_TAB_LO, case_cdf[0][31:0]);
    post_write(REG_TAB_HI, case_cdf[0][63:32]);
    wait_writes();
  endtask

  // TABLE WRITE ACROSS A CORE RESET
  // A TAB_HI write with rst_n falling at steps from before the access is presented to beyond its acknowledge, to one
  // idle lane, to all lanes and to a decoding lane, whose write waits for a cycle free of table reads. The write is
  // performed once: before the reset in every lane it names (TAB_ADDR then reads its reset value), or after it against
  // the reset values (lane 0's word 0 gets {TAB_HI, 0} and TAB_ADDR reads 0x001).
  // The table is write-only at the ports, so the words are judged by decoding. Cases table_before and table_after hold
  // one-word jobs that read lane 0's word 0 and the probe word of the other lanes only, each encoded with the words of
  // one outcome; table_written and table_kept hold the same for the probe word of lane 0.
  localparam logic [6:0] TABLE_PROBE = 7'h4C;
  localparam logic [63:0] TABLE_WORD = 64'hF581DCD18000720D;  // as in tests/cases/gen_cases.py
  localparam int TABLE_IDLE = 0;
  localparam int TABLE_ALL = 1;
  localparam int TABLE_BUSY = 2;
  localparam real TABLE_FIRST_NS = -4.0;
  localparam real TABLE_LAST_NS = 200.0;

  int table_before = 0;
  int table_after = 0;

  function automatic string table_kind_name(input int kind);
    case (kind)
      TABLE_IDLE: return "an idle lane";
      TABLE_ALL: return "all lanes";
      default: return "a decoding lane";
    endcase
  endfunction

  function automatic logic [7:0] table_kind_lanes(input int kind);
    return kind == TABLE_ALL ? 8'((1 << LANES) - 1) : 8'(1 << SPARE);
  endfunction

  function automatic logic [11:0] table_kind_address(input int kind);
    return kind == TABLE_ALL ? {1'b1, 3'd0, 1'b0, TABLE_PROBE} : {1'b0, 3'(SPARE), 1'b0, TABLE_PROBE};
  endfunction

  task automatic load_word(input logic [11:0] address, input logic [63:0] word);
    post_write(REG_TAB_ADDR, {20'd0, address});
    post_write(REG_TAB_LO, word[31:0]);
    post_write(REG_TAB_HI, word[63:32]);
    wait_writes();
  endtask

  // Case zeros reads the table in nearly every slot. The table jobs use map word 0 of the lane, so it is written back.
  task automatic start_busy_lane();
    longint deadline;
    load_case("zeros");
    map_writes.push_back('{3'(SPARE), 8'd0, case_map[256 * SPARE]});
    wait_maps_written();
    write_config();
    arm_source(SPARE);
    arm_expect(SPARE);
    start_lanes(8'(1 << SPARE));
    deadline = cycle + 2000;
    while (lane_received[SPARE] < 8 && cycle < deadline)
      @(negedge clk);
    if (lane_received[SPARE] < 8 || lane_done(SPARE))
      fail($sformatf("lane %0d: %0d words out before the table write, the lane must be decoding", SPARE, lane_received[SPARE]));
  endtask

  // The access is posted just after a falling edge of rp_clk, so it is presented at the next one, a period later.
  task automatic post_at_edge(input logic [11:0] addr, input logic [31:0] data, output int id, output real presented);
    wait (rp_commands.size() == 0 && rp_state == RP_IDLE);
    @(negedge rp_clk);
    #0.01;
    rp_post(1'b1, addr, data, id);
    presented = $realtime - 0.01 + real'(RP_PERIOD_PS) / 1000.0;
  endtask

  // One job on each lane of mask, from the named case; a lane matches if every word is the one the case expects.
  task automatic table_round(input string name, input logic [7:0] mask, output logic [7:0] matched);
    longint deadline;
    load_case(name);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        post_write(REG_LEN + 12'(lane), case_config[2 + lane]);
    wait_writes();
    queue_maps(mask);
    wait_maps_written();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        arm_source(lane);
        arm_expect(lane);
        lane_probe[lane] = 1'b1;
        lane_mismatches[lane] = 0;
      end
    start_lanes(mask);
    deadline = cycle + job_limit(mask, 2);
    while (!lanes_done(mask) && cycle < deadline)
      @(negedge clk);

    matched = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        matched[lane] = lane_done(lane) && lane_mismatches[lane] == 0;
        lane_probe[lane] = 1'b0;
      end
  endtask

  // The words of one outcome, by decoding: with written, the write performed before the reset (or with none).
  task automatic table_check(input int kind, input bit written, input string when, output bit held);
    logic [7:0] lanes;
    logic [7:0] matched;
    logic [7:0] first;
    string probe;
    lanes = table_kind_lanes(kind);
    probe = written ? $sformatf("the written %016x", TABLE_WORD) : "unchanged";
    table_round(written ? "table_before" : "table_after", lanes | 8'h01, matched);
    if (lanes[0]) begin
      table_round(written ? "table_written" : "table_kept", 8'h01, first);
      if (!first[0])
        fail($sformatf("%s: lane 0's word %02x does not decode as %s", when, TABLE_PROBE, probe));
    end else begin
      first = 8'h01;
    end
    if (!matched[0])
      fail($sformatf("%s: lane 0's word 00 does not decode as %s", when, written ? "unchanged" : $sformatf("{TAB_HI, 0} = %016x", {TABLE_WORD[63:32], 32'd0})));
    for (int lane = 1; lane < LANES; lane++)
      if (lanes[lane] && !matched[lane])
        fail($sformatf("%s: lane %0d's word %02x does not decode as %s", when, lane, TABLE_PROBE, probe));
    held = first[0] && (matched | ~(lanes | 8'h01)) == 8'hFF;
  endtask

  // A write with no reset shows that the jobs see it, and how long its acknowledge takes.
  task automatic table_reference(input int kind);
    logic [11:0] address;
    int id;
    real presented;
    bit held;
    address = table_kind_address(kind);
    if (kind == TABLE_BUSY)
      start_busy_lane();
    reg_write(REG_TAB_ADDR, {20'd0, address});
    reg_write(REG_TAB_LO, TABLE_WORD[31:0]);
    post_at_edge(REG_TAB_HI, TABLE_WORD[63:32], id, presented);
    rp_wait(id);
    note($sformatf("TAB_HI write to %s acknowledged %0.2f ns after it was presented", table_kind_name(kind), $realtime - presented));
    expect_reg(REG_TAB_ADDR, 32'h00000FFF, {20'd0, address + 12'd1}, "TAB_ADDR after a TAB_HI write");
    if (kind == TABLE_BUSY) begin
      wait_lanes(8'(1 << SPARE), 2);
      check_finished(8'(1 << SPARE), 1'b1);
    end
    table_check(kind, 1'b1, $sformatf("TAB_HI write to %s with no reset", table_kind_name(kind)), held);
    load_word({1'b1, 4'd0, TABLE_PROBE}, case_cdf[TABLE_PROBE]);
  endtask

  // TAB_ADDR names the outcome and the jobs show whether the words agree; the words it changed are written back.
  task automatic table_reset_step(input int kind, input real offset, output bit after_ack, output bit written);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] low;
    int id;
    longint acks;
    real presented;
    bit held;
    string when;
    address = table_kind_address(kind);
    when = $sformatf("TAB_HI write to %s, rst_n falling %0.2f ns after it was presented", table_kind_name(kind), offset);
    if (kind == TABLE_BUSY)
      start_busy_lane();
    reg_write(REG_TAB_ADDR, {20'd0, address});
    reg_write(REG_TAB_LO, TABLE_WORD[31:0]);

    // the access and the reset
    acks = rp_ack_edges;
    post_at_edge(REG_TAB_HI, TABLE_WORD[63:32], id, presented);
    #(presented + offset - $realtime);
    clear_of_edges();
    after_ack = rp_acked[id % RP_SLOTS];
    pulse_core_reset(25.0);
    rp_wait(id);
    if (!rp_acked[id % RP_SLOTS])
      fail($sformatf("%s: not acknowledged", when));
    wait_cycles(100);
    if (rp_ack_edges - acks != 1)
      fail($sformatf("%s: %0d acknowledges", when, rp_ack_edges - acks));

    // performed once, before the reset or after it
    reg_read(REG_TAB_ADDR, data);
    reg_read(REG_TAB_LO, low);
    if (low != 0)
      fail($sformatf("%s: TAB_LO %08x after the reset", when, low));
    written = data[11:0] == 12'h000;
    held = 1'b0;
    if (!written && data[11:0] != 12'h001)
      fail($sformatf("%s: TAB_ADDR %03x after the reset, neither 000 (performed before it) nor 001 (after it)", when, data[11:0]));
    else
      table_check(kind, written, $sformatf("%s, TAB_ADDR %03x (performed %s it)", when, data[11:0], written ? string'("before") : string'("after")),
                  held);
    if (offset < 0.0 && written)
      fail($sformatf("%s: performed before a reset that fell before the access", when));
    else if (after_ack && !written)
      fail($sformatf("%s: acknowledged before the reset, performed again after it", when));
    table_before += int'(held && written);
    table_after += int'(held && !written);

    if (written || !held)
      load_word({1'b1, 4'd0, TABLE_PROBE}, case_cdf[TABLE_PROBE]);
    if (!written || !held)
      load_word(12'h000, case_cdf[0]);
  endtask

  // Whole core cycle steps, and for the idle lane half-cycle steps as well within three cycles of a change of outcome.
  // A kind's sweep ends three steps after the first reset that falls after the acknowledge, so that it also covers a
  // decoding lane whose write waits for longer.
  task automatic table_sweep();
    real offsets [$];
    bit outcomes [$];
    real offset;
    int beyond;
    int halves;
    bit after_ack;
    bit written;
    bit near;
    load_case("zeros");
    write_config();
    ensure_table();
    queue_maps(8'(1 << SPARE));
    wait_maps_written();
    case_notes = 1'b0;
    for (int kind = TABLE_IDLE; kind <= TABLE_BUSY; kind++) begin
      table_reference(kind);
      table_before = 0;
      table_after = 0;
      offsets.delete();
      outcomes.delete();
      beyond = 0;
      offset = TABLE_FIRST_NS;
      while (beyond < 3) begin
        if (offset > TABLE_LAST_NS) begin
          fail($sformatf("TAB_HI write to %s not acknowledged before a reset %0.1f ns after it", table_kind_name(kind), TABLE_LAST_NS));
          break;
        end
        table_reset_step(kind, offset, after_ack, written);
        offsets.push_back(offset);
        outcomes.push_back(written);
        beyond = after_ack ? beyond + 1 : 0;
        offset += period_ns;
      end

      halves = 0;
      if (kind == TABLE_IDLE)
        for (int k = 0; k + 1 < offsets.size(); k++) begin
          near = 1'b0;
          for (int j = k - 2; j <= k + 3; j++)
            if (j >= 1 && j < outcomes.size() && outcomes[j] != outcomes[j - 1])
              near = 1'b1;
          if (near) begin
            table_reset_step(kind, offsets[k] + period_ns / 2.0, after_ack, written);
            halves++;
          end
        end
      note($sformatf("TAB_HI writes to %s across a core reset: %0d performed before it, %0d after it, sweep %0.1f to %0.1f ns, %0d half-cycle steps",
                     table_kind_name(kind), table_before, table_after, TABLE_FIRST_NS, offset - period_ns, halves));
      if (table_before == 0 || table_after == 0)
        fail($sformatf("TAB_HI writes to %s: the sweep saw only one outcome", table_kind_name(kind)));
    end
    case_notes = 1'b1;
  endtask

  // TEST: LONG_SHORT
  task automatic test_long_short();
    string names [2];
    names = '{"mixed", "unequal"};
    foreach (names[i]) begin
      load_case(names[i]);
      write_config();
      ensure_table();
      run_case_job(case_lanes(), 2);
      report_rates(case_lanes(), {names[i], "_lane_bins_per_cycle"});
    end

    test_zeros();
    test_start_timing();
    test_last_refill();
    test_merge();
  endtask

  // Words of eight one-bin latents need a table read in nearly every slot and give the substreams equal word lengths.
  // At eight lanes the lanes together finish about one word a cycle, as many as the port takes.
  task automatic test_zeros();
    load_case("zeros");
    write_config();
    ensure_table();
    run_case_job(case_lanes(), 2);
    report_rates(case_lanes(), "zeros_lane_bins_per_cycle");
    check_full_rate(case_lanes());
  endtask

  // TEST: START TIMING
  task automatic preload(input int lane);
    longint deadline;
    arm_source(lane);
    deadline = cycle + 4000;
    while ((source_backlog(lane) != 0 || bs_valid) && cycle < deadline)
      @(negedge clk);
    if (cycle >= deadline)
      fail($sformatf("lane %0d: %0d chunks of case %s unsent before the start, more than the lane holds", lane, source_backlog(lane), case_name));
    wait_cycles(64);
  endtask

  // The start is presented at an rp_clk falling edge whose next rising edge, which takes it, lies clear of clk edges.
  task automatic timed_start(input int lane);
    int id;
    real now;
    longint take_phase;
    wait (rp_commands.size() == 0 && rp_state == RP_IDLE);
    repeat (2) @(negedge rp_clk);
    forever begin
      @(negedge rp_clk);
      now = $realtime;
      take_phase = (longint'(now * 1000.0) + RP_PERIOD_PS + RP_PERIOD_PS / 2 - clk_low_ps) % clk_period_ps;
      if (take_phase >= 200 && take_phase <= clk_period_ps - 200)
        break;
    end
    #0.1;
    rp_post(1'b1, REG_CTRL, 32'(1 << lane), id);
    wait (rp_presented[id % RP_SLOTS]);
    @(posedge rp_clk);
    #0.01;
    if (!rp_take_clear[id % RP_SLOTS])
      fail($sformatf("lane %0d: start write taken at an rp_clk edge next to a clk edge", lane));
    timing_anchor[lane] = rp_take_cycle[id % RP_SLOTS];
    lane_start_cycle[lane] = rp_req_cycle[id % RP_SLOTS];
    timing_on[lane] = 1'b1;
    rp_wait(id);
    if (!rp_acked[id % RP_SLOTS])
      fail($sformatf("start of lane %0d not acknowledged", lane));
  endtask

  // One lane at a time, so that no two lanes meet in the packer.
  task automatic test_start_timing();
    string names [2];
    logic [7:0] mask;
    int expected;
    names = '{"single", "steady"};
    lat_ready_mode = 0;
    expected = 0;
    foreach (names[i]) begin
      load_case(names[i]);
      write_config();
      ensure_table();
      mask = case_lanes();
      queue_maps(mask);
      wait_maps_written();
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane]) begin
          preload(lane);
          arm_expect(lane);
          timed_start(lane);
          wait_lanes(8'(1 << lane), 2);
          timing_on[lane] = 1'b0;
          expected++;
          check_finished(8'(1 << lane), 1'b1);
        end
    end
    if (timed_jobs != expected)
      fail($sformatf("%0d of %0d jobs timed", timed_jobs, expected));
    note($sformatf("%0d timed jobs, each first word at its lane's offset", timed_jobs));
  endtask

  // TEST: CORNER_CASES
  task automatic test_corner_cases();
    string names [5];
    names = '{"outlier", "saturate", "rewrite_a", "rewrite_b", "clamp"};
    foreach (names[i]) begin
      load_case(names[i]);
      write_config();
      ensure_table();
      run_case_job(case_lanes(), 2);
      report_rates(case_lanes(), "");
    end
  endtask

  // TEST: TEST_MODE
  // Test mode holds every SRAM enable off, so table and map writes made in it leave the macros as they were, and the
  // core reset pin acts at once. A job after test mode decodes with the table and map written before it.
  task automatic pulse_test_mode_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    clear_of_edges();
    rst_n = 1'b0;
    #0.05;
    if (bs_ready || pm_ready)
      fail($sformatf("bs_ready %0b pm_ready %0b just after rst_n fell in test mode", bs_ready, pm_ready));
    #25.0;
    clear_of_edges();
    rst_n = 1'b1;
    #0.05;
    if (!bs_ready || !pm_ready)
      fail($sformatf("bs_ready %0b pm_ready %0b just after rst_n rose in test mode", bs_ready, pm_ready));
  endtask

  task automatic test_test_mode(input string name);
    logic [7:0] mask;
    load_case(name);
    write_config();
    ensure_table();
    mask = case_lanes();
    queue_maps(mask);
    wait_maps_written();

    // other table and map contents written in test mode
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(8);
    load_table(0, 1'b1, 1'b1);
    expect_reg(REG_TAB_ADDR, 32'h00000F7F, 32'h00000800, "TAB_ADDR after 128 table words in test mode");
    for (int lane = 0; lane < LANES; lane++)
      for (int addr = 0; addr < case_len(lane); addr++)
        map_writes.push_back(map_entry(lane, addr, 1'b1));
    wait_maps_written();
    pulse_test_mode_reset();
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(8);
    check_reset_values("after a core reset in test mode");

    // the job sees the contents from before test mode
    write_config();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        arm_source(lane);
        arm_expect(lane);
      end
    start_lanes(mask);
    wait_lanes(mask, 2);
    check_finished(mask, 1'b1);
  endtask

  // TEST: LAST_REFILL
  // In case refill_a the last chunk of the substream that decodes lane 0's last word is read only by that substream's
  // final refill, after every bin of the job is decided. The source holds it back: the last word must wait for it,
  // and the lane must be idle once the last word has left, so that a start written then is taken and the chunk is
  // never read by the next job. Case refill_b decodes the map words of refill_a, so lane 0's map is already in place.
  localparam int REFILL_HOLD_CYCLES = 3000;

  task automatic test_last_refill();
    int sub;
    int count;
    longint deadline;
    logic [127:0] map_held [256];
    load_case("refill_a");
    write_config();
    ensure_table();
    queue_maps(8'h01);
    wait_maps_written();
    foreach (map_held[addr])
      map_held[addr] = case_map[addr];

    // every chunk of the job but the last one of the last word's substream
    arm_expect(0);
    count = lane_expect_count[0];
    sub = lane_finish[0][count - 1] % 3;
    arm_source(0);

    // The chunk stays in the store, and moving the tail back over it sends it. On lane 0 the source index is the
    // substream.
    source_tail[sub]--;
    note($sformatf("lane 0: last chunk of substream %0d held back, %0d words", sub, count));
    start_lanes(8'h01);
    deadline = cycle + job_limit(8'h01, 2);
    while (lane_received[0] < count - 1 && cycle < deadline)
      @(negedge clk);
    if (lane_received[0] < count - 1)
      fail($sformatf("lane 0: %0d of %0d words with one chunk of the last word's substream unsent, the others need no bit of it",
                     lane_received[0], count));
    wait_cycles(REFILL_HOLD_CYCLES);
    if (lane_received[0] >= count)
      fail($sformatf("lane 0: last word (lat_last) left before substream %0d had the chunk holding its final refill bits", sub));
    expect_reg(REG_STATUS, 32'h000000FF, 32'h00000001, "STATUS with the last word waiting for its chunk");

    // the next job's settings, taken at its start
    load_case("refill_b");
    for (int addr = 0; addr < case_len(0); addr++)
      if (case_map[addr] != map_held[addr])
        fail($sformatf("case refill_b: map word %02x of lane 0 differs from refill_a", addr));
    write_config();

    // the chunk, the last word and the idle lane, then the next start
    source_tail[sub]++;
    wait_lanes(8'h01, 2);
    check_finished(8'h01, 1'b1);
    arm_expect(0);
    start_lanes(8'h01);
    arm_source(0);
    wait_lanes(8'h01, 2);
    check_finished(8'h01, 1'b1);
  endtask

  // TEST: MERGE
  // Every lane decodes an equal job of one-bin latents, and lat_ready is high one cycle in lat_ready_period, fewer
  // words than the lanes finish, so that every lane always has a word waiting. Round-robin gives each lane one word
  // a round, so the lanes' word counts at the port stay close while all lanes still have words.
  // The last merge stage grants in rounds, so its grant counts differ by at most one, and the skid buffer and the
  // output register behind it hold up to two more granted words that the port has not yet given.
  localparam int MERGE_SPREAD = 3;

  task automatic merge_job(input string name, input int period);
    logic [7:0] mask;
    int lowest;
    int highest;
    int widest;
    int ready_cycles;
    int empty_cycles;
    bit open;
    string counts;
    load_case(name);
    write_config();
    ensure_table();
    mask = case_lanes();
    prepare(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        arm_expect(lane);
    lat_ready_period = period;
    lat_ready_mode = 2;
    start_lanes(mask);

    // counts while every lane has words left
    lowest = 0;
    widest = 0;
    ready_cycles = 0;
    empty_cycles = 0;
    open = 1'b1;
    while (open) begin
      @(negedge clk);
      if (lat_ready && lowest > 0) begin
        ready_cycles++;
        empty_cycles += int'(!lat_valid);
      end
      lowest = 256;
      highest = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane]) begin
          lowest = lane_received[lane] < lowest ? lane_received[lane] : lowest;
          highest = lane_received[lane] > highest ? lane_received[lane] : highest;
          if (lane_done(lane))
            open = 1'b0;
        end
      if (highest - lowest > widest)
        widest = highest - lowest;
      if (cycle - lane_start_cycle[0] > job_limit(mask, 4 * period)) begin
        fail($sformatf("merge: no lane finished case %s", name));
        break;
      end
    end
    counts = "";
    for (int lane = 0; lane < LANES; lane++)
      counts = {counts, $sformatf(" %0d", lane_received[lane])};
    note($sformatf("case %s, lat_ready one cycle in %0d: words of lanes 0..%0d%s when the first lane finished, widest spread %0d, %0d of %0d ready cycles with no word",
                   name, period, LANES - 1, counts, widest, empty_cycles, ready_cycles));

    // Once every lane has given a word, a ready cycle with no word means that the lanes, not the consumer, set the pace.
    if (empty_cycles != 0)
      fail($sformatf("case %s: %0d of %0d ready cycles with no word at the port, so the lanes had no word waiting", name, empty_cycles,
                     ready_cycles));
    if (widest > MERGE_SPREAD)
      fail($sformatf("case %s, lat_ready one cycle in %0d: word counts of the waiting lanes %0d apart (lanes 0..%0d%s when the first finished), round-robin allows %0d",
                     name, period, widest, LANES - 1, counts, MERGE_SPREAD));
    lat_ready_mode = 0;
    wait_lanes(mask, 2);
    check_finished(mask, 1'b1);
  endtask

  // A lane gives about one word in nine cycles on these jobs, so the consumer is the narrower side at these periods.
  task automatic test_merge();
    merge_job("merge", LANES > 4 ? 2 : 3);
    merge_job("merge_short", 4);
  endtask

  // MAIN
  initial begin
    string name;
    int seed;
    logic [31:0] data;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_armed[lane] = 1'b0;
      lane_ignore[lane] = 1'b0;
      lane_probe[lane] = 1'b0;
      source_enable[lane] = 1'b0;
      source_spacing[lane] = 0;
      source_last_sent[lane] = 0;
      timing_on[lane] = 1'b0;
      timing_known[lane] = 1'b0;
      idle_due[lane] = 1'b0;
    end

    // both resets from time zero, at the minimum length in rst_min, whose first access follows at once
    #(test_name == "rst_min" ? RESET_MIN_NS : 30.0);
    clear_of_edges();
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    rp_eager = test_name == "rst_min";
    if (!rp_eager)
      wait_cycles(8);
    reg_read(REG_ID, data);
    rp_eager = 1'b0;
    if (data != ID_RESET)
      fail($sformatf("ID %08x, expected %08x", data, ID_RESET));
    if (data[15:8] != 8'(LANES))
      fail($sformatf("ID gives %0d lanes, the bench drives %0d", data[15:8], LANES));

    if (test_name == "workload") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_workload(name);
    end else if (test_name == "backpressure") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_backpressure(name);
    end else if (test_name == "mapwrite") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_mapwrite(name);
    end else if (test_name == "regs") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_regs(name);
    end else if (test_name == "malformed") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_malformed(name);
    end else if (test_name == "rst_core") begin
      if (!$value$plusargs("case=%s", name)) name = "short";
      test_rst_core(name);
    end else if (test_name == "rst_rp") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_rst_rp(name);
    end else if (test_name == "rst_both") begin
      if (!$value$plusargs("case=%s", name)) name = "short";
      test_rst_both(name);
    end else if (test_name == "rst_min") begin
      if (!$value$plusargs("case=%s", name)) name = "short";
      test_rst_min(name);
    end else if (test_name == "long_short") begin
      // +only=merge and +only=zeros give one part alone, for builds at another lane count
      if (!$value$plusargs("only=%s", name)) name = "";
      if (name == "merge")
        test_merge();
      else if (name == "zeros")
        test_zeros();
      else if (name == "")
        test_long_short();
      else
        fail($sformatf("long_short has no part %s", name));
    end else if (test_name == "corner_cases") begin
      test_corner_cases();
    end else if (test_name == "test_mode") begin
      if (!$value$plusargs("case=%s", name)) name = "workload";
      test_test_mode(name);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait_cycles(64);
    $display("NOTE test=%s: %0d core cycles, %0d register accesses, %0d chunks, %0d map writes", test_name, cycle, rp_accesses,
             chunks_sent, pm_accepted);
    finish_run();
  end

endmodule
