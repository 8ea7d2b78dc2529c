module multiplier (
  input  wire        clk,
  input  wire        rst,
  input  wire [17:0] a,
  input  wire [17:0] b,
  input  wire [17:0] c,
  output wire [35:0] block_product,
  output reg  [35:0] inferred_product
);

  reg signed [17:0] a_q;
  reg signed [17:0] c_q;
  reg signed [35:0] product_q;

  // registered inside the block, with the enable and reset tied off as in
  // the front end
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"), .GSR("DISABLED"), .RESETMODE("SYNC")
  ) block (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
    .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
    .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
    .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
    .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P35(block_product[35]), .P34(block_product[34]), .P33(block_product[33]),
    .P32(block_product[32]), .P31(block_product[31]), .P30(block_product[30]),
    .P29(block_product[29]), .P28(block_product[28]), .P27(block_product[27]),
    .P26(block_product[26]), .P25(block_product[25]), .P24(block_product[24]),
    .P23(block_product[23]), .P22(block_product[22]), .P21(block_product[21]),
    .P20(block_product[20]), .P19(block_product[19]), .P18(block_product[18]),
    .P17(block_product[17]), .P16(block_product[16]), .P15(block_product[15]),
    .P14(block_product[14]), .P13(block_product[13]), .P12(block_product[12]),
    .P11(block_product[11]), .P10(block_product[10]), .P9(block_product[9]),
    .P8(block_product[8]), .P7(block_product[7]), .P6(block_product[6]),
    .P5(block_product[5]), .P4(block_product[4]), .P3(block_product[3]),
    .P2(block_product[2]), .P1(block_product[1]), .P0(block_product[0])
  );

  always @(posedge clk or posedge rst)
    if (rst) begin
      a_q              <= 18'd0;
      c_q              <= 18'd0;
      product_q        <= 36'd0;
      inferred_product <= 36'd0;
    end else begin
      a_q              <= a;
      c_q              <= c;
      product_q        <= a_q * c_q;
      inferred_product <= product_q;
    end

endmodule
