module lorcha_rast
  import rast_pkg::*;
#(
  parameter int R = ROWS_PER_BAND
) (
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,

  input  logic                     trap_valid,
  input  logic [TRAP_BITS-1:0]     trap_data,
  output logic                     trap_ready,

  output logic [LANES-1:0]         dc_valid,
  output logic [LANES-1:0]         dc_band_start,
  output logic [LANES*8*R-1:0]     dc_code,

  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_in_ready,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // resets
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_ring_rst_n;
  logic [LANES-1:0] column_rst_n;
  logic             west_rst_n;
  logic             west_ring_rst_n;

  rast_reset_sync u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .lane_rst_n      (lane_rst_n),
    .lane_ring_rst_n (lane_ring_rst_n),
    .column_rst_n    (column_rst_n),
    .west_rst_n      (west_rst_n),
    .west_ring_rst_n (west_ring_rst_n)
  );

  // input stage
  logic [LANES-1:0]   queue_room;
  logic [LANES-1:0]   lane_enable;
  logic               enable_update;
  logic               enable_loaded;
  logic               broadcast_valid;
  logic [93:0]        broadcast_word;
  logic signed [27:0] broadcast_left;
  logic signed [27:0] broadcast_right;
  logic [LANES-1:0]   broadcast_enable;
  logic [15:0]        words_accepted;
  logic [15:0]        words_dropped;

  rast_input #(.R(R)) u_input (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .trap_valid          (trap_valid),
    .trap_data           (trap_data),
    .trap_ready          (trap_ready),
    .queue_room          (queue_room),
    .lane_enable_pending (lane_enable),
    .enable_update       (enable_update),
    .enable_loaded       (enable_loaded),
    .broadcast_valid     (broadcast_valid),
    .broadcast_word      (broadcast_word),
    .broadcast_left      (broadcast_left),
    .broadcast_right     (broadcast_right),
    .broadcast_enable    (broadcast_enable),
    .words_accepted      (words_accepted),
    .words_dropped       (words_dropped)
  );

  // configuration ring node and calibration table
  logic                       top_out_valid;
  logic [RING_BITS-1:0]       top_out_data;
  logic                       top_node_ready;
  logic                       top_core_in_reset;
  logic                       commit_request;
  logic                       commit_accept;
  logic [TOP_STAGED_BITS-1:0] staged;
  logic [LANES-1:0]           table_applied;
  logic [LANES-1:0]           lane_pending;
  logic [64*8-1:0]            pending_table;
  logic [15:0]                commits_applied;

  rast_ring_node #(.LANE(0)) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (west_ring_rst_n),
    .clk                (clk),
    .rst_n              (west_rst_n),
    .in_valid           (ring_in_valid && ring_in_ready),
    .in_data            (ring_in_data),
    .out_valid          (top_out_valid),
    .out_data           (top_out_data),
    .node_ready         (top_node_ready),
    .core_in_reset_ring (top_core_in_reset),
    .commit_request     (commit_request),
    .commit_accept      (commit_accept),
    .status             ({commits_applied, words_dropped, words_accepted}),
    .staged             (staged),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  rast_calib u_calib (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .ring_rst_n      (west_ring_rst_n),
    .test_enable     (test_enable),
    .commit_request  (commit_request),
    .commit_accept   (commit_accept),
    .staged          (staged),
    .table_applied   (table_applied),
    .lane_pending    (lane_pending),
    .enable_loaded   (enable_loaded),
    .pending_table   (pending_table),
    .lane_enable     (lane_enable),
    .enable_update   (enable_update),
    .commits_applied (commits_applied)
  );

  // lane columns: clip, queue and drive map beneath each lane
  logic [LANES-1:0]                     lane_trap_valid;
  logic [LANES-1:0][LANE_TRAP_BITS-1:0] lane_trap_data;
  logic [LANES-1:0]                     lane_trap_ready;
  logic [LANES-1:0]                     lvl_valid;
  logic [LANES-1:0]                     lvl_band_start;
  logic [LANES-1:0]                     lvl_switch;
  logic [LANES-1:0]                     lvl_pending;
  logic [LANES-1:0][6*R-1:0]            lvl_level;

  for (genvar l = 0; l < LANES; l++) begin : g_column
    logic                      push_valid;
    logic [LANE_TRAP_BITS-1:0] push_word;

    rast_clip #(.LANE(l)) u_clip (
      .clk             (clk),
      .rst_n           (column_rst_n[l]),
      .broadcast_valid (broadcast_valid),
      .broadcast_word  (broadcast_word),
      .broadcast_left  (broadcast_left),
      .broadcast_right (broadcast_right),
      .lane_enable     (broadcast_enable[l]),
      .push_valid      (push_valid),
      .push_word       (push_word)
    );

    rast_queue u_queue (
      .clk         (clk),
      .rst_n       (column_rst_n[l]),
      .test_enable (test_enable),
      .push_valid  (push_valid),
      .push_word   (push_word),
      .room        (queue_room[l]),
      .trap_valid  (lane_trap_valid[l]),
      .trap_data   (lane_trap_data[l]),
      .trap_ready  (lane_trap_ready[l])
    );

    rast_drive_map #(.R(R)) u_drive_map (
      .clk            (clk),
      .rst_n          (column_rst_n[l]),
      .test_enable    (test_enable),
      .lvl_valid      (lvl_valid[l]),
      .lvl_band_start (lvl_band_start[l]),
      .lvl_switch     (lvl_switch[l]),
      .lvl_pending    (lvl_pending[l]),
      .lvl_level      (lvl_level[l]),
      .pending_table  (pending_table),
      .table_applied  (table_applied[l]),
      .lane_pending   (lane_pending[l]),
      .dc_valid       (dc_valid[l]),
      .dc_band_start  (dc_band_start[l]),
      .dc_code        (dc_code[8*R*l +: 8*R])
    );
  end

  // lanes, with the ring running top node, lane 0, ... lane 3
  logic [LANES:0]                   ring_valid;
  logic [LANES:0][RING_BITS-1:0]    ring_data;
  logic [LANES-1:0]                 lane_ring_ready;

  assign ring_valid[0] = top_out_valid;
  assign ring_data[0] = top_out_data;

  rast_lane u_lane0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[0]),
    .ring_rst_n     (lane_ring_rst_n[0]),
    .trap_valid     (lane_trap_valid[0]),
    .trap_data      (lane_trap_data[0]),
    .trap_ready     (lane_trap_ready[0]),
    .lvl_valid      (lvl_valid[0]),
    .lvl_band_start (lvl_band_start[0]),
    .lvl_switch     (lvl_switch[0]),
    .lvl_pending    (lvl_pending[0]),
    .lvl_level      (lvl_level[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_ready  (lane_ring_ready[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rast_lane u_lane1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[1]),
    .ring_rst_n     (lane_ring_rst_n[1]),
    .trap_valid     (lane_trap_valid[1]),
    .trap_data      (lane_trap_data[1]),
    .trap_ready     (lane_trap_ready[1]),
    .lvl_valid      (lvl_valid[1]),
    .lvl_band_start (lvl_band_start[1]),
    .lvl_switch     (lvl_switch[1]),
    .lvl_pending    (lvl_pending[1]),
    .lvl_level      (lvl_level[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_ready  (lane_ring_ready[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rast_lane u_lane2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[2]),
    .ring_rst_n     (lane_ring_rst_n[2]),
    .trap_valid     (lane_trap_valid[2]),
    .trap_data      (lane_trap_data[2]),
    .trap_ready     (lane_trap_ready[2]),
    .lvl_valid      (lvl_valid[2]),
    .lvl_band_start (lvl_band_start[2]),
    .lvl_switch     (lvl_switch[2]),
    .lvl_pending    (lvl_pending[2]),
    .lvl_level      (lvl_level[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_ready  (lane_ring_ready[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  rast_lane u_lane3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (lane_rst_n[3]),
    .ring_rst_n     (lane_ring_rst_n[3]),
    .trap_valid     (lane_trap_valid[3]),
    .trap_data      (lane_trap_data[3]),
    .trap_ready     (lane_trap_ready[3]),
    .lvl_valid      (lvl_valid[3]),
    .lvl_band_start (lvl_band_start[3]),
    .lvl_switch     (lvl_switch[3]),
    .lvl_pending    (lvl_pending[3]),
    .lvl_level      (lvl_level[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_ready  (lane_ring_ready[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // the layout stitches the top's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ring return register
  always_ff @(posedge ring_clk) begin
    if (!west_ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[LANES];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[LANES];
  end

  // ring entry: one commit at a time, and nothing while a node or its core is in reset
  logic commit_entering;
  logic commit_back;
  logic commit_outstanding;
  logic commit_outstanding_next;

  assign commit_entering = ring_in_valid && ring_in_ready && ring_in_data[31:30] == RING_COMMIT;
  assign commit_back = ring_out_valid && ring_out_data[31:30] == RING_COMMIT;
  assign commit_outstanding_next = (commit_outstanding && !commit_back) || commit_entering;

  always_ff @(posedge ring_clk) begin
    if (!west_ring_rst_n) begin
      commit_outstanding <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      commit_outstanding <= commit_outstanding_next;
      ring_in_ready <= top_node_ready && !top_core_in_reset && &lane_ring_ready && !commit_outstanding_next;
    end
  end

endmodule
