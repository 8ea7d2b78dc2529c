module corr_engine #(
  parameter ENGINE = 0,
  parameter OFFSETS = 21,
  parameter STREAMS = 8
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        job_start,
  output reg         job_ready,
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
  output reg         rd_active,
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

  // The bin word is registered twice on its way in, because the bin store
  // sits up to 60 rows from an engine. The root request is held a cycle
  // longer to match, so both values meet after 7 cycles (address 1, bin
  // store 4, word stage 1, capture 1). The engine lets go of the store once
  // the last read has left it (DRAIN_CYCLES).
  localparam ADDRESS_DELAY = 1;
  localparam STORE_DELAY = 4;
  localparam DRAIN_CYCLES = ADDRESS_DELAY + STORE_DELAY + 1;
  localparam ALIGN_DELAY = DRAIN_CYCLES + 1;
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
  reg       last_stream;
  reg [9:0] root_v0;
  reg [9:0] root_v1;
  reg [3:0] step;
  reg [4:0] power_shift;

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

  // A first accumulation overwrites a profile that the search of the last
  // occasion may still read, so it waits for that occasion's occ_end, then
  // for slot_busy to be seen. The decision is registered, because the engine
  // spans a third of the die. The queue and quiet flags are taken a cycle
  // earlier still, which is safe: only this engine fills the tag and end
  // queues, and quiet only blocks after an occ_end, which needs a queued end.
  // slot_busy keeps its single register, so that a slot raised in one cycle
  // blocks a start in the cycle after the next.
  reg tag_free;
  reg ends_settled;
  reg start_allowed;

  // The slot is also held one-hot beside start_allowed, so that busy[slot]
  // is an and-or of local flops. Indexed by slot it was a 16-way mux fed
  // from a register of 14 loads placed across the engine.
  reg [15:0] slot_hot;

  always @(posedge clk)
    if (rst) begin
      tag_free <= 1'b0;
      ends_settled <= 1'b0;
      start_allowed <= 1'b0;
    end else begin
      tag_free <= !tag_full;
      ends_settled <= end_empty && quiet == 3'd0;
      start_allowed <= tag_free && (!first || (ends_settled && (busy & slot_hot) == 16'd0));
    end

  // issue
  reg [9:0] count;
  reg       run_last;
  reg       final_slot;
  reg [9:0] address_count;
  reg       issue_valid;
  reg [9:0] issue_address;
  reg       root_request;
  reg       root_advance;
  reg       root_start;
  reg       root_next;

  // end queue write, a cycle after FINISH
  reg       end_push;
  reg [9:0] end_word;

  wire pad = (count >= 10'd420) && (count <= 10'd604);

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job_ready <= 1'b1;
      rd_active <= 1'b0;
      phase_count <= 3'd0;
      slot <= 4'd0;
      slot_hot <= 16'd1;
      offset_index <= FIRST_OFFSET;
      root_slot <= 1'b0;
      first_pending <= 4'b1111;
      last_count <= 16'd0;
      tag_write <= 3'd0;
      end_write <= 3'd0;
      issued <= 8'd0;
      issue_valid <= 1'b0;
      root_request <= 1'b0;
      root_advance <= 1'b0;
      run_last <= 1'b0;
      end_push <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      root_request <= 1'b0;
      root_advance <= 1'b0;
      run_last <= 1'b0;
      end_push <= 1'b0;

      case (state)
        IDLE: begin
          if (job_start) begin
            job_ready <= 1'b0;
            rd_active <= job_valid;
            state <= job_valid ? SETUP : FINISH;
          end
        end

        SETUP: begin
          phase_count <= phase_count + 1'b1;
          if (phase_count == 3'd2)
            state <= WAIT;
        end

        WAIT: begin
          if (start_allowed) begin
            tag_write <= tag_write + 1'b1;
            issued <= issued + 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          issue_valid <= 1'b1;
          root_request <= (count == 10'd0);
          root_advance <= (count != 10'd0) && !pad;
          run_last <= (count == 10'd1022);
          if (run_last) begin
            phase_count <= 3'd0;
            if (final_slot) begin
              state <= DRAIN;
            end else begin
              slot <= slot + 1'b1;
              slot_hot <= {slot_hot[14:0], slot_hot[15]};
              offset_index <= offset_wrap ? offset_next - OFFSET_COUNT : offset_next;
              root_slot <= root_slot | offset_wrap;
              state <= SETUP;
            end
          end
        end

        // last bin read still on its way back
        DRAIN: begin
          phase_count <= phase_count + 1'b1;
          if (phase_count == DRAIN_CYCLES) begin
            rd_active <= 1'b0;
            state <= FINISH;
          end
        end

        default: begin
          if (bins_valid)
            first_pending[record] <= 1'b0;
          if (last_rep) begin
            if (last_stream) begin
              last_count[4*record +: 4] <= 4'd0;
              first_pending[record] <= 1'b1;
              end_push <= 1'b1;
            end else begin
              last_count[4*record +: 4] <= last_count[4*record +: 4] + 1'b1;
            end
          end
          // job state cleared on the way back to IDLE, so the start of a job
          // from the scheduler reaches no reset input
          slot <= 4'd0;
          slot_hot <= 16'd1;
          offset_index <= FIRST_OFFSET;
          root_slot <= 1'b0;
          phase_count <= 3'd0;
          job_ready <= 1'b1;
          state <= IDLE;
        end
      endcase

      if (end_push)
        end_write <= end_write + 1'b1;
    end
  end

  // Job fields, hypothesis arithmetic and queue entries keep no reset,
  // because each is written in the state before the one that reads it.
  always @(posedge clk) begin
    case (state)
      IDLE:
        if (job_start) begin
          stream <= job_stream;
          record <= job_record;
          bins_valid <= job_valid;
          last_rep <= job_last_rep;
          last_stream <= last_count[4*job_record +: 4] == LAST_STREAM;
          root_v0 <= job_v0;
          root_v1 <= job_v1;
          step <= job_step;
          power_shift <= job_power_shift;
        end

      // offset, shift = offset * step, root
      SETUP:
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
          default:
            shift <= shift_low + shift_high;
        endcase

      WAIT: begin
        count <= 10'd0;
        address_count <= shift;
        if (start_allowed)
          tag_fifo[tag_write[1:0]] <= {power_shift, slot, first, record};
      end

      RUN: begin
        issue_address <= address_count;
        count <= count + 1'b1;
        address_count <= address_count + 1'b1;
      end

      default: ;
    endcase

    if (end_push)
      end_fifo[end_write[1:0]] <= end_word;
  end

  // The FINISH decode reached the end queue's LUT RAM write enable through
  // six levels, so the entry is written a cycle later from flops. A start
  // that needs the queue empty still sees it, because a new job spends four
  // cycles in IDLE and SETUP before it tests start_allowed.
  always @(posedge clk) begin
    end_word <= {record, issued};
    final_slot <= (slot == LAST_SLOT[3:0]);
  end

  // root requests held a cycle to meet the word stage
  always @(posedge clk) begin
    if (rst) begin
      root_start <= 1'b0;
      root_next <= 1'b0;
    end else begin
      root_start <= root_request;
      root_next <= root_advance;
    end
  end

  // bin read address, a flop so that only the route reaches the bin store
  reg [9:0] address_line;

  always @(posedge clk)
    address_line <= issue_address;

  assign rd_addr = address_line;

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

  reg [33:0] bin_word;
  reg [33:0] bin;

  always @(posedge clk) begin
    bin_word <= rd_data;
    bin <= bin_word;
  end

  // three-multiplier product T(B, cos - j sin) as k1 = a (c - s),
  // k2 = (a + b) s and k3 = (b - a) c. This form has one sum on the reference
  // side, so that every operand is one adder from a register
  wire signed [16:0] bin_re = bin[33:17];
  wire signed [16:0] bin_im = bin[16:0];
  wire               bin_pad = !ref_valid;

  reg                operand_valid;
  reg signed [17:0]  operand_a;
  reg signed [17:0]  operand_ab;
  reg signed [17:0]  operand_ba;
  reg signed [17:0]  operand_c;
  reg signed [17:0]  operand_s;
  reg signed [17:0]  operand_cs;

  always @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= valid_line[ALIGN_DELAY-1];
    operand_a <= bin_pad ? 18'sd0 : {bin_re[16], bin_re};
    operand_ab <= bin_pad ? 18'sd0 : bin_re + bin_im;
    operand_ba <= bin_pad ? 18'sd0 : bin_im - bin_re;
    operand_c <= {ref_cos[16], ref_cos};
    operand_s <= {ref_sin[16], ref_sin};
    operand_cs <= ref_cos - ref_sin;
  end

  // products, each fitting 35 bits, go to flops before any logic because the
  // multiplier rows can be far from the rest of the engine
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] product_1;
  wire [35:0] product_2;
  wire [35:0] product_3;
  /* verilator lint_on UNUSEDSIGNAL */

  multiplier multiply_1 (.clk(clk), .a(operand_a), .b(operand_cs), .p(product_1));
  multiplier multiply_2 (.clk(clk), .a(operand_ab), .b(operand_s), .p(product_2));
  multiplier multiply_3 (.clk(clk), .a(operand_ba), .b(operand_c), .p(product_3));

  reg [1:0] block_valid;

  always @(posedge clk) begin
    if (rst)
      block_valid <= 2'b00;
    else
      block_valid <= {block_valid[0], operand_valid};
  end

  reg               product_valid;
  reg signed [34:0] k1;
  reg signed [34:0] k2;
  reg signed [34:0] k3;

  always @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= block_valid[1];
    k1 <= product_1[34:0];
    k2 <= product_2[34:0];
    k3 <= product_3[34:0];
  end

  // real k1 + k2 and imaginary k1 + k3, rounding split at bit 15, the low
  // part with 2^14 added gives a carry of 0, 1 or 2
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] low_re = {1'b0, k1[14:0]} + {1'b0, k2[14:0]};
  wire [15:0] low_im = {1'b0, k1[14:0]} + {1'b0, k3[14:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  function [1:0] carry;
    input [1:0] top;
    begin
      case (top)
        2'b00: carry = 2'd0;
        2'b11: carry = 2'd2;
        default: carry = 2'd1;
      endcase
    end
  endfunction

  reg               upper_valid;
  reg signed [20:0] upper_re;
  reg signed [20:0] upper_im;
  reg [1:0]         carry_re;
  reg [1:0]         carry_im;

  always @(posedge clk) begin
    if (rst)
      upper_valid <= 1'b0;
    else
      upper_valid <= product_valid;
    upper_re <= $signed(k1[34:15]) + $signed(k2[34:15]);
    upper_im <= $signed(k1[34:15]) + $signed(k3[34:15]);
    carry_re <= carry(low_re[15:14]);
    carry_im <= carry(low_im[15:14]);
  end

  // the carry add and the clamp share a stage, so the clamp reads the sign
  // bits instead of comparing
  function signed [16:0] saturate;
    input signed [20:0] value;
    begin
      if (value[20:16] != {5{value[20]}})
        saturate = value[20] ? -17'sd65536 : 17'sd65535;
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
      fft_in_valid <= upper_valid;
    fft_in_re <= saturate(upper_re + $signed({19'd0, carry_re}));
    fft_in_im <= saturate(upper_im + $signed({19'd0, carry_im}));
  end

  // inverse transform
  wire               fft_out_valid;
  wire signed [16:0] fft_out_re;
  wire signed [16:0] fft_out_im;
  wire [9:0]         fft_out_index;
  wire               fft_out_last;

  // The 63-word delay line of the transform is a block RAM, except in
  // engines 1 and 2 at 23 offsets, because the grown profile banks leave
  // no site for it on their row of the floorplan. The distributed line
  // costs about 330 cells an engine, which engines 0 and 3 would add beside
  // the bin store.
  localparam LINE_BLOCK_ABOVE = (OFFSETS > 21 && (ENGINE == 1 || ENGINE == 2)) ? 64 : 32;

  fft_r22sdf #(.LOG2N(10), .INVERSE(1), .SCALE(CORR_SCALE), .BLOCK_ABOVE(LINE_BLOCK_ABOVE)) transform (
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
      if (frame_first)
        tag_read <= tag_read + 1'b1;
    end
  end

  always @(posedge clk)
    if (frame_first)
      frame_tag <= tag_head;

  // power re^2 + im^2
  reg               power_valid_1;
  reg               power_last_1;
  reg [9:0]         power_index_1;
  reg [11:0]        power_tag_1;

  always @(posedge clk) begin
    if (rst)
      power_valid_1 <= 1'b0;
    else
      power_valid_1 <= fft_out_valid;
    power_last_1 <= fft_out_last;
    power_index_1 <= fft_out_index;
    power_tag_1 <= frame_first ? tag_head : frame_tag;
  end

  wire [17:0] square_re_operand = {fft_out_re[16], fft_out_re};
  wire [17:0] square_im_operand = {fft_out_im[16], fft_out_im};
  // a 17-bit square needs only the low 34 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] square_re_product;
  wire [35:0] square_im_product;
  /* verilator lint_on UNUSEDSIGNAL */

  multiplier square_re_multiply (.clk(clk), .a(square_re_operand), .b(square_re_operand), .p(square_re_product));
  multiplier square_im_multiply (.clk(clk), .a(square_im_operand), .b(square_im_operand), .p(square_im_product));

  reg               power_valid_2;
  reg               power_last_2;
  reg [9:0]         power_index_2;
  reg [11:0]        power_tag_2;

  always @(posedge clk) begin
    if (rst)
      power_valid_2 <= 1'b0;
    else
      power_valid_2 <= power_valid_1;
    power_last_2 <= power_last_1;
    power_index_2 <= power_index_1;
    power_tag_2 <= power_tag_1;
  end

  reg               power_valid_3;
  reg               power_last_3;
  reg [9:0]         power_index_3;
  reg [11:0]        power_tag_3;
  reg [33:0]        square_re;
  reg [33:0]        square_im;

  always @(posedge clk) begin
    if (rst)
      power_valid_3 <= 1'b0;
    else
      power_valid_3 <= power_valid_2;
    power_last_3 <= power_last_2;
    power_index_3 <= power_index_2;
    power_tag_3 <= power_tag_2;
    square_re <= square_re_product[33:0];
    square_im <= square_im_product[33:0];
  end

  reg        power_valid_4;
  reg        power_last_4;
  reg [9:0]  power_index_4;
  reg [11:0] power_tag_4;
  reg [17:0] energy_low;
  reg [16:0] square_re_high;
  reg [16:0] square_im_high;

  always @(posedge clk) begin
    if (rst)
      power_valid_4 <= 1'b0;
    else
      power_valid_4 <= power_valid_3;
    power_last_4 <= power_last_3;
    power_index_4 <= power_index_3;
    power_tag_4 <= power_tag_3;
    energy_low <= {1'b0, square_re[16:0]} + {1'b0, square_im[16:0]};
    square_re_high <= square_re[33:17];
    square_im_high <= square_im[33:17];
  end

  // (2 energy) >> PS in two steps, then round by the kept bit and clamp
  // the upper half of the energy is added in the coarse stage to keep the
  // latency of the squares in the blocks
  reg        power_valid_5;
  reg        power_last_5;
  reg [9:0]  power_index_5;
  reg [9:0]  power_tag_5;
  reg [35:0] coarse;

  wire [17:0] energy_high = square_re_high + square_im_high + {16'd0, energy_low[17]};
  wire [34:0] energy = {energy_high, energy_low[16:0]};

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
      ended <= 8'd0;
    end else begin
      acc_valid <= power_valid_6;
      acc_last <= power_valid_6 && power_last_6;
      acc_end <= acc_valid && acc_last;
      if (acc_valid && acc_last)
        ended <= ended + 1'b1;
    end
  end

  // read only with acc_valid, and acc_end follows a valid word
  always @(posedge clk)
    if (power_valid_6) begin
      acc_addr <= power_index_6;
      acc_power <= clamp ? 18'h3ffff : fine[18:1] + {17'd0, fine[0]};
      acc_slot <= power_tag_6[6:3];
      acc_first <= power_tag_6[2];
      acc_record <= power_tag_6[1:0];
    end

  // occasion end once every earlier transform has ended
  always @(posedge clk) begin
    if (rst) begin
      end_read <= 3'd0;
      occ_end <= 1'b0;
      quiet <= 3'd0;
      busy <= 16'd0;
    end else begin
      busy <= slot_busy;
      occ_end <= 1'b0;
      if (quiet != 3'd0)
        quiet <= quiet - 1'b1;
      if (!end_empty && (ended - end_head[7:0]) < 8'd128) begin
        occ_end <= 1'b1;
        end_read <= end_read + 1'b1;
        quiet <= QUIET_CYCLES;
      end
    end
  end

  always @(posedge clk)
    if (!end_empty && (ended - end_head[7:0]) < 8'd128)
      occ_end_record <= end_head[9:8];

endmodule
