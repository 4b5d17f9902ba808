module rast_ring_node
  import rast_pkg::*;
#(
  parameter int LANE = 1,
  parameter int STAGED_BITS = (LANE != 0) ? LANE_STAGED_BITS : TOP_STAGED_BITS
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [RING_BITS-1:0]   in_data,
  output logic                   out_valid,
  output logic [RING_BITS-1:0]   out_data,
  output logic                   node_ready,
  output logic                   core_in_reset_ring,

  output logic                   commit_request,
  input  logic                   commit_accept,
  input  logic [STATUS_BITS-1:0] status,
  output logic [STAGED_BITS-1:0] staged,

  input  logic                   scan_en,
  input  logic                   test_mode
);

  // register map: the lane holds the profile, norm and split, the top the table and lane enables
  localparam int ENTRIES = (LANE != 0) ? 27 : 65;

  function automatic int entry_address(int e);
    if (LANE != 0) begin
      if (e < 25) return e;
      if (e == 25) return 'h020;
      return 'h021;
    end
    if (e < 64) return e;
    return 'h040;
  endfunction

  function automatic int entry_width(int e);
    if (LANE != 0) begin
      if (e < 25) return 8;
      if (e == 25) return 4;
      return 3;
    end
    if (e < 64) return 8;
    return 4;
  endfunction

  function automatic int entry_offset(int e);
    if (LANE != 0) begin
      if (e < 25) return 8 * e;
      if (e == 25) return 200;
      return 204;
    end
    if (e < 64) return 8 * e;
    return 512;
  endfunction

  function automatic int entry_default(int e);
    if (LANE != 0) begin
      if (e == 12) return 4;
      if (e == 26) return 1;
      return 0;
    end
    if (e < 64) return 4 * e + (e >> 4);
    return 'hF;
  endfunction

  localparam logic [10:0] STATUS_ADDRESS = 11'h100;

  logic test_enable;
  logic ring_reset;

  assign test_enable = scan_en | test_mode;
  assign ring_reset = !ring_rst_n;

  // resets and toggles crossing between the domains
  logic request_toggle;
  logic snapshot_ack;
  logic accept_toggle;
  logic snapshot_toggle;
  logic request_toggle_core;
  logic snapshot_ack_core;
  logic ring_rst_n_core;
  logic accept_toggle_ring;
  logic snapshot_toggle_ring;
  logic rst_n_ring;

  rast_sync #(.WIDTH(3)) u_sync_to_core (
    .clk (clk),
    .d   ({request_toggle, snapshot_ack, ring_rst_n}),
    .q   ({request_toggle_core, snapshot_ack_core, ring_rst_n_core})
  );

  rast_sync #(.WIDTH(3)) u_sync_to_ring (
    .clk (ring_clk),
    .d   ({accept_toggle, snapshot_toggle, rst_n}),
    .q   ({accept_toggle_ring, snapshot_toggle_ring, rst_n_ring})
  );

  assign core_in_reset_ring = !rst_n_ring;

  // input register
  logic                 in_valid_q;
  logic [RING_BITS-1:0] in_word;
  logic                 hold_commit;
  logic                 in_word_clock;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
    end else if (!hold_commit) begin
      in_valid_q <= in_valid;
    end
  end

  rast_clock_gate u_gate_in_word (
    .clk         (ring_clk),
    .enable      ((in_valid && !hold_commit) || ring_reset),
    .test_enable (test_enable),
    .clk_gated   (in_word_clock)
  );

  always_ff @(posedge in_word_clock) begin
    in_word <= in_data;
  end

  // word fields
  logic [1:0]  in_op;
  logic [2:0]  in_hop;
  logic [10:0] in_address;
  logic [15:0] in_payload;

  assign in_op = in_word[31:30];
  assign in_hop = in_word[29:27];
  assign in_address = in_word[26:16];
  assign in_payload = in_word[15:0];

  logic is_commit;
  logic at_node;
  logic write_here;

  assign is_commit = in_op == RING_COMMIT;
  assign at_node = in_valid_q && !is_commit && in_hop == 3'd1;
  assign write_here = at_node && in_op == RING_WRITE;

  // staging registers, each behind its own clock gate
  logic [15:0] entry_read [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int WIDTH = entry_width(e);
    localparam int OFFSET = entry_offset(e);
    localparam logic [WIDTH-1:0] DEFAULT = WIDTH'(entry_default(e));
    localparam logic [10:0] ADDRESS = 11'(entry_address(e));

    logic             write_entry;
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    assign write_entry = write_here && in_address == ADDRESS;

    rast_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (write_entry || ring_reset),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!ring_rst_n) begin
        value <= DEFAULT;
      end else begin
        value <= in_payload[WIDTH-1:0];
      end
    end

    assign staged[OFFSET +: WIDTH] = value;
    assign entry_read[e] = (in_address == ADDRESS) ? 16'(value) : 16'd0;
  end

  // status holding registers, loaded from the core snapshot
  logic                   capture_status;
  logic                   holding_clock;
  logic [STATUS_BITS-1:0] holding;
  logic [STATUS_BITS-1:0] snapshot;

  // The snapshot stays still from its toggle until this side's acknowledge
  // comes back, so the holding register takes it whole.
  assign capture_status = snapshot_toggle_ring != snapshot_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (capture_status) begin
      snapshot_ack <= snapshot_toggle_ring;
    end
  end

  rast_clock_gate u_gate_holding (
    .clk         (ring_clk),
    .enable      (capture_status || ring_reset),
    .test_enable (test_enable),
    .clk_gated   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (!ring_rst_n) begin
      holding <= '0;
    end else begin
      holding <= snapshot;
    end
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_value = read_value | entry_read[e];
    end
    for (int k = 0; k < STATUS_BITS / 16; k++) begin
      if (in_address == STATUS_ADDRESS + 11'(k)) begin
        read_value = holding[16*k +: 16];
      end
    end
  end

  // hop rule
  logic [RING_BITS-1:0] forward_word;

  always_comb begin
    forward_word = in_word;
    if (!is_commit && in_hop != 3'd0) begin
      forward_word[29:27] = in_hop - 3'd1;
    end
    if (at_node && in_op == RING_READ) begin
      forward_word[15:0] = read_value;
    end
  end

  // commit: request the core copy, forward after its acknowledge
  logic commit_present;
  logic commit_requested;
  logic commit_done;
  logic forward_valid;

  assign commit_present = in_valid_q && is_commit;
  assign commit_done = core_in_reset_ring || (commit_requested && request_toggle == accept_toggle_ring);
  assign hold_commit = commit_present && !commit_done;
  assign forward_valid = in_valid_q && !hold_commit;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || core_in_reset_ring) begin
      request_toggle <= 1'b0;
      commit_requested <= 1'b0;
    end else if (commit_present && commit_done) begin
      commit_requested <= 1'b0;
    end else if (commit_present && !commit_requested && request_toggle == accept_toggle_ring) begin
      request_toggle <= !request_toggle;
      commit_requested <= 1'b1;
    end
  end

  // output register
  logic out_word_clock;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_valid;
    end
  end

  rast_clock_gate u_gate_out_word (
    .clk         (ring_clk),
    .enable      (forward_valid || ring_reset),
    .test_enable (test_enable),
    .clk_gated   (out_word_clock)
  );

  always_ff @(posedge out_word_clock) begin
    out_data <= forward_word;
  end

  // ready once out of both resets and with no handshake left half done
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_ready <= 1'b0;
    end else begin
      node_ready <= !core_in_reset_ring && request_toggle == accept_toggle_ring;
    end
  end

  // core side of the commit
  logic core_clear;

  assign core_clear = !rst_n || !ring_rst_n_core;
  assign commit_request = !core_clear && request_toggle_core != accept_toggle;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      accept_toggle <= 1'b0;
    end else if (commit_accept && commit_request) begin
      accept_toggle <= request_toggle_core;
    end
  end

  // core side of the status snapshot
  logic snapshot_idle;
  logic take_snapshot;
  logic snapshot_enable;
  logic snapshot_clock;

  assign snapshot_idle = snapshot_ack_core == snapshot_toggle;
  assign take_snapshot = !core_clear && snapshot_idle;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      snapshot_toggle <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  // The snapshot has no reset of its own. A reset opens its gate only while
  // no capture is pending, because clearing the toggle can start one, and the
  // ring side must never take a snapshot that is changing.
  assign snapshot_enable = take_snapshot || (core_clear && snapshot_idle);

  rast_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (test_enable),
    .clk_gated   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= status;
  end

  // The checks start at the first ring reset. The register's initial value
  // is for simulation from a random start and synthesis drops the register.
  logic reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a word may follow a commit only after that commit has come back round the ring
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !reset_seen) !(hold_commit && in_valid));

endmodule
