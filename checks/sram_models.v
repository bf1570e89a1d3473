`timescale 1ns/1ps

// The platform's fakeram models OR the write data into the stored word, so a word that starts
// unknown stays unknown after it is written. These models replace the word, as the macro does,
// and give unknown read data after any cycle without an enabled access.
module behavioural_sram #(
  parameter BITS = 128
) (
  output reg [BITS-1:0] rd_out,
  input      [7:0]      addr_in,
  input                 we_in,
  input      [BITS-1:0] wd_in,
  input                 clk,
  input                 ce_in
);

  reg [BITS-1:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {BITS{1'bx}};
    end else begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {BITS{1'bx}};
    end
  end

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  behavioural_sram #(.BITS(128)) u_memory (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                                           .clk(clk), .ce_in(ce_in));

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  behavioural_sram #(.BITS(64)) u_memory (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                                          .clk(clk), .ce_in(ce_in));

endmodule

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  behavioural_sram #(.BITS(256)) u_memory (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in),
                                           .clk(clk), .ce_in(ce_in));

endmodule
