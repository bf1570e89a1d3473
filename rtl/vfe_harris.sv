module vfe_harris
  import vfe_pkg::*;
#(
  parameter int SIZE = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic                   window_valid,
  input  position_t              window_position,
  input  logic [2:0]             read_sequence,
  output logic [23:0]            response,
  output logic                   saturated
);

  localparam int HALF = (SIZE - 1) / 2;
  localparam int AHEAD = 6 - HALF;

  // largest gx * gx, |gx * gy| and gx * gx + gy * gy that the shifted Sobel sums give
  localparam int SQUARE_MAX = 16384;
  localparam int CROSS_MAX = 9312;
  localparam int PAIR_MAX = 20609;

  localparam int COLUMN_WIDTH = $clog2(SIZE * SQUARE_MAX + 1);
  localparam int COLUMN_CROSS_WIDTH = $clog2(SIZE * CROSS_MAX + 1) + 1;
  localparam int AREA_WIDTH = $clog2(SIZE * SIZE * SQUARE_MAX + 1);
  localparam int AREA_CROSS_WIDTH = $clog2(SIZE * SIZE * CROSS_MAX + 1) + 1;
  localparam int TERM_WIDTH = AREA_WIDTH - 4;
  localparam int CROSS_TERM_WIDTH = AREA_CROSS_WIDTH - 4;
  localparam int TRACE_WIDTH = $clog2(SIZE * SIZE * PAIR_MAX / 16 + 1);
  localparam int SQUARE_WIDTH = 2 * TRACE_WIDTH;
  localparam int DETERMINANT_WIDTH = SQUARE_WIDTH - 1;
  localparam int SQUARE_LOW = SQUARE_WIDTH / 2;
  localparam int SQUARE_HIGH = SQUARE_WIDTH - SQUARE_LOW;
  localparam int DIFFERENCE_WIDTH = SQUARE_WIDTH + 2;
  localparam int RESPONSE_SHIFT = SIZE - 1;
  localparam int UNCLIPPED_WIDTH = DIFFERENCE_WIDTH - RESPONSE_SHIFT;

  // pipeline valid flags
  logic gradient_valid;
  logic product_valid;
  logic sum_valid;
  logic partial_valid;
  logic merge_valid;
  logic weight_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      gradient_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      partial_valid <= 1'b0;
      merge_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      gradient_valid <= window_valid;
      product_valid <= gradient_valid;
      sum_valid <= product_valid;
      partial_valid <= sum_valid;
      merge_valid <= partial_valid;
      weight_valid <= merge_valid;
    end
  end

  // gradients of the newest column, window column a + h
  logic gradient_clock;

  vfe_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clock (gradient_clock)
  );

  logic signed [7:0] gradient_x [SIZE];
  logic signed [7:0] gradient_y [SIZE];
  logic [7:0]        gradient_k;
  logic [2:0]        gradient_slot;

  for (genvar row = 0; row < SIZE; row++) begin : g_gradient
    localparam int CENTRE = (row - HALF + 7) * 15 + 13;

    logic [7:0]  north_west;
    logic [7:0]  north;
    logic [7:0]  north_east;
    logic [7:0]  west;
    logic [7:0]  east;
    logic [7:0]  south_west;
    logic [7:0]  south;
    logic [7:0]  south_east;
    logic [10:0] sobel_x;
    logic [10:0] sobel_y;

    assign north_west = window[(CENTRE - 16) * 8 +: 8];
    assign north = window[(CENTRE - 15) * 8 +: 8];
    assign north_east = window[(CENTRE - 14) * 8 +: 8];
    assign west = window[(CENTRE - 1) * 8 +: 8];
    assign east = window[(CENTRE + 1) * 8 +: 8];
    assign south_west = window[(CENTRE + 14) * 8 +: 8];
    assign south = window[(CENTRE + 15) * 8 +: 8];
    assign south_east = window[(CENTRE + 16) * 8 +: 8];

    assign sobel_x = {3'b000, north_east} + {2'b00, east, 1'b0} + {3'b000, south_east}
                   - {3'b000, north_west} - {2'b00, west, 1'b0} - {3'b000, south_west};
    assign sobel_y = {3'b000, south_west} + {2'b00, south, 1'b0} + {3'b000, south_east}
                   - {3'b000, north_west} - {2'b00, north, 1'b0} - {3'b000, north_east};

    always_ff @(posedge gradient_clock) begin
      gradient_x[row] <= sobel_x[10:3];
      gradient_y[row] <= sobel_y[10:3];
    end
  end

  always_ff @(posedge gradient_clock) begin
    gradient_k <= window_position.harris_k;
    gradient_slot <= window_position.sequence_number + 3'(AHEAD);
  end

  // products
  logic product_clock;

  vfe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (gradient_valid),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  logic [14:0]        product_xx [SIZE];
  logic [14:0]        product_yy [SIZE];
  logic signed [14:0] product_xy [SIZE];
  logic [7:0]         product_k;
  logic [2:0]         product_slot;

  always_ff @(posedge product_clock) begin
    for (int row = 0; row < SIZE; row++) begin
      product_xx[row] <= 15'(gradient_x[row] * gradient_x[row]);
      product_yy[row] <= 15'(gradient_y[row] * gradient_y[row]);
      product_xy[row] <= 15'(gradient_x[row] * gradient_y[row]);
    end
    product_k <= gradient_k;
    product_slot <= gradient_slot;
  end

  // window sums
  // The older columns are kept as column sums, and the area sum adds the new
  // products to them directly, so that a back-to-back advance needs no extra stage.
  logic sum_clock;

  vfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  logic [COLUMN_WIDTH-1:0]              column_xx [SIZE-1];
  logic [COLUMN_WIDTH-1:0]              column_yy [SIZE-1];
  logic signed [COLUMN_CROSS_WIDTH-1:0] column_xy [SIZE-1];
  logic [COLUMN_WIDTH-1:0]              newest_xx;
  logic [COLUMN_WIDTH-1:0]              newest_yy;
  logic signed [COLUMN_CROSS_WIDTH-1:0] newest_xy;
  logic [AREA_WIDTH-1:0]                area_xx;
  logic [AREA_WIDTH-1:0]                area_yy;
  logic signed [AREA_CROSS_WIDTH-1:0]   area_xy;
  logic [TERM_WIDTH-1:0]                a_term;
  logic [TERM_WIDTH-1:0]                b_term;
  logic signed [CROSS_TERM_WIDTH-1:0]   c_term;
  logic [7:0]                           sum_k;
  logic [2:0]                           sum_slot;

  always_comb begin
    newest_xx = '0;
    newest_yy = '0;
    newest_xy = '0;
    area_xx = '0;
    area_yy = '0;
    area_xy = '0;
    for (int row = 0; row < SIZE; row++) begin
      newest_xx = newest_xx + COLUMN_WIDTH'(product_xx[row]);
      newest_yy = newest_yy + COLUMN_WIDTH'(product_yy[row]);
      newest_xy = newest_xy + COLUMN_CROSS_WIDTH'(product_xy[row]);
      area_xx = area_xx + AREA_WIDTH'(product_xx[row]);
      area_yy = area_yy + AREA_WIDTH'(product_yy[row]);
      area_xy = area_xy + AREA_CROSS_WIDTH'(product_xy[row]);
    end
    for (int column = 0; column < SIZE - 1; column++) begin
      area_xx = area_xx + AREA_WIDTH'(column_xx[column]);
      area_yy = area_yy + AREA_WIDTH'(column_yy[column]);
      area_xy = area_xy + AREA_CROSS_WIDTH'(column_xy[column]);
    end
  end

  always_ff @(posedge sum_clock) begin
    column_xx[0] <= newest_xx;
    column_yy[0] <= newest_yy;
    column_xy[0] <= newest_xy;
    for (int column = 1; column < SIZE - 1; column++) begin
      column_xx[column] <= column_xx[column - 1];
      column_yy[column] <= column_yy[column - 1];
      column_xy[column] <= column_xy[column - 1];
    end
    a_term <= area_xx[AREA_WIDTH-1:4];
    b_term <= area_yy[AREA_WIDTH-1:4];
    c_term <= area_xy[AREA_CROSS_WIDTH-1:4];
    sum_k <= product_k;
    sum_slot <= product_slot;
  end

  // partial products, each split at bit 8 of one operand
  logic partial_clock;

  vfe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  logic [TERM_WIDTH+7:0]                ab_low;
  logic [2*TERM_WIDTH-9:0]              ab_high;
  logic [TERM_WIDTH+7:0]                aa_low;
  logic [2*TERM_WIDTH-9:0]              aa_high;
  logic [TERM_WIDTH+7:0]                bb_low;
  logic [2*TERM_WIDTH-9:0]              bb_high;
  logic signed [CROSS_TERM_WIDTH+7:0]   cc_low;
  logic signed [2*CROSS_TERM_WIDTH-9:0] cc_high;
  logic [7:0]                           partial_k;
  logic [2:0]                           partial_slot;

  always_ff @(posedge partial_clock) begin
    ab_low <= a_term * b_term[7:0];
    ab_high <= a_term * b_term[TERM_WIDTH-1:8];
    aa_low <= a_term * a_term[7:0];
    aa_high <= a_term * a_term[TERM_WIDTH-1:8];
    bb_low <= b_term * b_term[7:0];
    bb_high <= b_term * b_term[TERM_WIDTH-1:8];
    cc_low <= c_term * $signed({1'b0, c_term[7:0]});
    cc_high <= c_term * $signed(c_term[CROSS_TERM_WIDTH-1:8]);
    partial_k <= sum_k;
    partial_slot <= sum_slot;
  end

  // determinant and squared trace
  logic merge_clock;

  vfe_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clock (merge_clock)
  );

  logic signed [DETERMINANT_WIDTH-1:0] determinant;
  logic [SQUARE_WIDTH-1:0]             trace_square;
  logic signed [DETERMINANT_WIDTH-1:0] merge_determinant;
  logic [SQUARE_WIDTH-1:0]             merge_trace_square;
  logic [7:0]                          merge_k;
  logic [2:0]                          merge_slot;

  assign determinant = DETERMINANT_WIDTH'({ab_high, 8'h00}) + DETERMINANT_WIDTH'(ab_low)
                     - DETERMINANT_WIDTH'({cc_high, 8'h00}) - DETERMINANT_WIDTH'(cc_low);
  assign trace_square = SQUARE_WIDTH'({aa_high, 8'h00}) + SQUARE_WIDTH'(aa_low)
                      + SQUARE_WIDTH'({bb_high, 8'h00}) + SQUARE_WIDTH'(bb_low)
                      + SQUARE_WIDTH'({ab_high, 9'h000}) + SQUARE_WIDTH'({ab_low, 1'b0});

  always_ff @(posedge merge_clock) begin
    merge_determinant <= determinant;
    merge_trace_square <= trace_square;
    merge_k <= partial_k;
    merge_slot <= partial_slot;
  end

  // k times the squared trace
  logic weight_clock;

  vfe_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clock (weight_clock)
  );

  // The squared trace is split in halves, so that k takes two short products
  // instead of one long one. The low product keeps only the bits above the k shift.
  logic [SQUARE_LOW+7:0]               trace_low_product;
  logic signed [DETERMINANT_WIDTH-1:0] weight_determinant;
  logic [SQUARE_HIGH+7:0]              weight_high;
  logic [SQUARE_LOW-1:0]               weight_low;
  logic [2:0]                          weight_slot;

  assign trace_low_product = merge_k * merge_trace_square[SQUARE_LOW-1:0];

  always_ff @(posedge weight_clock) begin
    weight_determinant <= merge_determinant;
    weight_high <= merge_k * merge_trace_square[SQUARE_WIDTH-1:SQUARE_LOW];
    weight_low <= trace_low_product[SQUARE_LOW+7:8];
    weight_slot <= merge_slot;
  end

  // response, shift and clip
  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [UNCLIPPED_WIDTH-1:0]  unclipped;
  logic                               overflow;
  logic [23:0]                        clipped;

  assign difference = DIFFERENCE_WIDTH'(weight_determinant)
                    - DIFFERENCE_WIDTH'({weight_high, {(SQUARE_LOW - 8){1'b0}}})
                    - DIFFERENCE_WIDTH'(weight_low);
  assign unclipped = difference[DIFFERENCE_WIDTH-1:RESPONSE_SHIFT];
  assign overflow = (unclipped[UNCLIPPED_WIDTH-1:23] != {(UNCLIPPED_WIDTH - 23){unclipped[23]}});

  always_comb begin
    clipped = unclipped[23:0];
    if (overflow) begin
      clipped = {unclipped[UNCLIPPED_WIDTH-1], {23{~unclipped[UNCLIPPED_WIDTH-1]}}};
    end
  end

  // result slots
  logic [24:0] slot [8];

  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic slot_clock;

    vfe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (weight_valid && (weight_slot == 3'(index))),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    logic [24:0] entry;

    always_ff @(posedge slot_clock) begin
      entry <= {overflow, clipped};
    end

    assign slot[index] = entry;
  end

  assign response = slot[read_sequence][23:0];
  assign saturated = slot[read_sequence][24];

endmodule
