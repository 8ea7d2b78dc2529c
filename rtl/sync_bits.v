module sync_bits #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] in,
  output [WIDTH-1:0] out
);

  reg [WIDTH*STAGES-1:0] chain;

  generate
    if (STAGES == 1) begin : single
      always @(posedge clk or posedge rst)
        if (rst)
          chain <= {WIDTH{1'b0}};
        else
          chain <= in;
    end else begin : several
      always @(posedge clk or posedge rst)
        if (rst)
          chain <= {(WIDTH*STAGES){1'b0}};
        else
          chain <= {chain[WIDTH*(STAGES-1)-1:0], in};
    end
  endgenerate

  assign out = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
