module initial_table (
  input  wire       clk,
  input  wire       rst,
  input  wire       write_enable,
  input  wire [2:0] write_address,
  input  wire [2:0] read_address,
  input  wire [7:0] write_data,
  output reg  [7:0] upper_data,
  output reg  [7:0] short_data
);

  (* ram_style = "distributed" *)
  reg [7:0] upper [0:15];

  (* ram_style = "distributed" *)
  reg [7:0] short [0:3];

  initial begin
    upper[0]  = 8'h0f; upper[1]  = 8'h1e; upper[2]  = 8'h2d; upper[3]  = 8'h3c;
    upper[4]  = 8'h4b; upper[5]  = 8'h5a; upper[6]  = 8'h69; upper[7]  = 8'h78;
    upper[8]  = 8'h87; upper[9]  = 8'h96; upper[10] = 8'ha5; upper[11] = 8'hb4;
    upper[12] = 8'hc3; upper[13] = 8'hd2; upper[14] = 8'he1; upper[15] = 8'hf0;
    short[0]  = 8'h35; short[1]  = 8'hca; short[2]  = 8'h6e; short[3]  = 8'h91;
  end

  // only the upper half is used, so address bit 3 is a constant one
  wire [3:0] upper_write = {1'b1, write_address};
  wire [3:0] upper_read  = {1'b1, read_address};

  always @(posedge clk)
    if (write_enable) begin
      upper[upper_write]        <= write_data;
      short[write_address[1:0]] <= ~write_data;
    end

  always @(posedge clk or posedge rst)
    if (rst) begin
      upper_data <= 8'd0;
      short_data <= 8'd0;
    end else begin
      upper_data <= upper[upper_read];
      short_data <= short[read_address[1:0]];
    end

endmodule
