module rast_reset_sync
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  input  logic             test_mode,

  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_ring_rst_n,
  output logic [LANES-1:0] column_rst_n,
  output logic             west_rst_n,
  output logic             west_ring_rst_n
);

  // synchronizers, bypassed in test mode
  logic rst_n_synced;
  logic ring_rst_n_synced;
  logic core_root;
  logic ring_root;

  rast_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  rast_sync u_sync_ring (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  assign core_root = test_mode ? rst_n : rst_n_synced;
  assign ring_root = test_mode ? ring_rst_n : ring_rst_n_synced;

  // core reset tree
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] column_first;
  logic             west_first;

  always_ff @(posedge clk) begin
    lane_first <= {LANES{core_root}};
    column_first <= {LANES{core_root}};
    west_first <= core_root;
    lane_rst_n <= lane_first;
    column_rst_n <= column_first;
    west_rst_n <= west_first;
  end

  // ring reset tree
  logic [LANES-1:0] lane_ring_first;
  logic             west_ring_first;

  always_ff @(posedge ring_clk) begin
    lane_ring_first <= {LANES{ring_root}};
    west_ring_first <= ring_root;
    lane_ring_rst_n <= lane_ring_first;
    west_ring_rst_n <= west_ring_first;
  end

endmodule
