module rast_drive_map
  import rast_pkg::*;
#(
  parameter int R = ROWS_PER_BAND
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             lvl_valid,
  input  logic             lvl_band_start,
  input  logic             lvl_switch,
  input  logic             lvl_pending,
  input  logic [6*R-1:0]   lvl_level,
  input  logic [64*8-1:0]  pending_table,
  output logic             table_applied,
  output logic             lane_pending,

  output logic             dc_valid,
  output logic             dc_band_start,
  output logic [8*R-1:0]   dc_code
);

  // lane outputs registered beside the lane pins
  logic           lane_valid;
  logic           lane_band_start;
  logic           lane_switch;
  logic [6*R-1:0] lane_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_switch <= 1'b0;
      lane_pending <= 1'b0;
    end else begin
      lane_valid <= lvl_valid;
      lane_switch <= lvl_switch;
      lane_pending <= lvl_pending;
    end
  end

  always_ff @(posedge clk) begin
    lane_band_start <= lvl_band_start;
    lane_level <= lvl_level;
  end

  assign table_applied = lane_switch;

  // active table, loaded while the switch column moves to the lookup stage
  logic             table_clock;
  logic [64*8-1:0]  active_table;

  rast_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (lane_switch || !rst_n),
    .test_enable (test_enable),
    .clk_gated   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (!rst_n) begin
      for (int q = 0; q < 64; q++) begin
        active_table[8*q +: 8] <= 8'(4 * q + (q >> 4));
      end
    end else begin
      active_table <= pending_table;
    end
  end

  // lookup stage, with each level split in two one-hot halves to keep the select fan-out low
  logic                      lookup_valid;
  logic                      lookup_band_start;
  logic [R-1:0][7:0]         lookup_high;
  logic [R-1:0][7:0]         lookup_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_band_start <= lane_band_start;
    for (int i = 0; i < R; i++) begin
      lookup_high[i] <= 8'b1 << lane_level[6*i+3 +: 3];
      lookup_low[i] <= 8'b1 << lane_level[6*i +: 3];
    end
  end

  // drive code output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
      dc_band_start <= 1'b0;
    end else begin
      dc_valid <= lookup_valid;
      dc_band_start <= lookup_valid && lookup_band_start;
    end
  end

  logic [R-1:0][7:0] code;

  always_comb begin
    for (int i = 0; i < R; i++) begin
      code[i] = '0;
      for (int q = 0; q < 64; q++) begin
        if (lookup_high[i][q / 8] && lookup_low[i][q % 8]) begin
          code[i] = code[i] | active_table[8*q +: 8];
        end
      end
    end
  end

  // codes hold their last value while dc_valid is low, and read 0 after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_code <= '0;
    end else if (lookup_valid) begin
      dc_code <= code;
    end
  end

endmodule
