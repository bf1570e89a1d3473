module vfe_descriptor
  import vfe_pkg::*;
  import vfe_descriptor_pairs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic                   window_valid,
  output logic [255:0]           descriptor
);

  // pair compares, each straight into its own flop
  logic                  compare_clock;
  logic [PAIR_COUNT-1:0] compare_bits;

  vfe_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  for (genvar i = 0; i < PAIR_COUNT; i++) begin : g_pair
    always_ff @(posedge compare_clock) begin
      compare_bits[i] <= window[PAIR_FIRST[i]*8 +: 8] < window[PAIR_SECOND[i]*8 +: 8];
    end
  end

  // delay to the suppression decision
  logic [2:0]            stage_valid;
  logic [2:0]            stage_clock;
  logic [PAIR_COUNT-1:0] delayed_once;
  logic [PAIR_COUNT-1:0] delayed_twice;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], window_valid};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    vfe_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[s])
    );
  end

  always_ff @(posedge stage_clock[0]) begin
    delayed_once <= compare_bits;
  end

  always_ff @(posedge stage_clock[1]) begin
    delayed_twice <= delayed_once;
  end

  always_ff @(posedge stage_clock[2]) begin
    descriptor <= delayed_twice;
  end

endmodule
