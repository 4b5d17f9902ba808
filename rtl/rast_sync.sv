module rast_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [STAGES-2:0][WIDTH-1:0] sync_stage;

  // first stage takes the foreign signal and feeds only the next stage
  always_ff @(posedge clk) begin
    sync_first <= d;
  end

  always_ff @(posedge clk) begin
    sync_stage[0] <= sync_first;
    for (int i = 1; i < STAGES - 1; i++) begin
      sync_stage[i] <= sync_stage[i-1];
    end
  end

  assign q = sync_stage[STAGES-2];

endmodule
