module calib_pending #(
  parameter bit LOAD_RULE = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_rst_n,
  input logic         test_enable,
  input logic         commit_request,
  input logic [515:0] staged,
  input logic [3:0]   table_applied,
  input logic [3:0]   lane_pending,
  input logic         enable_loaded
);

  logic         commit_accept [2];
  logic [511:0] pending_table [2];
  logic [3:0]   lane_enable [2];
  logic         enable_update [2];
  logic [15:0]  commits_applied [2];

  rast_calib original (
    .clk (clk), .rst_n (rst_n), .ring_rst_n (ring_rst_n), .test_enable (test_enable),
    .commit_request (commit_request), .commit_accept (commit_accept[0]), .staged (staged),
    .table_applied (table_applied), .lane_pending (lane_pending), .enable_loaded (enable_loaded),
    .pending_table (pending_table[0]),
    .lane_enable (lane_enable[0]), .enable_update (enable_update[0]), .commits_applied (commits_applied[0])
  );

  rast_calib_mutant mutant (
    .clk (clk), .rst_n (rst_n), .ring_rst_n (ring_rst_n), .test_enable (test_enable),
    .commit_request (commit_request), .commit_accept (commit_accept[1]), .staged (staged),
    .table_applied (table_applied), .lane_pending (lane_pending), .enable_loaded (enable_loaded),
    .pending_table (pending_table[1]),
    .lane_enable (lane_enable[1]), .enable_update (enable_update[1]), .commits_applied (commits_applied[1])
  );

  // input rules, each held in every cycle before the one checked
  logic rules_held;
  logic rules_now;
  logic started;
  logic accepted;
  logic rule_reset;
  logic rule_mode;
  logic rule_load;

  // resets: the first cycle is in reset
  assign rule_reset = started || !rst_n;

  // clocks, modes and test: functional mode
  assign rule_mode = !test_enable;

  // Commit and resets: the top's node copies a commit before any lane copies it, and a commit on the
  // ring during a core reset is applied in no node, so no drive map loads the pending table after a
  // core reset before the top has accepted a commit.
  assign rule_load = !LOAD_RULE || table_applied == '0 || accepted;

  assign rules_now = rule_reset && rule_mode && rule_load;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      accepted <= 1'b0;
    end else if (commit_accept[0]) begin
      accepted <= 1'b1;
    end
    rules_held <= (rules_held || !started) && rules_now;
  end

  // the handshake in every cycle, the pending bank whenever a drive map or the input may load it
  always_comb begin
    if (rules_held && rules_now) begin
      assert (commit_accept[0] == commit_accept[1]);
      assert (enable_update[0] == enable_update[1]);
      assert (commits_applied[0] == commits_applied[1]);
      assert (table_applied == '0 || pending_table[0] == pending_table[1]);
      assert (!enable_update[0] || lane_enable[0] == lane_enable[1]);
    end
  end

endmodule
