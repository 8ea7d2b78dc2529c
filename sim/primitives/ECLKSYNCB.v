`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // stop is taken while the clock is low, so the output never glitches
  reg gate;

  initial gate = 1'b1;

  always @(negedge ECLKI)
    gate <= ~STOP;

  assign ECLKO = ECLKI & gate;

endmodule
