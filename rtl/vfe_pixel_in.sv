module vfe_pixel_in
  import vfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [63:0]               s_axis_pix_tdata,
  input  logic                      s_axis_pix_tvalid,
  output logic                      s_axis_pix_tready,
  input  logic                      s_axis_pix_tlast,
  input  logic                      s_axis_pix_tuser,
  input  logic [11:0]               width_setting,
  input  logic [11:0]               height_setting,
  input  logic [7:0]                threshold_setting,
  input  logic [7:0]                harris_k_setting,
  input  logic                      abort_request,
  output logic                      row_length_error,
  output logic                      frame_error,
  output logic                      frame_started,
  output logic [ADVANCE_COPIES-1:0] advance,
  output logic [7:0]                pixel,
  output position_t                 position
);

  // beat handshake
  logic       beat_valid;
  logic [2:0] lane;
  logic       last_lane;
  logic       accept;
  logic       frame_start;

  assign last_lane = lane == 3'd7;

  // the next beat is taken in the cycle in which lane 7 is unpacked, so a
  // stream with tvalid held high moves without a gap between beats
  assign s_axis_pix_tready = ~reset & (~beat_valid | last_lane);
  assign accept = s_axis_pix_tvalid & s_axis_pix_tready;
  assign frame_start = accept & s_axis_pix_tuser;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      lane <= 3'd0;
    end else begin
      if (accept) begin
        beat_valid <= 1'b1;
      end else if (last_lane) begin
        beat_valid <= 1'b0;
      end
      if (beat_valid) begin
        lane <= lane + 3'd1;
      end
    end
  end

  // beat register
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_clock;

  vfe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= s_axis_pix_tdata;
    beat_first <= s_axis_pix_tuser;
    beat_last <= s_axis_pix_tlast;
  end

  // frame settings
  logic [7:0]  last_group_index;
  logic [11:0] last_row;
  logic [7:0]  threshold;
  logic [7:0]  harris_k;
  logic [7:0]  frame_tag;
  logic [8:0]  width_groups;

  logic        settings_clock;

  assign width_groups = width_setting[11:3];

  vfe_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (reset | frame_start),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      last_group_index <= 8'd255;
      last_row <= 12'd4094;
      threshold <= 8'd20;
      harris_k <= 8'd10;
      frame_tag <= 8'd0;
    end else if (frame_start) begin
      last_group_index <= 8'(width_groups - 9'd1);
      last_row <= height_setting - 12'd1;
      threshold <= threshold_setting;
      harris_k <= harris_k_setting;
      frame_tag <= frame_tag + 8'd1;
    end
  end

  // row and frame counters
  logic [7:0]  group;
  logic [11:0] row;
  logic        frame_active;
  logic        frame_complete;
  logic        pixel_in_frame;
  logic        last_group;
  logic        frame_end;

  assign pixel_in_frame = beat_valid & frame_active;
  assign last_group = group == last_group_index;
  assign frame_end = pixel_in_frame & last_lane & last_group & (row == last_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= 8'd0;
      row <= 12'd0;
    end else if (frame_start) begin
      group <= 8'd0;
      row <= 12'd0;
    end else if (pixel_in_frame & last_lane) begin
      if (last_group) begin
        group <= 8'd0;
        row <= row + 12'd1;
      end else begin
        group <= group + 8'd1;
      end
    end
  end

  // an abort in the cycle of a frame start loses to it
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      frame_complete <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_complete <= 1'b0;
    end else if (abort_request) begin
      frame_active <= 1'b0;
      frame_complete <= 1'b0;
    end else if (frame_end) begin
      frame_active <= 1'b0;
      frame_complete <= 1'b1;
    end
  end

  // stream checks
  logic first_lane;
  logic early_frame_start;
  logic beat_after_frame;
  logic row_length_wrong;

  assign first_lane = beat_valid & (lane == 3'd0);
  assign early_frame_start = frame_start & frame_active & ~frame_end & ~abort_request;
  assign beat_after_frame = first_lane & ~beat_first & frame_complete;
  assign row_length_wrong = first_lane & frame_active & (beat_last ^ last_group);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_length_error <= 1'b0;
      frame_error <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      row_length_error <= row_length_wrong;
      frame_error <= early_frame_start | beat_after_frame;
      frame_started <= frame_start;
    end
  end

  // advance
  logic       advance_next;
  logic [2:0] sequence_count;

  assign advance_next = pixel_in_frame & ~abort_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= 3'd0;
    end else if (advance_next) begin
      sequence_count <= sequence_count + 3'd1;
    end
  end

  // each copy drives a few clock gates of its own, so the copies must not be merged
  for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : g_advance
    (* keep *) logic advance_copy;

    always_ff @(posedge clk) begin
      if (reset) begin
        advance_copy <= 1'b0;
      end else begin
        advance_copy <= advance_next;
      end
    end

    assign advance[copy] = advance_copy;
  end

  // incoming pixel and its positions
  logic [10:0] column;
  logic        past_column_6;
  logic [10:0] centre_column;
  logic [11:0] centre_row;
  logic        centre_valid;
  logic        score_position_valid;
  position_t   position_next;

  assign column = {group, lane};
  assign past_column_6 = (group != 8'd0) | last_lane;

  // a centre left of column 7 wraps to the end of the row above
  always_comb begin
    if (past_column_6) begin
      centre_column = column - 11'd7;
      centre_row = row - 12'd7;
    end else begin
      centre_column = {last_group_index, lane + 3'd1};
      centre_row = row - 12'd8;
    end
  end

  assign centre_valid = (column >= 11'd14) & (row >= 12'd14);
  assign score_position_valid = ((column >= 11'd9) & (row >= 12'd9))
                              | ((column <= 11'd2) & (row >= 12'd10));

  assign position_next = '{column,
                           last_group,
                           centre_column,
                           centre_row,
                           centre_valid,
                           score_position_valid,
                           frame_tag,
                           threshold,
                           harris_k,
                           sequence_count};

  always_ff @(posedge clk) begin
    pixel <= beat_data[lane*8 +: 8];
    position <= position_next;
  end

endmodule
