module store_read #(
  parameter bit WRITTEN_RULE = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        read_request,
  input logic [6:0]  read_address,
  input logic        write_request,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic [6:0]  followed,
  input logic [5:0]  followed_bit
);

  logic [63:0] read_data [2];

  lane_error_store original (
    .clk (clk), .rst_n (rst_n), .read_request (read_request), .read_address (read_address),
    .read_data (read_data[0]), .write_request (write_request), .write_address (write_address),
    .write_data (write_data)
  );

  lane_error_store_mutant mutant (
    .clk (clk), .rst_n (rst_n), .read_request (read_request), .read_address (read_address),
    .read_data (read_data[1]), .write_request (write_request), .write_address (write_address),
    .write_data (write_data)
  );

  // input rules, each held in every cycle before the one checked
  logic       rules_held;
  logic       rules_now;
  logic       started;
  logic [6:0] followed_last;
  logic [5:0] followed_bit_last;
  logic [2:0] since_read;
  logic [2:0] since_write;
  logic       rule_reset;
  logic       rule_followed;
  logic       rule_spacing;
  logic       rule_held;
  logic [6:0]  address_last;
  logic [63:0] data_last;

  // resets: the first cycle is in reset
  assign rule_reset = started || !rst_n;
  assign rule_followed = !started || (followed == followed_last && followed_bit == followed_bit_last);

  // quantizer: reads and writes of the store each come at most once in eight cycles
  assign rule_spacing = (!read_request || since_read == 3'd7) && (!write_request || since_write == 3'd7);

  // quantizer: the write address and data are registers that change only with a write request, so a
  // write that meets a read still has them in the next cycle
  assign rule_held = !started || write_request || (write_address == address_last && write_data == data_last);

  assign rules_now = rule_reset && rule_followed && rule_spacing && rule_held;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    followed_last <= followed;
    followed_bit_last <= followed_bit;
    address_last <= write_address;
    data_last <= write_data;
    since_read <= read_request ? 3'd0 : since_read == 3'd7 ? 3'd7 : since_read + 3'd1;
    since_write <= write_request ? 3'd0 : since_write == 3'd7 ? 3'd7 : since_write + 3'd1;
    rules_held <= (rules_held || !started) && rules_now;
  end

  // Quantizer: a first band ignores what it reads and still writes, and the first band after a core
  // reset is the first of a frame. A read is used only when its word was written since the reset,
  // and that write has reached the SRAM within two cycles of its request.
  logic       written;
  logic       written_ready;
  logic [1:0] read_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_ready <= 1'b0;
    end else begin
      written <= written || (write_request && write_address == followed);
      written_ready <= written;
    end
    read_used <= {read_used[0] && rst_n, rst_n && read_request && read_address == followed && (written_ready || !WRITTEN_RULE)};
  end

  always_comb begin
    if (rules_held && rules_now && read_used[1]) begin
      assert (read_data[0][followed_bit] == read_data[1][followed_bit]);
    end
  end

endmodule
