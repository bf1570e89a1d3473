module vfe #(
  parameter int HARRIS_SIZE = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [63:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  input  logic [63:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  output logic [63:0]  rsp_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] m_axis_kp_tdata,
  output logic         m_axis_kp_tvalid,
  input  logic         m_axis_kp_tready,
  output logic         m_axis_kp_tlast
);

  import vfe_pkg::*;

  // chains are stitched in the layout
  assign scan_out = '0;

  logic reset;

  vfe_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // configuration and status
  logic [11:0] width_setting;
  logic [11:0] height_setting;
  logic [7:0]  threshold_setting;
  logic [7:0]  harris_k_setting;
  logic        row_length_error;
  logic        frame_error;
  logic        frame_started;
  logic        keypoint_stored;
  logic        keypoint_dropped;
  logic [8:0]  list_level;
  logic        flush_request;
  logic        abort_request;

  vfe_command u_command (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .width_setting     (width_setting),
    .height_setting    (height_setting),
    .threshold_setting (threshold_setting),
    .harris_k_setting  (harris_k_setting),
    .row_length_error  (row_length_error),
    .frame_error       (frame_error),
    .frame_started     (frame_started),
    .keypoint_stored   (keypoint_stored),
    .keypoint_dropped  (keypoint_dropped),
    .list_level        (list_level),
    .flush_request     (flush_request),
    .abort_request     (abort_request)
  );

  // pixel stream
  logic [ADVANCE_COPIES-1:0] advance;
  logic [7:0]                pixel;
  position_t                 pixel_position;

  vfe_pixel_in u_pixel_in (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .width_setting     (width_setting),
    .height_setting    (height_setting),
    .threshold_setting (threshold_setting),
    .harris_k_setting  (harris_k_setting),
    .abort_request     (abort_request),
    .row_length_error  (row_length_error),
    .frame_error       (frame_error),
    .frame_started     (frame_started),
    .advance           (advance),
    .pixel             (pixel),
    .position          (pixel_position)
  );

  // line buffers and window
  logic [BUFFER_ROWS*8-1:0] column_pixels;

  vfe_line_buffer u_line_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .advance       (advance[6:0]),
    .pixel         (pixel),
    .column        (pixel_position.column),
    .last_group    (pixel_position.last_group),
    .column_pixels (column_pixels)
  );

  logic [WINDOW_BITS-1:0] window;
  logic                   window_valid;
  position_t              window_position;

  vfe_window u_window (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (advance[10:7]),
    .newest_column   ({column_pixels, pixel}),
    .pixel_position  (pixel_position),
    .window          (window),
    .window_valid    (window_valid),
    .window_position (window_position)
  );

  // corner score and suppression
  logic      score_valid;
  logic [7:0] score;
  position_t score_position;

  vfe_fast u_fast (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .window          (window),
    .window_valid    (window_valid),
    .window_position (window_position),
    .score_valid     (score_valid),
    .score           (score),
    .score_position  (score_position)
  );

  logic       decision_valid;
  logic       keep;
  logic [7:0] centre_score;
  position_t  decision_position;

  vfe_suppress u_suppress (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .score_valid       (score_valid),
    .score             (score),
    .score_position    (score_position),
    .decision_valid    (decision_valid),
    .keep              (keep),
    .centre_score      (centre_score),
    .decision_position (decision_position)
  );

  // descriptor and Harris response
  logic [255:0] descriptor;

  vfe_descriptor u_descriptor (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .window       (window),
    .window_valid (window_valid),
    .descriptor   (descriptor)
  );

  logic [23:0] harris_response;
  logic        harris_saturated;

  vfe_harris #(
    .SIZE (HARRIS_SIZE)
  ) u_harris (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .window          (window),
    .window_valid    (window_valid),
    .window_position (window_position),
    .read_sequence   (decision_position.sequence_number),
    .response        (harris_response),
    .saturated       (harris_saturated)
  );

  // record assembly
  logic        record_valid;
  logic [63:0] record_info;

  assign record_valid = decision_valid & keep;
  assign record_info = {harris_response,
                        decision_position.frame_tag,
                        centre_score,
                        decision_position.centre_row,
                        harris_saturated,
                        decision_position.centre_column};

  // keypoint list and output
  logic         list_record_valid;
  logic [63:0]  list_record_info;
  logic [255:0] list_record_descriptor;
  logic         list_record_take;
  logic         output_idle;

  vfe_keypoint_list u_keypoint_list (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .record_valid           (record_valid),
    .record_info            (record_info),
    .record_descriptor      (descriptor),
    .flush_request          (flush_request),
    .keypoint_stored        (keypoint_stored),
    .keypoint_dropped       (keypoint_dropped),
    .list_level             (list_level),
    .output_idle            (output_idle),
    .list_record_valid      (list_record_valid),
    .list_record_info       (list_record_info),
    .list_record_descriptor (list_record_descriptor),
    .list_record_take       (list_record_take)
  );

  vfe_record_out u_record_out (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .list_record_valid      (list_record_valid),
    .list_record_info       (list_record_info),
    .list_record_descriptor (list_record_descriptor),
    .list_record_take       (list_record_take),
    .output_idle            (output_idle),
    .m_axis_kp_tdata        (m_axis_kp_tdata),
    .m_axis_kp_tvalid       (m_axis_kp_tvalid),
    .m_axis_kp_tready       (m_axis_kp_tready),
    .m_axis_kp_tlast        (m_axis_kp_tlast)
  );

endmodule
