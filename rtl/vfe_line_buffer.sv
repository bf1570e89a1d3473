module vfe_line_buffer
  import vfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [6:0]               advance,
  input  logic [7:0]               pixel,
  input  logic [10:0]              column,
  input  logic                     last_group,
  output logic [BUFFER_ROWS*8-1:0] column_pixels
);

  localparam int BANKS = BUFFER_ROWS / 2;

  // bank schedule
  logic [2:0] lane;
  logic [2:0] next_lane;
  logic [7:0] group;
  logic [7:0] next_group;
  logic       access_lane;
  logic       write_lane;
  logic [7:0] bank_address;

  assign lane = column[2:0];
  assign next_lane = lane + 3'd1;
  assign group = column[10:3];
  assign next_group = last_group ? 8'd0 : group + 8'd1;

  // the next group is read with lane 6 and the finished group written with lane 7
  assign access_lane = lane[2] & lane[1];
  assign write_lane = lane[0];
  assign bank_address = write_lane ? group : next_group;

  // incoming column, newest row first
  logic [BUFFER_ROWS*8-1:0] column_in;

  assign column_in = {column_pixels[BUFFER_ROWS*8-9:0], pixel};

  // bank k holds rows y-2k-1 and y-2k-2 of incoming row y, column 8g+l in
  // bits 16l+15:16l of word g with the newer row in the low byte
  logic [BANKS-1:0]        access;
  logic [BANKS-1:0][127:0] write_data;
  logic [BANKS-1:0][127:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         read_returned;
    logic [15:0]  write_pair;
    logic [111:0] write_word;
    logic [127:0] read_word;
    logic [15:0]  current_pair;
    logic         advance_clock;
    logic         read_clock;

    assign access[bank] = advance[bank] & access_lane;
    assign write_pair = column_in[bank*16 +: 16];
    assign write_data[bank] = {write_pair, write_word};

    always_ff @(posedge clk) begin
      if (reset) begin
        read_returned <= 1'b0;
      end else begin
        read_returned <= access[bank] & ~write_lane;
      end
    end

    // read staging
    vfe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_returned),
      .test_enable (scan_en),
      .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_word <= read_data[bank];
    end

    // write staging and output pair
    vfe_clock_gate u_advance_gate (
      .clk         (clk),
      .enable      (advance[bank]),
      .test_enable (scan_en),
      .gated_clock (advance_clock)
    );

    // the word read with lane 6 returns in the cycle of the lane 7 advance,
    // so its first pair goes straight to the output register
    always_ff @(posedge advance_clock) begin
      write_word <= {write_pair, write_word[111:16]};
      if (read_returned) begin
        current_pair <= read_data[bank][15:0];
      end else begin
        current_pair <= read_word[next_lane*16 +: 16];
      end
    end

    assign column_pixels[bank*16 +: 16] = current_pair;
  end

  // line buffer macros
  vfe_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (access[0]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[0]),
    .read_data    (read_data[0])
  );

  vfe_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (access[1]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[1]),
    .read_data    (read_data[1])
  );

  vfe_sram_256x128 u_bank2 (
    .clk          (clk),
    .enable       (access[2]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[2]),
    .read_data    (read_data[2])
  );

  vfe_sram_256x128 u_bank3 (
    .clk          (clk),
    .enable       (access[3]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[3]),
    .read_data    (read_data[3])
  );

  vfe_sram_256x128 u_bank4 (
    .clk          (clk),
    .enable       (access[4]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[4]),
    .read_data    (read_data[4])
  );

  vfe_sram_256x128 u_bank5 (
    .clk          (clk),
    .enable       (access[5]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[5]),
    .read_data    (read_data[5])
  );

  vfe_sram_256x128 u_bank6 (
    .clk          (clk),
    .enable       (access[6]),
    .write_enable (write_lane),
    .address      (bank_address),
    .write_data   (write_data[6]),
    .read_data    (read_data[6])
  );

endmodule
