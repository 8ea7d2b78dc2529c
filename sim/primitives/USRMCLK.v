`timescale 1ps/1ps
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // the MCLK pad has no port, so a testbench probes this net
  /* verilator lint_off UNUSEDSIGNAL */
  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
