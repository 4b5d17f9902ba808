module lane_ctrl #(
  parameter int R = rast_pkg::ROWS_PER_BAND
) (
  input  logic         clk,
  input  logic         clk_config,
  input  logic         rst_n,

  input  logic         band_done,
  input  logic         band_done_last,
  output logic         band_started,

  output logic         window_read,
  output logic         window_clear,
  output logic [3:0]   window_base,
  output logic [6:0]   window_word,
  output logic         window_first,
  output logic         window_last,

  output logic         event_valid,
  output logic         event_band_start,
  output logic         event_switch,
  output logic         event_first,
  output logic         event_last,
  output logic [9:0]   event_column,

  input  logic [206:0] staged,
  input  logic         commit_request,
  output logic         commit_accept,
  input  logic         level_switch,
  output logic         config_pending,
  output logic [199:0] cfg_profile,
  output logic [3:0]   cfg_norm,
  output logic [2:0]   cfg_split,
  output logic [47:0]  status
);

  // bands rendered and not yet started, with their end-of-frame flags
  logic [1:0] available;
  logic [3:0] last_flags;
  logic [1:0] done_index;
  logic [1:0] start_index;
  logic       next_last;
  logic       can_start;

  assign next_last = last_flags[start_index];
  assign can_start = available != 2'd0 && (next_last || available >= 2'd2);

  // the decider: a lead-in group that reads word 0, then 1024 columns
  logic       lead_active;
  logic [2:0] lead_phase;
  logic [3:0] lead_base;
  logic       lead_first;
  logic       lead_last;
  logic       band_active;
  logic [9:0] column;
  logic [3:0] band_base;
  logic       band_first;
  logic       band_last;
  logic [3:0] next_base;
  logic       previous_last;
  logic       start_lead;
  logic       start_columns;

  // the lead-in may overlap the last word group, which has no reads of its own
  assign start_lead = can_start && !lead_active && (!band_active || column >= 10'd1015);
  assign start_columns = lead_active && lead_phase == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '0;
      done_index <= '0;
      start_index <= '0;
      lead_active <= 1'b0;
      band_active <= 1'b0;
      next_base <= 4'(-2);
      previous_last <= 1'b1;
      band_first <= 1'b1;
      band_last <= 1'b1;
      band_started <= 1'b0;
    end else begin
      available <= available + 2'(band_done) - 2'(start_lead);
      if (band_done) begin
        done_index <= done_index + 2'd1;
      end
      band_started <= start_lead;
      if (start_lead) begin
        start_index <= start_index + 2'd1;
        lead_active <= 1'b1;
        next_base <= next_base + 4'(R);
        previous_last <= next_last;
      end else if (start_columns) begin
        lead_active <= 1'b0;
      end
      if (start_columns) begin
        band_active <= 1'b1;
        band_first <= lead_first;
        band_last <= lead_last;
      end else if (band_active && column == 10'd1023) begin
        band_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_done) begin
      last_flags[done_index] <= band_done_last;
    end
    if (start_lead) begin
      lead_phase <= '0;
      lead_base <= next_base;
      lead_first <= previous_last;
      lead_last <= next_last;
    end else begin
      lead_phase <= lead_phase + 3'd1;
    end
    if (start_columns) begin
      column <= '0;
      band_base <= lead_base;
    end else begin
      column <= column + 10'd1;
    end
  end

  // configuration: pending bank and the switch flag
  logic pending_waiting;
  logic switch_travelling;
  logic idle;
  logic send_switch;
  logic [15:0] commits_applied;
  logic [15:0] bands_decided;
  logic [15:0] wait_cycles;
  logic        frame_open;

  assign idle = !band_active && !lead_active && previous_last;
  assign config_pending = pending_waiting || switch_travelling;
  assign send_switch = pending_waiting && ((band_active && column == 10'd0) || idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_accept <= 1'b0;
      pending_waiting <= 1'b0;
      switch_travelling <= 1'b0;
    end else begin
      commit_accept <= commit_request && !pending_waiting && !switch_travelling && !commit_accept;
      if (commit_accept) begin
        pending_waiting <= 1'b1;
      end else if (send_switch) begin
        pending_waiting <= 1'b0;
      end
      if (send_switch) begin
        switch_travelling <= 1'b1;
      end else if (level_switch) begin
        switch_travelling <= 1'b0;
      end
    end
  end

  // pending bank, clocked only on commit_accept and reset
  always_ff @(posedge clk_config) begin
    if (!rst_n) begin
      cfg_profile <= 200'd4 << 96;
      cfg_norm <= 4'd0;
      cfg_split <= 3'd1;
    end else begin
      cfg_profile <= staged[199:0];
      cfg_norm <= staged[203:200];
      cfg_split <= staged[206:204];
    end
  end

  // window requests and the column stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_clear <= 1'b0;
      event_valid <= 1'b0;
      event_band_start <= 1'b0;
      event_switch <= 1'b0;
    end else begin
      window_read <= (lead_active && lead_phase == 3'd0)
                     || (band_active && column[2:0] == 3'd0 && column[9:3] != 7'd127);
      window_clear <= (lead_active && lead_phase == 3'd1)
                      || (band_active && column[2:0] == 3'd1 && column[9:3] != 7'd127);
      event_valid <= band_active;
      event_band_start <= band_active && column == 10'd0;
      event_switch <= send_switch;
    end
  end

  always_ff @(posedge clk) begin
    if (lead_active && lead_phase <= 3'd1) begin
      window_base <= lead_base;
      window_word <= '0;
      window_first <= lead_first;
      window_last <= lead_last;
    end else begin
      window_base <= band_base;
      window_word <= column[9:3] + 7'd1;
      window_first <= band_first;
      window_last <= band_last;
    end
    event_first <= band_first;
    event_last <= band_last;
    event_column <= column;
  end

  // status counters
  assign frame_open = !band_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commits_applied <= '0;
      bands_decided <= '0;
      wait_cycles <= '0;
    end else begin
      if (send_switch) begin
        commits_applied <= commits_applied + 16'd1;
      end
      if (band_active && column == 10'd0) begin
        bands_decided <= bands_decided + 16'd1;
      end
      if (!band_active && frame_open && wait_cycles != 16'hFFFF) begin
        wait_cycles <= wait_cycles + 16'd1;
      end
    end
  end

  assign status = {wait_cycles, bands_decided, commits_applied};

endmodule
