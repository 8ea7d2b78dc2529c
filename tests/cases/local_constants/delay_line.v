module delay_line #(
  parameter DEPTH = 6,
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg  [WIDTH-1:0] out_data
);

  reg [2:0] pointer;

  // one pointer serves both ports, and the word read is the one written
  // DEPTH samples earlier
  (* ram_style = "distributed", no_rw_check *)
  reg [WIDTH-1:0] cells [0:DEPTH-1];

  always @(posedge clk)
    if (in_valid)
      cells[pointer] <= in_data;

  always @(posedge clk or posedge rst)
    if (rst) begin
      pointer  <= 3'd0;
      out_data <= {WIDTH{1'b0}};
    end else if (in_valid) begin
      pointer  <= pointer == DEPTH - 1 ? 3'd0 : pointer + 3'd1;
      out_data <= cells[pointer];
    end

endmodule
