`timescale 1ns/1ps

module four_state_tb;

  import rast_pkg::*;

  localparam int R = ROWS_PER_BAND;
  localparam real CLK_PERIOD = 0.714;
  localparam real RING_PERIOD = 10.0;

  // minimum reset lengths, in ring clock periods
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 16;

  // Cycles of its own clock after a reset pin falls from which each group is
  // held known, through the reset, its release and every later cycle. The
  // top's core ports follow the specified six cycles. The lane ports and the
  // ring ports take the specified seven cycles of synchronizer, tree, lane pin
  // register and one edge.
  localparam int TOP_CORE_LATENCY = 6;
  localparam int LANE_CORE_LATENCY = 7;
  localparam int RING_LATENCY = 7;

  localparam int READY_TIMEOUT = 2000;
  localparam int OUTPUT_TIMEOUT = 20000;
  localparam int RING_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic                    trap_valid = 1'b0;
  logic [TRAP_BITS-1:0]    trap_data = '0;
  logic                    trap_ready;
  logic [LANES-1:0]        dc_valid;
  logic [LANES-1:0]        dc_band_start;
  logic [LANES*8*R-1:0]    dc_code;
  logic                    ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]    ring_in_data = '0;
  logic                    ring_in_ready;
  logic                    ring_out_valid;
  logic [RING_BITS-1:0]    ring_out_data;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  lorcha_rast dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .trap_valid     (trap_valid),
    .trap_data      (trap_data),
    .trap_ready     (trap_ready),
    .dc_valid       (dc_valid),
    .dc_band_start  (dc_band_start),
    .dc_code        (dc_code),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // lane ports
  logic [LANES-1:0] lane_lvl_valid;
  logic [LANES-1:0] lane_lvl_band_start;
  logic [LANES-1:0] lane_lvl_switch;
  logic [LANES-1:0] lane_lvl_pending;
  logic [LANES-1:0] lane_trap_ready;
  logic [LANES-1:0] lane_ring_in_ready;
  logic [LANES-1:0] lane_ring_out_valid;

  assign lane_lvl_valid = {dut.u_lane3.lvl_valid, dut.u_lane2.lvl_valid, dut.u_lane1.lvl_valid, dut.u_lane0.lvl_valid};
  assign lane_lvl_band_start = {dut.u_lane3.lvl_band_start, dut.u_lane2.lvl_band_start,
                                dut.u_lane1.lvl_band_start, dut.u_lane0.lvl_band_start};
  assign lane_lvl_switch = {dut.u_lane3.lvl_switch, dut.u_lane2.lvl_switch, dut.u_lane1.lvl_switch, dut.u_lane0.lvl_switch};
  assign lane_lvl_pending = {dut.u_lane3.lvl_pending, dut.u_lane2.lvl_pending, dut.u_lane1.lvl_pending,
                             dut.u_lane0.lvl_pending};
  assign lane_trap_ready = {dut.u_lane3.trap_ready, dut.u_lane2.trap_ready, dut.u_lane1.trap_ready, dut.u_lane0.trap_ready};
  assign lane_ring_in_ready = {dut.u_lane3.ring_in_ready, dut.u_lane2.ring_in_ready,
                               dut.u_lane1.ring_in_ready, dut.u_lane0.ring_in_ready};
  assign lane_ring_out_valid = {dut.u_lane3.ring_out_valid, dut.u_lane2.ring_out_valid,
                                dut.u_lane1.ring_out_valid, dut.u_lane0.ring_out_valid};

  // checks
  bit top_core_armed;
  bit lane_core_armed;
  bit ring_armed;
  int violations;
  int samples;

  task automatic check_known(input string name, input logic [LANES-1:0] value, input int width);
    samples++;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        violations++;
        if (violations <= REPORT_LIMIT) begin
          if (width > 1) begin
            $display("four-state: %s[%0d] is %b at %0.3f ns", name, i, value[i], $realtime);
          end else begin
            $display("four-state: %s is %b at %0.3f ns", name, value[i], $realtime);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (top_core_armed) begin
      check_known("trap_ready", LANES'(trap_ready), 1);
      check_known("dc_valid", dc_valid, LANES);
      check_known("dc_band_start", dc_band_start, LANES);
    end
    if (lane_core_armed) begin
      check_known("u_laneN.lvl_valid", lane_lvl_valid, LANES);
      check_known("u_laneN.lvl_band_start", lane_lvl_band_start, LANES);
      check_known("u_laneN.lvl_switch", lane_lvl_switch, LANES);
      check_known("u_laneN.lvl_pending", lane_lvl_pending, LANES);
      check_known("u_laneN.trap_ready", lane_trap_ready, LANES);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      check_known("ring_in_ready", LANES'(ring_in_ready), 1);
      check_known("ring_out_valid", LANES'(ring_out_valid), 1);
      check_known("u_laneN.ring_in_ready", lane_ring_in_ready, LANES);
      check_known("u_laneN.ring_out_valid", lane_ring_out_valid, LANES);
    end
  end

  // The first reset arms the checks. Later resets find every output known and
  // must leave it known.
  task automatic arm_core();
    fork
      begin
        repeat (TOP_CORE_LATENCY) @(posedge clk);
        @(negedge clk);
        top_core_armed = 1'b1;
      end
      begin
        repeat (LANE_CORE_LATENCY) @(posedge clk);
        @(negedge clk);
        lane_core_armed = 1'b1;
        $asserton(0, dut);
      end
    join_none
  endtask

  task automatic arm_ring();
    fork
      begin
        repeat (RING_LATENCY) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_armed = 1'b1;
      end
    join_none
  endtask

  // traffic counters
  int valid_codes [LANES];
  int ring_returns;
  int words_sent;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dc_valid[l] === 1'b1) begin
        valid_codes[l]++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_returns++;
    end
  end

  function automatic logic [TRAP_BITS-1:0] trapezoid(input int left_pixel, input int right_pixel,
                                                     input int y_top, input int y_end, input int slope);
    logic [TRAP_BITS-1:0] word;
    word = '0;
    word[1:0] = KIND_TRAPEZOID;
    word[7:2] = 6'(y_top);
    word[13:8] = 6'(y_end);
    word[33:14] = 20'(left_pixel * 128);
    word[53:34] = 20'(right_pixel * 128);
    word[73:54] = 20'(slope);
    word[93:74] = 20'(-slope);
    return word;
  endfunction

  function automatic logic [TRAP_BITS-1:0] control_word(input logic [1:0] kind);
    logic [TRAP_BITS-1:0] word;
    word = '0;
    word[1:0] = kind;
    return word;
  endfunction

  function automatic logic [RING_BITS-1:0] ring_word(input logic [1:0] op, input int hop, input int address,
                                                     input int data);
    return {op, 3'(hop), 11'(address), 16'(data)};
  endfunction

  task automatic fail(input string message);
    $error("four-state: FAIL %s (%0d unknown control outputs in %0d samples)", message, violations, samples);
    $finish;
  endtask

  task automatic wait_trap_ready();
    int cycles;
    cycles = 0;
    while (trap_ready !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        fail($sformatf("trap_ready did not rise within %0d cycles", READY_TIMEOUT));
      end
    end
  endtask

  task automatic send_word(input logic [TRAP_BITS-1:0] word);
    int cycles;
    cycles = 0;
    trap_data <= word;
    trap_valid <= 1'b1;
    @(posedge clk);
    while (trap_ready !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        fail("a trapezoid word was not taken");
      end
    end
    trap_valid <= 1'b0;
    words_sent++;
  endtask

  // one frame of a few bands, with trapezoids in every swath and across the lane edges
  task automatic send_frame(input int bands);
    for (int band = 0; band < bands; band++) begin
      send_word(trapezoid(40 + 8 * band, 300, 0, 8 * R, 16));
      send_word(trapezoid(1000, 1060, 3, 8 * R - 2, 0));
      send_word(trapezoid(2040, 2600, 0, 12, -32));
      send_word(trapezoid(3500, 4095, 5, 8 * R, 8));
      if (band == bands - 1) begin
        send_word(control_word(KIND_END_OF_FRAME));
      end else begin
        send_word(control_word(KIND_END_OF_BAND));
      end
    end
  endtask

  task automatic wait_codes(input int lane, input int count);
    int start;
    int cycles;
    start = valid_codes[lane];
    cycles = 0;
    while (valid_codes[lane] < start + count) begin
      @(posedge clk);
      cycles++;
      if (cycles > OUTPUT_TIMEOUT) begin
        fail($sformatf("lane %0d gave %0d of %0d codes within %0d cycles", lane, valid_codes[lane] - start,
                       count, OUTPUT_TIMEOUT));
      end
    end
  endtask

  task automatic send_ring(input logic [RING_BITS-1:0] word);
    int cycles;
    cycles = 0;
    @(posedge ring_clk);
    while (ring_in_ready !== 1'b1) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > RING_TIMEOUT) begin
        fail("ring_in_ready did not rise");
      end
    end
    ring_in_data <= word;
    ring_in_valid <= 1'b1;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_ring_returns(input int count);
    int cycles;
    cycles = 0;
    while (ring_returns < count) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > RING_TIMEOUT) begin
        fail($sformatf("%0d of %0d ring words returned", ring_returns, count));
      end
    end
  endtask

  // A reset pin that moves on a clock edge races the synchronizer's sampling,
  // and the simulator would settle that race differently in RTL and netlist.
  // Both edges of each reset pulse are kept 20 ps clear of every clock edge.
  function automatic bit near_clock_edge(input longint time_ps);
    longint core_phase;
    longint ring_phase;
    core_phase = time_ps % longint'(CLK_PERIOD * 500.0);
    ring_phase = time_ps % longint'(RING_PERIOD * 500.0);
    return core_phase < 20 || core_phase > longint'(CLK_PERIOD * 500.0) - 20 ||
           ring_phase < 20 || ring_phase > longint'(RING_PERIOD * 500.0) - 20;
  endfunction

  task automatic clear_of_edges(input real length);
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    while (near_clock_edge(now_ps) || near_clock_edge(now_ps + longint'(length * 1000.0))) begin
      #7ps;
      now_ps = longint'($realtime * 1000.0);
    end
  endtask

  task automatic core_reset(input bit first);
    clear_of_edges(CORE_RESET_CYCLES * RING_PERIOD);
    rst_n = 1'b0;
    if (first) begin
      arm_core();
    end
    #(CORE_RESET_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input bit first);
    clear_of_edges(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b0;
    if (first) begin
      arm_ring();
    end
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic report_release(input string resets);
    $display("four-state: %s at %0.3f ns, codes per lane %0d %0d %0d %0d", resets, $realtime, valid_codes[0],
             valid_codes[1], valid_codes[2], valid_codes[3]);
  endtask

  int ring_sent;

  initial begin
    int ring_offset;
    int core_offset;
    int start_unknown;

    // The design's own assertions fire on the unknown state before the first
    // core reset reaches them, so they are off until it has.
    $assertoff(0, dut);

    // both resets from an unknown start, the ring reset inside the core reset
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    core_offset = $urandom_range(2000, 8000);
    ring_offset = $urandom_range(0, (CORE_RESET_CYCLES - RING_RESET_CYCLES) * 10000);
    #(core_offset * 1ps);
    start_unknown = $countbits({trap_ready, dc_valid, dc_band_start, ring_in_ready, ring_out_valid, lane_lvl_valid,
                                lane_lvl_band_start, lane_lvl_switch, lane_lvl_pending, lane_trap_ready, lane_ring_in_ready,
                                lane_ring_out_valid}, 'x);
    if (start_unknown == 0) begin
      fail("every control output was known before the first reset, so the start was not unknown");
    end
    fork
      core_reset(1'b1);
      begin
        #(ring_offset * 1ps);
        ring_reset(1'b1);
      end
    join
    report_release("both resets released");

    // traffic after the first release
    fork
      begin
        wait_trap_ready();
        send_frame(2);
      end
      begin
        send_ring(ring_word(RING_WRITE, 2, 12, 6));
        send_ring(ring_word(RING_READ, 1, 'h040, 0));
        send_ring(ring_word(RING_COMMIT, 0, 0, 0));
        ring_sent = 3;
        wait_ring_returns(ring_sent);
      end
    join
    wait_codes(0, 200);

    // core reset alone in mid-band
    core_reset(1'b0);
    report_release("core reset released");
    wait_trap_ready();
    fork
      send_frame(1);
      begin
        // ring reset alone while a commit is on the ring
        send_ring(ring_word(RING_WRITE, 3, 'h020, 1));
        send_ring(ring_word(RING_COMMIT, 0, 0, 0));
        repeat (3) @(posedge ring_clk);
        ring_reset(1'b0);
        report_release("ring reset released");
        ring_sent = ring_returns + 2;
        send_ring(ring_word(RING_READ, 4, 'h100, 0));
        send_ring(ring_word(RING_NOP, 5, 0, 0));
        wait_ring_returns(ring_sent);
      end
    join
    for (int l = 0; l < LANES; l++) begin
      wait_codes(l, 1);
    end

    // both resets together in mid-traffic
    fork
      send_frame(1);
      begin
        repeat ($urandom_range(8, 40)) @(posedge clk);
        #($urandom_range(0, 700) * 1ps);
        fork
          core_reset(1'b0);
          ring_reset(1'b0);
        join
      end
    join
    report_release("both resets released again");
    wait_trap_ready();
    fork
      send_frame(1);
      begin
        ring_sent = ring_returns + 2;
        send_ring(ring_word(RING_WRITE, 1, 3, 'h55));
        send_ring(ring_word(RING_READ, 1, 3, 0));
        wait_ring_returns(ring_sent);
      end
    join
    for (int l = 0; l < LANES; l++) begin
      wait_codes(l, 64);
    end
    repeat (8) @(posedge ring_clk);

    if (!top_core_armed || !lane_core_armed || !ring_armed) begin
      fail("the checks were never armed");
    end
    if (violations > 0) begin
      fail("unknown control outputs");
    end
    $display("four-state: %0d control outputs unknown before the first reset", start_unknown);
    $display("four-state: PASS %0d samples, %0d words sent, codes per lane %0d %0d %0d %0d, %0d ring words returned",
             samples, words_sent, valid_codes[0], valid_codes[1], valid_codes[2], valid_codes[3], ring_returns);
    $finish;
  end

endmodule
