module quant_equal (
  input logic        clk,
  input logic        rst_n,
  input logic        dose_valid,
  input logic        dose_band_start,
  input logic        dose_switch,
  input logic        dose_first_band,
  input logic [9:0]  dose_column,
  input logic [31:0] dose,
  input logic [2:0]  cfg_split,
  input logic [63:0] store_read_data
);

  logic        store_read [2];
  logic [6:0]  store_read_address [2];
  logic        store_write [2];
  logic [6:0]  store_write_address [2];
  logic [63:0] store_write_data [2];
  logic        lvl_valid [2];
  logic        lvl_band_start [2];
  logic        lvl_switch [2];
  logic [23:0] lvl_level [2];

  lane_quant original (
    .clk (clk), .rst_n (rst_n), .dose_valid (dose_valid), .dose_band_start (dose_band_start),
    .dose_switch (dose_switch), .dose_first_band (dose_first_band), .dose_column (dose_column), .dose (dose),
    .cfg_split (cfg_split), .store_read (store_read[0]), .store_read_address (store_read_address[0]),
    .store_read_data (store_read_data), .store_write (store_write[0]),
    .store_write_address (store_write_address[0]), .store_write_data (store_write_data[0]),
    .lvl_valid (lvl_valid[0]), .lvl_band_start (lvl_band_start[0]), .lvl_switch (lvl_switch[0]),
    .lvl_level (lvl_level[0])
  );

  lane_quant_mutant mutant (
    .clk (clk), .rst_n (rst_n), .dose_valid (dose_valid), .dose_band_start (dose_band_start),
    .dose_switch (dose_switch), .dose_first_band (dose_first_band), .dose_column (dose_column), .dose (dose),
    .cfg_split (cfg_split), .store_read (store_read[1]), .store_read_address (store_read_address[1]),
    .store_read_data (store_read_data), .store_write (store_write[1]),
    .store_write_address (store_write_address[1]), .store_write_data (store_write_data[1]),
    .lvl_valid (lvl_valid[1]), .lvl_band_start (lvl_band_start[1]), .lvl_switch (lvl_switch[1]),
    .lvl_level (lvl_level[1])
  );

  // every output in every cycle, with no rule on the inputs
  always_comb begin
    assert (store_read[0] == store_read[1]);
    assert (store_read_address[0] == store_read_address[1]);
    assert (store_write[0] == store_write[1]);
    assert (store_write_address[0] == store_write_address[1]);
    assert (store_write_data[0] == store_write_data[1]);
    assert (lvl_valid[0] == lvl_valid[1]);
    assert (lvl_band_start[0] == lvl_band_start[1]);
    assert (lvl_switch[0] == lvl_switch[1]);
    assert (lvl_level[0] == lvl_level[1]);
  end

endmodule
