module lane_window #(
  parameter int R = rast_pkg::ROWS_PER_BAND
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   response_read,
  input  logic [6:0]             response_word,
  input  logic [(R+4)*64-1:0]    response_rows,
  input  logic [(R+4)*16-1:0]    response_halo,
  input  logic                   response_first,
  input  logic                   response_last,

  input  logic                   event_valid,
  input  logic                   event_band_start,
  input  logic                   event_switch,
  input  logic                   event_first,
  input  logic                   event_last,
  input  logic [9:0]             event_column,

  output logic                   win_valid,
  output logic                   win_band_start,
  output logic                   win_switch,
  output logic                   win_first_band,
  output logic                   win_last_band,
  output logic [9:0]             win_column,
  output logic [(R+4)*40-1:0]    win_pixels
);

  localparam int SLOTS = R + 4;

  // rows above a first band and below a last band read as zero
  logic [SLOTS-1:0] slot_kept;

  always_comb begin
    for (int y = 0; y < SLOTS; y++) begin
      slot_kept[y] = !(response_first && y < 2) && !(response_last && y >= R + 2);
    end
  end

  // per slot: pixels 6 and 7 of the previous word, the current word, the next word and the halos
  logic [15:0] previous_pixels [SLOTS];
  logic [63:0] current_word [SLOTS];
  logic [63:0] next_word [SLOTS];
  logic [15:0] left_halo [SLOTS];
  logic [15:0] right_halo [SLOTS];

  // column being output, one cycle behind the response
  logic       column_valid;
  logic       column_band_start;
  logic       column_switch;
  logic       column_first;
  logic       column_last;
  logic [9:0] column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_band_start <= 1'b0;
      column_switch <= 1'b0;
    end else begin
      column_valid <= event_valid;
      column_band_start <= event_band_start;
      column_switch <= event_switch;
    end
  end

  always_ff @(posedge clk) begin
    column_first <= event_first;
    column_last <= event_last;
    column <= event_column;
  end

  // word 0 of a band arrives one group before the band, while its predecessor
  // still shows the right halo in place of the next word
  always_ff @(posedge clk) begin
    for (int y = 0; y < SLOTS; y++) begin
      if (response_read) begin
        next_word[y] <= slot_kept[y] ? response_rows[64*y +: 64] : 64'd0;
      end
      if (response_read && response_word == 7'd0) begin
        left_halo[y] <= slot_kept[y] ? response_halo[16*y +: 16] : 16'd0;
      end
      if (response_read && response_word == 7'd127) begin
        right_halo[y] <= slot_kept[y] ? response_halo[16*y +: 16] : 16'd0;
      end
      if (event_valid && event_band_start) begin
        previous_pixels[y] <= left_halo[y];
        current_word[y] <= next_word[y];
      end else if (column_valid && column[2:0] == 3'd7) begin
        previous_pixels[y] <= current_word[y][63:48];
        current_word[y] <= next_word[y];
      end
    end
  end

  // five pixels at offset c mod 8 of prev[6..7], current[0..7], next[0..1]
  logic [95:0] span [SLOTS];

  always_comb begin
    for (int y = 0; y < SLOTS; y++) begin
      span[y] = {column[9:3] == 7'd127 ? right_halo[y] : next_word[y][15:0], current_word[y], previous_pixels[y]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_band_start <= 1'b0;
      win_switch <= 1'b0;
    end else begin
      win_valid <= column_valid;
      win_band_start <= column_band_start;
      win_switch <= column_switch;
    end
  end

  always_ff @(posedge clk) begin
    win_first_band <= column_first;
    win_last_band <= column_last;
    win_column <= column;
    for (int y = 0; y < SLOTS; y++) begin
      win_pixels[40*y +: 40] <= span[y][8*column[2:0] +: 40];
    end
  end

endmodule
