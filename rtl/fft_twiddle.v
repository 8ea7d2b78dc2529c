module fft_twiddle #(
  parameter LENGTH = 16,
  parameter RADIX2 = 0,
  parameter INVERSE = 0
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               in_valid,
  input  wire signed [16:0] in_re,
  input  wire signed [16:0] in_im,
  output reg                out_valid,
  output reg  signed [16:0] out_re,
  output reg  signed [16:0] out_im
);

  localparam INDEX_BITS = $clog2(LENGTH);
  localparam ENTRIES = LENGTH / 4;
  localparam ENTRY_BITS = INDEX_BITS - 2;

  // quarter wave {cos, sin}, both round(2^15 x) and never negative
  function [32*ENTRIES-1:0] quarter_table(input integer length);
    integer r;
    integer c;
    integer s;
    reg [31:0] entry;
    begin
      for (r = ENTRIES - 1; r >= 0; r = r - 1) begin
        c = $rtoi($floor(32768.0 * $cos(6.283185307179586 * r / length) + 0.5));
        s = $rtoi($floor(32768.0 * $sin(6.283185307179586 * r / length) + 0.5));
        entry = c * 65536 + s;
        quarter_table = {quarter_table[32*ENTRIES-33:0], entry};
      end
    end
  endfunction

  localparam [32*ENTRIES-1:0] TABLE = quarter_table(LENGTH);

  // position in the frame
  reg [INDEX_BITS-1:0] position;

  always @(posedge clk) begin
    if (rst)
      position <= {INDEX_BITS{1'b0}};
    else if (in_valid)
      position <= position + 1'b1;
  end

  // exponent, where zero gives a product with 2^15 that equals the
  // skipped product
  wire [1:0]    quarter = position[INDEX_BITS-1:INDEX_BITS-2];
  wire [INDEX_BITS-1:0] index = {2'b00, position[ENTRY_BITS-1:0]};
  reg  [INDEX_BITS-1:0] exponent;

  always @(*) begin
    if (RADIX2 != 0)
      exponent = position[INDEX_BITS-1] ? {1'b0, position[INDEX_BITS-2:0]} : {INDEX_BITS{1'b0}};
    else
      case (quarter)
        2'd0: exponent = {INDEX_BITS{1'b0}};
        2'd1: exponent = index << 1;
        2'd2: exponent = index;
        default: exponent = index + (index << 1);
      endcase
  end

  reg [INDEX_BITS-1:0] exponent_1;
  reg signed [16:0] re_1, im_1;

  always @(posedge clk) begin
    exponent_1 <= exponent;
    re_1 <= in_re;
    im_1 <= in_im;
  end

  // table read
  wire [ENTRY_BITS-1:0] table_address = exponent_1[ENTRY_BITS-1:0];
  reg  [31:0]   table_read;
  reg  [31:0]   table_q;
  reg  [1:0]    quadrant_2, quadrant_3;
  reg signed [16:0] re_2, im_2, re_3, im_3;

  generate
    if (ENTRIES >= 256) begin : block_table
      (* rom_style = "block" *)
      reg [31:0] table_rom [0:ENTRIES-1];
      integer k;
      initial
        for (k = 0; k < ENTRIES; k = k + 1)
          table_rom[k] = TABLE[32*k +: 32];
      always @(posedge clk)
        table_read <= table_rom[table_address];
    end else begin : logic_table
      always @(posedge clk)
        table_read <= TABLE[32*table_address +: 32];
    end
  endgenerate

  always @(posedge clk) begin
    quadrant_2 <= exponent_1[INDEX_BITS-1:INDEX_BITS-2];
    quadrant_3 <= quadrant_2;
    table_q <= table_read;
    re_2 <= re_1;
    im_2 <= im_1;
    re_3 <= re_2;
    im_3 <= im_2;
  end

  // twiddle from the quadrant, conjugated for the forward transform
  wire signed [16:0] table_cos = {1'b0, table_q[31:16]};
  wire signed [16:0] table_sin = {1'b0, table_q[15:0]};
  reg  signed [16:0] w_re, w_im, re_4, im_4;

  always @(posedge clk) begin
    case (quadrant_3)
      2'd0: begin w_re <= table_cos;  w_im <= (INVERSE != 0) ? table_sin : -table_sin; end
      2'd1: begin w_re <= -table_sin; w_im <= (INVERSE != 0) ? table_cos : -table_cos; end
      2'd2: begin w_re <= -table_cos; w_im <= (INVERSE != 0) ? -table_sin : table_sin; end
      default: begin w_re <= table_sin; w_im <= (INVERSE != 0) ? -table_cos : table_cos; end
    endcase
    re_4 <= re_3;
    im_4 <= im_3;
  end

  // multiplier operands, every one fits 18 bits
  reg signed [16:0] mult_c, mult_dc, mult_cd, mult_a, mult_b;
  reg signed [17:0] mult_ab;

  always @(posedge clk) begin
    mult_c <= w_re;
    mult_dc <= w_im - w_re;
    mult_cd <= w_re + w_im;
    mult_a <= re_4;
    mult_b <= im_4;
    mult_ab <= re_4 + im_4;
  end

  // three products
  reg signed [34:0] product_1, product_2, product_3;

  always @(posedge clk) begin
    product_1 <= mult_c * mult_ab;
    product_2 <= mult_a * mult_dc;
    product_3 <= mult_b * mult_cd;
  end

  // rounding split at bit 15 to keep the adders short, the carry of the
  // low part with 2^14 added is read from its top bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [16:0] re_low = $signed({2'b00, product_1[14:0]}) - $signed({2'b00, product_3[14:0]});
  wire        [15:0] im_low = {1'b0, product_1[14:0]} + {1'b0, product_2[14:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [19:0] high_1 = product_1[34:15];
  wire signed [19:0] high_2 = product_2[34:15];
  wire signed [19:0] high_3 = product_3[34:15];
  wire signed [20:0] re_high = high_1 - high_3;
  wire signed [20:0] im_high = high_1 + high_2;

  reg signed [2:0] re_carry, im_carry;

  always @(*) begin
    case (re_low[16:14])
      3'b001: re_carry = 3'sd1;
      3'b110: re_carry = -3'sd1;
      default: re_carry = 3'sd0;
    endcase
    case (im_low[15:14])
      2'b00: im_carry = 3'sd0;
      2'b11: im_carry = 3'sd2;
      default: im_carry = 3'sd1;
    endcase
  end

  reg signed [20:0] re_high_7, im_high_7;
  reg signed [2:0]  re_carry_7, im_carry_7;

  always @(posedge clk) begin
    re_high_7 <= re_high;
    im_high_7 <= im_high;
    re_carry_7 <= re_carry;
    im_carry_7 <= im_carry;
  end

  function signed [16:0] saturate(input signed [20:0] value);
    begin
      if (value[20:16] != {5{value[20]}})
        saturate = value[20] ? -17'sd65536 : 17'sd65535;
      else
        saturate = value[16:0];
    end
  endfunction

  always @(posedge clk) begin
    out_re <= saturate(re_high_7 + {{18{re_carry_7[2]}}, re_carry_7});
    out_im <= saturate(im_high_7 + {{18{im_carry_7[2]}}, im_carry_7});
  end

  // valid pipeline
  reg [6:0] valid_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 7'd0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], in_valid};
      out_valid <= valid_pipe[6];
    end
  end

endmodule
