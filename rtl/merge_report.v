module merge_report #(
  parameter OFFSETS = 21
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         result_valid,
  input  wire [1:0]   result_record,
  input  wire         result_no_data,
  input  wire [33:0]  result_noise0,
  input  wire [33:0]  result_noise1,
  output reg  [5:0]   cand_addr,
  input  wire         cand_valid,
  input  wire [46:0]  cand_data,
  output reg          result_release,

  input  wire [15:0]  rec_step,
  input  wire [31:0]  report_occasion,
  input  wire [31:0]  report_start_ms,
  input  wire [3:0]   report_beam,
  input  wire [4:0]   report_repetitions,
  input  wire [15:0]  report_threshold,
  input  wire [31:0]  rec_streams_all,
  input  wire [3:0]   rec_streams_any_invalid,
  input  wire         occasion_dropped,

  output reg          rpt_valid,
  output reg  [31:0]  rpt_data,
  output reg          rpt_last,
  input  wire         rpt_ready,
  output reg          rec_free,
  output reg  [1:0]   rec_free_id
);

  localparam integer OFFSETS_N = OFFSETS;
  localparam integer HALF_N = (OFFSETS - 1) / 2;
  localparam [5:0] HALF = HALF_N[5:0];
  localparam [5:0] OFFSET_COUNT = OFFSETS_N[5:0];
  localparam [7:0] OFFSET_BYTE = OFFSETS_N[7:0];

  localparam [4:0] IDLE = 5'd0;
  localparam [4:0] PRODUCT = 5'd1;
  localparam [4:0] SCAN_READ = 5'd2;
  localparam [4:0] SCAN_TAKE = 5'd3;
  localparam [4:0] SCAN_ROOT = 5'd4;
  localparam [4:0] SCAN_SCALE = 5'd5;
  localparam [4:0] SCAN_TEST = 5'd6;
  localparam [4:0] SCAN_MARK = 5'd7;
  localparam [4:0] HEADER = 5'd8;
  localparam [4:0] ENTRY_READ = 5'd9;
  localparam [4:0] ENTRY_TAKE = 5'd10;
  localparam [4:0] ENTRY_INDEX = 5'd11;
  localparam [4:0] ENTRY_SCALE = 5'd12;
  localparam [4:0] ENTRY_TIMING = 5'd13;
  localparam [4:0] ENTRY_FIELDS = 5'd14;
  localparam [4:0] ENTRY_WORDS = 5'd15;
  localparam [4:0] FREE = 5'd16;
  localparam [4:0] SETTLE = 5'd17;
  localparam [4:0] TABLE_WAIT = 5'd18;

  reg [4:0] state;

  // record
  reg [1:0]  record;
  reg [31:0] occasion;
  reg [31:0] start_ms;
  reg [3:0]  beam;
  reg [4:0]  repetitions;
  reg [7:0]  streams;
  reg [15:0] threshold;
  reg [3:0]  step;
  reg [3:0]  residual_low;
  reg [7:0]  flags;
  reg        dropped_pending;

  wire [3:0] step_less = rec_step[4*result_record +: 4] - 4'd1;

  // threshold * noise of each root, shift and add with the carry split at bit 18
  reg        product_root;
  reg [4:0]  product_count;
  reg        product_phase;
  reg [34:0] product_high;
  reg [15:0] product_low;
  reg [17:0] product_sum_low;
  reg        product_carry;
  reg [33:0] product_noise;

  wire [33:0] addend = product_low[0] ? product_noise : 34'd0;
  wire [18:0] sum_low = {1'b0, product_high[17:0]} + {1'b0, addend[17:0]};
  wire [16:0] sum_high = product_high[34:18] + {1'b0, addend[33:18]} + {16'd0, product_carry};

  // detection needs peak * OFFSETS * 2^18 >= threshold * noise
  reg        limit_above_0, limit_above_1, limit_above;
  reg [22:0] limit_0, limit_1, limit;
  reg        limit_exact_0, limit_exact_1, limit_exact;

  // the table answers three cycles after cand_addr
  reg        table_delay;
  reg        table_for_entry;

  // candidate scan
  reg [5:0]  preamble;
  reg        last_preamble;
  reg [63:0] detected;
  reg [6:0]  count;
  reg [46:0] entry;
  reg        entry_valid;
  reg        hit;
  reg [22:0] scaled;
  reg [2:0]  scale_bit;

  wire [17:0] entry_peak = entry[46:29];
  wire [5:0]  entry_hypothesis = entry[28:23];
  wire [9:0]  entry_t = entry[19:10];
  wire [9:0]  entry_count = entry[9:0];
  wire        entry_root = (entry_hypothesis >= OFFSET_COUNT);

  // timing floor((1024 count + (839 t mod 1024)) / 839), one quotient bit a cycle
  reg [9:0]  fraction_high;
  reg [9:0]  fraction_low;
  reg [19:0] timing_numerator;
  reg [9:0]  timing_rest;
  reg [9:0]  timing;
  reg [4:0]  timing_count;

  wire [10:0] timing_trial = {timing_rest, timing_numerator[19]};
  wire        timing_fits = timing_trial >= 11'd839;
  wire [9:0]  timing_less = timing_trial[9:0] - 10'd839;

  // entry fields
  reg signed [6:0] offset;
  reg signed [3:0] residual;
  reg signed [7:0] scaled_offset;
  reg signed [7:0] scaled_high;
  reg signed [7:0] frequency;
  reg        [1:0] entry_word;

  wire [5:0] offset_index = entry_root ? entry_hypothesis - OFFSET_COUNT : entry_hypothesis;

  wire signed [7:0] offset_wide = {offset[6], offset};
  wire signed [7:0] offset_term_0 = step[0] ? offset_wide : 8'sd0;
  wire signed [7:0] offset_term_1 = step[1] ? (offset_wide <<< 1) : 8'sd0;
  wire signed [7:0] offset_term_2 = step[2] ? (offset_wide <<< 2) : 8'sd0;
  wire signed [7:0] offset_term_3 = step[3] ? (offset_wide <<< 3) : 8'sd0;

  // header
  reg [2:0]  header_word;
  reg [31:0] header;
  reg [9:0]  length;

  // count is settled before the header starts
  always @(posedge clk)
    length <= 10'd32 + {count, 3'd0} + {1'b0, count, 2'd0};

  always @* begin
    case (header_word)
      3'd0: header = 32'h50524348;
      3'd1: header = {8'd1, 8'd1, 6'd0, length};
      3'd2: header = occasion;
      3'd3: header = start_ms;
      3'd4: header = {4'd0, beam, 3'd0, repetitions, streams, flags};
      3'd5: header = saturate(result_noise0);
      3'd6: header = saturate(result_noise1);
      default: header = {OFFSET_BYTE, 4'd0, step, 1'b0, count, 8'd0};
    endcase
  end

  function [31:0] saturate;
    input [33:0] noise;
    saturate = (noise[33:32] != 2'd0) ? 32'hffffffff : noise[31:0];
  endfunction

  // The report path is far away, so its rpt_ready only loads the output register
  // and the spare behind it. The builder writes its word into the spare when the
  // output register is held.
  reg        word_valid;
  reg [31:0] word_data;
  reg        word_last;
  reg        spare_valid;
  reg [32:0] spare;

  wire word_taken = word_valid && !spare_valid;
  wire word_free = !word_valid || !spare_valid;
  wire output_free = !rpt_valid || rpt_ready;

  always @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      rpt_valid <= spare_valid || word_valid;
      spare_valid <= 1'b0;
    end else if (word_valid) begin
      spare_valid <= 1'b1;
    end

    if (output_free && (spare_valid || word_valid))
      {rpt_last, rpt_data} <= spare_valid ? spare : {word_last, word_data};
    if (!output_free && !spare_valid)
      spare <= {word_last, word_data};
    if (rst)
      rpt_last <= 1'b0;
  end

  always @(posedge clk) begin
    rec_free <= 1'b0;
    result_release <= 1'b0;
    if (word_taken)
      word_valid <= 1'b0;
    if (occasion_dropped)
      dropped_pending <= 1'b1;

    case (state)
      IDLE: begin
        if (result_valid) begin
          record <= result_record;
          occasion <= report_occasion;
          start_ms <= report_start_ms;
          beam <= report_beam;
          repetitions <= report_repetitions;
          // a record closed before any window was claimed keeps the fill values of its summary
          streams <= result_no_data ? 8'd0 : rec_streams_all[8*result_record +: 8];
          threshold <= report_threshold;
          step <= rec_step[4*result_record +: 4];
          residual_low <= step_less >> 1;
          flags <= {5'd0, dropped_pending, rec_streams_any_invalid[result_record] | result_no_data,
                    result_no_data};
          dropped_pending <= occasion_dropped;
          product_root <= 1'b0;
          product_count <= 5'd0;
          product_phase <= 1'b0;
          product_high <= 35'd0;
          product_low <= report_threshold;
          product_noise <= result_noise0;
          state <= PRODUCT;
        end
      end

      PRODUCT: begin
        if (product_count == 5'd16) begin
          if (product_root) begin
            limit_above_1 <= (product_high[34:25] != 10'd0);
            limit_1 <= product_high[24:2];
            limit_exact_1 <= ({product_high[1:0], product_low} == 18'd0);
          end else begin
            limit_above_0 <= (product_high[34:25] != 10'd0);
            limit_0 <= product_high[24:2];
            limit_exact_0 <= ({product_high[1:0], product_low} == 18'd0);
          end
          product_root <= 1'b1;
          product_count <= 5'd0;
          product_phase <= 1'b0;
          product_high <= 35'd0;
          product_low <= threshold;
          product_noise <= result_noise1;
          preamble <= 6'd0;
          count <= 7'd0;
          if (product_root)
            state <= SCAN_READ;
        end else if (!product_phase) begin
          product_sum_low <= sum_low[17:0];
          product_carry <= sum_low[18];
          product_phase <= 1'b1;
        end else begin
          product_high <= {1'b0, sum_high, product_sum_low[17:1]};
          product_low <= {product_sum_low[0], product_low[15:1]};
          product_count <= product_count + 1'b1;
          product_phase <= 1'b0;
        end
      end

      SCAN_READ: begin
        cand_addr <= preamble;
        last_preamble <= (preamble == 6'd63);
        table_delay <= 1'b1;
        table_for_entry <= 1'b0;
        state <= TABLE_WAIT;
      end

      TABLE_WAIT: begin
        table_delay <= 1'b0;
        if (!table_delay)
          state <= table_for_entry ? ENTRY_TAKE : SCAN_TAKE;
      end

      SCAN_TAKE: begin
        entry <= cand_data;
        entry_valid <= cand_valid;
        state <= SCAN_ROOT;
      end

      SCAN_ROOT: begin
        limit_above <= entry_root ? limit_above_1 : limit_above_0;
        limit <= entry_root ? limit_1 : limit_0;
        limit_exact <= entry_root ? limit_exact_1 : limit_exact_0;
        scaled <= 23'd0;
        scale_bit <= 3'd4;
        if (entry_valid) begin
          state <= SCAN_SCALE;
        end else begin
          detected <= {1'b0, detected[63:1]};
          if (last_preamble) begin
            header_word <= 3'd0;
            state <= HEADER;
          end else begin
            preamble <= preamble + 1'b1;
            state <= SCAN_READ;
          end
        end
      end

      // peak * OFFSETS by shift and add over the bits of OFFSETS
      SCAN_SCALE: begin
        scaled <= {scaled[21:0], 1'b0} + (OFFSET_COUNT[scale_bit] ? {5'd0, entry_peak} : 23'd0);
        scale_bit <= scale_bit - 1'b1;
        if (scale_bit == 3'd0)
          state <= SCAN_TEST;
      end

      SCAN_TEST: begin
        hit <= !limit_above && (scaled > limit || (scaled == limit && limit_exact));
        state <= SCAN_MARK;
      end

      // one shift per preamble, 64 in all, so bit p holds preamble p after
      // the scan and the flags need no clear
      SCAN_MARK: begin
        detected <= {hit, detected[63:1]};
        if (hit)
          count <= count + 1'b1;
        if (last_preamble) begin
          header_word <= 3'd0;
          state <= HEADER;
        end else begin
          preamble <= preamble + 1'b1;
          state <= SCAN_READ;
        end
      end

      HEADER: begin
        if (word_free) begin
          word_valid <= 1'b1;
          word_data <= header;
          word_last <= (header_word == 3'd7) && (count == 7'd0);
          header_word <= header_word + 1'b1;
          preamble <= 6'd0;
          if (header_word == 3'd7)
            state <= (count == 7'd0) ? FREE : ENTRY_READ;
        end
      end

      ENTRY_READ: begin
        cand_addr <= preamble;
        if (detected[0]) begin
          table_delay <= 1'b1;
          table_for_entry <= 1'b1;
          state <= TABLE_WAIT;
        end else begin
          detected <= {1'b0, detected[63:1]};
          preamble <= preamble + 1'b1;
        end
      end

      ENTRY_TAKE: begin
        entry <= cand_data;
        detected <= {1'b0, detected[63:1]};
        count <= count - 1'b1;
        state <= ENTRY_INDEX;
      end

      ENTRY_INDEX: begin
        offset <= $signed({1'b0, offset_index}) - $signed({1'b0, HALF});
        fraction_high <= {entry_t[0], 9'd0} + {entry_t[1:0], 8'd0} + {entry_t[3:0], 6'd0};
        fraction_low <= {entry_t[7:0], 2'd0} + {entry_t[8:0], 1'b0} + entry_t;
        state <= ENTRY_SCALE;
      end

      // The product is summed over two states. The high pair is added on
      // the first timing cycle and then zeroed, so the later cycles add nothing.
      ENTRY_SCALE: begin
        scaled_offset <= offset_term_0 + offset_term_1;
        scaled_high <= offset_term_2 + offset_term_3;
        residual <= $signed({1'b0, entry[22:20]}) - $signed(residual_low);
        timing_numerator <= {entry_count, fraction_high + fraction_low};
        timing_rest <= 10'd0;
        timing_count <= 5'd20;
        state <= ENTRY_TIMING;
      end

      ENTRY_TIMING: begin
        scaled_offset <= scaled_offset + scaled_high;
        scaled_high <= 8'sd0;
        timing_rest <= timing_fits ? timing_less : timing_trial[9:0];
        timing <= {timing[8:0], timing_fits};
        timing_numerator <= {timing_numerator[18:0], 1'b0};
        timing_count <= timing_count - 1'b1;
        if (timing_count == 5'd1)
          state <= ENTRY_FIELDS;
      end

      // f = o step - D
      ENTRY_FIELDS: begin
        frequency <= scaled_offset - {{4{residual[3]}}, residual};
        entry_word <= 2'd0;
        state <= ENTRY_WORDS;
      end

      ENTRY_WORDS: begin
        if (word_free) begin
          word_valid <= 1'b1;
          entry_word <= entry_word + 1'b1;
          case (entry_word)
            2'd0: word_data <= {2'd0, preamble, 7'd0, entry_root, frequency,
                                {4{residual[3]}}, residual};
            2'd1: word_data <= {6'd0, timing, 6'd0, entry_t};
            default: word_data <= {14'd0, entry_peak};
          endcase
          word_last <= (entry_word == 2'd2) && (count == 7'd0);
          if (entry_word == 2'd2) begin
            preamble <= preamble + 1'b1;
            state <= (count == 7'd0) ? FREE : ENTRY_READ;
          end
        end
      end

      // the search ORs cand_addr into its own table reads
      FREE: begin
        cand_addr <= 6'd0;
        if (!word_valid && !spare_valid && !rpt_valid) begin
          rec_free <= 1'b1;
          rec_free_id <= record;
          result_release <= 1'b1;
          state <= SETTLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // last, so that only the control registers take the reset
    if (rst) begin
      state <= IDLE;
      cand_addr <= 6'd0;
      word_valid <= 1'b0;
      rec_free <= 1'b0;
      result_release <= 1'b0;
      dropped_pending <= 1'b0;
    end
  end

endmodule
