module endpoints_top (
  input  wire       clk,
  input  wire [7:0] d,
  output wire [7:0] q,
  output reg        flag
);

  reg [15:0] total;
  reg [15:0] mixed;

  always @(posedge clk) begin
    total <= total + {d, d} ^ (total >> 3);
    mixed <= mixed + (total[7:0] * total[15:8]);
    flag <= (mixed == 16'h1234) | (total[3:0] * mixed[7:4] > 8'd100);
  end

  assign q = mixed[15:8];

endmodule
