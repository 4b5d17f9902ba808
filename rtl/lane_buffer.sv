module lane_buffer #(
  parameter int R = rast_pkg::ROWS_PER_BAND,
  parameter int TAG_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  init_done,

  input  logic                  window_read,
  input  logic                  window_clear,
  input  logic [3:0]            window_base,
  input  logic [6:0]            window_word,
  input  logic [TAG_BITS-1:0]   window_tag,

  output logic                  response_read,
  output logic [6:0]            response_word,
  output logic [(R+4)*64-1:0]   response_rows,
  output logic [(R+4)*16-1:0]   response_halo,
  output logic [TAG_BITS-1:0]   response_tag,
  output logic                  band_cleared,

  input  logic                  render_read,
  input  logic [3:0]            render_read_row,
  input  logic [7:0]            render_read_word,
  input  logic                  render_write,
  input  logic [3:0]            render_write_row,
  input  logic [7:0]            render_write_word,
  input  logic [63:0]           render_write_data,
  output logic [63:0]           render_data,
  output logic [7:0]            busy_near,
  output logic [7:0]            busy_far
);

  // window requests wait DELAY cycles so that the renderer sees them ten cycles ahead
  localparam int DELAY = 11;
  localparam int SLOTS = R + 4;

  function automatic logic [7:0] rotate(input logic [7:0] pattern, input logic [2:0] amount);
    logic [15:0] doubled;
    doubled = {pattern, pattern} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] request_mask(input logic read, input logic clear, input logic [3:0] base,
                                              input logic [6:0] word);
    logic [2:0] offset;
    logic [7:0] mask;
    offset = 3'(base) + 3'(word);
    mask = '0;
    if (read) begin
      mask = rotate(8'((16'd1 << SLOTS) - 16'd1), offset);
    end
    if (clear) begin
      mask = mask | rotate(8'((16'd1 << R) - 16'd1), offset);
    end
    return mask;
  endfunction

  // request delay line
  logic                request_read [DELAY];
  logic                request_clear [DELAY];
  logic [3:0]          request_base [DELAY];
  logic [6:0]          request_word [DELAY];
  logic [TAG_BITS-1:0] request_tag [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY; k++) begin
        request_read[k] <= 1'b0;
        request_clear[k] <= 1'b0;
        request_tag[k] <= '0;
      end
    end else begin
      request_read[0] <= window_read;
      request_clear[0] <= window_clear;
      request_tag[0] <= window_tag;
      for (int k = 1; k < DELAY; k++) begin
        request_read[k] <= request_read[k-1];
        request_clear[k] <= request_clear[k-1];
        request_tag[k] <= request_tag[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_base[0] <= window_base;
    request_word[0] <= window_word;
    for (int k = 1; k < DELAY; k++) begin
      request_base[k] <= request_base[k-1];
      request_word[k] <= request_word[k-1];
    end
  end

  // SRAMs taken by the window at the renderer's read (two cycles on) and write (ten cycles on)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_near <= '0;
      busy_far <= '0;
    end else begin
      busy_near <= request_mask(request_read[8], request_clear[8], request_base[8], request_word[8]);
      busy_far <= request_mask(request_read[0], request_clear[0], request_base[0], request_word[0]);
    end
  end

  // clear after reset
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else begin
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
      end
      init_address <= init_address + 8'd1;
      init_done <= !init_active;
    end
  end

  // renderer addresses, word 0 and 129 are the halo columns
  logic       read_halo;
  logic [2:0] read_sram;
  logic [7:0] read_address;
  logic       write_halo;
  logic [2:0] write_sram;
  logic [7:0] write_address;
  logic [6:0] read_column;
  logic [6:0] write_column;

  assign read_halo = render_read_word == 8'd0 || render_read_word == 8'd129;
  assign read_column = 7'(render_read_word - 8'd1);
  assign read_sram = 3'(render_read_row) + 3'(read_column);
  assign read_address = {render_read_row[3], read_column};
  assign write_halo = render_write_word == 8'd0 || render_write_word == 8'd129;
  assign write_column = 7'(render_write_word - 8'd1);
  assign write_sram = 3'(render_write_row) + 3'(write_column);
  assign write_address = {render_write_row[3], write_column};

  // port arbitration: window read, clear, renderer write, renderer read
  logic       sram_enable [8];
  logic       sram_write [8];
  logic       sram_clear [8];
  logic [7:0] sram_address [8];
  logic [63:0] write_data;
  logic [2:0] window_offset;

  assign window_offset = 3'(request_base[DELAY-1]) + 3'(request_word[DELAY-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        sram_enable[s] <= 1'b0;
        sram_write[s] <= 1'b0;
        sram_clear[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] slot;
        logic [3:0] row;
        slot = 3'(s) - window_offset;
        row = request_base[DELAY-1] + 4'(slot);
        if (init_active) begin
          sram_enable[s] <= 1'b1;
          sram_write[s] <= 1'b1;
          sram_clear[s] <= 1'b1;
          sram_address[s] <= init_address;
        end else if (request_read[DELAY-1] && int'(slot) < SLOTS) begin
          sram_enable[s] <= 1'b1;
          sram_write[s] <= 1'b0;
          sram_clear[s] <= 1'b0;
          sram_address[s] <= {row[3], request_word[DELAY-1]};
        end else if (request_clear[DELAY-1] && int'(slot) < R) begin
          sram_enable[s] <= 1'b1;
          sram_write[s] <= 1'b1;
          sram_clear[s] <= 1'b1;
          sram_address[s] <= {row[3], request_word[DELAY-1]};
        end else if (render_write && !write_halo && write_sram == 3'(s)) begin
          sram_enable[s] <= 1'b1;
          sram_write[s] <= 1'b1;
          sram_clear[s] <= 1'b0;
          sram_address[s] <= write_address;
        end else if (render_read && !read_halo && read_sram == 3'(s)) begin
          sram_enable[s] <= 1'b1;
          sram_write[s] <= 1'b0;
          sram_clear[s] <= 1'b0;
          sram_address[s] <= read_address;
        end else begin
          sram_enable[s] <= 1'b0;
          sram_write[s] <= 1'b0;
          sram_clear[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= render_write_data;
  end

  // macros and their read-data registers
  logic [63:0] sram_rdata [8];
  logic [63:0] read_register [8];
  logic [7:0]  read_pending;

  for (genvar s = 0; s < 8; s++) begin : g_sram
    rast_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_enable[s]),
      .we    (sram_write[s]),
      .addr  (sram_address[s]),
      .wdata (sram_clear[s] ? 64'd0 : write_data),
      .rdata (sram_rdata[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        read_pending[s] <= sram_enable[s] && !sram_write[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (read_pending[s]) begin
        read_register[s] <= sram_rdata[s];
      end
    end
  end

  // window request at the SRAM cycle and the two cycles after
  logic                execute_read;
  logic                execute_clear;
  logic [3:0]          execute_base;
  logic [6:0]          execute_word;
  logic [TAG_BITS-1:0] execute_tag;
  logic                second_read;
  logic [3:0]          second_base;
  logic [6:0]          second_word;
  logic [TAG_BITS-1:0] second_tag;
  logic                third_read;
  logic [3:0]          third_base;
  logic [6:0]          third_word;
  logic [TAG_BITS-1:0] third_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_read <= 1'b0;
      execute_clear <= 1'b0;
      execute_tag <= '0;
      second_read <= 1'b0;
      second_tag <= '0;
      third_read <= 1'b0;
      third_tag <= '0;
    end else begin
      execute_read <= request_read[DELAY-1];
      execute_clear <= request_clear[DELAY-1];
      execute_tag <= request_tag[DELAY-1];
      second_read <= execute_read;
      second_tag <= execute_tag;
      third_read <= second_read;
      third_tag <= second_tag;
    end
  end

  always_ff @(posedge clk) begin
    execute_base <= request_base[DELAY-1];
    execute_word <= request_word[DELAY-1];
    second_base <= execute_base;
    second_word <= execute_word;
    third_base <= second_base;
    third_word <= second_word;
  end

  // renderer request at the SRAM cycle and the two cycles after
  logic       execute_render_halo;
  logic [3:0] execute_render_row;
  logic       execute_render_left;
  logic [2:0] execute_render_sram;
  logic       second_render_halo;
  logic [3:0] second_render_row;
  logic       second_render_left;
  logic [2:0] second_render_sram;
  logic       third_render_halo;
  logic [3:0] third_render_row;
  logic       third_render_left;
  logic [2:0] third_render_sram;
  logic       halo_write;
  logic [3:0] halo_write_row;
  logic       halo_write_left;
  logic [15:0] halo_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_write <= 1'b0;
    end else begin
      halo_write <= render_write && write_halo;
    end
  end

  always_ff @(posedge clk) begin
    execute_render_halo <= read_halo;
    execute_render_row <= render_read_row;
    execute_render_left <= render_read_word == 8'd0;
    execute_render_sram <= read_sram;
    second_render_halo <= execute_render_halo;
    second_render_row <= execute_render_row;
    second_render_left <= execute_render_left;
    second_render_sram <= execute_render_sram;
    third_render_halo <= second_render_halo;
    third_render_row <= second_render_row;
    third_render_left <= second_render_left;
    third_render_sram <= second_render_sram;
    halo_write_row <= render_write_row;
    halo_write_left <= render_write_word == 8'd0;
    halo_write_data <= render_write_word == 8'd0 ? render_write_data[63:48] : render_write_data[15:0];
  end

  // halo pixels -2, -1 (left) and 1024, 1025 (right) of the 16 rows
  logic [15:0] halo_left [16];
  logic [15:0] halo_right [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        halo_left[r] <= '0;
        halo_right[r] <= '0;
      end
    end else begin
      if (halo_write && halo_write_left) begin
        halo_left[halo_write_row] <= halo_write_data;
      end
      if (halo_write && !halo_write_left) begin
        halo_right[halo_write_row] <= halo_write_data;
      end
      if (execute_clear && execute_word == 7'd0) begin
        for (int y = 0; y < R; y++) begin
          halo_left[execute_base + 4'(y)] <= '0;
        end
      end
      if (execute_clear && execute_word == 7'd127) begin
        for (int y = 0; y < R; y++) begin
          halo_right[execute_base + 4'(y)] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_cleared <= 1'b0;
    end else begin
      band_cleared <= execute_clear && execute_word == 7'd127;
    end
  end

  // window halo is read before the clear that follows the read takes effect
  logic [15:0] halo_stage [SLOTS];

  always_ff @(posedge clk) begin
    for (int y = 0; y < SLOTS; y++) begin
      halo_stage[y] <= second_word == 7'd0 ? halo_left[second_base + 4'(y)] : halo_right[second_base + 4'(y)];
    end
  end

  // window response in slot order
  logic [2:0] third_offset;

  assign third_offset = 3'(third_base) + 3'(third_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_read <= 1'b0;
      response_tag <= '0;
    end else begin
      response_read <= third_read;
      response_tag <= third_tag;
    end
  end

  always_ff @(posedge clk) begin
    response_word <= third_word;
    for (int y = 0; y < SLOTS; y++) begin
      response_rows[64*y +: 64] <= read_register[3'(y) + third_offset];
      response_halo[16*y +: 16] <= halo_stage[y];
    end
  end

  // renderer response
  always_ff @(posedge clk) begin
    if (third_render_halo) begin
      if (third_render_left) begin
        render_data <= {halo_left[third_render_row], 48'd0};
      end else begin
        render_data <= {48'd0, halo_right[third_render_row]};
      end
    end else begin
      render_data <= read_register[third_render_sram];
    end
  end

endmodule
