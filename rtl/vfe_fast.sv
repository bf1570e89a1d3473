module vfe_fast
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic                   window_valid,
  input  position_t              window_position,
  output logic                   score_valid,
  output logic [7:0]             score,
  output position_t              score_position
);

  // The FAST position is one row below and one column east of the window
  // centre, so its own centre is window element (1, 1).
  localparam int CENTRE_ROW = 1;
  localparam int CENTRE_COLUMN = 1;

  function automatic int element(input int row, input int column);
    return (CENTRE_ROW + row + 7) * WINDOW_SIDE + (CENTRE_COLUMN + column + 7);
  endfunction

  // circle of radius 3, pixel 0 straight up, clockwise
  function automatic int circle_element(input int i);
    case (i)
      0: return element(-3, 0);
      1: return element(-3, 1);
      2: return element(-2, 2);
      3: return element(-1, 3);
      4: return element(0, 3);
      5: return element(1, 3);
      6: return element(2, 2);
      7: return element(3, 1);
      8: return element(3, 0);
      9: return element(3, -1);
      10: return element(2, -2);
      11: return element(1, -3);
      12: return element(0, -3);
      13: return element(-1, -3);
      14: return element(-2, -2);
      15: return element(-3, -1);
    endcase
  endfunction

  // thresholds around the centre
  logic [7:0] centre;
  logic [7:0] threshold;
  logic [8:0] bright_level;
  logic [8:0] dark_level;

  assign centre = window[element(0, 0)*8 +: 8];
  assign threshold = window_position.threshold;
  assign bright_level = {1'b0, centre} + {1'b0, threshold};
  assign dark_level = {1'b0, centre} - {1'b0, threshold};

  // circle compares and excess over the threshold
  logic [15:0]      bright;
  logic [15:0]      dark;
  logic [15:0][7:0] excess;

  for (genvar i = 0; i < 16; i++) begin : g_circle
    localparam int ELEMENT = circle_element(i);

    logic [7:0] pixel;
    logic [7:0] bright_excess;
    logic [7:0] dark_excess;

    assign pixel = window[ELEMENT*8 +: 8];

    // bit 8 of a level is set when it lies outside 0 to 255, so no pixel can pass it
    assign bright[i] = ~bright_level[8] & (pixel > bright_level[7:0]);
    assign dark[i] = ~dark_level[8] & (pixel < dark_level[7:0]);
    assign bright_excess = pixel - bright_level[7:0];
    assign dark_excess = dark_level[7:0] - pixel;
    assign excess[i] = {8{bright[i]}} & bright_excess | {8{dark[i]}} & dark_excess;
  end

  // snapshot
  logic             snapshot_valid;
  logic             snapshot_clock;
  logic [15:0]      snapshot_bright;
  logic [15:0]      snapshot_dark;
  logic [15:0][7:0] snapshot_excess;
  position_t        snapshot_position;

  vfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_bright <= bright;
    snapshot_dark <= dark;
    snapshot_excess <= excess;
    snapshot_position <= window_position;
  end

  // contiguous arc of nine
  logic [23:0] bright_ring;
  logic [23:0] dark_ring;
  logic [15:0] bright_arc;
  logic [15:0] dark_arc;
  logic        bright_pass;
  logic        dark_pass;

  assign bright_ring = {snapshot_bright[7:0], snapshot_bright};
  assign dark_ring = {snapshot_dark[7:0], snapshot_dark};

  for (genvar start = 0; start < 16; start++) begin : g_arc
    assign bright_arc[start] = &bright_ring[start +: 9];
    assign dark_arc[start] = &dark_ring[start +: 9];
  end

  assign bright_pass = |bright_arc;
  assign dark_pass = |dark_arc;

  // Both sides are summed in groups of four because the arc test is not
  // known early enough to pick one side before the adders.
  logic [3:0][9:0] bright_group;
  logic [3:0][9:0] dark_group;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0][7:0] bright_term;
    logic [3:0][7:0] dark_term;

    for (genvar k = 0; k < 4; k++) begin : g_term
      assign bright_term[k] = {8{snapshot_bright[4*g+k]}} & snapshot_excess[4*g+k];
      assign dark_term[k] = {8{snapshot_dark[4*g+k]}} & snapshot_excess[4*g+k];
    end

    assign bright_group[g] = 10'(bright_term[0]) + 10'(bright_term[1]) + 10'(bright_term[2]) + 10'(bright_term[3]);
    assign dark_group[g] = 10'(dark_term[0]) + 10'(dark_term[1]) + 10'(dark_term[2]) + 10'(dark_term[3]);
  end

  // group sums
  logic            sum_valid;
  logic            sum_clock;
  logic [3:0][9:0] sum_bright_group;
  logic [3:0][9:0] sum_dark_group;
  logic            sum_bright_side;
  logic            sum_corner;
  position_t       sum_position;

  vfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (snapshot_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_bright_group <= bright_group;
    sum_dark_group <= dark_group;
    sum_bright_side <= bright_pass;
    sum_corner <= (bright_pass | dark_pass) & snapshot_position.score_position_valid;
    sum_position <= snapshot_position;
  end

  // score, rounded up from sixteenths
  logic [3:0][9:0] side_group;
  logic [7:0]      rounded_score;
  logic [7:0]      next_score;

  for (genvar g = 0; g < 4; g++) begin : g_side
    assign side_group[g] = sum_bright_side ? sum_bright_group[g] : sum_dark_group[g];
  end

  assign rounded_score = 8'((12'(side_group[0]) + 12'(side_group[1]) + 12'(side_group[2]) + 12'(side_group[3]) + 12'd15) >> 4);
  assign next_score = {8{sum_corner}} & rounded_score;

  logic score_clock;

  vfe_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clock (score_clock)
  );

  always_ff @(posedge score_clock) begin
    score <= next_score;
    score_position <= sum_position;
  end

  // stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
      sum_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      snapshot_valid <= window_valid;
      sum_valid <= snapshot_valid;
      score_valid <= sum_valid;
    end
  end

endmodule
