module rast_queue
  import rast_pkg::*;
#(
  parameter int WAIT_DEPTH = 6,
  parameter int IN_FLIGHT = 13
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      push_valid,
  input  logic [LANE_TRAP_BITS-1:0] push_word,
  output logic                      room,

  output logic                      trap_valid,
  output logic [LANE_TRAP_BITS-1:0] trap_data,
  input  logic                      trap_ready
);

  localparam int SRAM_WORDS = 256;
  localparam int CAPACITY = SRAM_WORDS + 2;
  localparam int WAIT_BITS = $clog2(WAIT_DEPTH + 1);
  localparam int WAIT_INDEX_BITS = $clog2(WAIT_DEPTH);

  // Between two reads that win the port the lane must take a word, so three
  // cycles pass. Over the words in flight the write FIFO grows by at most one
  // word for each such read.
  localparam int WAIT_GROWTH = (IN_FLIGHT + 2) / 3;

  // state
  logic                      sram_empty;
  logic                      sram_full;
  logic [8:0]                write_pointer;
  logic [8:0]                write_pointer_next;
  logic [8:0]                read_pointer;
  logic [8:0]                read_pointer_next;
  logic                      read_pending;
  logic                      tail_valid;
  logic [LANE_TRAP_BITS-1:0] tail_word;
  logic [WAIT_BITS-1:0]      wait_count;
  logic                      waiting;
  logic [WAIT_INDEX_BITS-1:0] wait_head;
  logic [WAIT_INDEX_BITS-1:0] wait_tail;
  logic [LANE_TRAP_BITS-1:0] wait_word [WAIT_DEPTH];
  logic [127:0]              read_data;

  logic [1:0] buffer_count;
  logic       pop;

  assign buffer_count = 2'(trap_valid) + 2'(tail_valid);
  assign pop = trap_valid && trap_ready;

  // port decision
  logic                      direct_ok;
  logic                      direct_from_wait;
  logic                      bypass;
  logic                      read_wins;
  logic                      write_go;
  logic                      read_go;
  logic                      write_from_push;
  logic                      wait_push;
  logic                      wait_pop;
  logic [LANE_TRAP_BITS-1:0] wait_first;
  logic [LANE_TRAP_BITS-1:0] write_word;

  always_comb begin
    wait_first = wait_word[0];
    for (int i = 1; i < WAIT_DEPTH; i++) begin
      if (wait_head == WAIT_INDEX_BITS'(i)) begin
        wait_first = wait_word[i];
      end
    end
  end

  // a word goes straight to the output buffer when nothing older sits in the SRAM or is being read
  assign direct_ok = sram_empty && !read_pending && buffer_count != 2'd2;
  assign direct_from_wait = direct_ok && waiting;
  assign bypass = direct_ok && !waiting && push_valid;

  // the write wins, except that the read wins when the output buffer is empty and the SRAM holds a word
  assign read_wins = !trap_valid && !read_pending && !sram_empty;
  assign write_go = !direct_ok && !read_wins && !sram_full && (waiting || push_valid);
  assign read_go = !write_go && !sram_empty && !(trap_valid && (tail_valid || read_pending));
  assign write_word = waiting ? wait_first : push_word;
  assign write_from_push = write_go && !waiting;
  assign wait_push = push_valid && !bypass && !write_from_push;
  assign wait_pop = direct_from_wait || (write_go && waiting);

  // SRAM
  rast_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (write_go || read_go),
    .we    (write_go),
    .addr  (write_go ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata ({{(128 - LANE_TRAP_BITS){1'b0}}, write_word}),
    .rdata (read_data)
  );

  // Pointers carry a wrap bit. Their increments and the comparisons for the
  // flags are formed from registers, and the port decision only selects.
  logic [8:0] write_pointer_step;
  logic [8:0] read_pointer_step;
  logic       fills;
  logic       empties;

  assign write_pointer_step = write_pointer_next + 9'd1;
  assign read_pointer_step = read_pointer_next + 9'd1;
  assign fills = write_pointer_next == {!read_pointer[8], read_pointer[7:0]};
  assign empties = read_pointer_next == write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_empty <= 1'b1;
      sram_full <= 1'b0;
      write_pointer <= '0;
      write_pointer_next <= 9'd1;
      read_pointer <= '0;
      read_pointer_next <= 9'd1;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (write_go) begin
        write_pointer <= write_pointer_next;
        write_pointer_next <= write_pointer_step;
        sram_empty <= 1'b0;
        sram_full <= fills;
      end
      if (read_go) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_step;
        sram_empty <= empties;
        sram_full <= 1'b0;
      end
    end
  end

  // write FIFO for words that wait for the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      waiting <= 1'b0;
      wait_head <= '0;
      wait_tail <= '0;
    end else begin
      if (wait_push) begin
        wait_tail <= (wait_tail == WAIT_INDEX_BITS'(WAIT_DEPTH - 1)) ? '0 : wait_tail + 1'b1;
      end
      if (wait_pop) begin
        wait_head <= (wait_head == WAIT_INDEX_BITS'(WAIT_DEPTH - 1)) ? '0 : wait_head + 1'b1;
      end
      wait_count <= wait_count + WAIT_BITS'(wait_push) - WAIT_BITS'(wait_pop);
      if (wait_push) begin
        waiting <= 1'b1;
      end else if (wait_pop) begin
        waiting <= wait_count != WAIT_BITS'(1);
      end
    end
  end

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_wait
    logic                      entry_clock;
    logic [LANE_TRAP_BITS-1:0] entry_word;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      ((wait_push && wait_tail == WAIT_INDEX_BITS'(i)) || !rst_n),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= push_word;
    end

    assign wait_word[i] = entry_word;
  end

  // two-entry output buffer, its head drives the lane
  logic                      incoming;
  logic [LANE_TRAP_BITS-1:0] incoming_word;
  logic                      head_load;
  logic                      tail_load;
  logic                      head_from_tail;
  logic                      head_clock;
  logic                      tail_clock;

  assign incoming = read_pending || direct_from_wait || bypass;
  assign incoming_word = read_pending ? read_data[LANE_TRAP_BITS-1:0] : (waiting ? wait_first : push_word);
  assign head_from_tail = pop && tail_valid;
  assign head_load = head_from_tail || (incoming && (!trap_valid || pop));
  assign tail_load = incoming && trap_valid && (!pop || tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      trap_valid <= (trap_valid && !pop) || tail_valid || incoming;
      tail_valid <= (tail_valid && !pop) || tail_load;
    end
  end

  rast_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (head_clock)
  );

  rast_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_load || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    trap_data <= head_from_tail ? tail_word : incoming_word;
  end

  always_ff @(posedge tail_clock) begin
    tail_word <= incoming_word;
  end

  // Credit, from state registers only, two cycles before room is seen
  // here and four before trap_ready at the input. IN_FLIGHT counts every
  // push that can follow the sampled state (see the specification's queue
  // section). room also waits for the lane's first ready after a reset,
  // which comes when its buffer clear has finished.
  logic [8:0]           sram_used;
  logic [3:0]           outside_used;
  logic [WAIT_BITS-1:0] wait_used;
  logic                 lane_cleared;

  always_ff @(posedge clk) begin
    sram_used <= write_pointer - read_pointer;
    outside_used <= 4'(buffer_count) + 4'(read_pending) + 4'(wait_count);
    wait_used <= wait_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cleared <= 1'b0;
      room <= 1'b0;
    end else begin
      lane_cleared <= lane_cleared || trap_ready;
      room <= lane_cleared && 10'(sram_used) + 10'(outside_used) <= 10'(CAPACITY - IN_FLIGHT) && 32'(wait_used) <= WAIT_DEPTH - WAIT_GROWTH;
    end
  end

  // The checks start at the first reset. The register's initial value is
  // for simulation from a random start and synthesis drops the register.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no word is pushed into a full write FIFO, SRAM or output buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(wait_push && !wait_pop && 32'(wait_count) == WAIT_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_go && sram_full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sram_full == (write_pointer - read_pointer == 9'(SRAM_WORDS)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sram_empty == (write_pointer == read_pointer));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(incoming && trap_valid && tail_valid && !pop));

endmodule
