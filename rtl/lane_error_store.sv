module lane_error_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        write_waiting;
  logic        write_pending;
  logic        read_returning;
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_address;
  logic [63:0] sram_rdata;

  // A read always wins the port and a write that meets it goes in the next cycle. Reads
  // and writes each come at most once in eight cycles, and the quantizer holds the write
  // address and data until the next write request, so no access is lost.
  assign write_waiting = write_request | write_pending;
  assign sram_ce = read_request | write_waiting;
  assign sram_we = !read_request & write_waiting;
  assign sram_address = read_request ? read_address : write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      write_pending <= write_waiting & read_request;
      read_returning <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_data <= sram_rdata;
    end
  end

  rast_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

endmodule
