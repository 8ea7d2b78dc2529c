module memory_shapes (
  input             clk,
  input      [4:0]  write,
  input      [13:0] write_address,
  input      [13:0] read_address,
  input      [35:0] data,
  input      [1:0]  byte_enable,
  output reg [17:0] plain_q,
  output reg [35:0] table_q,
  output reg [8:0]  nine_q,
  output reg [3:0]  four_q,
  output reg [1:0]  two_q,
  output reg [17:0] byte_q,
  output reg [17:0] through_q,
  output     [17:0] held_q
);

  reg [17:0] plain   [0:1023];
  reg [35:0] table_rom [0:511];
  reg [8:0]  nine    [0:2047];
  reg [3:0]  four    [0:4095];
  reg [1:0]  two     [0:8191];
  reg [17:0] bytes   [0:1023];
  reg [17:0] through [0:1023];

  integer i;

  // contents that differ in every field, so a misplaced bit shows
  initial begin
    for (i = 0; i < 1024; i = i + 1)
      plain[i] = {i[9:1] * 9'd11, i[9:1] ^ {i[0], 8'h6c}};
    for (i = 0; i < 512; i = i + 1)
      table_rom[i] = {i[8:0] ^ 9'h15a, i[8:0] * 9'd7, ~i[8:0], i[8:0] * 9'd13 + 9'd5};
    for (i = 0; i < 2048; i = i + 1)
      nine[i] = i[10:2] ^ {i[1:0], 7'h33};
    for (i = 0; i < 4096; i = i + 1)
      four[i] = i[3:0] ^ i[7:4] ^ i[11:8] ^ 4'h9;
    for (i = 0; i < 8192; i = i + 1)
      two[i] = i[1:0] ^ i[3:2] ^ i[12:11];
    plain_q   = 18'd0;
    table_q   = 36'd0;
    nine_q    = 9'd0;
    four_q    = 4'd0;
    two_q     = 2'd0;
    byte_q    = 18'd0;
    through_q = 18'd0;
  end

  // simple dual port, old data on a collision
  always @(posedge clk) begin
    if (write[0])
      plain[write_address[9:0]] <= data[17:0];
    plain_q <= plain[read_address[9:0]];
  end

  // wide table
  always @(posedge clk)
    table_q <= table_rom[read_address[8:0]];

  // narrow memories with contents
  always @(posedge clk) begin
    if (write[1])
      nine[write_address[10:0]] <= data[8:0];
    nine_q <= nine[read_address[10:0]];
  end

  always @(posedge clk) begin
    if (write[2])
      four[write_address[11:0]] <= data[3:0];
    four_q <= four[read_address[11:0]];
  end

  always @(posedge clk)
    two_q <= two[read_address[12:0]];

  // byte enables
  always @(posedge clk) begin
    if (write[3] && byte_enable[0])
      bytes[write_address[9:0]][8:0] <= data[8:0];
    if (write[3] && byte_enable[1])
      bytes[write_address[9:0]][17:9] <= data[17:9];
    byte_q <= bytes[read_address[9:0]];
  end

  // output register inside the block RAM, which the synthesis tool does not
  // infer, so the netlist takes an instance
`ifdef SYNTHESIS
  wire [9:0] write_line = write_address[9:0];
  wire [9:0] read_line = read_address[9:0];

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) held (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(write[0]),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_line[9]), .ADA12(write_line[8]), .ADA11(write_line[7]), .ADA10(write_line[6]),
    .ADA9(write_line[5]), .ADA8(write_line[4]), .ADA7(write_line[3]), .ADA6(write_line[2]),
    .ADA5(write_line[1]), .ADA4(write_line[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .DIA17(data[17]), .DIA16(data[16]), .DIA15(data[15]), .DIA14(data[14]), .DIA13(data[13]),
    .DIA12(data[12]), .DIA11(data[11]), .DIA10(data[10]), .DIA9(data[9]), .DIA8(data[8]),
    .DIA7(data[7]), .DIA6(data[6]), .DIA5(data[5]), .DIA4(data[4]), .DIA3(data[3]),
    .DIA2(data[2]), .DIA1(data[1]), .DIA0(data[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_line[9]), .ADB12(read_line[8]), .ADB11(read_line[7]), .ADB10(read_line[6]),
    .ADB9(read_line[5]), .ADB8(read_line[4]), .ADB7(read_line[3]), .ADB6(read_line[2]),
    .ADB5(read_line[1]), .ADB4(read_line[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(held_q[17]), .DOB16(held_q[16]), .DOB15(held_q[15]), .DOB14(held_q[14]),
    .DOB13(held_q[13]), .DOB12(held_q[12]), .DOB11(held_q[11]), .DOB10(held_q[10]),
    .DOB9(held_q[9]), .DOB8(held_q[8]), .DOB7(held_q[7]), .DOB6(held_q[6]), .DOB5(held_q[5]),
    .DOB4(held_q[4]), .DOB3(held_q[3]), .DOB2(held_q[2]), .DOB1(held_q[1]), .DOB0(held_q[0])
  );
`else
  reg [17:0] held [0:1023];
  reg [17:0] held_read = 18'd0;
  reg [17:0] held_out = 18'd0;

  initial
    for (i = 0; i < 1024; i = i + 1)
      held[i] = 18'd0;

  always @(posedge clk) begin
    if (write[0])
      held[write_address[9:0]] <= data[17:0];
    held_read <= held[read_address[9:0]];
    held_out <= held_read;
  end

  assign held_q = held_out;
`endif

  // single port, new data on a write
  always @(posedge clk)
    if (write[4]) begin
      through[write_address[9:0]] <= data[17:0];
      through_q <= data[17:0];
    end else begin
      through_q <= through[write_address[9:0]];
    end

endmodule
