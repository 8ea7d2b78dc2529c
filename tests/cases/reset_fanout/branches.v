module lane (
  input  wire       clk,
  input  wire       rst,
  input  wire [7:0] data,
  output reg  [7:0] sum,
  output reg  [7:0] held
);

  always @(posedge clk)
    if (rst)
      sum <= 8'd0;
    else
      sum <= sum + data;

  always @(posedge clk or posedge rst)
    if (rst)
      held <= 8'h5a;
    else if (data[0])
      held <= data ^ sum;

endmodule

module branches (
  input  wire        clk,
  input  wire        arst,
  input  wire [31:0] data,
  output wire [63:0] sums
);

  reg  [1:0] chain;
  wire       dsp_rst;

  always @(posedge clk or posedge arst)
    if (arst)
      chain <= 2'b11;
    else
      chain <= {chain[0], 1'b0};

  (* keep *) reg copy;
  always @(posedge clk or posedge arst)
    if (arst)
      copy <= 1'b1;
    else
      copy <= chain[1];

  assign dsp_rst = copy;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : unit
      lane lane_k (.clk(clk), .rst(dsp_rst), .data(data[8 * k +: 8]),
                   .sum(sums[16 * k +: 8]), .held(sums[16 * k + 8 +: 8]));
    end
  endgenerate

endmodule
