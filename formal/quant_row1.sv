module quant_row1 #(
  parameter bit SPLIT_RULE = 1'b1
) (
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

  // input rules, each held in every cycle before the one checked
  logic        rules_held;
  logic        rules_now;
  logic        started;
  logic [11:0] switch_history;
  logic [2:0]  split_last;
  logic        in_progress;
  logic        rule_reset;
  logic        rule_split;
  logic        rule_start;
  logic        rule_column;
  logic        rule_switch;

  // resets: the first cycle is in reset
  assign rule_reset = started || !rst_n;

  // lane internal interfaces: cfg_split is stable whenever a switch flag is inside the lane
  assign rule_split = !SPLIT_RULE || switch_history == '0 || cfg_split == split_last;

  // bands, frames and the lane output: a band is a run of columns that starts with the band start
  // and ends at column 1023, and a band start comes only with a column
  assign rule_start = !dose_band_start || (dose_valid && !in_progress);
  assign rule_column = !dose_valid || dose_band_start || in_progress;

  // a switch comes with a band start, or as an idle token with no band in progress
  assign rule_switch = !dose_switch || (dose_valid ? dose_band_start : !in_progress);

  assign rules_now = rule_reset && rule_split && rule_start && rule_column && rule_switch;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    switch_history <= {switch_history[10:0], dose_switch};
    split_last <= cfg_split;
    if (!rst_n) begin
      in_progress <= 1'b0;
    end else if (dose_valid) begin
      in_progress <= dose_column != 10'd1023;
    end
    rules_held <= (rules_held || !started) && rules_now;
  end

  // Row 1's results for every valid column, where the mutated logic sits. Rows 2 and 3, the deskew and
  // the store write are the same logic in both copies, and a valid column there takes row 1's results
  // only from the same valid column, so equal results here give equal outputs.
  always_comb begin
    if (rules_held && rules_now) begin
      assert (original.item_valid == mutant.item_valid);
      assert (!original.item_valid[7] || original.error_q[1] == mutant.error_q[1]);
      assert (!original.item_valid[7] || original.kept_q[1] == mutant.kept_q[1]);
      assert (!original.item_valid[7] || original.level_q[1] == mutant.level_q[1]);
    end
  end

endmodule
