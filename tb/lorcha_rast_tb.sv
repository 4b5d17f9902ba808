`timescale 1ns/1ps

module lorcha_rast_tb;

  import rast_pkg::*;

  localparam int R = ROWS_PER_BAND;
  localparam int CODE_BITS = 8 * R * LANES;
  localparam int COLUMNS = SWATH_PIXELS;
  localparam int RING_NODES = LANES + 1;

  localparam int TRAP_DEPTH = 1 << 15;
  localparam int SCRIPT_DEPTH = 1 << 13;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int MAX_CANDIDATES = 64;
  localparam int READ_SLOTS = 16;
  localparam int BLOCKS = 8;
  localparam int BLOCK_COLUMNS = SWATH_PIXELS / BLOCKS;

  localparam logic [31:0] EXPECT_MAGIC = 32'h4C524331;

  // trap_ready and dc_valid fall within six core cycles of rst_n; the ring ports may lag their
  // reset by the synchronizer with its edge alignment, the reset tree and one register
  localparam int ASSERT_LATENCY = 6;
  localparam int RING_ASSERT_LATENCY = 6;
  localparam int CORE_IN_RING_LATENCY = 6;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_AFTER_CLEAR = 270;
  localparam int RING_READY_AFTER_RESET = 8;
  localparam int RING_MIN_TRIP = 10;
  localparam int MAX_COMMITS = 32;
  localparam int DONE_TIMEOUT = 40000;
  localparam int RING_TIMEOUT = 4000;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_SEND_WAIT = 8'h02;
  localparam logic [7:0] OP_WAIT_CLK = 8'h03;
  localparam logic [7:0] OP_WAIT_OUT = 8'h04;
  localparam logic [7:0] OP_RING_WORD = 8'h05;
  localparam logic [7:0] OP_RING_READ = 8'h06;
  localparam logic [7:0] OP_RING_WAIT = 8'h07;
  localparam logic [7:0] OP_SEGMENT = 8'h08;
  localparam logic [7:0] OP_DONE = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_ON = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h0B;
  localparam logic [7:0] OP_RING_RESET_ON = 8'h0C;
  localparam logic [7:0] OP_RING_RESET_OFF = 8'h0D;
  localparam logic [7:0] OP_WAIT_RING = 8'h0E;
  localparam logic [7:0] OP_WAIT_PS = 8'h0F;
  localparam logic [7:0] OP_FLUSH = 8'h10;
  localparam logic [7:0] OP_SEEK = 8'h11;
  localparam logic [7:0] OP_WAIT_RING_READY = 8'h12;
  localparam logic [7:0] OP_WAIT_RING_TAKEN = 8'h13;
  localparam logic [7:0] OP_FIGURE = 8'h14;
  localparam logic [7:0] OP_WAIT_TRAP_READY = 8'h15;
  localparam logic [7:0] OP_WAIT_RING_PERIODS = 8'h16;
  localparam logic [7:0] OP_MARK = 8'h17;
  localparam logic [7:0] OP_HEADER = 8'hFF;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic trap_valid;
  logic [TRAP_BITS-1:0] trap_data;
  logic trap_ready;
  logic [LANES-1:0] dc_valid;
  logic [LANES-1:0] dc_band_start;
  logic [CODE_BITS-1:0] dc_code;
  logic ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  lorcha_rast dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .trap_valid(trap_valid),
    .trap_data(trap_data),
    .trap_ready(trap_ready),
    .dc_valid(dc_valid),
    .dc_band_start(dc_band_start),
    .dc_code(dc_code),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  int unsigned name_hash;
  real clk_period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  longint unsigned cycle;
  longint unsigned ring_cycle;
  bit failed;

  logic [TRAP_BITS-1:0] trap_words [TRAP_DEPTH];
  logic [63:0] script [SCRIPT_DEPTH];
  logic [31:0] expect_words [EXPECT_DEPTH];
  logic [31:0] crc_table [256];

  // monitor state
  int mon_segment;
  bit mon_active;
  int mon_record [LANES];
  int mon_bands [LANES];
  int mon_candidates [LANES];
  int mon_samples;
  logic [MAX_CANDIDATES-1:0] mon_alive [LANES];
  int mon_band [LANES];
  int mon_starts [LANES];
  int mon_commits [LANES];
  int mon_column [LANES];
  logic [31:0] mon_crc [LANES];
  logic [31:0] mon_block_crc [LANES];
  logic [31:0] mon_blocks [LANES][BLOCKS];
  logic [7:0] mon_codes [LANES][R][COLUMNS];
  longint unsigned mon_first [LANES];
  longint unsigned mon_last [LANES];
  longint unsigned mon_valid [LANES];

  // reset state
  int core_low_clk;
  int core_high_clk;
  int ring_low_ring;
  int ring_high_ring;
  int core_low_ring;
  int core_high_ring;
  bit trap_ready_rose;
  bit core_reset_seen;
  bit ring_reset_seen;
  bit ring_reset_acted;
  bit first_ready_pending;
  bit first_ring_ready_pending;

  // fail at once so that mutants and long runs stop early
  task automatic fail(input string message);
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    failed = 1'b1;
    $finish;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    failed = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.714;
    end

    // a ring period near 10 ns that is no simple multiple of the core period, and a phase that differs
    // from run to run
    name_hash = seed;
    for (int k = 0; k < test_name.len(); k++) begin
      name_hash = name_hash * 31 + test_name[k];
    end
    void'($urandom(name_hash));
    ring_period_ns = 9.9413 + 0.0127 * (name_hash % 7);
    ring_phase_ns = 0.0037 * (name_hash % 2700);
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.4f ns phase %0.3f ns", test_name, seed, clk_period_ns,
             ring_period_ns, ring_phase_ns);
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // crc table
  function automatic logic [31:0] crc_entry(input int value);
    logic [31:0] crc;
    crc = value;
    for (int k = 0; k < 8; k++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  initial begin
    for (int value = 0; value < 256; value++) begin
      crc_table[value] = crc_entry(value);
    end
  end

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  // trapezoid driver
  int trap_target;
  int trap_gap_chance;
  int trap_gap_max;
  int trap_flush_serial;
  int trap_seek_serial;
  int trap_seek_index;
  int trap_done;
  int trap_index;
  int trap_gap;
  int trap_flush_seen;
  int trap_seek_seen;
  longint unsigned trap_accepted;
  longint unsigned trap_stalled;
  int input_bands;
  int input_base;
  bit input_between_bands;
  longint unsigned last_progress;

  initial begin
    trap_valid = 1'b0;
    trap_data = '0;
    trap_target = 0;
    trap_gap_chance = 0;
    trap_gap_max = 1;
    trap_flush_serial = 0;
    trap_seek_serial = 0;
    trap_seek_index = 0;
    trap_done = 0;
    trap_index = 0;
    trap_gap = 0;
    trap_flush_seen = 0;
    trap_seek_seen = 0;
    trap_accepted = 0;
    trap_stalled = 0;
    input_bands = 0;
    input_between_bands = 1'b1;
    cycle = 0;
    ring_cycle = 0;
    last_progress = 0;
  end

  always @(posedge clk) begin
    if (trap_valid && !trap_ready && rst_n && core_high_clk > READY_AFTER_CLEAR) begin
      trap_stalled = trap_stalled + 1;
    end
    if (rst_n !== 1'b1) begin
      input_bands = 0;
      input_between_bands = 1'b1;
    end else if (trap_valid && trap_ready) begin
      if (input_between_bands) begin
        input_bands = input_bands + 1;
      end
      input_between_bands = trap_data[1:0] == KIND_END_OF_BAND || trap_data[1:0] == KIND_END_OF_FRAME;
    end
    if (trap_valid && trap_ready) begin
      trap_done = trap_done + 1;
      trap_index = trap_index + 1;
      trap_accepted = trap_accepted + 1;
      last_progress = cycle;
      if (trap_gap_chance != 0 && ($urandom % 256) < trap_gap_chance) begin
        trap_gap = 1 + $urandom % trap_gap_max;
      end
    end
    if (trap_flush_serial != trap_flush_seen) begin
      trap_flush_seen = trap_flush_serial;
      trap_done = trap_target;
      trap_gap = 0;
      trap_valid <= 1'b0;
    end else if (trap_seek_serial != trap_seek_seen) begin
      trap_seek_seen = trap_seek_serial;
      trap_index = trap_seek_index;
      trap_valid <= 1'b0;
    end else if (trap_valid && !trap_ready) begin
      trap_valid <= 1'b1;
    end else if (trap_done < trap_target && trap_gap == 0) begin
      trap_valid <= 1'b1;
      trap_data <= trap_words[trap_index];
    end else begin
      trap_valid <= 1'b0;
      if (trap_gap > 0) begin
        trap_gap = trap_gap - 1;
      end
    end
  end

  // ring driver
  logic [RING_BITS-1:0] ring_send_word [$];
  logic [63:0] ring_send_check [$];
  logic [RING_BITS-1:0] ring_pending_word [$];
  logic [63:0] ring_pending_check [$];
  longint unsigned ring_pending_cycle [$];
  int ring_pending_tag [$];
  int commits_outstanding;
  int since_commit_return;
  int segment_commits;
  bit commit_taken [MAX_COMMITS];
  bit commit_returned [MAX_COMMITS];
  int commit_entry_starts [MAX_COMMITS][LANES];
  int commit_return_starts [MAX_COMMITS][LANES];
  int commit_entry_inputs [MAX_COMMITS];
  int commit_return_inputs [MAX_COMMITS];
  logic [63:0] ring_in_check;
  logic [15:0] read_slot [READ_SLOTS];
  bit ring_discard;
  bit ring_out_held;
  logic [RING_BITS-1:0] ring_out_last;
  int ring_taken;
  int ring_returned;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_check = '0;
    ring_discard = 1'b0;
    ring_out_held = 1'b0;
    ring_out_last = '0;
    ring_taken = 0;
    ring_returned = 0;
    commits_outstanding = 0;
    since_commit_return = 100;
    segment_commits = 0;
    for (int k = 0; k < READ_SLOTS; k++) begin
      read_slot[k] = '0;
    end
  end

  always @(posedge ring_clk) begin
    bit taken;
    taken = ring_in_valid && ring_in_ready;
    if (taken) begin
      ring_pending_word.push_back(ring_in_data);
      ring_pending_check.push_back(ring_in_check);
      ring_pending_cycle.push_back(ring_cycle);
      ring_taken = ring_taken + 1;
      if (ring_in_data[31:30] == RING_COMMIT) begin
        commits_outstanding = commits_outstanding + 1;
        if (segment_commits >= MAX_COMMITS) begin
          fail("too many commits in one segment");
        end
        ring_pending_tag.push_back(mon_segment * 256 + segment_commits);
        commit_taken[segment_commits] = 1'b1;
        commit_entry_inputs[segment_commits] = input_bands;
        for (int l = 0; l < LANES; l++) begin
          commit_entry_starts[segment_commits][l] = mon_starts[l];
        end
        segment_commits = segment_commits + 1;
      end else begin
        ring_pending_tag.push_back(-1);
      end
    end
    if ((taken || !ring_in_valid) && ring_send_word.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send_word.pop_front();
      ring_in_check <= ring_send_check.pop_front();
    end else if (taken) begin
      ring_in_valid <= 1'b0;
    end
  end

  // the returned word as each node passes it on
  function automatic logic [RING_BITS-1:0] ring_return(input logic [RING_BITS-1:0] word);
    logic [1:0] op;
    logic [2:0] hop;
    op = word[31:30];
    hop = word[29:27];
    if (op == RING_COMMIT || hop == 0) begin
      return word;
    end
    if (hop > RING_NODES) begin
      return {op, 3'(hop - RING_NODES), word[26:0]};
    end
    return {op, 3'd0, word[26:0]};
  endfunction

  always @(posedge ring_clk) begin
    logic [RING_BITS-1:0] sent;
    logic [63:0] check;
    logic [RING_BITS-1:0] expected;
    longint unsigned entry;
    int tag;
    if (since_commit_return < 100) begin
      since_commit_return = since_commit_return + 1;
    end
    // Between returned words ring_out_data holds the last one, and after a ring reset it means nothing
    // until a word returns.
    if (ring_rst_n !== 1'b1) begin
      ring_out_held = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      ring_out_held = 1'b1;
      ring_out_last = ring_out_data;
    end else if (ring_out_held && ring_out_valid === 1'b0 && ring_out_data !== ring_out_last) begin
      fail($sformatf("ring_out_data changed from %08h to %08h while ring_out_valid was 0", ring_out_last,
                     ring_out_data));
    end
    // From a random start the ring output means nothing until the ring reset has acted.
    if (ring_out_valid === 1'b1 && !ring_discard && ring_reset_acted) begin
      if ($isunknown(ring_out_data)) begin
        fail("ring_out_data unknown while ring_out_valid");
      end
      if (ring_pending_word.size() == 0) begin
        fail($sformatf("ring word %08h returned that was never sent", ring_out_data));
      end
      sent = ring_pending_word.pop_front();
      check = ring_pending_check.pop_front();
      entry = ring_pending_cycle.pop_front();
      tag = ring_pending_tag.pop_front();
      ring_returned = ring_returned + 1;
      if (ring_cycle - entry < RING_MIN_TRIP) begin
        fail($sformatf("ring word %08h returned %0d cycles after entry", sent, ring_cycle - entry));
      end
      if (sent[31:30] == RING_COMMIT) begin
        commits_outstanding = commits_outstanding - 1;
        since_commit_return = 0;
        if (tag / 256 == mon_segment) begin
          commit_returned[tag % 256] = 1'b1;
          commit_return_inputs[tag % 256] = input_bands;
          for (int l = 0; l < LANES; l++) begin
            commit_return_starts[tag % 256][l] = mon_starts[l];
          end
        end
      end
      expected = ring_return(sent);
      if (sent[31:30] == RING_READ && sent[29:27] >= 1 && sent[29:27] <= RING_NODES) begin
        if (ring_out_data[31:16] != expected[31:16]) begin
          fail($sformatf("ring read %08h returned %08h, expected header %04h", sent, ring_out_data, expected[31:16]));
        end
        if (check[40]) begin
          read_slot[check[35:32]] = ring_out_data[15:0];
        end
        if (ring_out_data[15:0] < check[15:0] || ring_out_data[15:0] > check[31:16]) begin
          fail($sformatf("ring read node %0d address %03h returned %0d, expected %0d to %0d", sent[29:27] - 1,
                         sent[26:16], ring_out_data[15:0], check[15:0], check[31:16]));
        end
      end else if (ring_out_data !== expected) begin
        fail($sformatf("ring word %08h returned as %08h, expected %08h", sent, ring_out_data, expected));
      end
    end
  end

  // output monitor

  initial begin
    mon_active = 1'b0;
    mon_segment = -1;
    mon_samples = 0;
    for (int l = 0; l < LANES; l++) begin
      mon_record[l] = 0;
      mon_bands[l] = 0;
      mon_candidates[l] = 0;
      mon_alive[l] = '0;
      mon_band[l] = 0;
      mon_starts[l] = 0;
      mon_commits[l] = 0;
      mon_column[l] = -1;
      mon_crc[l] = '0;
      mon_first[l] = 0;
      mon_last[l] = 0;
      mon_valid[l] = 0;
    end
  end

  // lane record: bands, candidates, samples, commits, commit ordinals, candidate offsets;
  // candidate: alternatives, their switch bands, then per band the crc, the block crcs and the samples
  function automatic int candidate_offset(input int lane, input int candidate);
    return expect_words[mon_record[lane] + 4 + mon_commits[lane] + candidate];
  endfunction

  function automatic int band_entry(input int lane, input int candidate, input int band);
    int offset;
    offset = candidate_offset(lane, candidate);
    return offset + 1 + expect_words[offset] * mon_commits[lane] + band * (1 + BLOCKS + mon_samples);
  endfunction

  task automatic report_mismatch(input int lane, input int band, input logic [MAX_CANDIDATES-1:0] alive);
    int candidate;
    int entry;
    logic [31:0] sample;
    int row;
    int column;
    candidate = 0;
    while (!alive[candidate]) begin
      candidate++;
    end
    entry = band_entry(lane, candidate, band);
    $display("lane %0d band %0d: crc %08h, expected %08h (candidate %0d of %0d)", lane, band, ~mon_crc[lane],
             expect_words[entry], candidate, mon_candidates[lane]);
    for (int k = 0; k < BLOCKS; k++) begin
      if (mon_blocks[lane][k] != expect_words[entry + 1 + k]) begin
        $display("lane %0d band %0d: codes differ first in columns %0d to %0d", lane, band, k * BLOCK_COLUMNS,
                 (k + 1) * BLOCK_COLUMNS - 1);
        break;
      end
    end
    for (int k = 0; k < mon_samples; k++) begin
      sample = expect_words[entry + 1 + BLOCKS + k];
      row = sample[29:28];
      column = sample[25:16];
      if (sample[31] && mon_codes[lane][row][column] != sample[7:0]) begin
        fail($sformatf("lane %0d band %0d row %0d column %0d: code %0d, expected %0d", lane, band, row, column,
                       mon_codes[lane][row][column], sample[7:0]));
        return;
      end
    end
    fail($sformatf("lane %0d band %0d: codes differ from every candidate at no sampled place", lane, band));
  endtask

  task automatic band_done(input int lane);
    int band;
    logic [MAX_CANDIDATES-1:0] alive;
    band = mon_band[lane];
    if (band >= mon_bands[lane]) begin
      fail($sformatf("lane %0d: band %0d is one more than the %0d expected", lane, band, mon_bands[lane]));
    end
    alive = mon_alive[lane];
    for (int k = 0; k < mon_candidates[lane]; k++) begin
      if (alive[k] && expect_words[band_entry(lane, k, band)] != ~mon_crc[lane]) begin
        alive[k] = 1'b0;
      end
    end
    if (alive == '0) begin
      report_mismatch(lane, band, mon_alive[lane]);
    end
    mon_alive[lane] = alive;
    mon_band[lane] = band + 1;
  endtask

  task automatic monitor_lane(input int lane, input bit band_start, input logic [8*R-1:0] codes);
    if (band_start) begin
      if (mon_column[lane] >= 0 && mon_column[lane] < COLUMNS) begin
        fail($sformatf("lane %0d band %0d: new band start after %0d columns", lane, mon_band[lane], mon_column[lane]));
      end
      mon_column[lane] = 0;
      mon_starts[lane] = mon_starts[lane] + 1;
      mon_crc[lane] = 32'hFFFFFFFF;
    end else if (mon_column[lane] < 0 || mon_column[lane] >= COLUMNS) begin
      fail($sformatf("lane %0d: valid code outside a band (after band %0d)", lane, mon_band[lane]));
    end
    if (mon_column[lane] % BLOCK_COLUMNS == 0) begin
      mon_block_crc[lane] = 32'hFFFFFFFF;
    end
    for (int i = 0; i < R; i++) begin
      mon_crc[lane] = crc_byte(mon_crc[lane], codes[8*i +: 8]);
      mon_block_crc[lane] = crc_byte(mon_block_crc[lane], codes[8*i +: 8]);
      mon_codes[lane][i][mon_column[lane]] = codes[8*i +: 8];
    end
    if (mon_column[lane] % BLOCK_COLUMNS == BLOCK_COLUMNS - 1) begin
      mon_blocks[lane][mon_column[lane] / BLOCK_COLUMNS] = ~mon_block_crc[lane];
    end
    mon_column[lane] = mon_column[lane] + 1;
    if (mon_column[lane] == COLUMNS) begin
      band_done(lane);
    end
  endtask

  logic [CODE_BITS-1:0] last_code;
  bit code_reset_acted;
  bit code_valid_seen [LANES];

  initial begin
    code_reset_acted = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      code_valid_seen[l] = 1'b0;
    end
  end

  // Codes read 0 from the reset until the lane's first valid code and hold while dc_valid is 0. Only
  // the first six cycles of a core reset are left out.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_low_clk > ASSERT_LATENCY) begin
      code_reset_acted = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        code_valid_seen[l] = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (mon_active && dc_valid[l] !== 1'b1 && mon_column[l] > 0 && mon_column[l] < COLUMNS) begin
        fail($sformatf("lane %0d band %0d: dc_valid fell after column %0d", l, mon_band[l], mon_column[l] - 1));
      end
      if (code_reset_acted && (rst_n === 1'b1 || core_low_clk > ASSERT_LATENCY) && dc_valid[l] !== 1'b1) begin
        if (dc_band_start[l] !== 1'b0) begin
          fail($sformatf("lane %0d: dc_band_start without dc_valid", l));
        end
        if (!code_valid_seen[l] && dc_code[8*R*l +: 8*R] !== '0) begin
          fail($sformatf("lane %0d: codes %h before the first valid code after reset", l, dc_code[8*R*l +: 8*R]));
        end
        if (code_valid_seen[l] && dc_code[8*R*l +: 8*R] !== last_code[8*R*l +: 8*R]) begin
          fail($sformatf("lane %0d: codes changed while dc_valid was 0", l));
        end
      end
      if (code_reset_acted && rst_n === 1'b1 && dc_valid[l] === 1'b1) begin
        code_valid_seen[l] = 1'b1;
      end
      if (dc_valid[l] === 1'b1 && mon_active) begin
        if (mon_valid[l] == 0) begin
          mon_first[l] = cycle;
        end
        mon_last[l] = cycle;
        mon_valid[l] = mon_valid[l] + 1;
        last_progress = cycle;
        monitor_lane(l, dc_band_start[l], dc_code[8*R*l +: 8*R]);
      end
    end
    last_code = dc_code;
  end

  task automatic start_segment(input int segment);
    int offset;
    if (segment >= expect_words[1]) begin
      fail($sformatf("segment %0d is not in the expected data", segment));
    end
    offset = expect_words[3 + segment];
    mon_segment = segment;
    for (int l = 0; l < LANES; l++) begin
      mon_record[l] = expect_words[offset + 1 + l];
      mon_bands[l] = expect_words[mon_record[l]];
      mon_candidates[l] = expect_words[mon_record[l] + 1];
      mon_samples = expect_words[mon_record[l] + 2];
      mon_commits[l] = expect_words[mon_record[l] + 3];
      if (mon_candidates[l] < 1 || mon_candidates[l] > MAX_CANDIDATES) begin
        fail($sformatf("segment %0d lane %0d: %0d candidates", segment, l, mon_candidates[l]));
      end
      mon_alive[l] = '0;
      for (int k = 0; k < mon_candidates[l]; k++) begin
        mon_alive[l][k] = 1'b1;
      end
      mon_band[l] = 0;
      mon_starts[l] = 0;
      mon_column[l] = -1;
      mon_first[l] = 0;
      mon_last[l] = 0;
      mon_valid[l] = 0;
    end
    segment_commits = 0;
    input_base = input_bands;
    for (int k = 0; k < MAX_COMMITS; k++) begin
      commit_taken[k] = 1'b0;
      commit_returned[k] = 1'b0;
    end
    mon_active = 1'b1;
  endtask

  // the switch bands of the matching candidate must lie in each commit's window
  task automatic check_windows(input int lane);
    int candidate;
    int offset;
    int alternatives;
    int ordinal;
    int band;
    int enable_band;
    bit fits;
    bit any_fits;
    string text;
    candidate = first_alive(mon_alive[lane]);
    offset = candidate_offset(lane, candidate);
    alternatives = expect_words[offset];
    any_fits = alternatives == 0;
    text = "";
    for (int k = 0; k < alternatives; k++) begin
      fits = 1'b1;
      text = "";
      for (int j = 0; j < mon_commits[lane]; j++) begin
        ordinal = expect_words[mon_record[lane] + 4 + j];
        band = expect_words[offset + 1 + k * mon_commits[lane] + j] & 32'hFFFF;
        enable_band = expect_words[offset + 1 + k * mon_commits[lane] + j] >> 16;
        if (enable_band != 16'hFFFF) begin
          text = {text, $sformatf(" commit %0d enables at input band %0d window %0d..%0d", ordinal, enable_band,
                                  commit_entry_inputs[ordinal] - input_base,
                                  commit_returned[ordinal] ? commit_return_inputs[ordinal] - input_base : -1)};
          if (enable_band < commit_entry_inputs[ordinal] - input_base ||
              (commit_returned[ordinal] && enable_band > commit_return_inputs[ordinal] - input_base)) begin
            fits = 1'b0;
          end
        end
        if (!commit_taken[ordinal]) begin
          fail($sformatf("segment %0d: commit %0d never entered the ring", mon_segment, ordinal));
        end
        if (band == 16'hFFFF) begin
          text = {text, $sformatf(" commit %0d not applied", ordinal)};
          if (commit_returned[ordinal]) begin
            fits = 1'b0;
          end
          continue;
        end
        text = {text, $sformatf(" commit %0d band %0d window %0d..%0d", ordinal, band,
                                commit_entry_starts[ordinal][lane],
                                commit_returned[ordinal] ? commit_return_starts[ordinal][lane] + 1 : -1)};
        if (band < commit_entry_starts[ordinal][lane]) begin
          fits = 1'b0;
        end
        if (commit_returned[ordinal] && band > commit_return_starts[ordinal][lane] + 1) begin
          fits = 1'b0;
        end
      end
      if (fits && !any_fits && mon_commits[lane] > 0) begin
        $display("segment %0d lane %0d:%s", mon_segment, lane, text);
      end
      any_fits |= fits;
    end
    if (!any_fits) begin
      fail($sformatf("segment %0d lane %0d: matching switch bands lie outside their windows:%s", mon_segment, lane,
                     text));
    end
  endtask

  function automatic int count_alive(input logic [MAX_CANDIDATES-1:0] alive);
    int count;
    count = 0;
    for (int k = 0; k < MAX_CANDIDATES; k++) begin
      count += alive[k];
    end
    return count;
  endfunction

  function automatic bit segment_complete(input int bands);
    for (int l = 0; l < LANES; l++) begin
      if (mon_band[l] < bands) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait for the bands sent so far; the last wait of a segment also checks its candidates and windows
  task automatic finish_segment(input bit measure, input int bands);
    real spots;
    real lane_spots;
    last_progress = cycle;
    while (!segment_complete(bands)) begin
      @(posedge clk);
      if (cycle - last_progress > DONE_TIMEOUT) begin
        for (int l = 0; l < LANES; l++) begin
          $display("lane %0d: %0d of %0d bands, column %0d", l, mon_band[l], mon_bands[l], mon_column[l]);
        end
        fail($sformatf("segment %0d: no output for %0d cycles (%0d of %0d words accepted)", mon_segment,
                       DONE_TIMEOUT, trap_done, trap_target));
      end
    end
    if (bands < mon_bands[0]) begin
      $display("segment %0d: %0d bands out in every lane at cycle %0d", mon_segment, bands, cycle);
      return;
    end
    spots = 0.0;
    for (int l = 0; l < LANES; l++) begin
      if (count_alive(mon_alive[l]) != 1) begin
        fail($sformatf("segment %0d lane %0d: %0d candidates match", mon_segment, l, count_alive(mon_alive[l])));
      end
      check_windows(l);
      if (mon_valid[l] > 0) begin
        lane_spots = real'(R * mon_valid[l]) / real'(mon_last[l] - mon_first[l] + 1);
      end else begin
        lane_spots = 0.0;
      end
      spots += lane_spots;
      $display("segment %0d lane %0d: %0d bands match candidate %0d of %0d, %0d codes over %0d cycles", mon_segment,
               l, mon_band[l], first_alive(mon_alive[l]), mon_candidates[l], R * mon_valid[l],
               mon_valid[l] > 0 ? mon_last[l] - mon_first[l] + 1 : 0);
    end
    if (measure) begin
      $display("FIGURE spots_per_cycle %0.3f", spots);
      if (spots < 15.8) begin
        fail($sformatf("spots per cycle %0.3f below 15.8", spots));
      end
    end
  endtask

  function automatic int first_alive(input logic [MAX_CANDIDATES-1:0] alive);
    for (int k = 0; k < MAX_CANDIDATES; k++) begin
      if (alive[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // port rules

  initial begin
    core_low_clk = 0;
    core_high_clk = 0;
    ring_low_ring = 0;
    core_low_ring = 0;
    ring_high_ring = 0;
    core_high_ring = 0;
    trap_ready_rose = 1'b0;
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    ring_reset_acted = 1'b0;
    first_ready_pending = 1'b0;
    first_ring_ready_pending = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_clk = core_low_clk + 1;
      core_high_clk = 0;
      core_reset_seen = 1'b1;
      first_ready_pending = 1'b1;
      trap_ready_rose = 1'b0;
    end else begin
      core_low_clk = 0;
      core_high_clk = core_high_clk + 1;
    end
    if (core_low_clk > ASSERT_LATENCY && trap_ready !== 1'b0) begin
      fail("trap_ready not low while rst_n is asserted");
    end
    if (core_low_clk > ASSERT_LATENCY && dc_valid !== '0) begin
      fail($sformatf("dc_valid %b while rst_n is asserted", dc_valid));
    end
    if (core_reset_seen && core_high_clk > 0 && core_high_clk <= CLEAR_CYCLES && trap_ready !== 1'b0) begin
      fail($sformatf("trap_ready rose %0d cycles after rst_n, before the lanes can have cleared", core_high_clk));
    end
    if (core_reset_seen && core_high_clk > ASSERT_LATENCY) begin
      if ($isunknown(dc_valid) || $isunknown(dc_band_start) || $isunknown(dc_code)) begin
        fail($sformatf("dc_* unknown after reset: dc_valid %b dc_band_start %b dc_code %h", dc_valid, dc_band_start,
                       dc_code));
      end
      if ($isunknown(trap_ready)) begin
        fail("trap_ready unknown after reset");
      end
    end
    if (trap_ready === 1'b1) begin
      trap_ready_rose = 1'b1;
    end
    if (core_reset_seen && core_high_clk == READY_AFTER_CLEAR + 1 && !trap_ready_rose) begin
      fail($sformatf("trap_ready still low %0d cycles after rst_n rose", READY_AFTER_CLEAR));
    end
    if (first_ready_pending && core_high_clk > 0 && trap_ready === 1'b1) begin
      first_ready_pending = 1'b0;
      $display("trap_ready rose %0d cycles after rst_n with trap_valid %b", core_high_clk, trap_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low_ring = ring_low_ring + 1;
      ring_high_ring = 0;
      ring_reset_seen = 1'b1;
      first_ring_ready_pending = 1'b1;
    end else begin
      ring_low_ring = 0;
      ring_high_ring = ring_high_ring + 1;
    end
    if (rst_n === 1'b0) begin
      core_low_ring = core_low_ring + 1;
      core_high_ring = 0;
    end else begin
      core_low_ring = 0;
      core_high_ring = core_high_ring + 1;
    end
    if (ring_low_ring > RING_ASSERT_LATENCY && ring_in_ready !== 1'b0) begin
      fail("ring_in_ready not low while ring_rst_n is asserted");
    end
    if (ring_low_ring > RING_ASSERT_LATENCY && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not low while ring_rst_n is asserted");
    end
    if (ring_low_ring > RING_ASSERT_LATENCY) begin
      ring_reset_acted = 1'b1;
    end
    if (core_low_ring > CORE_IN_RING_LATENCY && ring_in_ready !== 1'b0) begin
      fail("ring_in_ready not low while rst_n is asserted");
    end
    if (ring_reset_seen && ring_high_ring > RING_READY_AFTER_RESET && core_high_ring > RING_READY_AFTER_RESET &&
        commits_outstanding == 0 && since_commit_return > 2 && ring_in_ready !== 1'b1) begin
      fail("ring_in_ready low with both resets released, no commit on the ring");
    end
    if (ring_reset_seen && ring_rst_n === 1'b1 && ring_low_ring == 0) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)) begin
        fail("ring_in_ready or ring_out_valid unknown after reset");
      end
    end
    if (first_ring_ready_pending && ring_rst_n === 1'b1 && ring_in_ready === 1'b1) begin
      first_ring_ready_pending = 1'b0;
      $display("ring_in_ready rose after ring_rst_n with ring_in_valid %b", ring_in_valid);
    end
  end

  // script
  task automatic push_ring(input logic [RING_BITS-1:0] word, input logic [63:0] check);
    @(negedge ring_clk);
    ring_send_word.push_back(word);
    ring_send_check.push_back(check);
  endtask

  task automatic wait_ring_idle();
    longint unsigned start;
    start = ring_cycle;
    while (ring_send_word.size() > 0 || ring_in_valid || ring_pending_word.size() > 0) begin
      @(posedge ring_clk);
      if (ring_cycle - start > RING_TIMEOUT) begin
        fail($sformatf("ring: %0d words waiting, %0d not returned after %0d ring cycles (ring_in_ready %b)",
                       ring_send_word.size() + ring_in_valid, ring_pending_word.size(), RING_TIMEOUT,
                       ring_in_ready));
      end
    end
  endtask

  task automatic run_script();
    int pc;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    longint unsigned start;
    pc = 1;
    forever begin
      op = script[pc][63:56];
      a = script[pc][55:32];
      b = script[pc][31:0];
      pc++;
      case (op)
        OP_END: begin
          return;
        end
        OP_SEND: begin
          @(negedge clk);
          trap_gap_chance = b[7:0];
          trap_gap_max = b[15:8] == 0 ? 1 : b[15:8];
          trap_target = trap_target + a;
        end
        OP_SEND_WAIT: begin
          last_progress = cycle;
          while (trap_done < trap_target) begin
            @(posedge clk);
            if (cycle - last_progress > DONE_TIMEOUT) begin
              fail($sformatf("input stalled: %0d of %0d words accepted", trap_done, trap_target));
            end
          end
        end
        OP_WAIT_CLK: begin
          repeat (b) @(posedge clk);
        end
        OP_WAIT_OUT: begin
          last_progress = cycle;
          while (mon_valid[a] < b) begin
            @(posedge clk);
            if (cycle - last_progress > DONE_TIMEOUT) begin
              fail($sformatf("lane %0d stopped after %0d codes, waiting for %0d", a, mon_valid[a], b));
            end
          end
        end
        OP_RING_WORD: begin
          push_ring(b, '0);
        end
        OP_RING_READ: begin
          push_ring({RING_READ, a[13:0], 16'd0}, {23'd0, a[16], 4'd0, a[20:17], b[31:16], b[15:0]});
        end
        OP_RING_WAIT: begin
          wait_ring_idle();
        end
        OP_SEGMENT: begin
          @(negedge clk);
          start_segment(a);
        end
        OP_DONE: begin
          finish_segment(a[0], b);
        end
        OP_CORE_RESET_ON: begin
          #(b / 1000.0);
          mon_active = 1'b0;
          rst_n = 1'b0;
        end
        OP_CORE_RESET_OFF: begin
          #(b / 1000.0);
          rst_n = 1'b1;
        end
        OP_RING_RESET_ON: begin
          #(b / 1000.0);
          ring_discard = 1'b1;
          ring_rst_n = 1'b0;
        end
        OP_RING_RESET_OFF: begin
          #(b / 1000.0);
          ring_rst_n = 1'b1;
          @(negedge ring_clk);
          ring_pending_word.delete();
          ring_pending_check.delete();
          ring_pending_cycle.delete();
          ring_pending_tag.delete();
          commits_outstanding = 0;
          ring_discard = 1'b0;
        end
        OP_WAIT_RING: begin
          repeat (b) @(posedge ring_clk);
        end
        OP_WAIT_PS: begin
          #(b / 1000.0);
        end
        OP_FLUSH: begin
          @(negedge clk);
          trap_flush_serial = trap_flush_serial + 1;
          repeat (2) @(negedge clk);
        end
        OP_SEEK: begin
          @(negedge clk);
          trap_seek_index = a;
          trap_seek_serial = trap_seek_serial + 1;
          repeat (2) @(negedge clk);
        end
        OP_WAIT_RING_READY: begin
          start = ring_cycle;
          do begin
            @(posedge ring_clk);
            if (ring_cycle - start > RING_TIMEOUT) begin
              fail("ring_in_ready stayed low");
            end
          end while (ring_in_ready !== 1'b1);
        end
        OP_WAIT_RING_TAKEN: begin
          start = ring_cycle;
          while (ring_send_word.size() > 0 || ring_in_valid) begin
            @(posedge ring_clk);
            if (ring_cycle - start > RING_TIMEOUT) begin
              fail("ring word not taken");
            end
          end
        end
        OP_FIGURE: begin
          int total;
          total = 0;
          for (int k = 0; k < LANES; k++) begin
            total += read_slot[k];
          end
          $display("FIGURE decider_wait_cycles %0d", total);
        end
        OP_WAIT_TRAP_READY: begin
          start = cycle;
          do begin
            @(posedge clk);
            if (cycle - start > DONE_TIMEOUT) begin
              fail("trap_ready stayed low");
            end
          end while (trap_ready !== 1'b1);
        end
        OP_WAIT_RING_PERIODS: begin
          #(b * ring_period_ns);
        end
        OP_MARK: begin
          $display("step %0d at cycle %0d", a, cycle);
        end
        default: begin
          fail($sformatf("script entry %0d has unknown operation %02h", pc - 1, op));
        end
      endcase
    end
  endtask

  // watchdog
  initial begin
    longint unsigned limit;
    #1;
    limit = script[0][31:0];
    if (limit == 0) begin
      limit = 100000;
    end
    while (cycle < limit) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: %0d cycles", limit));
  end

  // main
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < SCRIPT_DEPTH; k++) begin
      script[k] = '0;
    end
    for (int k = 0; k < EXPECT_DEPTH; k++) begin
      expect_words[k] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".trap.hex"}, trap_words);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
    if (script[0][63:56] != OP_HEADER || expect_words[0] != EXPECT_MAGIC) begin
      fail($sformatf("no case files for test %s", test_name));
    end
    if (expect_words[2] != R) begin
      fail($sformatf("case files are for %0d rows per band, the design has %0d", expect_words[2], R));
    end

    // power-on reset, both domains, longer than either minimum
    #1;
    #(40.0 * ring_period_ns);
    ring_rst_n = 1'b1;
    #(0.37 * ring_period_ns);
    rst_n = 1'b1;

    run_script();
    wait_ring_idle();
    repeat (20) @(posedge clk);
    $display("%0d words accepted, %0d cycles with a word waiting for trap_ready, %0d of %0d ring words returned",
             trap_accepted, trap_stalled, ring_returned, ring_taken);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
