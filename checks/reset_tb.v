`timescale 1ns/1ps

module reset_tb;

  localparam BEATS = 4;
  localparam [63:0] READ_ID = 64'h01A5_0000_0000_0000;
  localparam [63:0] ID_REPLY = 64'h01A5_0000_5646_4501;

  reg clk = 0;
  reg rst_n = 0;
  reg [63:0] pixel_data = 0;
  reg pixel_valid = 0;
  reg pixel_user = 0;
  reg [63:0] command = 0;
  reg command_valid = 0;
  wire pixel_ready;
  wire command_ready;
  wire [63:0] reply;
  wire reply_valid;
  wire keypoint_valid;
  wire keypoint_last;
  wire [15:0] scan_out;
  wire [127:0] keypoint_data;

  integer cycle = 0;
  integer beats = 0;
  integer commands = 0;
  integer replies = 0;
  integer unknown = 0;
  reg [63:0] reply_seen = 64'bx;

  always #0.4545 clk = ~clk;

  vfe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .s_axis_pix_tdata  (pixel_data),
    .s_axis_pix_tvalid (pixel_valid),
    .s_axis_pix_tready (pixel_ready),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (pixel_user),
    .cmd_data          (command),
    .cmd_valid         (command_valid),
    .cmd_ready         (command_ready),
    .rsp_data          (reply),
    .rsp_valid         (reply_valid),
    .rsp_ready         (1'b1),
    .m_axis_kp_tdata   (keypoint_data),
    .m_axis_kp_tvalid  (keypoint_valid),
    .m_axis_kp_tready  (1'b1),
    .m_axis_kp_tlast   (keypoint_last)
  );

  task check_known;
    input [8*24-1:0] name;
    input value;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      $display("UNKNOWN cycle %0d %0s", cycle, name);
    end
  endtask

  // Edge 0 is the first to sample rst_n low and edge 2 the first to sample it high (k = 2), so
  // the four handshake outputs are low in cycles 1 and 2 and every control output is known from
  // cycle 3 on.
  always @(posedge clk) begin
    #0.1;
    cycle = cycle + 1;
    if (cycle >= 1) begin
      check_known("s_axis_pix_tready", pixel_ready);
      check_known("cmd_ready", command_ready);
      check_known("rsp_valid", reply_valid);
      check_known("m_axis_kp_tvalid", keypoint_valid);
    end
    if (cycle >= 3)
      check_known("m_axis_kp_tlast", keypoint_last);
    if (cycle >= 1 && cycle <= 2 && (pixel_ready !== 1'b0 || command_ready !== 1'b0 || reply_valid !== 1'b0 ||
                                      keypoint_valid !== 1'b0)) begin
      unknown = unknown + 1;
      $display("NOT_LOW cycle %0d", cycle);
    end
  end

  // transfers complete at the rising edge
  always @(posedge clk) begin
    if (pixel_valid === 1'b1 && pixel_ready === 1'b1)
      beats <= beats + 1;
    if (command_valid === 1'b1 && command_ready === 1'b1)
      commands <= commands + 1;
    if (reply_valid === 1'b1) begin
      replies <= replies + 1;
      reply_seen <= reply;
    end
  end

  initial begin
    cycle = -1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    rst_n = 1;

    // pixels and a read of the identifier from cycle k+1 on
    @(posedge clk);
    #0.2;
    pixel_valid = 1;
    pixel_user = 1;
    pixel_data = 64'h0807_0605_0403_0201;
    command_valid = 1;
    command = READ_ID;
    repeat (40) begin
      @(posedge clk);
      #0.2;
      if (commands > 0)
        command_valid = 0;
      if (beats > 0)
        pixel_user = 0;
      pixel_data = pixel_data + 64'h0808_0808_0808_0808;
      if (beats >= BEATS)
        pixel_valid = 0;
    end

    $display("RESET beats %0d commands %0d replies %0d unknown %0d reply %h", beats, commands, replies, unknown,
             reply_seen);
    if (beats >= BEATS && commands == 1 && replies == 1 && unknown == 0 && reply_seen === ID_REPLY)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
