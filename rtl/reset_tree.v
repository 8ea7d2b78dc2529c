module reset_tree #(
  parameter integer BRANCHES = 1
) (
  input                 clk,
  input                 arst,
  output [BRANCHES-1:0] rst
);

  wire root;

  reset_sync synchronizer (.clk(clk), .arst(arst), .rst(root));

  // One flop per branch, each placed by its own loads, so that every release
  // is a timed net of a few hundred loads in general routing. keep stops
  // synthesis from merging the branches back into one net.
  genvar b;
  generate
    for (b = 0; b < BRANCHES; b = b + 1) begin : branch
      // each branch is taken synchronously by its unit and also clears the
      // crossing FIFOs and handshakes asynchronously
      /* verilator lint_off SYNCASYNCNET */
      reg copy;
      /* verilator lint_on SYNCASYNCNET */

      (* keep *)
      always @(posedge clk or posedge arst)
        if (arst)
          copy <= 1'b1;
        else
          copy <= root;

      assign rst[b] = copy;
    end
  endgenerate

endmodule
