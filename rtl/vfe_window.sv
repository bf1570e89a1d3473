module vfe_window
  import vfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [3:0]               advance,
  input  logic [WINDOW_SIDE*8-1:0] newest_column,
  input  position_t                pixel_position,
  output logic [WINDOW_BITS-1:0]   window,
  output logic                     window_valid,
  output position_t                window_position
);

  localparam int COLUMNS_PER_COPY = 4;

  // column c and row r hold offsets dc = c - 7 and dr = r - 7, and the newest
  // column enters at c = 14 with its oldest row at r = 0
  logic [WINDOW_SIDE*8-1:0] entering;

  for (genvar row = 0; row < WINDOW_SIDE; row++) begin : g_entering
    assign entering[row*8 +: 8] = newest_column[(WINDOW_SIDE-1-row)*8 +: 8];
  end

  for (genvar c = 0; c < WINDOW_SIDE; c++) begin : g_column
    logic                     column_clock;
    logic [WINDOW_SIDE*8-1:0] column_next;
    logic [WINDOW_SIDE*8-1:0] column_data;

    if (c == WINDOW_SIDE - 1) begin : g_newest
      assign column_next = entering;
    end else begin : g_older
      assign column_next = g_column[c+1].column_data;
    end

    vfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance[c/COLUMNS_PER_COPY]),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_data <= column_next;
    end

    for (genvar row = 0; row < WINDOW_SIDE; row++) begin : g_element
      assign window[(row*WINDOW_SIDE + c)*8 +: 8] = column_data[row*8 +: 8];
    end
  end

  // window position
  logic position_clock;

  vfe_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (advance[3]),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    window_position <= pixel_position;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= advance[3];
    end
  end

endmodule
