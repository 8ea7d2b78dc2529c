module counter (
  input  wire        clk,
  input  wire        rst,
  input  wire        enable,
  input  wire [15:0] limit,
  output reg  [15:0] count,
  output reg  [15:0] remaining
);

  always @(posedge clk or posedge rst)
    if (rst) begin
      count     <= 16'd0;
      remaining <= 16'd0;
    end else begin
      if (enable)
        count <= count + 16'd1;
      remaining <= limit - count;
    end

endmodule
