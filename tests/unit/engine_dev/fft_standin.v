// behavioural stand-in for fft_r22sdf, for engine testbenches only
module fft_r22sdf #(
  parameter LOG2N = 10,
  parameter INVERSE = 1,
  parameter SCALE = 0,
  parameter LATENCY = (1 << LOG2N) + 37
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 in_valid,
  input  wire signed [16:0]   in_re,
  input  wire signed [16:0]   in_im,
  output reg                  out_valid,
  output reg  signed [16:0]   out_re,
  output reg  signed [16:0]   out_im,
  output reg  [LOG2N-1:0]     out_index,
  output reg                  out_last
);

  localparam N = 1 << LOG2N;
  localparam FRAMES = 4;

  integer x_re [0:N-1];
  integer x_im [0:N-1];
  integer held_re [0:FRAMES*N-1];
  integer held_im [0:FRAMES*N-1];
  reg [63:0] due [0:FRAMES-1];

  reg [63:0] cycle;
  reg [63:0] frame_begin;
  integer in_count;
  integer write_frame;
  integer read_frame;
  integer out_count;
  integer pending;

  function integer bitrev;
    input integer k;
    integer b;
    begin
      bitrev = 0;
      for (b = 0; b < LOG2N; b = b + 1)
        if (k & (1 << b))
          bitrev = bitrev | (1 << (LOG2N - 1 - b));
    end
  endfunction

  function integer sat17;
    input integer v;
    begin
      if (v > 65535)
        sat17 = 65535;
      else if (v < -65536)
        sat17 = -65536;
      else
        sat17 = v;
    end
  endfunction

  function integer level_round;
    input integer v;
    input integer level;
    begin
      if ((SCALE >> level) & 1)
        level_round = sat17((v + 1) >>> 1);
      else
        level_round = sat17(v);
    end
  endfunction

  function integer nearest;
    input real v;
    begin
      if (v >= 0.0)
        nearest = $rtoi(v + 0.5);
      else
        nearest = -$rtoi(-v + 0.5);
    end
  endfunction

  // exact product with 64-bit intermediates, then (x + 2^14) >> 15
  function integer twiddle_round;
    input integer p;
    input integer q;
    input integer r;
    input integer s;
    reg signed [63:0] wide;
    begin
      wide = $signed(p) * $signed(q) - $signed(r) * $signed(s) + 64'sd16384;
      twiddle_round = sat17(wide >>> 15);
    end
  endfunction

  task compute;
    integer length, base, n, h, c, q, level, u_re, u_im, v_re, v_im, t, w_re, w_im, e;
    real angle;
    begin
      level = 0;
      length = N;
      while (length >= 4) begin
        for (base = 0; base < N; base = base + length) begin
          for (n = 0; n < length / 2; n = n + 1) begin
            u_re = x_re[base + n];
            u_im = x_im[base + n];
            v_re = x_re[base + n + length / 2];
            v_im = x_im[base + n + length / 2];
            x_re[base + n] = level_round(u_re + v_re, level);
            x_im[base + n] = level_round(u_im + v_im, level);
            x_re[base + n + length / 2] = level_round(u_re - v_re, level);
            x_im[base + n + length / 2] = level_round(u_im - v_im, level);
          end
          for (h = 0; h < 2; h = h + 1) begin
            for (n = 0; n < length / 4; n = n + 1) begin
              c = base + h * length / 2 + n;
              u_re = x_re[c];
              u_im = x_im[c];
              v_re = x_re[c + length / 4];
              v_im = x_im[c + length / 4];
              if (h == 1) begin
                t = v_re;
                if (INVERSE) begin
                  v_re = -v_im;
                  v_im = t;
                end else begin
                  v_re = v_im;
                  v_im = -t;
                end
              end
              x_re[c] = level_round(u_re + v_re, level + 1);
              x_im[c] = level_round(u_im + v_im, level + 1);
              x_re[c + length / 4] = level_round(u_re - v_re, level + 1);
              x_im[c + length / 4] = level_round(u_im - v_im, level + 1);
            end
          end
          if (length > 4) begin
            for (q = 1; q < 4; q = q + 1) begin
              e = (q == 1) ? 2 : (q == 2) ? 1 : 3;
              for (n = 1; n < length / 4; n = n + 1) begin
                angle = 6.283185307179586 * n * e / length;
                if (!INVERSE)
                  angle = -angle;
                w_re = nearest(32768.0 * $cos(angle));
                w_im = nearest(32768.0 * $sin(angle));
                c = base + q * length / 4 + n;
                u_re = x_re[c];
                u_im = x_im[c];
                x_re[c] = twiddle_round(u_re, w_re, u_im, w_im);
                x_im[c] = twiddle_round(u_re, w_im, -u_im, w_re);
              end
            end
          end
        end
        level = level + 2;
        length = length / 4;
      end
    end
  endtask

  integer k;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 64'd0;
      in_count = 0;
      write_frame = 0;
      read_frame = 0;
      out_count = 0;
      pending = 0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      cycle <= cycle + 1'b1;

      if (in_valid) begin
        if (in_count == 0)
          frame_begin = cycle;
        x_re[in_count] = in_re;
        x_im[in_count] = in_im;
        in_count = in_count + 1;
        if (in_count == N) begin
          compute;
          for (k = 0; k < N; k = k + 1) begin
            held_re[write_frame * N + k] = x_re[k];
            held_im[write_frame * N + k] = x_im[k];
          end
          due[write_frame] = frame_begin + LATENCY;
          write_frame = (write_frame + 1) % FRAMES;
          pending = pending + 1;
          if (pending > FRAMES)
            $fatal(1, "fft stand-in: too many frames in flight");
          in_count = 0;
        end
      end

      out_valid <= 1'b0;
      out_last <= 1'b0;
      if (pending > 0 && (out_count > 0 || cycle + 1 >= due[read_frame])) begin
        if (out_count == 0 && cycle + 1 != due[read_frame])
          $fatal(1, "fft stand-in: output frame overlaps the previous one");
        out_valid <= 1'b1;
        out_re <= held_re[read_frame * N + out_count];
        out_im <= held_im[read_frame * N + out_count];
        out_index <= bitrev(out_count);
        out_last <= (out_count == N - 1);
        out_count = out_count + 1;
        if (out_count == N) begin
          out_count = 0;
          read_frame = (read_frame + 1) % FRAMES;
          pending = pending - 1;
        end
      end
    end
  end

endmodule
