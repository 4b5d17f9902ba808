module rast_lane
  import rast_pkg::*;
#(
  parameter int R = ROWS_PER_BAND
) (
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  input  logic                        trap_valid,
  input  logic [LANE_TRAP_BITS-1:0]   trap_data,
  output logic                        trap_ready,

  output logic                        lvl_valid,
  output logic                        lvl_band_start,
  output logic                        lvl_switch,
  output logic                        lvl_pending,
  output logic [6*R-1:0]              lvl_level,

  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_in_ready,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = R + 4;
  localparam int TAG_BITS = 17;

  logic test_enable;

  assign test_enable = scan_en || test_mode;
  assign scan_out = '0;

  // port registers
  logic                      reset_n;
  logic                      trap_valid_port;
  logic [LANE_TRAP_BITS-1:0] trap_data_port;
  logic                      trap_ready_port;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trap_valid_port <= 1'b0;
      trap_ready_port <= 1'b0;
    end else begin
      trap_valid_port <= trap_valid;
      trap_ready_port <= trap_ready;
    end
  end

  always_ff @(posedge clk) begin
    trap_data_port <= trap_data;
  end

  logic                 quant_valid;
  logic                 quant_band_start;
  logic                 quant_switch;
  logic [6*R-1:0]       quant_level;
  logic                 config_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lvl_valid <= 1'b0;
      lvl_band_start <= 1'b0;
      lvl_switch <= 1'b0;
      lvl_pending <= 1'b0;
    end else begin
      lvl_valid <= quant_valid;
      lvl_band_start <= quant_band_start;
      lvl_switch <= quant_switch;
      lvl_pending <= config_pending;
    end
  end

  always_ff @(posedge clk) begin
    lvl_level <= quant_level;
  end

  // clock gates
  logic render_active;
  logic clk_render;
  logic commit_accept;
  logic clk_config;

  rast_clock_gate u_render_gate (
    .clk         (clk),
    .enable      (render_active || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (clk_render)
  );

  rast_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (commit_accept || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (clk_config)
  );

  // renderer
  logic        init_done;
  logic        band_started;
  logic        band_cleared;
  logic        band_done;
  logic        band_done_last;
  logic [7:0]  busy_near;
  logic [7:0]  busy_far;
  logic        render_read;
  logic [3:0]  render_read_row;
  logic [7:0]  render_read_word;
  logic [63:0] render_data;
  logic        render_write;
  logic [3:0]  render_write_row;
  logic [7:0]  render_write_word;
  logic [63:0] render_write_data;

  lane_render #(.R(R)) u_render (
    .clk            (clk),
    .clk_render     (clk_render),
    .rst_n          (reset_n),
    .init_done      (init_done),
    .word_valid     (trap_valid_port && trap_ready_port),
    .word_data      (trap_data_port),
    .word_ready     (trap_ready),
    .active         (render_active),
    .band_started   (band_started),
    .band_cleared   (band_cleared),
    .band_done      (band_done),
    .band_done_last (band_done_last),
    .busy_near      (busy_near),
    .busy_far       (busy_far),
    .read_valid     (render_read),
    .read_row       (render_read_row),
    .read_word      (render_read_word),
    .read_data      (render_data),
    .write_valid    (render_write),
    .write_row      (render_write_row),
    .write_word     (render_write_word),
    .write_data     (render_write_data)
  );

  // band sequencing and configuration
  logic                   window_read;
  logic                   window_clear;
  logic [3:0]             window_base;
  logic [6:0]             window_word;
  logic                   window_first;
  logic                   window_last;
  logic                   event_valid;
  logic                   event_band_start;
  logic                   event_switch;
  logic                   event_first;
  logic                   event_last;
  logic [9:0]             event_column;
  logic [LANE_STAGED_BITS-1:0] staged;
  logic                   commit_request;
  logic [199:0]           cfg_profile;
  logic [3:0]             cfg_norm;
  logic [2:0]             cfg_split;
  logic [STATUS_BITS-1:0] status;

  lane_ctrl #(.R(R)) u_ctrl (
    .clk              (clk),
    .clk_config       (clk_config),
    .rst_n            (reset_n),
    .band_done        (band_done),
    .band_done_last   (band_done_last),
    .band_started     (band_started),
    .window_read      (window_read),
    .window_clear     (window_clear),
    .window_base      (window_base),
    .window_word      (window_word),
    .window_first     (window_first),
    .window_last      (window_last),
    .event_valid      (event_valid),
    .event_band_start (event_band_start),
    .event_switch     (event_switch),
    .event_first      (event_first),
    .event_last       (event_last),
    .event_column     (event_column),
    .staged           (staged),
    .commit_request   (commit_request),
    .commit_accept    (commit_accept),
    .level_switch     (lvl_switch),
    .config_pending   (config_pending),
    .cfg_profile      (cfg_profile),
    .cfg_norm         (cfg_norm),
    .cfg_split        (cfg_split),
    .status           (status)
  );

  // row buffer, whose request pipeline also carries the column stream to the window
  logic                  response_read;
  logic [6:0]            response_word;
  logic [SLOTS*64-1:0]   response_rows;
  logic [SLOTS*16-1:0]   response_halo;
  logic [TAG_BITS-1:0]   response_tag;

  lane_buffer #(.R(R), .TAG_BITS(TAG_BITS)) u_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .init_done         (init_done),
    .window_read       (window_read),
    .window_clear      (window_clear),
    .window_base       (window_base),
    .window_word       (window_word),
    .window_tag        ({window_first, window_last, event_valid, event_band_start, event_switch,
                         event_first, event_last, event_column}),
    .response_read     (response_read),
    .response_word     (response_word),
    .response_rows     (response_rows),
    .response_halo     (response_halo),
    .response_tag      (response_tag),
    .band_cleared      (band_cleared),
    .render_read       (render_read),
    .render_read_row   (render_read_row),
    .render_read_word  (render_read_word),
    .render_write      (render_write),
    .render_write_row  (render_write_row),
    .render_write_word (render_write_word),
    .render_write_data (render_write_data),
    .render_data       (render_data),
    .busy_near         (busy_near),
    .busy_far          (busy_far)
  );

  // window
  logic                win_valid;
  logic                win_band_start;
  logic                win_switch;
  logic                win_first_band;
  logic                win_last_band;
  logic [9:0]          win_column;
  logic [SLOTS*40-1:0] win_pixels;

  lane_window #(.R(R)) u_window (
    .clk              (clk),
    .rst_n            (reset_n),
    .response_read    (response_read),
    .response_word    (response_word),
    .response_rows    (response_rows),
    .response_halo    (response_halo),
    .response_first   (response_tag[16]),
    .response_last    (response_tag[15]),
    .event_valid      (response_tag[14]),
    .event_band_start (response_tag[13]),
    .event_switch     (response_tag[12]),
    .event_first      (response_tag[11]),
    .event_last       (response_tag[10]),
    .event_column     (response_tag[9:0]),
    .win_valid        (win_valid),
    .win_band_start   (win_band_start),
    .win_switch       (win_switch),
    .win_first_band   (win_first_band),
    .win_last_band    (win_last_band),
    .win_column       (win_column),
    .win_pixels       (win_pixels)
  );

  // convolution and quantizer
  logic             dose_valid;
  logic             dose_band_start;
  logic             dose_switch;
  logic             dose_first_band;
  logic [9:0]       dose_column;
  logic [8*R-1:0]   dose;
  logic             store_read;
  logic [6:0]       store_read_address;
  logic [63:0]      store_read_data;
  logic             store_write;
  logic [6:0]       store_write_address;
  logic [63:0]      store_write_data;

  lane_conv #(.R(R)) u_conv (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (test_enable),
    .win_valid       (win_valid),
    .win_band_start  (win_band_start),
    .win_switch      (win_switch),
    .win_first_band  (win_first_band),
    .win_column      (win_column),
    .win_pixels      (win_pixels),
    .cfg_profile     (cfg_profile),
    .cfg_norm        (cfg_norm),
    .dose_valid      (dose_valid),
    .dose_band_start (dose_band_start),
    .dose_switch     (dose_switch),
    .dose_first_band (dose_first_band),
    .dose_column     (dose_column),
    .dose            (dose)
  );

  lane_quant #(.R(R)) u_quant (
    .clk                 (clk),
    .rst_n               (reset_n),
    .dose_valid          (dose_valid),
    .dose_band_start     (dose_band_start),
    .dose_switch         (dose_switch),
    .dose_first_band     (dose_first_band),
    .dose_column         (dose_column),
    .dose                (dose),
    .cfg_split           (cfg_split),
    .store_read          (store_read),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .lvl_valid           (quant_valid),
    .lvl_band_start      (quant_band_start),
    .lvl_switch          (quant_switch),
    .lvl_level           (quant_level)
  );

  lane_error_store u_error_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_request  (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data),
    .write_request (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data)
  );

  // ring node, whose input and output registers are the ring port registers
  logic ring_reset_n;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  rast_ring_node #(.LANE(1)) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .clk                (clk),
    .rst_n              (reset_n),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_out_valid),
    .out_data           (ring_out_data),
    .node_ready         (ring_in_ready),
    .core_in_reset_ring (),
    .commit_request     (commit_request),
    .commit_accept      (commit_accept),
    .status             (status),
    .staged             (staged),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

endmodule
