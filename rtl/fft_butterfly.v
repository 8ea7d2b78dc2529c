module fft_butterfly #(
  parameter DEPTH = 1,
  parameter ROTATE = 0,
  parameter INVERSE = 0,
  parameter SCALE = 0,
  parameter BLOCK_ABOVE = 32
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

  localparam HALF_BIT = $clog2(DEPTH);
  localparam COUNT_WIDTH = HALF_BIT + 1 + ROTATE;

  function signed [16:0] saturate(input signed [17:0] value);
    begin
      if (value[17] != value[16])
        saturate = value[17] ? -17'sd65536 : 17'sd65535;
      else
        saturate = value[16:0];
    end
  endfunction

  // halving can still overflow, 65535 - (-65536) rounds up to 65536
  function signed [16:0] level_round(input signed [17:0] value);
    begin
      if (SCALE != 0)
        level_round = saturate({value[17], value[17:1]} + {17'd0, value[0]});
      else
        level_round = saturate(value);
    end
  endfunction

  // position in the frame
  reg [COUNT_WIDTH-1:0] count;

  always @(posedge clk) begin
    if (rst)
      count <= {COUNT_WIDTH{1'b0}};
    else if (in_valid)
      count <= count + 1'b1;
  end

  wire second = in_valid & count[HALF_BIT];
  wire rotate = (ROTATE != 0) & count[COUNT_WIDTH-1];

  // first half sample u against the arriving sample w, where -j (forward)
  // or +j (inverse) swaps the parts of w and turns the sum of one part into
  // a difference
  wire signed [16:0] u_re, u_im;
  wire signed [16:0] w_re = rotate ? in_im : in_re;
  wire signed [16:0] w_im = rotate ? in_re : in_im;

  reg second_1;

  always @(posedge clk) begin
    if (rst)
      second_1 <= 1'b0;
    else
      second_1 <= second;
  end

  wire signed [16:0] top_re, top_im, bottom_re, bottom_im;

  generate
    if (ROTATE != 0) begin : rotating

      wire negate_re = rotate & (INVERSE != 0);
      wire negate_im = rotate & (INVERSE == 0);
      reg signed [17:0] sum_re, sum_im, difference_re, difference_im;

      always @(posedge clk) begin
        sum_re <= negate_re ? u_re - w_re : u_re + w_re;
        difference_re <= negate_re ? u_re + w_re : u_re - w_re;
        sum_im <= negate_im ? u_im - w_im : u_im + w_im;
        difference_im <= negate_im ? u_im + w_im : u_im - w_im;
      end

      assign top_re = level_round(sum_re);
      assign top_im = level_round(sum_im);
      assign bottom_re = level_round(difference_re);
      assign bottom_im = level_round(difference_im);

    end else if (SCALE != 0) begin : halving

      // (u + w + 1) >> 1 in one carry chain and (u - w + 1) >> 1 from it
      /* verilator lint_off UNUSEDSIGNAL */
      wire [18:0] total_re = {u_re[16], u_re, 1'b1} + {w_re[16], w_re, 1'b1};
      wire [18:0] total_im = {u_im[16], u_im, 1'b1} + {w_im[16], w_im, 1'b1};
      /* verilator lint_on UNUSEDSIGNAL */
      reg  signed [16:0] half_re, half_im, w_re_1, w_im_1;

      always @(posedge clk) begin
        half_re <= total_re[18:2];
        half_im <= total_im[18:2];
        w_re_1 <= w_re;
        w_im_1 <= w_im;
      end

      assign top_re = half_re;
      assign top_im = half_im;
      assign bottom_re = saturate(half_re - w_re_1);
      assign bottom_im = saturate(half_im - w_im_1);

    end else begin : full

      reg signed [17:0] sum_re, sum_im, difference_re, difference_im;

      always @(posedge clk) begin
        sum_re <= u_re + w_re;
        sum_im <= u_im + w_im;
        difference_re <= u_re - w_re;
        difference_im <= u_im - w_im;
      end

      assign top_re = saturate(sum_re);
      assign top_im = saturate(sum_im);
      assign bottom_re = saturate(difference_re);
      assign bottom_im = saturate(difference_im);

    end
  endgenerate

  generate
    if (DEPTH == 1) begin : adjacent

      // pairs of neighbours need no feedback, the difference simply
      // follows its sum by one cycle
      reg signed [16:0] hold_re, hold_im, next_re, next_im;
      reg               next_valid;

      always @(posedge clk) begin
        if (in_valid & ~count[0]) begin
          hold_re <= in_re;
          hold_im <= in_im;
        end
        next_re <= bottom_re;
        next_im <= bottom_im;
      end

      assign u_re = hold_re;
      assign u_im = hold_im;

      always @(posedge clk) begin
        if (rst) begin
          next_valid <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          next_valid <= second_1;
          out_valid <= second_1 | next_valid;
        end
      end

      always @(posedge clk) begin
        out_re <= second_1 ? top_re : next_re;
        out_im <= second_1 ? top_im : next_im;
      end

    end else begin : feedback

      // the adder register is part of the loop, so the line is one shorter
      reg signed [16:0] in_re_1, in_im_1, u_re_1, u_im_1;
      reg               pending_1;
      wire [34:0]       line_in;
      wire [34:0]       line_out;
      wire              primed;

      fft_delay #(.DEPTH(DEPTH - 1), .WIDTH(35), .BLOCK_ABOVE(BLOCK_ABOVE)) line (
        .clk(clk),
        .rst(rst),
        .in_data(line_in),
        .out_data(line_out),
        .primed(primed)
      );

      assign u_re = line_out[33:17];
      assign u_im = line_out[16:0];

      always @(posedge clk) begin
        in_re_1 <= in_re;
        in_im_1 <= in_im;
        u_re_1 <= u_re;
        u_im_1 <= u_im;
      end

      always @(posedge clk) begin
        if (rst)
          pending_1 <= 1'b0;
        else
          pending_1 <= line_out[34] & primed & ~second;
      end

      assign line_in = second_1 ? {1'b1, bottom_re, bottom_im} : {1'b0, in_re_1, in_im_1};

      always @(posedge clk) begin
        if (rst)
          out_valid <= 1'b0;
        else
          out_valid <= second_1 | pending_1;
      end

      always @(posedge clk) begin
        out_re <= second_1 ? top_re : u_re_1;
        out_im <= second_1 ? top_im : u_im_1;
      end

    end
  endgenerate

endmodule
