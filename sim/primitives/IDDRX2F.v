`timescale 1ps/1ps
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // bits sampled on both edges of ECLK, newest in bit 0
  reg [6:0] history;
  reg [1:0] slip;
  reg [3:0] word;

  initial begin
    history = 7'd0;
    slip    = 2'd0;
    word    = 4'd0;
  end

  always @(posedge ECLK or negedge ECLK)
    history <= {history[5:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      word <= 4'd0;
      slip <= 2'd0;
    end else begin
      if (ALIGNWD)
        slip <= slip + 2'd1;
      word <= history[{1'b0, slip} +: 4];
    end

  assign Q0 = word[3];
  assign Q1 = word[2];
  assign Q2 = word[1];
  assign Q3 = word[0];

endmodule
