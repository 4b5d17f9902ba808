module lane_quant #(
  parameter int R = rast_pkg::ROWS_PER_BAND
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             dose_valid,
  input  logic             dose_band_start,
  input  logic             dose_switch,
  input  logic             dose_first_band,
  input  logic [9:0]       dose_column,
  input  logic [8*R-1:0]   dose,

  input  logic [2:0]       cfg_split,

  output logic             store_read,
  output logic [6:0]       store_read_address,
  input  logic [63:0]      store_read_data,
  output logic             store_write,
  output logic [6:0]       store_write_address,
  output logic [63:0]      store_write_data,

  output logic             lvl_valid,
  output logic             lvl_band_start,
  output logic             lvl_switch,
  output logic [6*R-1:0]   lvl_level
);

  // Index k of the item pipeline holds the item k cycles after the dose input. Row i
  // prepares column c at index 3+2i, decides it at 4+2i and holds its results at 5+2i.
  localparam int LAST = 2*R + 3;

  logic [LAST:1]       item_valid;
  logic [LAST:1]       item_band_start;
  logic [LAST:1]       item_switch;
  logic [3:1]          item_first_band;
  logic [LAST:1][9:0]  item_column;

  logic [R-1:0][7:0]   error_q;
  logic [R-1:0][7:0]   kept_q;
  logic [R-1:0][5:0]   level_q;
  logic [R-1:0][5:0]   level_aligned;

  logic [6:0][7:0]     gather;
  logic [7:0]          down_last;

  function automatic logic signed [8:0] clamp_limit(input logic signed [10:0] value);
    if (value > 11'sd128) begin
      return 9'sd128;
    end else if (value < -11'sd128) begin
      return -9'sd128;
    end else begin
      return value[8:0];
    end
  endfunction

  // item pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= '0;
      item_band_start <= '0;
      item_switch <= '0;
      item_first_band <= '0;
    end else begin
      item_valid <= {item_valid[LAST-1:1], dose_valid};
      item_band_start <= {item_band_start[LAST-1:1], dose_band_start};
      item_switch <= {item_switch[LAST-1:1], dose_switch};
      item_first_band <= {item_first_band[2:1], dose_first_band};
    end
  end

  always_ff @(posedge clk) begin
    item_column <= {item_column[LAST-1:1], dose_column};
  end

  // error store read, two cycles ahead of row 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= 1'b0;
    end else begin
      store_read <= dose_valid & !dose_first_band & (dose_column[2:0] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    store_read_address <= dose_column[9:3];
  end

  for (genvar i = 0; i < R; i++) begin : g_row
    localparam int PREPARE = 3 + 2*i;
    localparam int DESKEW = 2*(R - 1 - i);

    logic [PREPARE:1][7:0] skew;
    logic signed [10:0]    operand_dose;
    logic signed [10:0]    operand_add;
    logic signed [10:0]    operand_sub;
    logic signed [10:0]    sum_under;
    logic signed [10:0]    sum_low;
    logic signed [10:0]    sum_over;
    logic signed [10:0]    sum_high;
    logic [7:0]            sum_z;
    logic [7:0]            sum_w;

    logic signed [8:0]     limit_under;
    logic signed [8:0]     limit_low;
    logic signed [8:0]     limit_over;
    logic signed [8:0]     limit_high;
    logic [7:0]            low_z;
    logic [7:0]            low_y;
    logic [7:0]            low_w;
    logic [2:0]            split;
    logic [7:0]            carry_q;

    logic signed [8:0]     test_under;
    logic signed [8:0]     test_low;
    logic signed [8:0]     test_over;
    logic signed [8:0]     test_high;
    logic [7:0]            value_z;
    logic [7:0]            value_y;
    logic [7:0]            value_w;
    logic                  under;
    logic                  over;
    logic                  saturate_low;
    logic                  saturate_high;
    logic [7:0]            error_d;
    logic [7:0]            kept_d;
    logic [5:0]            level_d;

    // dose skew
    always_ff @(posedge clk) begin
      skew <= {skew[PREPARE-1:1], dose[8*i +: 8]};
    end

    // error from the row above
    assign operand_dose = $signed({3'b000, skew[PREPARE]});

    if (i == 0) begin : g_first
      logic [7:0] stored;

      assign stored = store_read_data[8*item_column[3][2:0] +: 8];
      assign operand_add = item_first_band[3] ? 11'sd0 : $signed({{3{stored[7]}}, stored});
      assign operand_sub = 11'sd0;
    end else begin : g_below
      assign operand_add = $signed({{3{error_q[i-1][7]}}, error_q[i-1]});
      assign operand_sub = $signed({{3{kept_q[i-1][7]}}, kept_q[i-1]});
    end

    // thresholds and low bits for the decision
    // x = dose + er + ed and y = x + 2. Each limit is clamped to -128..128, which keeps
    // the sign of limit + er for every er, so the loop adds only nine bits.
    assign sum_under = operand_dose + operand_add - operand_sub + 11'sd2;
    assign sum_low = operand_dose + operand_add - operand_sub + 11'sd128;
    assign sum_over = operand_dose + operand_add - operand_sub - 11'sd254;
    assign sum_high = operand_dose + operand_add - operand_sub - 11'sd380;
    assign sum_z = 8'(operand_dose + operand_add - operand_sub);
    assign sum_w = 8'(operand_dose + operand_add - operand_sub + 11'sd4);

    always_ff @(posedge clk) begin
      limit_under <= clamp_limit(sum_under);
      limit_low <= clamp_limit(sum_low);
      limit_over <= clamp_limit(sum_over);
      limit_high <= clamp_limit(sum_high);
      low_z <= sum_z;
      low_y <= sum_under[7:0];
      low_w <= sum_w;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        split <= 3'd1;
      end else if (item_switch[PREPARE]) begin
        split <= cfg_split;
      end
    end

    // decision loop
    assign test_under = limit_under + $signed({carry_q[7], carry_q});
    assign test_low = limit_low + $signed({carry_q[7], carry_q});
    assign test_over = limit_over + $signed({carry_q[7], carry_q});
    assign test_high = limit_high + $signed({carry_q[7], carry_q});
    assign value_z = low_z + carry_q;
    assign value_y = low_y + carry_q;
    assign value_w = low_w + carry_q;

    assign under = test_under < 9'sd0;
    assign saturate_low = test_low < 9'sd0;
    assign over = test_over >= 9'sd0;
    assign saturate_high = test_high >= 9'sd0;

    always_comb begin
      if (under) begin
        error_d = saturate_low ? 8'h80 : value_z;
        level_d = 6'd0;
      end else if (over) begin
        error_d = saturate_high ? 8'h7f : value_w;
        level_d = 6'd63;
      end else begin
        error_d = {{7{!value_y[1]}}, value_y[0]};
        level_d = value_y[7:2];
      end
    end

    assign kept_d = $signed(error_d) >>> split;

    // carry register, cleared before column 0 and held over gaps
    always_ff @(posedge clk) begin
      if (item_valid[PREPARE] & item_band_start[PREPARE]) begin
        carry_q <= '0;
      end else if (item_valid[PREPARE+1]) begin
        carry_q <= kept_d;
      end
    end

    always_ff @(posedge clk) begin
      error_q[i] <= error_d;
      kept_q[i] <= kept_d;
      level_q[i] <= level_d;
    end

    // deskew
    if (DESKEW == 0) begin : g_aligned
      assign level_aligned[i] = level_q[i];
    end else begin : g_deskew
      logic [DESKEW-1:0][5:0] deskew;

      always_ff @(posedge clk) begin
        deskew <= {deskew[DESKEW-2:0], level_q[i]};
      end

      assign level_aligned[i] = deskew[DESKEW-1];
    end
  end

  // last row's downward errors into the store
  assign down_last = error_q[R-1] - kept_q[R-1];

  always_ff @(posedge clk) begin
    if (item_valid[LAST] & (item_column[LAST][2:0] != 3'd7)) begin
      gather[item_column[LAST][2:0]] <= down_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= item_valid[LAST] & (item_column[LAST][2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid[LAST] & (item_column[LAST][2:0] == 3'd7)) begin
      store_write_address <= item_column[LAST][9:3];
      store_write_data <= {down_last, gather};
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
      lvl_band_start <= 1'b0;
      lvl_switch <= 1'b0;
    end else begin
      lvl_valid <= item_valid[LAST];
      lvl_band_start <= item_band_start[LAST];
      lvl_switch <= item_switch[LAST];
    end
  end

  always_ff @(posedge clk) begin
    lvl_level <= level_aligned;
  end

endmodule
