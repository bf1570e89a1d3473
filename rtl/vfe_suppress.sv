module vfe_suppress
  import vfe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       score_valid,
  input  logic [7:0] score,
  input  position_t  score_position,
  output logic       decision_valid,
  output logic       keep,
  output logic [7:0] centre_score,
  output position_t  decision_position
);

  // Each buffer word holds one group of 8 columns, 16 bits a column: the
  // older row in bits 15:8 and the newer row in bits 7:0.

  // buffer schedule
  logic [2:0] slot;
  logic [7:0] group;
  logic [7:0] next_group;
  logic       read_request;
  logic       write_request;
  logic       read_returned;

  assign slot = score_position.column[2:0];
  assign group = score_position.column[10:3];
  assign next_group = score_position.last_group ? 8'd0 : group + 8'd1;

  // The next group is read with the seventh score and the group is written
  // with the eighth, so the single port never sees both in one cycle.
  assign read_request = score_valid & (slot == 3'd6);
  assign write_request = score_valid & (slot == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_request;
    end
  end

  // score buffer
  logic [7:0]   buffer_address;
  logic [127:0] write_data;
  logic [79:0]  write_word;
  logic [127:0] read_data;

  assign buffer_address = write_request ? group : next_group;

  vfe_sram_256x128 u_score_buffer (
    .clk          (clk),
    .enable       (read_request | write_request),
    .write_enable (write_request),
    .address      (buffer_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Read staging. The word arrives while the last column of the previous
  // group may still wait in current_slot, so it needs all 128 bits of its own.
  logic         read_clock;
  logic [127:0] read_word;
  logic [127:0] next_read_word;
  logic [15:0]  current_slot;
  logic [15:0]  next_current_slot;

  assign next_current_slot = read_returned ? read_data[15:0] : read_word[15:0];

  always_comb begin
    if (!read_returned) begin
      next_read_word = {read_word[127:112], read_word[127:16]};
    end else if (score_valid) begin
      next_read_word = {read_data[127:112], read_data[127:16]};
    end else begin
      next_read_word = read_data;
    end
  end

  vfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (score_valid | read_returned),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= next_read_word;
  end

  // neighbourhood of the centre at n - W - 1
  logic [7:0] north_west;
  logic [7:0] north;
  logic [7:0] north_east;
  logic [7:0] west;
  logic [7:0] centre;
  logic [7:0] east;
  logic [7:0] south_west;
  logic [7:0] south;
  logic [7:0] south_east;

  assign north_east = current_slot[15:8];
  assign east = current_slot[7:0];
  assign south_east = score;

  // The three newest columns of the write-back word are already held as
  // neighbours, so only the five older ones are collected here.
  assign write_data = {east, south_east, centre, south, west, south_west, write_word};

  // history and write collection
  logic score_clock;

  vfe_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clock (score_clock)
  );

  always_ff @(posedge score_clock) begin
    current_slot <= next_current_slot;
    north_west <= north;
    north <= north_east;
    west <= centre;
    centre <= east;
    south_west <= south;
    south <= south_east;
    write_word <= {west, south_west, write_word[79:16]};
    decision_position <= score_position;
  end

  // comparisons against the eight neighbours
  logic greater_north_west;
  logic greater_north;
  logic greater_north_east;
  logic greater_west;
  logic greater_east;
  logic greater_south_west;
  logic greater_south;
  logic greater_south_east;
  logic local_maximum;

  vfe_score_compare u_compare_north_west (
    .centre    (centre),
    .neighbour (north_west),
    .greater   (greater_north_west)
  );

  vfe_score_compare u_compare_north (
    .centre    (centre),
    .neighbour (north),
    .greater   (greater_north)
  );

  vfe_score_compare u_compare_north_east (
    .centre    (centre),
    .neighbour (north_east),
    .greater   (greater_north_east)
  );

  vfe_score_compare u_compare_west (
    .centre    (centre),
    .neighbour (west),
    .greater   (greater_west)
  );

  vfe_score_compare u_compare_east (
    .centre    (centre),
    .neighbour (east),
    .greater   (greater_east)
  );

  vfe_score_compare u_compare_south_west (
    .centre    (centre),
    .neighbour (south_west),
    .greater   (greater_south_west)
  );

  vfe_score_compare u_compare_south (
    .centre    (centre),
    .neighbour (south),
    .greater   (greater_south)
  );

  vfe_score_compare u_compare_south_east (
    .centre    (centre),
    .neighbour (south_east),
    .greater   (greater_south_east)
  );

  assign local_maximum = greater_north_west & greater_north & greater_north_east
                       & greater_west & greater_east
                       & greater_south_west & greater_south & greater_south_east;

  // decision
  // The centre moves into west at the same edge as the decision is taken,
  // so west holds the decided centre's score.
  assign centre_score = west;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      keep <= 1'b0;
    end else begin
      decision_valid <= score_valid;
      keep <= score_valid & score_position.centre_valid & local_maximum;
    end
  end

endmodule
