module reset_tree #(
  parameter integer BRANCHES = 1
) (
  input                 clk,
  input                 arst,
  output [BRANCHES-1:0] rst
);

  wire root;

  reset_sync synchronizer (.clk(clk), .arst(arst), .rst(root));

  // One release flop drives a primary clock network that reaches every unit
  // of the domain. In general routing, one flop per unit, the resets of the
  // whole design did not route on the full device.
  /* verilator lint_off SYNCASYNCNET */
  reg release_flop;
  /* verilator lint_on SYNCASYNCNET */

  always @(posedge clk or posedge arst)
    if (arst)
      release_flop <= 1'b1;
    else
      release_flop <= root;

  wire network;

  DCCA primary (.CLKI(release_flop), .CE(1'b1), .CLKO(network));

  assign rst = {BRANCHES{network}};

endmodule
