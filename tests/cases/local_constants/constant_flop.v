module constant_flop (
  input  wire        clk,
  input  wire        rst,
  input  wire [35:0] low_set,
  input  wire [35:0] high_set,
  output reg  [35:0] low_seen,
  output reg  [35:0] high_seen,
  output reg         started
);

  wire [35:0] low_flags;
  wire [35:0] high_flags;

  sticky_flags low (.clk(clk), .rst(rst), .set(low_set), .seen(low_flags));
  sticky_flags high (.clk(clk), .rst(rst), .set(high_set), .seen(high_flags));

  // registered again so that the flag flops keep their instance names
  always @(posedge clk or posedge rst)
    if (rst) begin
      low_seen  <= 36'd0;
      high_seen <= 36'd0;
      started   <= 1'b0;
    end else begin
      low_seen  <= low_flags;
      high_seen <= high_flags;
      started   <= 1'b1;
    end

endmodule

module sticky_flags (
  input  wire        clk,
  input  wire        rst,
  input  wire [35:0] set,
  output reg  [35:0] seen
);

  integer i;

  always @(posedge clk or posedge rst)
    if (rst)
      seen <= 36'd0;
    else
      for (i = 0; i < 36; i = i + 1)
        if (set[i])
          seen[i] <= 1'b1;

endmodule
