module lane_conv #(
  parameter int R = rast_pkg::ROWS_PER_BAND
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               win_valid,
  input  logic               win_band_start,
  input  logic               win_switch,
  input  logic               win_first_band,
  input  logic [9:0]         win_column,
  input  logic [(R+4)*40-1:0] win_pixels,

  input  logic [199:0]       cfg_profile,
  input  logic [3:0]         cfg_norm,

  output logic               dose_valid,
  output logic               dose_band_start,
  output logic               dose_switch,
  output logic               dose_first_band,
  output logic [9:0]         dose_column,
  output logic [8*R-1:0]     dose
);

  localparam int STAGES = 6;
  localparam int TAPS = 25;
  localparam int GROUPS = 9;
  localparam int SLOTS = R + 4;

  logic                    clk_gated;
  logic                    gate_enable;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_band_start;
  logic [STAGES-1:0]       stage_switch;
  logic [STAGES-1:0]       stage_first_band;
  logic [STAGES-1:0][9:0]  stage_column;

  logic [SLOTS*40-1:0]     pixels;
  logic [TAPS-1:0][7:0]    profile;
  logic [3:0]              norm;

  logic [R-1:0][TAPS-1:0][15:0]  product;
  logic [R-1:0][GROUPS-1:0][17:0] group_sum;
  logic [R-1:0][2:0][19:0]       partial_sum;
  logic [R-1:0][20:0]            total;
  logic [R-1:0][20:0]            shifted;

  // clock runs only while an item or a switch token is inside
  assign gate_enable = win_valid
                     | win_switch
                     | (|stage_valid)
                     | (|stage_switch)
                     | !rst_n;

  rast_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  // flags and column
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_band_start <= '0;
      stage_switch <= '0;
      stage_first_band <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], win_valid};
      stage_band_start <= {stage_band_start[STAGES-2:0], win_band_start};
      stage_switch <= {stage_switch[STAGES-2:0], win_switch};
      stage_first_band <= {stage_first_band[STAGES-2:0], win_first_band};
    end
  end

  always_ff @(posedge clk_gated) begin
    stage_column <= {stage_column[STAGES-2:0], win_column};
  end

  // active configuration
  // The profile is used between stages 0 and 1, the norm between stages 4 and 5, so each
  // loads on the edge that brings the flagged item into the stage before its use.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        profile[j] <= (j == 12) ? 8'd4 : 8'd0;
      end
      norm <= '0;
    end else begin
      if (win_switch) begin
        profile <= cfg_profile;
      end
      if (stage_switch[3]) begin
        norm <= cfg_norm;
      end
    end
  end

  // window register
  always_ff @(posedge clk_gated) begin
    pixels <= win_pixels;
  end

  // products
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int dy = 0; dy < 5; dy++) begin
        for (int dx = 0; dx < 5; dx++) begin
          product[i][5*dy+dx] <= pixels[(5*(i+dy)+dx)*8 +: 8] * profile[5*dy+dx];
        end
      end
    end
  end

  // sums of three products
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        group_sum[i][g] <= 18'(product[i][3*g]) + 18'(product[i][3*g+1]) + 18'(product[i][3*g+2]);
      end
      group_sum[i][GROUPS-1] <= 18'(product[i][TAPS-1]);
    end
  end

  // sums of three groups
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int g = 0; g < 3; g++) begin
        partial_sum[i][g] <= 20'(group_sum[i][3*g]) + 20'(group_sum[i][3*g+1]) + 20'(group_sum[i][3*g+2]);
      end
    end
  end

  // row totals
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      total[i] <= 21'(partial_sum[i][0]) + 21'(partial_sum[i][1]) + 21'(partial_sum[i][2]);
    end
  end

  // normalize and saturate
  always_comb begin
    for (int i = 0; i < R; i++) begin
      shifted[i] = total[i] >> norm;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      dose[8*i +: 8] <= (|shifted[i][20:8]) ? 8'hff : shifted[i][7:0];
    end
  end

  assign dose_valid = stage_valid[STAGES-1];
  assign dose_band_start = stage_band_start[STAGES-1];
  assign dose_switch = stage_switch[STAGES-1];
  assign dose_first_band = stage_first_band[STAGES-1];
  assign dose_column = stage_column[STAGES-1];

endmodule
