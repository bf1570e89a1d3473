module vfe_record_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         list_record_valid,
  input  logic [63:0]  list_record_info,
  input  logic [255:0] list_record_descriptor,
  output logic         list_record_take,
  output logic         output_idle,
  output logic [127:0] m_axis_kp_tdata,
  output logic         m_axis_kp_tvalid,
  input  logic         m_axis_kp_tready,
  output logic         m_axis_kp_tlast
);

  logic holding;
  logic first_beat;
  logic last_beat;
  logic beat_transfer;

  assign m_axis_kp_tvalid = holding & ~reset;
  assign m_axis_kp_tlast = last_beat;
  assign beat_transfer = m_axis_kp_tvalid & m_axis_kp_tready;
  assign output_idle = ~holding;
  assign list_record_take = list_record_valid & (~holding | (beat_transfer & last_beat));

  // beat sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      first_beat <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      holding <= list_record_take | (holding & ~(beat_transfer & last_beat));
      first_beat <= list_record_take | (first_beat & ~beat_transfer);
      last_beat <= ~list_record_take & ((last_beat & ~beat_transfer) | (beat_transfer & ~first_beat & ~last_beat));
    end
  end

  // output register
  logic         new_record;
  logic         low_load;
  logic         high_load;
  logic         low_clock;
  logic         high_clock;
  logic         waiting_clock;
  logic [63:0]  low_word;
  logic [63:0]  high_word;
  logic [63:0]  waiting_low;
  logic [127:0] waiting_upper;

  // any load while idle or on the last beat is a new record, so the data select needs no ready
  assign new_record = ~holding | last_beat;
  assign low_load = list_record_take | (beat_transfer & ~last_beat);
  assign high_load = list_record_take | (beat_transfer & ~first_beat & ~last_beat);

  vfe_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  vfe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  vfe_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (list_record_take),
    .test_enable (scan_en),
    .gated_clock (waiting_clock)
  );

  always_ff @(posedge low_clock) begin
    if (new_record) begin
      low_word <= list_record_info;
    end else if (first_beat) begin
      low_word <= waiting_low;
    end else begin
      low_word <= waiting_upper[63:0];
    end
  end

  always_ff @(posedge high_clock) begin
    high_word <= new_record ? list_record_descriptor[127:64] : waiting_upper[127:64];
  end

  always_ff @(posedge waiting_clock) begin
    waiting_low <= list_record_descriptor[63:0];
    waiting_upper <= list_record_descriptor[255:128];
  end

  // descriptor bits 127:64 wait in the upper half during beat 0, which must read as zero
  assign m_axis_kp_tdata = {high_word & {64{~first_beat}}, low_word};

endmodule
