module corr_engine #(
  parameter ENGINE = 0,
  parameter OFFSETS = 21,
  parameter STREAMS = 8
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        job_start,
  output wire        job_ready,
  input  wire [2:0]  job_stream,
  input  wire [1:0]  job_record,
  input  wire        job_valid,
  input  wire        job_last_rep,
  input  wire [9:0]  job_v0,
  input  wire [9:0]  job_v1,
  input  wire [3:0]  job_step,
  input  wire [4:0]  job_power_shift,

  output wire [2:0]  rd_stream,
  output wire [9:0]  rd_addr,
  output wire        rd_active,
  input  wire [33:0] rd_data,

  input  wire [15:0] slot_busy,
  output reg         acc_valid,
  output reg  [3:0]  acc_slot,
  output reg  [9:0]  acc_addr,
  output reg  [17:0] acc_power,
  output reg         acc_first,
  output reg  [1:0]  acc_record,
  output reg         acc_end,
  output reg         occ_end,
  output reg  [1:0]  occ_end_record
);

  `include "prach_params.vh"

  localparam HYPOTHESES = 2 * OFFSETS;
  localparam HALF = (OFFSETS - 1) / 2;
  localparam COUNT = (HYPOTHESES - ENGINE + 3) / 4;
  localparam LAST_SLOT = COUNT - 1;
  localparam [4:0] FIRST_OFFSET = ENGINE[4:0];
  localparam [4:0] OFFSET_COUNT = OFFSETS[4:0];
  localparam [5:0] OFFSET_HALF = HALF[5:0];
  localparam [3:0] LAST_STREAM = STREAMS - 1;

  // the bin address trails the root request by 3 cycles so that both values
  // meet after the 6 cycles of root_gen (bin store 2, capture register 1)
  localparam ADDRESS_DELAY = 3;
  localparam ALIGN_DELAY = 6;
  localparam QUIET_CYCLES = 3'd4;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] SETUP = 3'd1;
  localparam [2:0] WAIT = 3'd2;
  localparam [2:0] RUN = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] FINISH = 3'd5;

  reg [2:0] state;
  reg [2:0] phase_count;

  // job
  reg [2:0] stream;
  reg [1:0] record;
  reg       bins_valid;
  reg       last_rep;
  reg [9:0] root_v0;
  reg [9:0] root_v1;
  reg [3:0] step;
  reg [4:0] power_shift;

  assign job_ready = (state == IDLE);
  assign rd_stream = stream;

  // hypothesis
  reg [3:0]        slot;
  reg [4:0]        offset_index;
  reg              root_slot;
  reg signed [5:0] offset;
  reg signed [9:0] shift_low;
  reg signed [9:0] shift_high;
  reg [9:0]        shift;
  reg [9:0]        root_v;
  reg              first;

  wire signed [9:0] offset_wide = {{4{offset[5]}}, offset};
  wire [4:0] offset_next = offset_index + 5'd4;
  wire       offset_wrap = (offset_next >= OFFSET_COUNT);

  // occasion bookkeeping
  reg [3:0]  first_pending;
  reg [15:0] last_count;
  reg [15:0] busy;
  reg [2:0]  quiet;

  // transforms in flight
  reg  [11:0] tag_fifo [0:3];
  reg  [2:0]  tag_write;
  reg  [2:0]  tag_read;
  wire        tag_full = (tag_write[1:0] == tag_read[1:0]) && (tag_write[2] != tag_read[2]);
  wire [11:0] tag_head = tag_fifo[tag_read[1:0]];

  reg  [9:0]  end_fifo [0:3];
  reg  [2:0]  end_write;
  reg  [2:0]  end_read;
  wire        end_empty = (end_write == end_read);
  wire [9:0]  end_head = end_fifo[end_read[1:0]];
  reg  [7:0]  issued;
  reg  [7:0]  ended;

  // a first accumulation overwrites a profile that the search of the last
  // occasion may still read, so it waits for that occasion's occ_end, then
  // for slot_busy to be seen
  wire start_allowed = !tag_full &&
                       (!first || (end_empty && quiet == 3'd0 && !busy[slot]));

  // issue
  reg [9:0] count;
  reg [9:0] address_count;
  reg       issue_valid;
  reg [9:0] issue_address;
  reg       root_start;
  reg       root_next;

  wire pad = (count >= 10'd420) && (count <= 10'd604);

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase_count <= 3'd0;
      first_pending <= 4'b1111;
      last_count <= 16'd0;
      tag_write <= 3'd0;
      end_write <= 3'd0;
      issued <= 8'd0;
      issue_valid <= 1'b0;
      root_start <= 1'b0;
      root_next <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      root_start <= 1'b0;
      root_next <= 1'b0;

      case (state)
        IDLE: begin
          if (job_start) begin
            stream <= job_stream;
            record <= job_record;
            bins_valid <= job_valid;
            last_rep <= job_last_rep;
            root_v0 <= job_v0;
            root_v1 <= job_v1;
            step <= job_step;
            power_shift <= job_power_shift;
            slot <= 4'd0;
            offset_index <= FIRST_OFFSET;
            root_slot <= 1'b0;
            phase_count <= 3'd0;
            state <= job_valid ? SETUP : FINISH;
          end
        end

        // offset, shift = offset * step, root
        SETUP: begin
          phase_count <= phase_count + 1'b1;
          case (phase_count)
            3'd0: begin
              offset <= $signed({1'b0, offset_index}) - $signed(OFFSET_HALF);
              root_v <= root_slot ? root_v1 : root_v0;
              first <= first_pending[record];
            end
            3'd1: begin
              shift_low <= (step[0] ? offset_wide : 10'sd0) + (step[1] ? offset_wide <<< 1 : 10'sd0);
              shift_high <= (step[2] ? offset_wide <<< 2 : 10'sd0) + (step[3] ? offset_wide <<< 3 : 10'sd0);
            end
            default: begin
              shift <= shift_low + shift_high;
              state <= WAIT;
            end
          endcase
        end

        WAIT: begin
          count <= 10'd0;
          address_count <= shift;
          if (start_allowed) begin
            tag_fifo[tag_write[1:0]] <= {power_shift, slot, first, record};
            tag_write <= tag_write + 1'b1;
            issued <= issued + 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          issue_valid <= 1'b1;
          issue_address <= address_count;
          root_start <= (count == 10'd0);
          root_next <= (count != 10'd0) && !pad;
          count <= count + 1'b1;
          address_count <= address_count + 1'b1;
          if (count == 10'd1023) begin
            phase_count <= 3'd0;
            if (slot == LAST_SLOT[3:0]) begin
              state <= DRAIN;
            end else begin
              slot <= slot + 1'b1;
              offset_index <= offset_wrap ? offset_next - OFFSET_COUNT : offset_next;
              root_slot <= root_slot | offset_wrap;
              state <= SETUP;
            end
          end
        end

        // last bin read still on its way back
        DRAIN: begin
          phase_count <= phase_count + 1'b1;
          if (phase_count == ADDRESS_DELAY + 3)
            state <= FINISH;
        end

        default: begin
          if (bins_valid)
            first_pending[record] <= 1'b0;
          if (last_rep) begin
            if (last_count[4*record +: 4] == LAST_STREAM) begin
              last_count[4*record +: 4] <= 4'd0;
              first_pending[record] <= 1'b1;
              end_fifo[end_write[1:0]] <= {record, issued};
              end_write <= end_write + 1'b1;
            end else begin
              last_count[4*record +: 4] <= last_count[4*record +: 4] + 1'b1;
            end
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // bin read address, delayed to meet the root sequence
  reg [9:0] address_line [0:ADDRESS_DELAY-1];
  integer i;

  always @(posedge clk) begin
    address_line[0] <= issue_address;
    for (i = 1; i < ADDRESS_DELAY; i = i + 1)
      address_line[i] <= address_line[i-1];
  end

  assign rd_addr = address_line[ADDRESS_DELAY-1];

  // the stream is named by an engine only while it works on a valid bin set
  assign rd_active = state == SETUP || state == WAIT || state == RUN || state == DRAIN;

  reg [ALIGN_DELAY-1:0] valid_line;

  always @(posedge clk) begin
    if (rst)
      valid_line <= {ALIGN_DELAY{1'b0}};
    else
      valid_line <= {valid_line[ALIGN_DELAY-2:0], issue_valid};
  end

  // root sequence
  wire               ref_valid;
  wire signed [16:0] ref_cos;
  wire signed [16:0] ref_sin;

  root_gen root (
    .clk(clk),
    .rst(rst),
    .v(root_v),
    .start(root_start),
    .next(root_next),
    .ref_valid(ref_valid),
    .ref_cos(ref_cos),
    .ref_sin(ref_sin)
  );

  reg [33:0] bin;

  always @(posedge clk)
    bin <= rd_data;

  // three-multiplier product T(B, cos - j sin)
  wire signed [16:0] bin_re = bin[33:17];
  wire signed [16:0] bin_im = bin[16:0];
  wire               bin_pad = !ref_valid;

  reg                product_valid_1;
  reg signed [16:0]  operand_a;
  reg signed [16:0]  operand_b;
  reg signed [16:0]  operand_c;
  reg signed [17:0]  sum_ab;
  reg signed [17:0]  difference_dc;
  reg signed [17:0]  sum_cd;

  always @(posedge clk) begin
    if (rst)
      product_valid_1 <= 1'b0;
    else
      product_valid_1 <= valid_line[ALIGN_DELAY-1];
    operand_a <= bin_pad ? 17'sd0 : bin_re;
    operand_b <= bin_pad ? 17'sd0 : bin_im;
    operand_c <= ref_cos;
    sum_ab <= bin_pad ? 18'sd0 : bin_re + bin_im;
    difference_dc <= -ref_sin - ref_cos;
    sum_cd <= ref_cos - ref_sin;
  end

  reg               product_valid_2;
  reg signed [35:0] k1;
  reg signed [35:0] k2;
  reg signed [35:0] k3;

  always @(posedge clk) begin
    if (rst)
      product_valid_2 <= 1'b0;
    else
      product_valid_2 <= product_valid_1;
    k1 <= operand_c * sum_ab;
    k2 <= operand_a * difference_dc;
    k3 <= operand_b * sum_cd;
  end

  // real k1 - k3 and imaginary k1 + k2 from bit 14 up, the bits below only
  // giving a borrow or a carry
  reg        product_valid_3;
  reg        borrow_re;
  reg        carry_im;
  reg [21:0] k1_upper;
  reg [21:0] k2_upper;
  reg [21:0] k3_upper;

  always @(posedge clk) begin
    if (rst)
      product_valid_3 <= 1'b0;
    else
      product_valid_3 <= product_valid_2;
    borrow_re <= (k1[13:0] < k3[13:0]);
    carry_im <= (k2[13:0] > ~k1[13:0]);
    k1_upper <= k1[35:14];
    k2_upper <= k2[35:14];
    k3_upper <= k3[35:14];
  end

  reg        product_valid_4;
  reg [21:0] upper_re;
  reg [21:0] upper_im;

  always @(posedge clk) begin
    if (rst)
      product_valid_4 <= 1'b0;
    else
      product_valid_4 <= product_valid_3;
    upper_re <= k1_upper - k3_upper - {21'd0, borrow_re};
    upper_im <= k1_upper + k2_upper + {21'd0, carry_im};
  end

  // rounding, then saturation to 17 bits
  reg               product_valid_5;
  reg signed [20:0] rounded_re;
  reg signed [20:0] rounded_im;

  always @(posedge clk) begin
    if (rst)
      product_valid_5 <= 1'b0;
    else
      product_valid_5 <= product_valid_4;
    rounded_re <= $signed(upper_re[21:1]) + $signed({20'd0, upper_re[0]});
    rounded_im <= $signed(upper_im[21:1]) + $signed({20'd0, upper_im[0]});
  end

  function signed [16:0] saturate;
    input signed [20:0] value;
    begin
      if (value > 21'sd65535)
        saturate = 17'sd65535;
      else if (value < -21'sd65536)
        saturate = -17'sd65536;
      else
        saturate = value[16:0];
    end
  endfunction

  reg               fft_in_valid;
  reg signed [16:0] fft_in_re;
  reg signed [16:0] fft_in_im;

  always @(posedge clk) begin
    if (rst)
      fft_in_valid <= 1'b0;
    else
      fft_in_valid <= product_valid_5;
    fft_in_re <= saturate(rounded_re);
    fft_in_im <= saturate(rounded_im);
  end

  // inverse transform
  wire               fft_out_valid;
  wire signed [16:0] fft_out_re;
  wire signed [16:0] fft_out_im;
  wire [9:0]         fft_out_index;
  wire               fft_out_last;

  fft_r22sdf #(.LOG2N(10), .INVERSE(1), .SCALE(CORR_SCALE)) transform (
    .clk(clk),
    .rst(rst),
    .in_valid(fft_in_valid),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .out_valid(fft_out_valid),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_index(fft_out_index),
    .out_last(fft_out_last)
  );

  // transform tag, taken from the queue on the first output of a frame
  reg        frame_active;
  reg [11:0] frame_tag;
  wire       frame_first = fft_out_valid && !frame_active;

  always @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      tag_read <= 3'd0;
    end else if (fft_out_valid) begin
      frame_active <= !fft_out_last;
      if (frame_first) begin
        frame_tag <= tag_head;
        tag_read <= tag_read + 1'b1;
      end
    end
  end

  // power re^2 + im^2
  reg               power_valid_1;
  reg               power_last_1;
  reg [9:0]         power_index_1;
  reg [11:0]        power_tag_1;
  reg signed [16:0] square_re_in;
  reg signed [16:0] square_im_in;

  always @(posedge clk) begin
    if (rst)
      power_valid_1 <= 1'b0;
    else
      power_valid_1 <= fft_out_valid;
    power_last_1 <= fft_out_last;
    power_index_1 <= fft_out_index;
    power_tag_1 <= frame_first ? tag_head : frame_tag;
    square_re_in <= fft_out_re;
    square_im_in <= fft_out_im;
  end

  reg               power_valid_2;
  reg               power_last_2;
  reg [9:0]         power_index_2;
  reg [11:0]        power_tag_2;
  reg signed [33:0] square_re;
  reg signed [33:0] square_im;

  always @(posedge clk) begin
    if (rst)
      power_valid_2 <= 1'b0;
    else
      power_valid_2 <= power_valid_1;
    power_last_2 <= power_last_1;
    power_index_2 <= power_index_1;
    power_tag_2 <= power_tag_1;
    square_re <= square_re_in * square_re_in;
    square_im <= square_im_in * square_im_in;
  end

  reg        power_valid_3;
  reg        power_last_3;
  reg [9:0]  power_index_3;
  reg [11:0] power_tag_3;
  reg [17:0] energy_low;
  reg [16:0] square_re_high;
  reg [16:0] square_im_high;

  always @(posedge clk) begin
    if (rst)
      power_valid_3 <= 1'b0;
    else
      power_valid_3 <= power_valid_2;
    power_last_3 <= power_last_2;
    power_index_3 <= power_index_2;
    power_tag_3 <= power_tag_2;
    energy_low <= {1'b0, square_re[16:0]} + {1'b0, square_im[16:0]};
    square_re_high <= square_re[33:17];
    square_im_high <= square_im[33:17];
  end

  reg        power_valid_4;
  reg        power_last_4;
  reg [9:0]  power_index_4;
  reg [11:0] power_tag_4;
  reg [34:0] energy;

  wire [17:0] energy_high = square_re_high + square_im_high + {16'd0, energy_low[17]};

  always @(posedge clk) begin
    if (rst)
      power_valid_4 <= 1'b0;
    else
      power_valid_4 <= power_valid_3;
    power_last_4 <= power_last_3;
    power_index_4 <= power_index_3;
    power_tag_4 <= power_tag_3;
    energy <= {energy_high, energy_low[16:0]};
  end

  // (2 energy) >> PS in two steps, then round by the kept bit and clamp
  reg        power_valid_5;
  reg        power_last_5;
  reg [9:0]  power_index_5;
  reg [9:0]  power_tag_5;
  reg [35:0] coarse;

  always @(posedge clk) begin
    if (rst)
      power_valid_5 <= 1'b0;
    else
      power_valid_5 <= power_valid_4;
    power_last_5 <= power_last_4;
    power_index_5 <= power_index_4;
    power_tag_5 <= power_tag_4[9:0];
    coarse <= {energy, 1'b0} >> {power_tag_4[11:10], 3'b000};
  end

  reg        power_valid_6;
  reg        power_last_6;
  reg [9:0]  power_index_6;
  reg [6:0]  power_tag_6;
  reg [35:0] fine;

  always @(posedge clk) begin
    if (rst)
      power_valid_6 <= 1'b0;
    else
      power_valid_6 <= power_valid_5;
    power_last_6 <= power_last_5;
    power_index_6 <= power_index_5;
    power_tag_6 <= power_tag_5[6:0];
    fine <= coarse >> power_tag_5[9:7];
  end

  wire clamp = (|fine[35:19]) || (&fine[18:0]);

  reg acc_last;

  always @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_last <= 1'b0;
      acc_end <= 1'b0;
      acc_slot <= 4'd0;
      acc_first <= 1'b0;
      acc_record <= 2'd0;
      acc_addr <= 10'd0;
      acc_power <= 18'd0;
      ended <= 8'd0;
    end else begin
      acc_valid <= power_valid_6;
      acc_last <= power_valid_6 && power_last_6;
      acc_end <= acc_valid && acc_last;
      if (acc_valid && acc_last)
        ended <= ended + 1'b1;
      if (power_valid_6) begin
        acc_addr <= power_index_6;
        acc_power <= clamp ? 18'h3ffff : fine[18:1] + {17'd0, fine[0]};
        acc_slot <= power_tag_6[6:3];
        acc_first <= power_tag_6[2];
        acc_record <= power_tag_6[1:0];
      end
    end
  end

  // occasion end once every earlier transform has ended
  always @(posedge clk) begin
    if (rst) begin
      end_read <= 3'd0;
      occ_end <= 1'b0;
      occ_end_record <= 2'd0;
      quiet <= 3'd0;
      busy <= 16'd0;
    end else begin
      busy <= slot_busy;
      occ_end <= 1'b0;
      if (quiet != 3'd0)
        quiet <= quiet - 1'b1;
      if (!end_empty && (ended - end_head[7:0]) < 8'd128) begin
        occ_end <= 1'b1;
        occ_end_record <= end_head[9:8];
        end_read <= end_read + 1'b1;
        quiet <= QUIET_CYCLES;
      end
    end
  end

endmodule
