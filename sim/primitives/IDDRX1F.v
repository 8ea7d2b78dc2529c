`timescale 1ps/1ps
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg       rise;
  reg       fall;
  reg [1:0] word;

  initial begin
    rise = 1'b0;
    fall = 1'b0;
    word = 2'd0;
  end

  always @(posedge SCLK)
    rise <= D;

  always @(negedge SCLK)
    fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 2'd0;
    else
      word <= {rise, fall};

  assign Q0 = word[1];
  assign Q1 = word[0];

endmodule
