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

  localparam int STAGES = 7;
  localparam int TAPS = 25;
  localparam int OPERANDS = 2 * TAPS;
  localparam int FIRST_SUMS = 17;
  localparam int SECOND_SUMS = 6;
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

  logic [R-1:0][TAPS-1:0][31:0]      product_rows;
  logic [R-1:0][TAPS-1:0][14:0]      product_sum;
  logic [R-1:0][TAPS-1:0][15:5]      product_carry;
  logic [R-1:0][OPERANDS-1:0][15:0]  operand;
  logic [R-1:0][FIRST_SUMS-1:0][16:0]  first_sum;
  logic [R-1:0][SECOND_SUMS-1:0][18:0] second_sum;
  logic [R-1:0][1:0][19:0]           third_sum;
  logic [R-1:0][20:0]                total;
  logic [R-1:0][20:0]                shifted;

  function automatic logic [31:0] compress(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    logic [14:0] carry;
    carry = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // The four 3:2 levels below end with the sum row in bits 14:0 and the carry row in
  // bits 15:5, and no carry ever leaves bit 15, because the rows add up to the product.
  function automatic logic [31:0] carry_save_product(
    input logic [7:0] pixel,
    input logic [7:0] coefficient
  );
    logic [7:0][15:0] row;
    logic [31:0]      level_a;
    logic [31:0]      level_b;
    logic [31:0]      level_c;
    logic [31:0]      level_d;
    logic [31:0]      level_e;
    logic [31:0]      level_f;
    for (int j = 0; j < 8; j++) begin
      row[j] = 16'(pixel & {8{coefficient[j]}}) << j;
    end
    level_a = compress(row[0], row[1], row[2]);
    level_b = compress(row[3], row[4], row[5]);
    level_c = compress(level_a[15:0], level_a[31:16], level_b[15:0]);
    level_d = compress(level_b[31:16], row[6], row[7]);
    level_e = compress(level_c[15:0], level_c[31:16], level_d[15:0]);
    level_f = compress(level_e[15:0], level_e[31:16], level_d[31:16]);
    return level_f;
  endfunction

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
  // The profile is used between stages 0 and 1, the norm between stages 5 and 6, so each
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
      if (stage_switch[STAGES-3]) begin
        norm <= cfg_norm;
      end
    end
  end

  // window register
  always_ff @(posedge clk_gated) begin
    pixels <= win_pixels;
  end

  // products in carry-save form
  always_comb begin
    for (int i = 0; i < R; i++) begin
      for (int dy = 0; dy < 5; dy++) begin
        for (int dx = 0; dx < 5; dx++) begin
          product_rows[i][5*dy+dx] = carry_save_product(pixels[(5*(i+dy)+dx)*8 +: 8], profile[5*dy+dx]);
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int t = 0; t < TAPS; t++) begin
        product_sum[i][t] <= product_rows[i][t][14:0];
        product_carry[i][t] <= product_rows[i][t][31:21];
      end
    end
  end

  // Operand 2t is the sum row of tap t and operand 2t+1 its carry row. The two rows of a
  // tap add up to its product, so each sum is sized by the taps its operands reach: 2, 5,
  // 14 and 25 taps take 17, 19, 20 and 21 bits.
  always_comb begin
    for (int i = 0; i < R; i++) begin
      for (int t = 0; t < TAPS; t++) begin
        operand[i][2*t] = 16'(product_sum[i][t]);
        operand[i][2*t+1] = {product_carry[i][t], 5'd0};
      end
    end
  end

  // sums of three operands
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int g = 0; g < FIRST_SUMS - 1; g++) begin
        first_sum[i][g] <= 17'(operand[i][3*g]) + 17'(operand[i][3*g+1]) + 17'(operand[i][3*g+2]);
      end
      first_sum[i][FIRST_SUMS-1] <= 17'(operand[i][OPERANDS-2]) + 17'(operand[i][OPERANDS-1]);
    end
  end

  // sums of nine operands
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int g = 0; g < SECOND_SUMS - 1; g++) begin
        second_sum[i][g] <= 19'(first_sum[i][3*g]) + 19'(first_sum[i][3*g+1]) + 19'(first_sum[i][3*g+2]);
      end
      second_sum[i][SECOND_SUMS-1] <= 19'(first_sum[i][FIRST_SUMS-2]) + 19'(first_sum[i][FIRST_SUMS-1]);
    end
  end

  // sums of 27 and 23 operands
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      for (int g = 0; g < 2; g++) begin
        third_sum[i][g] <= 20'(second_sum[i][3*g]) + 20'(second_sum[i][3*g+1]) + 20'(second_sum[i][3*g+2]);
      end
    end
  end

  // row totals
  always_ff @(posedge clk_gated) begin
    for (int i = 0; i < R; i++) begin
      total[i] <= 21'(third_sum[i][0]) + 21'(third_sum[i][1]);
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
