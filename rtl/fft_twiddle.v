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

  // position in the frame and the exponent of the next input, kept together
  // so that the table address comes straight from a register
  reg  [INDEX_BITS-1:0] position;
  reg  [INDEX_BITS-1:0] exponent;
  reg  [INDEX_BITS-1:0] exponent_next;
  wire [INDEX_BITS-1:0] position_next = position + 1'b1;
  wire [1:0]            quarter = position[INDEX_BITS-1:INDEX_BITS-2];

  // an exponent of zero gives a product with 2^15, which equals the skipped
  // product
  always @(*) begin
    if (RADIX2 != 0)
      exponent_next = position_next[INDEX_BITS-1] ? {1'b0, position_next[INDEX_BITS-2:0]} : {INDEX_BITS{1'b0}};
    else if (&position[ENTRY_BITS-1:0])
      exponent_next = {INDEX_BITS{1'b0}};
    else
      exponent_next = exponent + {{(INDEX_BITS-2){1'b0}}, quarter[0], quarter[1]};
  end

  always @(posedge clk) begin
    if (rst) begin
      position <= {INDEX_BITS{1'b0}};
      exponent <= {INDEX_BITS{1'b0}};
    end else if (in_valid) begin
      position <= position_next;
      exponent <= exponent_next;
    end
  end

  // table read
  wire [ENTRY_BITS-1:0] table_address = exponent[ENTRY_BITS-1:0];
  reg  [31:0]   table_q;
  reg  [1:0]    quadrant_1, quadrant_2;
  reg signed [16:0] re_1, im_1, re_2, im_2;

  generate
    if (ENTRIES >= 256) begin : block_table
      (* rom_style = "block" *)
      reg [31:0] table_rom [0:ENTRIES-1];
      reg [31:0] table_read;
      integer k;
      initial
        for (k = 0; k < ENTRIES; k = k + 1)
          table_rom[k] = TABLE[32*k +: 32];
      always @(posedge clk)
        table_read <= table_rom[table_address];
      always @(posedge clk)
        table_q <= table_read;
    end else if (ENTRY_BITS > 5) begin : split_table
      // A table in LUTs of more than 32 entries is read in two steps, one
      // 32-entry part for each value of the upper address bits and then the
      // part chosen after their registers, at the latency of the block table.
      localparam PARTS = ENTRIES / 32;
      reg  [32*PARTS-1:0]   part_read;
      reg  [ENTRY_BITS-6:0] part_select;
      wire [31:0]           low = {27'd0, table_address[4:0]};
      integer part;
      always @(posedge clk) begin
        for (part = 0; part < PARTS; part = part + 1)
          part_read[32*part +: 32] <= TABLE[32*(32*part + low) +: 32];
        part_select <= table_address[ENTRY_BITS-1:5];
        table_q <= part_read[32*part_select +: 32];
      end
    end else begin : logic_table
      reg [31:0] table_read;
      always @(posedge clk)
        table_read <= TABLE[32*table_address +: 32];
      always @(posedge clk)
        table_q <= table_read;
    end
  endgenerate

  always @(posedge clk) begin
    quadrant_1 <= exponent[INDEX_BITS-1:INDEX_BITS-2];
    quadrant_2 <= quadrant_1;
    re_1 <= in_re;
    im_1 <= in_im;
    re_2 <= re_1;
    im_2 <= im_1;
  end

  // twiddle c + j d from the quadrant, conjugated for the forward transform
  wire signed [16:0] table_cos = {1'b0, table_q[31:16]};
  wire signed [16:0] table_sin = {1'b0, table_q[15:0]};
  reg  signed [16:0] twiddle_re, twiddle_im;
  reg                pair_sum, pair_negate;

  always @(*) begin
    case (quadrant_2)
      2'd0: begin
        twiddle_re = table_cos;
        twiddle_im = (INVERSE != 0) ? table_sin : -table_sin;
        pair_sum = (INVERSE != 0);
        pair_negate = 1'b0;
      end
      2'd1: begin
        twiddle_re = -table_sin;
        twiddle_im = (INVERSE != 0) ? table_cos : -table_cos;
        pair_sum = (INVERSE == 0);
        pair_negate = (INVERSE == 0);
      end
      2'd2: begin
        twiddle_re = -table_cos;
        twiddle_im = (INVERSE != 0) ? -table_sin : table_sin;
        pair_sum = (INVERSE != 0);
        pair_negate = 1'b1;
      end
      default: begin
        twiddle_re = table_sin;
        twiddle_im = (INVERSE != 0) ? -table_cos : table_cos;
        pair_sum = (INVERSE == 0);
        pair_negate = (INVERSE != 0);
      end
    endcase
  end

  // operands of k1 = a (c + d), k2 = d (a + b) and k3 = c (b - a) for the
  // input a + j b. c + d is cos + sin or cos - sin up to a sign, and the sign
  // moves to a, so that each operand takes a single adder
  reg signed [17:0] operand_c, operand_d, operand_pair;
  reg signed [17:0] operand_a, operand_ab, operand_ba;

  always @(posedge clk) begin
    operand_c <= {twiddle_re[16], twiddle_re};
    operand_d <= {twiddle_im[16], twiddle_im};
    operand_pair <= pair_sum ? table_cos + table_sin : table_cos - table_sin;
    operand_a <= pair_negate ? -{re_2[16], re_2} : {re_2[16], re_2};
    operand_ab <= re_2 + im_2;
    operand_ba <= im_2 - re_2;
  end

  // products, each fitting 35 bits, go to flops before any logic because the
  // multiplier rows can be far from the rest of the unit
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] product_1, product_2, product_3;
  /* verilator lint_on UNUSEDSIGNAL */

  multiplier multiply_1 (.clk(clk), .a(operand_a), .b(operand_pair), .p(product_1));
  multiplier multiply_2 (.clk(clk), .a(operand_ab), .b(operand_d), .p(product_2));
  multiplier multiply_3 (.clk(clk), .a(operand_ba), .b(operand_c), .p(product_3));

  reg signed [34:0] k1, k2, k3;

  always @(posedge clk) begin
    k1 <= product_1[34:0];
    k2 <= product_2[34:0];
    k3 <= product_3[34:0];
  end

  // real k1 - k2 and imaginary k1 + k3, rounding split at bit 15 to keep the
  // adders short, the carry of the low part with 2^14 added is read from its
  // top bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [16:0] re_low = $signed({2'b00, k1[14:0]}) - $signed({2'b00, k2[14:0]});
  wire        [15:0] im_low = {1'b0, k1[14:0]} + {1'b0, k3[14:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [19:0] high_1 = k1[34:15];
  wire signed [19:0] high_2 = k2[34:15];
  wire signed [19:0] high_3 = k3[34:15];
  wire signed [20:0] re_high = high_1 - high_2;
  wire signed [20:0] im_high = high_1 + high_3;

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
