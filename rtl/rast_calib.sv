module rast_calib
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       test_enable,

  input  logic                       commit_request,
  output logic                       commit_accept,
  input  logic [TOP_STAGED_BITS-1:0] staged,
  input  logic [LANES-1:0]           table_applied,
  input  logic [LANES-1:0]           lane_pending,
  input  logic                       enable_loaded,

  output logic [64*8-1:0]            pending_table,
  output logic [LANES-1:0]           lane_enable,
  output logic                       enable_update,
  output logic [15:0]                commits_applied
);

  // A ring reset can drop a commit word before every lane has taken it, and
  // those lanes will never switch, so the wait for them ends with the ring reset.
  // A lane that did take it still holds it as pending, and that wait is kept
  // through lane_pending below.
  logic ring_rst_n_core;

  rast_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  // a new commit waits until every drive map has loaded the previous table,
  // no lane holds a configuration still to switch, and the input has loaded
  // the previous lane enables
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] lanes_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_pending <= '0;
    end else begin
      lanes_pending <= lane_pending;
    end
  end

  assign commit_accept = commit_request && waiting == '0 && lanes_pending == '0 && !enable_update;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_rst_n_core) begin
      waiting <= '0;
    end else if (commit_accept) begin
      waiting <= {LANES{1'b1}};
    end else begin
      waiting <= waiting & ~table_applied;
    end
  end

  // The input is past this commit, so its wait is not cleared by a ring reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_update <= 1'b0;
    end else if (commit_accept) begin
      enable_update <= 1'b1;
    end else if (enable_loaded) begin
      enable_update <= 1'b0;
    end
  end

  // commit counter, split like the input's counters so all three match
  logic       count_commit;
  logic [7:0] commits_low;
  logic [7:0] commits_high;
  logic [7:0] commits_view;
  logic       commits_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_commit <= 1'b0;
      commits_low <= '0;
      commits_high <= '0;
      commits_view <= '0;
      commits_carry <= 1'b0;
    end else begin
      count_commit <= commit_accept;
      if (count_commit) begin
        commits_low <= commits_low + 8'd1;
      end
      commits_carry <= count_commit && commits_low == 8'hFF;
      if (commits_carry) begin
        commits_high <= commits_high + 8'd1;
      end
      commits_view <= commits_low;
    end
  end

  assign commits_applied = {commits_high, commits_view};

  // pending bank
  logic pending_clock;

  rast_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (commit_accept || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (pending_clock)
  );

  // staged is held still by the ring while a commit is outstanding, so it is taken here directly
  always_ff @(posedge pending_clock) begin
    if (!rst_n) begin
      for (int q = 0; q < 64; q++) begin
        pending_table[8*q +: 8] <= 8'(4 * q + (q >> 4));
      end
      lane_enable <= '1;
    end else begin
      pending_table <= staged[511:0];
      lane_enable <= staged[515:512];
    end
  end

  // The pending table reaches the drive maps as a two-cycle path. It changes
  // only on the edge after an acceptance, and no drive map loads it in the
  // cycle that follows. A lane's lvl_pending falls only in the cycle after its
  // lvl_switch has left it and reaches the acceptance through two more
  // registers, so a drive map's load comes at least three cycles before the
  // next change, with or without a ring reset.
  logic pending_changed;

  always_ff @(posedge clk) begin
    pending_changed <= commit_accept;
  end

  // The check starts at the first reset. The register's initial value is
  // for simulation from a random start and synthesis drops the register.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pending_changed && table_applied != '0));

endmodule
