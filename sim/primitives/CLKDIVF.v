`timescale 1ps/1ps
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  localparam integer RATIO = (DIV == "2.0") ? 2 : (DIV == "4.0") ? 4 : 0;

  reg [1:0] count;
  reg       out;
  reg       slip_done;

  initial begin
    count     = 2'd0;
    out       = 1'b0;
    slip_done = 1'b0;
    if (RATIO == 0) begin
      $display("CLKDIVF: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  // ALIGNWD swallows one input cycle, which moves the output by one bit pair
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      count     <= 2'd0;
      out       <= 1'b0;
      slip_done <= 1'b0;
    end else if (ALIGNWD && !slip_done) begin
      slip_done <= 1'b1;
    end else begin
      if (!ALIGNWD)
        slip_done <= 1'b0;
      if ({30'd0, count} == RATIO / 2 - 1) begin
        count <= 2'd0;
        out   <= ~out;
      end else begin
        count <= count + 2'd1;
      end
    end

  assign CDIVX = out;

endmodule
