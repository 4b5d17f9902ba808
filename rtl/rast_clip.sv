module rast_clip
  import rast_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      broadcast_valid,
  input  logic [93:0]               broadcast_word,
  input  logic signed [27:0]        broadcast_left,
  input  logic signed [27:0]        broadcast_right,
  input  logic                      lane_enable,

  output logic                      push_valid,
  output logic [LANE_TRAP_BITS-1:0] push_word
);

  // swath edges with the two-pixel halo, in 1/256 subpixel
  localparam logic signed [27:0] SWATH_LOW = 28'(2048 * (SWATH_PIXELS * LANE - 2));
  localparam logic signed [27:0] SWATH_HIGH = 28'(2048 * (SWATH_PIXELS * LANE + SWATH_PIXELS + 2));
  localparam logic signed [20:0] SWATH_OFFSET = 21'(SWATH_PIXELS * 128 * LANE);

  // keep test
  logic is_control;
  logic overlaps;
  logic keep;

  assign is_control = broadcast_word[1:0] != KIND_TRAPEZOID;
  assign overlaps = broadcast_left < SWATH_HIGH && broadcast_right > SWATH_LOW;
  // lane_enable is this lane's bit of the enables that travel with the word
  assign keep = broadcast_valid && (is_control || (lane_enable && overlaps));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= keep;
    end
  end

  // lane word in swath coordinates
  logic signed [20:0] lane_left;
  logic signed [20:0] lane_right;

  assign lane_left = 21'(signed'(broadcast_word[33:14])) - SWATH_OFFSET;
  assign lane_right = 21'(signed'(broadcast_word[53:34])) - SWATH_OFFSET;

  always_ff @(posedge clk) begin
    push_word <= {broadcast_word[93:54], lane_right, lane_left, broadcast_word[13:0]};
  end

endmodule
