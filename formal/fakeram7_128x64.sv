module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Only one bit of the word at the followed address is kept, and every other bit that is read is
  // free. The store never looks at the data it moves, so a check of any one bit covers all 64. The
  // script ties followed and followed_bit to the miter's inputs of those names.
  logic [6:0]  followed;
  logic [5:0]  followed_bit;
  logic [63:0] elsewhere;
  logic        kept;

  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == followed) begin
      kept <= wd_in[followed_bit];
    end
    if (ce_in) begin
      rd_out <= elsewhere;
      if (addr_in == followed) begin
        rd_out[followed_bit] <= kept;
      end
    end
  end

endmodule
