module root_gen (
  input  wire               clk,
  input  wire               rst,
  input  wire [9:0]         v,
  input  wire               start,
  input  wire               next,
  output reg                ref_valid,
  output reg  signed [16:0] ref_cos,
  output reg  signed [16:0] ref_sin
);

  localparam [10:0] PRIME = 11'd839;

  // round(32767 sin(pi j / 1678)) from an integer Taylor series in 40-bit
  // fixed point, because the slang front end evaluates no real functions.
  // The series is written out, not looped, to stay under its unroll limit.
  localparam [95:0] PI_SCALED = 96'd3454217652358;

  function [15:0] quarter_wave;
    input integer j;
    reg [95:0] theta, theta2, term, sum;
    begin
      theta = (PI_SCALED * j) / 1678;
      theta2 = (theta * theta) >> 40;
      term = theta;
      sum = theta;
      term = ((term * theta2) >> 40) / 6;
      sum = sum - term;
      term = ((term * theta2) >> 40) / 20;
      sum = sum + term;
      term = ((term * theta2) >> 40) / 42;
      sum = sum - term;
      term = ((term * theta2) >> 40) / 72;
      sum = sum + term;
      term = ((term * theta2) >> 40) / 110;
      sum = sum - term;
      term = ((term * theta2) >> 40) / 156;
      sum = sum + term;
      term = ((term * theta2) >> 40) / 210;
      sum = sum - term;
      term = ((term * theta2) >> 40) / 272;
      sum = sum + term;
      term = ((term * theta2) >> 40) / 342;
      sum = sum - term;
      sum = (sum * 32767 + (96'd1 << 39)) >> 40;
      quarter_wave = sum[15:0];
    end
  endfunction

  function [9:0] add_mod;
    input [9:0] a;
    input [9:0] b;
    reg [10:0] sum;
    begin
      sum = a + b;
      add_mod = (sum >= PRIME) ? sum[9:0] - PRIME[9:0] : sum[9:0];
    end
  endfunction

  function [9:0] eighth_low;
    input [2:0] t;
    begin
      case (t)
        3'd0: eighth_low = 10'd0;
        3'd1: eighth_low = 10'd105;
        3'd2: eighth_low = 10'd210;
        3'd3: eighth_low = 10'd315;
        3'd4: eighth_low = 10'd420;
        3'd5: eighth_low = 10'd525;
        3'd6: eighth_low = 10'd630;
        default: eighth_low = 10'd735;
      endcase
    end
  endfunction

  reg [15:0] table_rom [0:1023];
  integer j;

  initial begin
    for (j = 0; j < 1024; j = j + 1)
      table_rom[j] = (j < 840) ? quarter_wave(j) : 16'd0;
  end

  // start at bin -419 with p = 420 (419^2 v + 419) = v / 8 + 629 and d = 420,
  // where v / 8 modulo 839 is (v >> 3) + 105 (v mod 8)
  localparam [9:0] START_DELTA = 10'd420;
  localparam [9:0] START_OFFSET = 10'd629;

  reg  [9:0]  v_held;
  reg  [9:0]  v_eighth;
  reg  [9:0]  phase_first;
  reg  [9:0]  phase_second;
  reg  [9:0]  delta_second;
  reg  [10:0] delta_second_less;
  reg  [10:0] v_less;
  reg  [10:0] v_less_twice;

  always @(posedge clk) begin
    v_held <= v;
    v_eighth <= {3'b000, v[9:3]} + eighth_low(v[2:0]);
    phase_first <= add_mod(v_eighth, START_OFFSET);
    phase_second <= add_mod(phase_first, START_DELTA);
    delta_second <= add_mod(START_DELTA, v_held);
    delta_second_less <= (v_held >= 10'd419) ? {1'b0, v_held} - 11'd1258 : {1'b0, v_held} - 11'd419;
    v_less <= {1'b0, v_held} - PRIME;
    v_less_twice <= {1'b0, v_held} - 11'd1678;
  end

  // Phase recurrence. Each step forms the sum and the sum less 839 side by
  // side and keeps the plain sum when the other is negative, so that no carry
  // chain waits for another. delta_less holds delta - 839 modulo 2048.
  reg [9:0]  phase;
  reg [9:0]  delta;
  reg [10:0] delta_less;
  reg [9:0]  phase_out;
  reg        phase_valid;

  wire [9:0]  phase_sum = phase + delta;
  wire [10:0] phase_wrap = {1'b0, phase} + delta_less;
  wire [9:0]  delta_sum = delta + v_held;
  wire [10:0] delta_wrap = {1'b0, delta} + v_less;
  wire [10:0] delta_wrap_twice = {1'b0, delta} + v_less_twice;

  always @(posedge clk) begin
    if (rst)
      phase_valid <= 1'b0;
    else
      phase_valid <= start | next;
  end

  // every transform begins with start, so the recurrence needs no reset
  always @(posedge clk) begin
    if (start) begin
      phase_out <= phase_first;
      phase <= phase_second;
      delta <= delta_second;
      delta_less <= delta_second_less;
    end else if (next) begin
      phase_out <= phase;
      phase <= phase_wrap[10] ? phase_sum : phase_wrap[9:0];
      delta <= delta_wrap[10] ? delta_sum : delta_wrap[9:0];
      delta_less <= delta_wrap[10] ? delta_wrap : delta_wrap_twice;
    end
  end

  // quadrant and remainder of 4p, the remainder worked modulo 1024 because
  // it is always below 839
  wire [11:0] angle = {phase_out, 2'b00};
  wire [9:0]  less_one = angle[9:0] - 10'd839;
  wire [9:0]  less_two = angle[9:0] - 10'd654;
  wire [9:0]  less_three = angle[9:0] - 10'd469;

  reg [1:0] quadrant;
  reg [9:0] remainder;
  reg       split_valid;

  always @(posedge clk) begin
    if (rst)
      split_valid <= 1'b0;
    else
      split_valid <= phase_valid;
    if (angle >= 12'd2517) begin
      quadrant <= 2'd3;
      remainder <= less_three;
    end else if (angle >= 12'd1678) begin
      quadrant <= 2'd2;
      remainder <= less_two;
    end else if (angle >= 12'd839) begin
      quadrant <= 2'd1;
      remainder <= less_one;
    end else begin
      quadrant <= 2'd0;
      remainder <= angle[9:0];
    end
  end

  // table addresses e and 839 - e
  reg [9:0] address_low;
  reg [9:0] address_high;
  reg [1:0] quadrant_address;
  reg       address_valid;

  always @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else
      address_valid <= split_valid;
    address_low <= remainder;
    address_high <= 10'd839 - remainder;
    quadrant_address <= quadrant;
  end

  // table read and output register
  reg [15:0] wave_low;
  reg [15:0] wave_high;
  reg [15:0] wave_low_held;
  reg [15:0] wave_high_held;
  reg [1:0]  quadrant_read;
  reg [1:0]  quadrant_held;
  reg        read_valid;
  reg        held_valid;

  always @(posedge clk) begin
    wave_low <= table_rom[address_low];
    wave_high <= table_rom[address_high];
  end

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
      held_valid <= read_valid;
    end
    quadrant_read <= quadrant_address;
    quadrant_held <= quadrant_read;
    wave_low_held <= wave_low;
    wave_high_held <= wave_high;
  end

  // quadrant folding
  wire signed [16:0] low = {1'b0, wave_low_held};
  wire signed [16:0] high = {1'b0, wave_high_held};

  always @(posedge clk) begin
    if (rst)
      ref_valid <= 1'b0;
    else
      ref_valid <= held_valid;
    case (quadrant_held)
      2'd0: begin ref_sin <= low;   ref_cos <= high;  end
      2'd1: begin ref_sin <= high;  ref_cos <= -low;  end
      2'd2: begin ref_sin <= -low;  ref_cos <= -high; end
      default: begin ref_sin <= -high; ref_cos <= low; end
    endcase
  end

endmodule
