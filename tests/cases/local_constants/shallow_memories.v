module shallow_memories (
  input  wire       clk,
  input  wire       rst,
  input  wire [2:0] write_enable,
  input  wire [2:0] write_address,
  input  wire [2:0] read_address,
  input  wire [5:0] write_data,
  output wire [5:0] pair_data,
  output wire [5:0] quad_data,
  output wire [5:0] octet_data
);

  shallow_memory #(.DEPTH(2), .WIDTH(6)) pair (
    .clk(clk), .rst(rst), .write_enable(write_enable[0]),
    .write_address(write_address[0]), .read_address(read_address[0]),
    .write_data(write_data), .read_data(pair_data)
  );

  shallow_memory #(.DEPTH(4), .WIDTH(6)) quad (
    .clk(clk), .rst(rst), .write_enable(write_enable[1]),
    .write_address(write_address[1:0]), .read_address(read_address[1:0]),
    .write_data(write_data), .read_data(quad_data)
  );

  shallow_memory #(.DEPTH(8), .WIDTH(6)) octet (
    .clk(clk), .rst(rst), .write_enable(write_enable[2]),
    .write_address(write_address), .read_address(read_address),
    .write_data(write_data), .read_data(octet_data)
  );

endmodule

module shallow_memory #(
  parameter DEPTH = 4,
  parameter WIDTH = 6
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     write_enable,
  input  wire [$clog2(DEPTH)-1:0] write_address,
  input  wire [$clog2(DEPTH)-1:0] read_address,
  input  wire [WIDTH-1:0]         write_data,
  output reg  [WIDTH-1:0]         read_data
);

  (* ram_style = "distributed" *)
  reg [WIDTH-1:0] cells [0:DEPTH-1];

  always @(posedge clk)
    if (write_enable)
      cells[write_address] <= write_data;

  always @(posedge clk or posedge rst)
    if (rst)
      read_data <= {WIDTH{1'b0}};
    else
      read_data <= cells[read_address];

endmodule
