module fft_r22sdf #(
  parameter LOG2N = 10,
  parameter INVERSE = 0,
  parameter [LOG2N-1:0] SCALE = 0,
  // delay lines longer than this many words go to block RAM
  parameter BLOCK_ABOVE = 32
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               in_valid,
  input  wire signed [16:0] in_re,
  input  wire signed [16:0] in_im,
  output reg                out_valid,
  output reg  signed [16:0] out_re,
  output reg  signed [16:0] out_im,
  output reg  [LOG2N-1:0]   out_index,
  output reg                out_last
);

  localparam N = 1 << LOG2N;
  localparam ODD = LOG2N % 2;
  localparam TWIDDLES = ODD + (LOG2N - ODD) / 2 - 1;
  localparam TWIDDLE_LATENCY = 8;

  // cycles from the first input of a frame to its first output
  localparam LATENCY = (N - 1) + 2 * LOG2N + TWIDDLE_LATENCY * TWIDDLES + 1;

  wire               stage_valid [0:LOG2N];
  wire signed [16:0] stage_re [0:LOG2N];
  wire signed [16:0] stage_im [0:LOG2N];

  assign stage_valid[0] = in_valid;
  assign stage_re[0] = in_re;
  assign stage_im[0] = in_im;

  genvar level;
  generate
    for (level = 0; level < LOG2N; level = level + 1) begin : levels

      localparam DEPTH = 1 << (LOG2N - 1 - level);
      localparam ROTATE = (level >= ODD) && ((level - ODD) % 2 == 1);
      localparam RADIX2 = (ODD == 1) && (level == 0);

      wire               bf_valid;
      wire signed [16:0] bf_re, bf_im;

      fft_butterfly #(
        .DEPTH(DEPTH),
        .ROTATE(ROTATE ? 1 : 0),
        .INVERSE(INVERSE),
        .SCALE(SCALE[level] ? 1 : 0),
        .BLOCK_ABOVE(BLOCK_ABOVE)
      ) butterfly (
        .clk(clk),
        .rst(rst),
        .in_valid(stage_valid[level]),
        .in_re(stage_re[level]),
        .in_im(stage_im[level]),
        .out_valid(bf_valid),
        .out_re(bf_re),
        .out_im(bf_im)
      );

      if (RADIX2 || (ROTATE && DEPTH > 1)) begin : rotation
        fft_twiddle #(
          .LENGTH(RADIX2 ? N : 4 * DEPTH),
          .RADIX2(RADIX2 ? 1 : 0),
          .INVERSE(INVERSE)
        ) twiddle (
          .clk(clk),
          .rst(rst),
          .in_valid(bf_valid),
          .in_re(bf_re),
          .in_im(bf_im),
          .out_valid(stage_valid[level+1]),
          .out_re(stage_re[level+1]),
          .out_im(stage_im[level+1])
        );
      end else begin : direct
        assign stage_valid[level+1] = bf_valid;
        assign stage_re[level+1] = bf_re;
        assign stage_im[level+1] = bf_im;
      end

    end
  endgenerate

  // output order and index
  reg [LOG2N-1:0] out_count;
  wire [LOG2N-1:0] reversed;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < LOG2N; bit_index = bit_index + 1) begin : reverse
      assign reversed[bit_index] = out_count[LOG2N-1-bit_index];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      out_count <= {LOG2N{1'b0}};
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= stage_valid[LOG2N];
      out_last <= stage_valid[LOG2N] && (&out_count);
      if (stage_valid[LOG2N])
        out_count <= out_count + 1'b1;
    end
  end

  always @(posedge clk) begin
    out_re <= stage_re[LOG2N];
    out_im <= stage_im[LOG2N];
    out_index <= reversed;
  end

`ifndef SYNTHESIS
  // frames must be exactly N consecutive inputs, and every frame must come
  // out LATENCY cycles after it went in
  reg [LOG2N-1:0]   in_count;
  reg [LATENCY-1:0] started;

  always @(posedge clk) begin
    if (rst) begin
      in_count <= {LOG2N{1'b0}};
      started <= {LATENCY{1'b0}};
    end else begin
      started <= {started[LATENCY-2:0], in_valid && in_count == {LOG2N{1'b0}}};
      if (in_valid)
        in_count <= in_count + 1'b1;
      else if (in_count != {LOG2N{1'b0}}) begin
        $display("%m: frame broken after %0d of %0d inputs at %0t", in_count, N, $time);
        $fatal(1);
      end
      if (started[LATENCY-2] != (stage_valid[LOG2N] && out_count == {LOG2N{1'b0}})) begin
        $display("%m: frame output not %0d cycles after its input at %0t", LATENCY, $time);
        $fatal(1);
      end
    end
  end
`endif

endmodule
