module reset_sync (
  input  clk,
  input  arst,
  output rst
);

  reg [1:0] stages;

  always @(posedge clk or posedge arst)
    if (arst)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};

  assign rst = stages[1];

endmodule
