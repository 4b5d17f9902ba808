module lane_render #(
  parameter int R = rast_pkg::ROWS_PER_BAND
) (
  input  logic        clk,
  input  logic        clk_render,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        word_valid,
  input  logic [95:0] word_data,
  output logic        word_ready,
  output logic        active,

  input  logic        band_started,
  input  logic        band_cleared,
  output logic        band_done,
  output logic        band_done_last,

  input  logic [7:0]  busy_near,
  input  logic [7:0]  busy_far,
  output logic        read_valid,
  output logic [3:0]  read_row,
  output logic [7:0]  read_word,
  input  logic [63:0] read_data,
  output logic        write_valid,
  output logic [3:0]  write_row,
  output logic [7:0]  write_word,
  output logic [63:0] write_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CLEAR_LAG = 14 / R;
  localparam int HISTORY = 7;

  typedef logic signed [27:0] position_t;

  // multiples 0..7 of a slope from its odd multiples
  function automatic position_t multiple(input logic [2:0] factor, input logic signed [22:0] once,
                                         input logic signed [22:0] thrice, input logic signed [22:0] five,
                                         input logic signed [22:0] seven);
    position_t result;
    case (factor)
      3'd0: result = '0;
      3'd1: result = position_t'(once);
      3'd2: result = position_t'(once) <<< 1;
      3'd3: result = position_t'(thrice);
      3'd4: result = position_t'(once) <<< 2;
      3'd5: result = position_t'(five);
      3'd6: result = position_t'(thrice) <<< 1;
      default: result = position_t'(seven);
    endcase
    return result;
  endfunction

  // sample column bound relative to the word, clamped to 0..64
  function automatic logic [6:0] word_bound(input logic [19:0] column, input logic signed [8:0] word);
    logic signed [13:0] upper;
    logic [6:0] result;
    upper = $signed(column[19:6]);
    if (upper < 14'(word)) begin
      result = 7'd0;
    end else if (upper > 14'(word)) begin
      result = 7'd64;
    end else begin
      result = {1'b0, column[5:0]};
    end
    return result;
  endfunction

  // samples of pixel p below a bound, 0..8
  function automatic logic [3:0] pixel_part(input logic [6:0] bound, input int pixel);
    logic [3:0] result;
    if (int'(bound[6:3]) < pixel) begin
      result = 4'd0;
    end else if (int'(bound[6:3]) > pixel) begin
      result = 4'd8;
    end else begin
      result = {1'b0, bound[2:0]};
    end
    return result;
  endfunction

  // input queue
  logic [95:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic        load_first;

  assign queue_pop = load_first && queue_count != 3'd0;
  assign queue_count_next = queue_count + 3'(word_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      word_ready <= 1'b0;
    end else begin
      if (word_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      word_ready <= init_done && 4'(queue_count_next) + 4'(word_ready) + 4'd1 <= 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue[queue_tail] <= word_data;
    end
  end

  // head word fields
  logic [95:0]        head;
  logic [1:0]         head_kind;
  logic [5:0]         head_y_top;
  logic [5:0]         head_y_end;
  logic signed [20:0] head_x_left;
  logic signed [20:0] head_x_right;
  logic signed [19:0] head_slope_left;
  logic signed [19:0] head_slope_right;

  assign head = queue[queue_head];
  assign head_kind = head[1:0];
  assign head_y_top = head[7:2];
  assign head_y_end = head[13:8];
  assign head_x_left = $signed(head[34:14]);
  assign head_x_right = $signed(head[55:35]);
  assign head_slope_left = $signed(head[75:56]);
  assign head_slope_right = $signed(head[95:76]);

  // setup stage 1: slope multiples and edge origins at the top row
  logic               p1_valid;
  logic [1:0]         p1_kind;
  logic [5:0]         p1_y_top;
  logic [5:0]         p1_y_end;
  logic [5:0]         p1_span;
  logic               p1_no_rows;
  position_t          p1_left_origin;
  position_t          p1_right_origin;
  position_t          p1_left_box;
  position_t          p1_right_box;
  logic signed [22:0] p1_left_once;
  logic signed [22:0] p1_left_thrice;
  logic signed [22:0] p1_left_five;
  logic signed [22:0] p1_left_seven;
  logic signed [22:0] p1_right_once;
  logic signed [22:0] p1_right_thrice;
  logic signed [22:0] p1_right_five;
  logic signed [22:0] p1_right_seven;

  // setup stage 2: edges at subpixel row 0 of the band and the bottom corners
  logic               p2_valid;
  logic [1:0]         p2_kind;
  logic [5:0]         p2_y_top;
  logic [5:0]         p2_y_end;
  logic               p2_no_rows;
  position_t          p2_left_zero;
  position_t          p2_right_zero;
  position_t          p2_left_top;
  position_t          p2_left_bottom;
  position_t          p2_right_top;
  position_t          p2_right_bottom;
  logic signed [22:0] p2_left_once;
  logic signed [22:0] p2_left_thrice;
  logic signed [22:0] p2_left_five;
  logic signed [22:0] p2_left_seven;
  logic signed [22:0] p2_right_once;
  logic signed [22:0] p2_right_thrice;
  logic signed [22:0] p2_right_five;
  logic signed [22:0] p2_right_seven;

  // setup stage 3: edges at the eight subpixel rows of pixel row 0, pixel extent
  logic               p3_valid;
  logic [1:0]         p3_kind;
  logic [5:0]         p3_y_top;
  logic [5:0]         p3_y_end;
  logic               p3_no_rows;
  logic [1:0]         p3_row_top;
  logic [1:0]         p3_row_bottom;
  position_t          p3_left [8];
  position_t          p3_right [8];
  logic signed [22:0] p3_left_once;
  logic signed [22:0] p3_left_thrice;
  logic signed [22:0] p3_right_once;
  logic signed [22:0] p3_right_thrice;
  logic signed [11:0] p3_first;
  logic signed [11:0] p3_last;

  // walk: the trapezoid being rendered
  logic               p4_valid;
  logic [1:0]         p4_kind;
  logic               p4_empty;
  logic [5:0]         p4_y_top;
  logic [5:0]         p4_y_end;
  logic [1:0]         p4_row_top;
  logic [1:0]         p4_row_bottom;
  position_t          p4_left [8];
  position_t          p4_right [8];
  logic signed [22:0] p4_left_once;
  logic signed [22:0] p4_left_thrice;
  logic signed [22:0] p4_right_once;
  logic signed [22:0] p4_right_thrice;
  logic [7:0]         p4_word_last;
  logic [7:0]         p4_word;
  logic [1:0]         p4_row;
  logic [2:0]         p4_sram;
  logic [2:0]         p4_sram_column;

  logic load_second;
  logic load_third;
  logic advance;

  // band bookkeeping
  logic [3:0] row_base;
  logic [1:0] ahead_started;
  logic [3:0] ahead_cleared;
  logic       render_allowed;

  // stage enables, a stalled walk holds the stages behind it unless they are empty
  assign load_third = advance || !p3_valid;
  assign load_second = load_third || !p2_valid;
  assign load_first = load_second || !p1_valid;

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (load_first) begin
      p1_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge clk_render) begin
    if (load_first) begin
      p1_kind <= head_kind;
      p1_y_top <= head_y_top;
      p1_y_end <= head_y_end;
      p1_span <= head_y_end - head_y_top - 6'd1;
      p1_no_rows <= head_y_end <= head_y_top;
      p1_left_origin <= (position_t'(head_x_left) <<< 4) + position_t'(127);
      p1_right_origin <= (position_t'(head_x_right) <<< 4) + position_t'(127);
      p1_left_box <= position_t'(head_x_left) <<< 4;
      p1_right_box <= (position_t'(head_x_right) <<< 4) - position_t'(1);
      p1_left_once <= 23'(head_slope_left);
      p1_left_thrice <= 23'(head_slope_left) + (23'(head_slope_left) <<< 1);
      p1_left_five <= 23'(head_slope_left) + (23'(head_slope_left) <<< 2);
      p1_left_seven <= (23'(head_slope_left) <<< 3) - 23'(head_slope_left);
      p1_right_once <= 23'(head_slope_right);
      p1_right_thrice <= 23'(head_slope_right) + (23'(head_slope_right) <<< 1);
      p1_right_five <= 23'(head_slope_right) + (23'(head_slope_right) <<< 2);
      p1_right_seven <= (23'(head_slope_right) <<< 3) - 23'(head_slope_right);
    end
  end

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (load_second) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk_render) begin
    if (load_second) begin
      p2_kind <= p1_kind;
      p2_y_top <= p1_y_top;
      p2_y_end <= p1_y_end;
      p2_no_rows <= p1_no_rows;
      p2_left_zero <= p1_left_origin
                      - multiple(p1_y_top[2:0], p1_left_once, p1_left_thrice, p1_left_five, p1_left_seven)
                      - (multiple(p1_y_top[5:3], p1_left_once, p1_left_thrice, p1_left_five, p1_left_seven) <<< 3);
      p2_right_zero <= p1_right_origin
                       - multiple(p1_y_top[2:0], p1_right_once, p1_right_thrice, p1_right_five, p1_right_seven)
                       - (multiple(p1_y_top[5:3], p1_right_once, p1_right_thrice, p1_right_five, p1_right_seven) <<< 3);
      p2_left_top <= p1_left_box;
      p2_left_bottom <= p1_left_box
                        + multiple(p1_span[2:0], p1_left_once, p1_left_thrice, p1_left_five, p1_left_seven)
                        + (multiple(p1_span[5:3], p1_left_once, p1_left_thrice, p1_left_five, p1_left_seven) <<< 3);
      p2_right_top <= p1_right_box;
      p2_right_bottom <= p1_right_box
                         + multiple(p1_span[2:0], p1_right_once, p1_right_thrice, p1_right_five, p1_right_seven)
                         + (multiple(p1_span[5:3], p1_right_once, p1_right_thrice, p1_right_five, p1_right_seven) <<< 3);
      p2_left_once <= p1_left_once;
      p2_left_thrice <= p1_left_thrice;
      p2_left_five <= p1_left_five;
      p2_left_seven <= p1_left_seven;
      p2_right_once <= p1_right_once;
      p2_right_thrice <= p1_right_thrice;
      p2_right_five <= p1_right_five;
      p2_right_seven <= p1_right_seven;
    end
  end

  // pixel extent of the bounding box, clamped to the lane's pixels -2..1025
  position_t          box_min;
  position_t          box_max;
  logic signed [16:0] first_pixel;
  logic signed [16:0] last_pixel;

  assign box_min = p2_left_top < p2_left_bottom ? p2_left_top : p2_left_bottom;
  assign box_max = p2_right_top > p2_right_bottom ? p2_right_top : p2_right_bottom;
  assign first_pixel = box_min[27:11];
  assign last_pixel = box_max[27:11];

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (load_third) begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk_render) begin
    if (load_third) begin
      p3_kind <= p2_kind;
      p3_y_top <= p2_y_top;
      p3_y_end <= p2_y_end;
      p3_no_rows <= p2_no_rows;
      p3_row_top <= p2_y_top[4:3];
      p3_row_bottom <= 2'((p2_y_end - 6'd1) >> 3);
      for (int k = 0; k < 8; k++) begin
        p3_left[k] <= p2_left_zero + multiple(3'(k), p2_left_once, p2_left_thrice, p2_left_five, p2_left_seven);
        p3_right[k] <= p2_right_zero + multiple(3'(k), p2_right_once, p2_right_thrice, p2_right_five, p2_right_seven);
      end
      p3_left_once <= p2_left_once;
      p3_left_thrice <= p2_left_thrice;
      p3_right_once <= p2_right_once;
      p3_right_thrice <= p2_right_thrice;
      if (first_pixel < -17'sd2) begin
        p3_first <= -12'sd2;
      end else if (first_pixel > 17'sd1026) begin
        p3_first <= 12'sd1026;
      end else begin
        p3_first <= 12'(first_pixel);
      end
      if (last_pixel < -17'sd3) begin
        p3_last <= -12'sd3;
      end else if (last_pixel > 17'sd1025) begin
        p3_last <= 12'sd1025;
      end else begin
        p3_last <= 12'(last_pixel);
      end
    end
  end

  // word columns 0..129 stand for -1 (pixels -2, -1), 0..127 and 128 (pixels 1024, 1025)
  logic [7:0] first_word;
  logic [7:0] last_word_column;
  logic [2:0] first_sram;

  always_comb begin
    if (p3_first < 0) begin
      first_word = 8'd0;
    end else if (p3_first > 12'sd1023) begin
      first_word = 8'd129;
    end else begin
      first_word = 8'(p3_first >>> 3) + 8'd1;
    end
    if (p3_last < 0) begin
      last_word_column = 8'd0;
    end else if (p3_last > 12'sd1023) begin
      last_word_column = 8'd129;
    end else begin
      last_word_column = 8'(p3_last >>> 3) + 8'd1;
    end
  end

  // walk state
  logic       is_halo;
  logic [3:0] buffer_row;
  logic       last_word;
  logic       port_free;
  logic       issue;
  logic       mark;
  logic       walk_done;
  logic [3:0] row_base_next;
  logic [HISTORY:0] sram_history_valid;
  logic [2:0] sram_history [HISTORY+1];

  assign is_halo = p4_word == 8'd0 || p4_word == 8'd129;
  assign buffer_row = row_base + 4'(p4_row);
  assign last_word = p4_word == p4_word_last && p4_row == p4_row_bottom;

  // the read goes to the SRAM two cycles on and the write ten cycles on
  assign port_free = is_halo
                     || (!busy_near[p4_sram] && !busy_far[p4_sram]
                         && !(sram_history_valid[HISTORY] && sram_history[HISTORY] == p4_sram));
  assign issue = p4_valid && p4_kind == rast_pkg::KIND_TRAPEZOID && !p4_empty && render_allowed && port_free;
  assign mark = p4_valid && (p4_kind == rast_pkg::KIND_END_OF_BAND || p4_kind == rast_pkg::KIND_END_OF_FRAME)
                && render_allowed;
  assign walk_done = mark || p4_empty || (issue && last_word);
  assign advance = !p4_valid || walk_done;
  assign row_base_next = mark ? row_base + 4'(R) : row_base;
  assign first_sram = 3'(row_base_next) + 3'(p3_row_top) + 3'(first_word) - 3'd1;

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else if (advance) begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk_render) begin
    if (advance) begin
      p4_kind <= p3_kind;
      p4_empty <= p3_kind == rast_pkg::KIND_RESERVED
                  || (p3_kind == rast_pkg::KIND_TRAPEZOID && (p3_no_rows || p3_first > p3_last));
      p4_y_top <= p3_y_top;
      p4_y_end <= p3_y_end;
      p4_row_top <= p3_row_top;
      p4_row_bottom <= p3_row_bottom;
      p4_left <= p3_left;
      p4_right <= p3_right;
      p4_left_once <= p3_left_once;
      p4_left_thrice <= p3_left_thrice;
      p4_right_once <= p3_right_once;
      p4_right_thrice <= p3_right_thrice;
      p4_word_last <= last_word_column;
      p4_word <= first_word;
      p4_row <= p3_row_top;
      p4_sram <= first_sram;
      p4_sram_column <= first_sram;
    end else if (issue) begin
      if (p4_row == p4_row_bottom) begin
        p4_word <= p4_word + 8'd1;
        p4_row <= p4_row_top;
        p4_sram <= p4_sram_column + 3'd1;
        p4_sram_column <= p4_sram_column + 3'd1;
      end else begin
        p4_row <= p4_row + 2'd1;
        p4_sram <= p4_sram + 3'd1;
      end
    end
  end

  // renderer may start band m once band m-2 is being decided and band m-CLEAR_LAG is cleared
  logic [1:0] ahead_started_next;
  logic [3:0] ahead_cleared_next;

  assign ahead_started_next = ahead_started + 2'(mark) - 2'(band_started);
  assign ahead_cleared_next = ahead_cleared + 4'(mark) - 4'(band_cleared);

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      row_base <= '0;
      ahead_started <= '0;
      ahead_cleared <= '0;
      render_allowed <= 1'b0;
    end else begin
      row_base <= row_base_next;
      ahead_started <= ahead_started_next;
      ahead_cleared <= ahead_cleared_next;
      render_allowed <= ahead_started_next <= 2'd1 && ahead_cleared_next <= 4'(CLEAR_LAG - 1);
    end
  end

  // SRAMs written by the last words, to keep a read off an SRAM that writes in the same cycle
  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      sram_history_valid <= '0;
    end else begin
      sram_history_valid <= {sram_history_valid[HISTORY-1:0], issue && !is_halo};
    end
  end

  always_ff @(posedge clk_render) begin
    sram_history[0] <= p4_sram;
    for (int d = 1; d <= HISTORY; d++) begin
      sram_history[d] <= sram_history[d-1];
    end
  end

  // edges of the word's eight subpixel rows
  position_t  left_step;
  position_t  right_step;
  logic [7:0] row_mask;

  always_comb begin
    case (p4_row)
      2'd0: left_step = '0;
      2'd1: left_step = position_t'(p4_left_once) <<< 3;
      2'd2: left_step = position_t'(p4_left_once) <<< 4;
      default: left_step = position_t'(p4_left_thrice) <<< 3;
    endcase
    case (p4_row)
      2'd0: right_step = '0;
      2'd1: right_step = position_t'(p4_right_once) <<< 3;
      2'd2: right_step = position_t'(p4_right_once) <<< 4;
      default: right_step = position_t'(p4_right_thrice) <<< 3;
    endcase
    for (int k = 0; k < 8; k++) begin
      row_mask[k] = 6'({p4_row, 3'(k)}) >= p4_y_top && 6'({p4_row, 3'(k)}) < p4_y_end;
    end
  end

  logic        r1_valid;
  logic        r1_mark;
  logic        r1_last;
  logic [3:0]  r1_row;
  logic [7:0]  r1_word;
  logic [7:0]  r1_mask;
  logic [19:0] r1_left [8];
  logic [19:0] r1_right [8];

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_mark <= 1'b0;
    end else begin
      r1_valid <= issue;
      r1_mark <= mark;
    end
  end

  always_ff @(posedge clk_render) begin
    position_t left_edge;
    position_t right_edge;
    r1_last <= p4_kind == rast_pkg::KIND_END_OF_FRAME;
    r1_row <= buffer_row;
    r1_word <= p4_word;
    r1_mask <= row_mask;
    for (int k = 0; k < 8; k++) begin
      left_edge = p4_left[k] + left_step;
      right_edge = p4_right[k] + right_step;
      r1_left[k] <= left_edge[27:8];
      r1_right[k] <= right_edge[27:8];
    end
  end

  assign read_valid = r1_valid;
  assign read_row = r1_row;
  assign read_word = r1_word;

  // sample interval of each subpixel row within the word
  logic       r2_valid;
  logic       r2_mark;
  logic       r2_last;
  logic [3:0] r2_row;
  logic [7:0] r2_word;
  logic [6:0] r2_low [8];
  logic [6:0] r2_high [8];
  logic signed [8:0] word_index;

  assign word_index = $signed({1'b0, r1_word}) - 9'sd1;

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_mark <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_mark <= r1_mark;
    end
  end

  always_ff @(posedge clk_render) begin
    r2_last <= r1_last;
    r2_row <= r1_row;
    r2_word <= r1_word;
    for (int k = 0; k < 8; k++) begin
      if (r1_mask[k]) begin
        r2_low[k] <= word_bound(r1_left[k], word_index);
        r2_high[k] <= word_bound(r1_right[k], word_index);
      end else begin
        r2_low[k] <= '0;
        r2_high[k] <= '0;
      end
    end
  end

  // samples per pixel and subpixel row
  logic       r3_valid;
  logic       r3_mark;
  logic       r3_last;
  logic [3:0] r3_row;
  logic [7:0] r3_word;
  logic [3:0] r3_count [8][8];

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_mark <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_mark <= r2_mark;
    end
  end

  always_ff @(posedge clk_render) begin
    logic [3:0] below_high;
    logic [3:0] below_low;
    r3_last <= r2_last;
    r3_row <= r2_row;
    r3_word <= r2_word;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++) begin
        below_high = pixel_part(r2_high[k], p);
        below_low = pixel_part(r2_low[k], p);
        r3_count[k][p] <= below_high > below_low ? below_high - below_low : 4'd0;
      end
    end
  end

  // sum over subpixel row pairs
  logic       r4_valid;
  logic       r4_mark;
  logic       r4_last;
  logic [3:0] r4_row;
  logic [7:0] r4_word;
  logic [4:0] r4_pair [4][8];

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
      r4_mark <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
      r4_mark <= r3_mark;
    end
  end

  always_ff @(posedge clk_render) begin
    r4_last <= r3_last;
    r4_row <= r3_row;
    r4_word <= r3_word;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 8; p++) begin
        r4_pair[q][p] <= 5'(r3_count[2*q][p]) + 5'(r3_count[2*q+1][p]);
      end
    end
  end

  // coverage and the choice of base word
  logic             r5_valid;
  logic             r5_mark;
  logic             r5_last;
  logic [3:0]       r5_row;
  logic [7:0]       r5_word;
  logic [6:0]       r5_cover [8];
  logic [HISTORY:1] r5_forward;

  logic [HISTORY:1] history_valid;
  logic [HISTORY:1] history_mark;
  logic [HISTORY:1] history_last;
  logic [3:0]       history_row [1:HISTORY];
  logic [7:0]       history_word [1:HISTORY];
  logic [63:0]      history_data [1:HISTORY];

  // A word read while an earlier read-modify-write of it is still in flight (up to seven
  // cycles apart) adds onto that sum, not onto the stale SRAM word. The word issued d
  // cycles earlier sits in r5 (d = 1) or in history entry d - 1.
  logic [HISTORY:1] match;

  always_comb begin
    match[1] = r5_valid && r5_row == r4_row && r5_word == r4_word;
    for (int d = 2; d <= HISTORY; d++) begin
      match[d] = history_valid[d-1] && history_row[d-1] == r4_row && history_word[d-1] == r4_word;
    end
  end

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_mark <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_mark <= r4_mark;
    end
  end

  always_ff @(posedge clk_render) begin
    logic found;
    r5_last <= r4_last;
    r5_row <= r4_row;
    r5_word <= r4_word;
    for (int p = 0; p < 8; p++) begin
      r5_cover[p] <= 7'(r4_pair[0][p]) + 7'(r4_pair[1][p]) + 7'(r4_pair[2][p]) + 7'(r4_pair[3][p]);
    end
    found = 1'b0;
    for (int d = 1; d <= HISTORY; d++) begin
      r5_forward[d] <= match[d] && !found;
      found = found || match[d];
    end
  end

  // saturating add onto the latest sum of the same word, or onto the SRAM word
  logic [63:0] base_word;
  logic [63:0] sum_word;

  always_comb begin
    base_word = read_data;
    for (int d = HISTORY; d >= 1; d--) begin
      if (r5_forward[d]) begin
        base_word = history_data[d];
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [8:0] total;
      total = 9'(base_word[8*p +: 8]) + 9'(r5_cover[p]);
      sum_word[8*p +: 8] = total[8] ? 8'hFF : total[7:0];
    end
  end

  always_ff @(posedge clk_render) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_mark <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-1:1], r5_valid};
      history_mark <= {history_mark[HISTORY-1:1], r5_mark};
    end
  end

  always_ff @(posedge clk_render) begin
    history_last[1] <= r5_last;
    history_row[1] <= r5_row;
    history_word[1] <= r5_word;
    history_data[1] <= sum_word;
    for (int d = 2; d <= HISTORY; d++) begin
      history_last[d] <= history_last[d-1];
      history_row[d] <= history_row[d-1];
      history_word[d] <= history_word[d-1];
      history_data[d] <= history_data[d-1];
    end
  end

  assign write_valid = history_valid[4];
  assign write_row = history_row[4];
  assign write_word = history_word[4];
  assign write_data = history_data[4];

  assign band_done = history_mark[5];
  assign band_done_last = history_last[5];

  // clock enable of the renderer
  assign active = queue_count != 3'd0 || p1_valid || p2_valid || p3_valid || p4_valid
                  || r1_valid || r2_valid || r3_valid || r4_valid || r5_valid
                  || r1_mark || r2_mark || r3_mark || r4_mark || r5_mark
                  || |history_valid || |history_mark || |sram_history_valid
                  || band_started || band_cleared;

endmodule
