module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word (the kit's model ORs it in) and the read port
  // returns the old word. Read data is unknown after a cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in && $isunknown({we_in, addr_in})) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
