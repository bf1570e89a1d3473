`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  integer cycles;
  integer seed;
  integer cycle;

  // shift clock, 200 MHz
  always #2.5 clk = ~clk;

  vfe dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_pix_tdata  (64'd0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .cmd_data          (64'd0),
    .cmd_valid         (1'b0),
    .cmd_ready         (),
    .rsp_data          (),
    .rsp_valid         (),
    .rsp_ready         (1'b1),
    .m_axis_kp_tdata   (),
    .m_axis_kp_tvalid  (),
    .m_axis_kp_tready  (1'b1),
    .m_axis_kp_tlast   ()
  );

  // scan_in changes after each rising edge; scan_out is sampled just before the next
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    @(posedge clk);
    #0.1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      #4.8;
      $display("SHIFT %b %b", scan_in, scan_out);
      @(posedge clk);
      #0.1;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
