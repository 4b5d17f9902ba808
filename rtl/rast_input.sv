module rast_input
  import rast_pkg::*;
#(
  parameter int R = ROWS_PER_BAND
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 trap_valid,
  input  logic [TRAP_BITS-1:0] trap_data,
  output logic                 trap_ready,
  input  logic [LANES-1:0]     queue_room,

  input  logic [LANES-1:0]     lane_enable_pending,
  input  logic                 enable_update,
  output logic                 enable_loaded,

  output logic                 broadcast_valid,
  output logic [93:0]          broadcast_word,
  output logic signed [27:0]   broadcast_left,
  output logic signed [27:0]   broadcast_right,
  output logic [LANES-1:0]     broadcast_enable,

  output logic [15:0]          words_accepted,
  output logic [15:0]          words_dropped
);

  // port register, taken before any logic
  logic        port_valid;
  logic        port_ready;
  logic [93:0] port_word;

  always_ff @(posedge clk) begin
    port_valid <= trap_valid;
    port_ready <= trap_ready;
    port_word <= trap_data[93:0];
  end

  // Each room flag crosses about half the strip to a relay register before
  // it reaches trap_ready. The queues count this cycle in their credit.
  logic [LANES-1:0] room_relay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_relay <= '0;
      trap_ready <= 1'b0;
    end else begin
      room_relay <= queue_room;
      trap_ready <= &room_relay;
    end
  end

  // field checks
  logic       taken;
  logic [1:0] kind;
  logic [5:0] y_top;
  logic [5:0] y_end;
  logic       is_control;
  logic       bad;

  assign taken = port_valid && port_ready;
  assign kind = port_word[1:0];
  assign y_top = port_word[7:2];
  assign y_end = port_word[13:8];
  assign is_control = kind == KIND_END_OF_BAND || kind == KIND_END_OF_FRAME;

  always_comb begin
    bad = 1'b0;
    if (kind == KIND_RESERVED) begin
      bad = 1'b1;
    end
    if (kind == KIND_TRAPEZOID && (y_end <= y_top || y_end > 6'(8 * R))) begin
      bad = 1'b1;
    end
  end

  // Active lane enables load only between bands. A pending set equal to the
  // active one loads at once, so a commit that leaves the enables alone never
  // waits for a band edge.
  logic             between_bands;
  logic [LANES-1:0] active_enable;
  logic             load_enable;

  assign load_enable = enable_update && (lane_enable_pending == active_enable || (taken ? is_control : between_bands));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between_bands <= 1'b1;
      active_enable <= '1;
      enable_loaded <= 1'b0;
    end else begin
      if (taken) begin
        between_bands <= is_control;
      end
      if (load_enable) begin
        active_enable <= lane_enable_pending;
      end
      enable_loaded <= load_enable;
    end
  end

  // rows down to the bottom row
  logic             check_valid;
  logic [93:0]      check_word;
  logic [LANES-1:0] check_enable;
  logic [4:0]       rows_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= taken && !bad;
    end
  end

  always_ff @(posedge clk) begin
    check_word <= port_word;
    check_enable <= active_enable;
    rows_down <= 5'(y_end - y_top - 6'd1);
  end

  // A kept word is at most 8R - 1 <= 31 rows high. The edge offset
  // slope x rows is summed from its five shifted rows two at a time, so no
  // stage holds more than one two-row adder.
  logic signed [19:0] slope_left;
  logic signed [19:0] slope_right;

  assign slope_left = check_word[73:54];
  assign slope_right = check_word[93:74];

  function automatic logic signed [21:0] row_pair(logic signed [19:0] slope, logic [1:0] rows);
    logic signed [21:0] low;
    logic signed [21:0] high;
    low = rows[0] ? 22'(slope) : 22'sd0;
    high = rows[1] ? (22'(slope) <<< 1) : 22'sd0;
    return low + high;
  endfunction

  logic               pair_valid;
  logic [93:0]        pair_word;
  logic [LANES-1:0]   pair_enable;
  logic signed [21:0] left_pair_low;
  logic signed [21:0] left_pair_high;
  logic signed [19:0] left_single;
  logic signed [21:0] right_pair_low;
  logic signed [21:0] right_pair_high;
  logic signed [19:0] right_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_word <= check_word;
    pair_enable <= check_enable;
    left_pair_low <= row_pair(slope_left, rows_down[1:0]);
    left_pair_high <= row_pair(slope_left, rows_down[3:2]);
    left_single <= rows_down[4] ? slope_left : 20'sd0;
    right_pair_low <= row_pair(slope_right, rows_down[1:0]);
    right_pair_high <= row_pair(slope_right, rows_down[3:2]);
    right_single <= rows_down[4] ? slope_right : 20'sd0;
  end

  // rows 0 to 3 together, and row 4 onto the top corner, in 1/256 subpixel
  logic               partial_valid;
  logic [93:0]        partial_word;
  logic [LANES-1:0]   partial_enable;
  logic signed [24:0] left_rows;
  logic signed [24:0] right_rows;
  logic signed [27:0] left_shifted;
  logic signed [27:0] right_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_word <= pair_word;
    partial_enable <= pair_enable;
    left_rows <= 25'(left_pair_low) + (25'(left_pair_high) <<< 2);
    right_rows <= 25'(right_pair_low) + (25'(right_pair_high) <<< 2);
    left_shifted <= (28'(signed'(pair_word[33:14])) + 28'(left_single)) <<< 4;
    right_shifted <= (28'(signed'(pair_word[53:34])) + 28'(right_single)) <<< 4;
  end

  // bottom corners
  logic               corner_valid;
  logic [93:0]        corner_word;
  logic [LANES-1:0]   corner_enable;
  logic signed [27:0] left_bottom;
  logic signed [27:0] right_bottom;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    corner_word <= partial_word;
    corner_enable <= partial_enable;
    left_bottom <= left_shifted + 28'(left_rows);
    right_bottom <= right_shifted + 28'(right_rows);
  end

  // x extent, then the second broadcast stage
  logic signed [27:0] left_top;
  logic signed [27:0] right_top;
  logic               extent_valid;
  logic [93:0]        extent_word;
  logic [LANES-1:0]   extent_enable;
  logic signed [27:0] extent_left;
  logic signed [27:0] extent_right;

  assign left_top = 28'(signed'(corner_word[33:14])) <<< 4;
  assign right_top = 28'(signed'(corner_word[53:34])) <<< 4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      extent_valid <= corner_valid;
      broadcast_valid <= extent_valid;
    end
  end

  always_ff @(posedge clk) begin
    extent_word <= corner_word;
    extent_enable <= corner_enable;
    extent_left <= (left_bottom < left_top) ? left_bottom : left_top;
    extent_right <= (right_bottom > right_top) ? right_bottom : right_top;
    broadcast_word <= extent_word;
    broadcast_enable <= extent_enable;
    broadcast_left <= extent_left;
    broadcast_right <= extent_right;
  end

  // Status counters are split into bytes with a registered carry between
  // them. The low bytes are delayed a cycle to match the high bytes, so a
  // snapshot reads every counter as it stood in one cycle.
  logic       count_accepted;
  logic       count_dropped;
  logic [7:0] accepted_low;
  logic [7:0] accepted_high;
  logic [7:0] accepted_view;
  logic       accepted_carry;
  logic [7:0] dropped_low;
  logic [7:0] dropped_high;
  logic [7:0] dropped_view;
  logic       dropped_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accepted <= 1'b0;
      count_dropped <= 1'b0;
      accepted_low <= '0;
      accepted_high <= '0;
      accepted_view <= '0;
      accepted_carry <= 1'b0;
      dropped_low <= '0;
      dropped_high <= '0;
      dropped_view <= '0;
      dropped_carry <= 1'b0;
    end else begin
      count_accepted <= taken;
      count_dropped <= taken && bad;
      if (count_accepted) begin
        accepted_low <= accepted_low + 8'd1;
      end
      accepted_carry <= count_accepted && accepted_low == 8'hFF;
      if (accepted_carry) begin
        accepted_high <= accepted_high + 8'd1;
      end
      accepted_view <= accepted_low;
      if (count_dropped) begin
        dropped_low <= dropped_low + 8'd1;
      end
      dropped_carry <= count_dropped && dropped_low == 8'hFF;
      if (dropped_carry) begin
        dropped_high <= dropped_high + 8'd1;
      end
      dropped_view <= dropped_low;
    end
  end

  assign words_accepted = {accepted_high, accepted_view};
  assign words_dropped = {dropped_high, dropped_view};

endmodule
