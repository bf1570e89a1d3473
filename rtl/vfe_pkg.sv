package vfe_pkg;

  // side information that travels with each window position
  typedef struct packed {
    logic [10:0] column;
    logic        last_group;
    logic [10:0] centre_column;
    logic [11:0] centre_row;
    logic        centre_valid;
    logic        score_position_valid;
    logic [7:0]  frame_tag;
    logic [7:0]  threshold;
    logic [7:0]  harris_k;
    logic [2:0]  sequence_number;
  } position_t;

  localparam int WINDOW_SIDE = 15;
  localparam int WINDOW_BITS = WINDOW_SIDE * WINDOW_SIDE * 8;
  localparam int BUFFER_ROWS = 14;
  localparam int ADVANCE_COPIES = 11;

endpackage
