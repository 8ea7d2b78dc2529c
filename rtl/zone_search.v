module zone_search #(
  parameter OFFSETS = 21
) (
  input  wire         clk,
  input  wire         rst,

  input  wire [3:0]   occ_valid,
  input  wire [7:0]   occ_record,
  input  wire [63:0]  occ_slots,
  output reg  [3:0]   occ_pop,

  output reg  [3:0]   rd_en,
  output reg  [3:0]   rd_slot,
  output reg  [15:0]  rd_slot_select,
  output reg  [9:0]   rd_addr,
  input  wire [71:0]  rd_data,
  output reg  [3:0]   slot_done,
  output reg  [3:0]   slot_done_index,

  input  wire [39:0]  rec_v0,
  input  wire [39:0]  rec_v1,
  input  wire [15:0]  rec_step,
  input  wire [9:0]   search_ncs,
  input  wire [63:0]  search_mask,

  output reg          result_valid,
  output reg  [1:0]   result_record,
  output reg          result_no_data,
  output reg  [33:0]  result_noise0,
  output reg  [33:0]  result_noise1,
  input  wire [5:0]   cand_addr,
  output wire         cand_valid,
  output wire [46:0]  cand_data,
  input  wire         result_release
);

  localparam HYPOTHESES = 2 * OFFSETS;
  localparam integer LAST_ROUND_0_N = (OFFSETS - 1) / 4;
  localparam integer FIRST_ROUND_1_N = OFFSETS / 4;
  localparam integer LAST_ROUND_1_N = (HYPOTHESES - 1) / 4;
  localparam [3:0] LAST_ROUND_0 = LAST_ROUND_0_N[3:0];
  localparam [3:0] FIRST_ROUND_1 = FIRST_ROUND_1_N[3:0];
  localparam [3:0] LAST_ROUND_1 = LAST_ROUND_1_N[3:0];

  // read latency of the banks and the landing register, and cycles from the last read
  // to the last queue entry
  localparam READ_DELAY = 6;
  localparam [3:0] DRAIN_CYCLES = 4'd15;
  localparam FIFO_DEPTH = 16;
  // up to 12 bins are past the issue when the stall takes effect, each worth one entry
  localparam [4:0] STALL_LEVEL = FIFO_DEPTH - 12;

  // slots of engine e that belong to each root
  function [15:0] root_slots;
    input integer root;
    input integer engine;
    integer k;
    integer h;
    begin
      root_slots = 16'd0;
      for (k = 0; k < 16; k = k + 1) begin
        h = 4 * k + engine;
        if (h >= root * OFFSETS && h < (root + 1) * OFFSETS)
          root_slots[k] = 1'b1;
      end
    end
  endfunction

  localparam [63:0] ROOT_SLOTS_0 = {root_slots(0, 3), root_slots(0, 2), root_slots(0, 1),
                                    root_slots(0, 0)};
  localparam [63:0] ROOT_SLOTS_1 = {root_slots(1, 3), root_slots(1, 2), root_slots(1, 1),
                                    root_slots(1, 0)};

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] SHIFTS = 4'd1;
  localparam [3:0] SHIFTS_WAIT = 4'd2;
  localparam [3:0] ROOT = 4'd3;
  localparam [3:0] NEGATE = 4'd4;
  localparam [3:0] CLASSIFY = 4'd5;
  localparam [3:0] COMPARE = 4'd12;
  localparam [3:0] ZONE = 4'd6;
  localparam [3:0] RUN = 4'd7;
  localparam [3:0] DRAIN = 4'd8;
  localparam [3:0] BACK = 4'd9;
  localparam [3:0] FINISH = 4'd10;
  localparam [3:0] HOLD = 4'd11;

  reg [3:0] state;

  // queue heads of the banks, registered, and read again only long after a pop
  reg [3:0]  queued;
  reg [7:0]  queued_record;
  reg [63:0] queued_slots;

  always @(posedge clk) begin
    queued <= rst ? 4'd0 : occ_valid;
    queued_record <= occ_record;
    queued_slots <= occ_slots;
  end

  // record
  reg [63:0] slots;
  reg [9:0]  ncs;
  reg        ncs_zero;
  reg [3:0]  step;
  reg [63:0] mask;
  reg [9:0]  root_v0;
  reg [9:0]  root_v1;
  reg        root;
  reg        pass;
  reg        front_used;
  reg [7:0]  residual_used;

  wire [3:0]  step_less = step - 4'd1;
  // each pass loads only its own half of slots, and the other half is masked here
  wire [63:0] pass_slots = pass ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  wire [63:0] root_slots_now = slots & (root ? ROOT_SLOTS_1 : ROOT_SLOTS_0) & pass_slots;
  reg         root_0_used;
  reg         root_1_used;
  wire        root_used = root ? root_1_used : root_0_used;

  // zone geometry, S = 839 div Ncs zones of Ncs counts and a tail of 839 mod Ncs after zone 0
  reg [9:0]  shifts;
  reg [10:0] base;
  reg [10:0] base_plus_1;
  reg [10:0] base_plus_2;
  reg [10:0] base_span;
  reg [9:0]  base_count_last;
  reg [9:0]  zone_count_last;
  reg [10:0] top;
  reg        top_is_base;
  reg        top_before_base;
  reg [9:0]  zone_end_less;
  reg [9:0]  base_end_less;
  reg        zone_single;
  reg        base_single;
  reg        has_tail;

  // sequential divider
  reg        divide_start;
  reg [10:0] divide_start_numerator;
  reg [9:0]  divide_start_divisor;
  reg        divide_busy;
  reg [3:0]  divide_count;
  reg [10:0] divide_numerator;
  reg [9:0]  divide_divisor;
  reg [9:0]  divide_rest;
  reg [10:0] divide_quotient;

  wire [10:0] divide_trial = {divide_rest, divide_numerator[10]};
  wire        divide_fits = divide_trial >= {1'b0, divide_divisor};
  wire [9:0]  divide_less = divide_trial[9:0] - divide_divisor;
  wire        divide_done = !divide_busy && !divide_start;

  always @(posedge clk) begin
    if (divide_busy) begin
      divide_rest <= divide_fits ? divide_less : divide_trial[9:0];
      divide_quotient <= {divide_quotient[9:0], divide_fits};
      divide_numerator <= {divide_numerator[9:0], 1'b0};
      divide_count <= divide_count - 1'b1;
      if (divide_count == 4'd1)
        divide_busy <= 1'b0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divide_count <= 4'd11;
      divide_numerator <= divide_start_numerator;
      divide_divisor <= divide_start_divisor;
      divide_rest <= 10'd0;
      divide_quotient <= 11'd0;
    end
    if (rst)
      divide_busy <= 1'b0;
  end

  // tracker set-up, c = v D mod 839 from the smallest residual up
  reg [2:0]  negate_count;
  reg [2:0]  tracker;
  reg [9:0]  phase;
  reg [9:0]  root_v;
  reg        load;
  reg [2:0]  load_index;
  reg [10:0] load_zone;
  reg [9:0]  load_count;
  reg        load_past;

  // the start state of a tracker is compared here once and copied a cycle later
  reg        start;
  reg [2:0]  start_index;
  reg [10:0] start_zone;
  reg [9:0]  start_count;
  reg        start_past;
  reg        start_base;
  reg        start_before_base;
  reg        start_at_end;
  reg        start_at_tail;
  wire       load_base = (load_zone == base);

  always @(posedge clk) begin
    start <= load && !rst;
    start_index <= load_index;
    start_zone <= load_zone;
    start_count <= load_count;
    start_past <= load_past;
    start_base <= load_base;
    start_before_base <= (load_zone == base_plus_1);
    start_at_end <= load_base ? (load_count == base_count_last) : (load_count == zone_count_last);
    start_at_tail <= load_base && has_tail && (load_count == zone_count_last);
  end
  reg        in_base;
  reg [10:0] zone_span;

  // the next phases are registered, so a phase is stepped at most every other cycle
  reg  [9:0]  phase_up;
  reg  [9:0]  phase_down;
  reg         negate_wait;
  wire [10:0] phase_sum = {1'b0, phase} + {1'b0, root_v};

  always @(posedge clk) begin
    phase_up <= (phase_sum >= 11'd839) ? phase_sum[9:0] - 10'd839 : phase_sum[9:0];
    phase_down <= (phase >= root_v) ? phase - root_v : phase + 10'd839 - root_v;
  end
  wire [9:0]  zone_offset = ncs - 10'd1 - divide_rest;

  // issue
  reg [3:0]  round;
  reg        round_fresh;
  reg [3:0]  round_active;
  reg        round_final;
  reg [9:0]  issue_t;
  reg        issue_last;
  reg        stall;

  // engines of the round, registered, so a new round waits one cycle for them
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : engine_slot
      always @(posedge clk)
        round_active[e] <= root_slots_now[16*e + round];
    end
  endgenerate

  always @(posedge clk)
    round_final <= (round == (root ? LAST_ROUND_1 : LAST_ROUND_0));

  wire        drained;
  reg         drained_late;
  reg  [3:0]  drain_count;
  reg  [33:0] noise_0;
  reg  [33:0] noise_1;
  reg  [3:0]  noise_carry_0;
  reg  [3:0]  noise_carry_1;

  always @(posedge clk) begin
    occ_pop <= 4'd0;
    rd_en <= 4'd0;
    divide_start <= 1'b0;
    load <= 1'b0;

    case (state)
      // the front pair is searched while the back pair finishes its last bin set
      IDLE: begin
        if (queued[1:0] == 2'b11) begin
          occ_pop <= 4'b0011;
          result_record <= queued_record[1:0];
          slots[31:0] <= queued_slots[31:0];
          root_0_used <= |(queued_slots[31:0] & ROOT_SLOTS_0[31:0]);
          root_1_used <= |(queued_slots[31:0] & ROOT_SLOTS_1[31:0]);
          front_used <= (queued_slots[31:0] != 32'd0);
          pass <= 1'b0;
          ncs <= search_ncs;
          ncs_zero <= (search_ncs == 10'd0);
          step <= rec_step[4*queued_record[1:0] +: 4];
          mask <= search_mask;
          root_v0 <= rec_v0[10*queued_record[1:0] +: 10];
          root_v1 <= rec_v1[10*queued_record[1:0] +: 10];
          root <= 1'b0;
          state <= SHIFTS;
        end
      end

      SHIFTS: begin
        residual_used <= ~(8'hff << step);
        if (ncs_zero) begin
          shifts <= 10'd1;
          base_span <= 11'd839;
          state <= ROOT;
        end else begin
          divide_start <= 1'b1;
          divide_start_numerator <= 11'd839;
          divide_start_divisor <= ncs;
          state <= SHIFTS_WAIT;
        end
      end

      SHIFTS_WAIT: begin
        if (divide_done) begin
          shifts <= divide_quotient[9:0];
          base_span <= {1'b0, ncs} + {1'b0, divide_rest};
          state <= ROOT;
        end
      end

      ROOT: begin
        base <= root ? {1'b0, shifts} : 11'd0;
        base_plus_1 <= (root ? {1'b0, shifts} : 11'd0) + 11'd1;
        base_plus_2 <= (root ? {1'b0, shifts} : 11'd0) + 11'd2;
        base_count_last <= base_span[9:0] - 10'd1;
        zone_count_last <= ncs - 10'd1;
        top <= (root ? {1'b0, shifts} : 11'd0) + {1'b0, shifts} - 11'd1;
        top_is_base <= (shifts == 10'd1);
        top_before_base <= (shifts == 10'd2);
        zone_end_less <= ncs - 10'd2;
        base_end_less <= base_span[9:0] - 10'd2;
        zone_single <= (ncs == 10'd1);
        base_single <= (base_span == 11'd1);
        has_tail <= !ncs_zero;
        root_v <= root ? root_v1 : root_v0;
        phase <= 10'd0;
        negate_count <= step_less[3:1];
        negate_wait <= 1'b1;
        tracker <= 3'd0;
        round <= root ? FIRST_ROUND_1 : 4'd0;
        round_fresh <= 1'b1;
        issue_t <= 10'd0;
        issue_last <= 1'b0;
        if (!root_used) begin
          if (root)
            state <= pass ? FINISH : BACK;
          root <= !root;
        end else begin
          state <= NEGATE;
        end
      end

      NEGATE: begin
        negate_wait <= !negate_wait;
        if (!negate_wait) begin
          if (negate_count != 3'd0) begin
            phase <= phase_down;
            negate_count <= negate_count - 1'b1;
          end else begin
            state <= COMPARE;
          end
        end
      end

      COMPARE: begin
        in_base <= ncs_zero || ({1'b0, phase} < base_span);
        zone_span <= 11'd839 - {1'b0, phase} + {1'b0, ncs} - 11'd1;
        state <= CLASSIFY;
      end

      // zone 0 and the tail start at the phase itself, a zone k at k Ncs + c - 839
      CLASSIFY: begin
        if (in_base) begin
          load <= 1'b1;
          load_index <= tracker;
          load_zone <= base;
          load_count <= phase;
          load_past <= !ncs_zero && (phase >= ncs);
          phase <= phase_up;
          tracker <= tracker + 1'b1;
          state <= ({1'b0, tracker} == step_less) ? RUN : COMPARE;
        end else begin
          divide_start <= 1'b1;
          divide_start_numerator <= zone_span;
          divide_start_divisor <= ncs;
          state <= ZONE;
        end
      end

      ZONE: begin
        if (divide_done) begin
          load <= 1'b1;
          load_index <= tracker;
          load_zone <= base + divide_quotient;
          load_count <= zone_offset;
          load_past <= 1'b0;
          phase <= phase_up;
          tracker <= tracker + 1'b1;
          state <= ({1'b0, tracker} == step_less) ? RUN : COMPARE;
        end
      end

      RUN: begin
        round_fresh <= 1'b0;
        drain_count <= DRAIN_CYCLES;
        if (!stall && !load && !start && !round_fresh) begin
          if (round_active == 4'd0) begin
            if (round_final)
              state <= DRAIN;
            round <= round + 1'b1;
            round_fresh <= 1'b1;
          end else begin
            rd_en <= round_active;
            rd_slot <= round;
            rd_slot_select <= 16'd1 << round;
            rd_addr <= issue_t;
            issue_t <= issue_t + 1'b1;
            issue_last <= (issue_t == 10'd1022);
            if (issue_last) begin
              if (round_final)
                state <= DRAIN;
              round <= round + 1'b1;
              round_fresh <= 1'b1;
            end
          end
        end
      end

      // every bin of the root through the trackers, the queues and the noise sum
      DRAIN: begin
        drain_count <= drain_count - 1'b1;
        if (drain_count == 4'd0) begin
          state <= root ? (pass ? FINISH : BACK) : ROOT;
          root <= !root;
        end
      end

      BACK: begin
        if (queued[3:2] == 2'b11) begin
          occ_pop <= 4'b1100;
          slots[63:32] <= queued_slots[63:32];
          root_0_used <= |(queued_slots[63:32] & ROOT_SLOTS_0[63:32]);
          root_1_used <= |(queued_slots[63:32] & ROOT_SLOTS_1[63:32]);
          result_no_data <= !front_used && (queued_slots[63:32] == 32'd0);
          pass <= 1'b1;
          state <= ROOT;
        end
      end

      // nothing refills the queues here, so the flag may be a cycle late
      FINISH: begin
        if (drained_late) begin
          result_valid <= 1'b1;
          result_noise0 <= noise_0;
          result_noise1 <= noise_1;
          state <= HOLD;
        end
      end

      default: begin
        if (result_release) begin
          result_valid <= 1'b0;
          state <= IDLE;
        end
      end
    endcase

    // last, so that only the control registers take the reset
    if (rst) begin
      state <= IDLE;
      occ_pop <= 4'd0;
      rd_en <= 4'd0;
      divide_start <= 1'b0;
      load <= 1'b0;
      result_valid <= 1'b0;
    end
  end

  wire clear = (state == IDLE);

  // bank read pipeline
  reg [READ_DELAY-1:0] line_valid;
  reg [3:0]            line_active [0:READ_DELAY-1];
  reg [3:0]            line_round [0:READ_DELAY-1];
  reg [9:0]            line_t [0:READ_DELAY-1];
  integer i;

  always @(posedge clk) begin
    if (rst)
      line_valid <= {READ_DELAY{1'b0}};
    else
      line_valid <= {line_valid[READ_DELAY-2:0], rd_en != 4'd0};
    line_active[0] <= rd_en;
    line_round[0] <= rd_slot;
    line_t[0] <= rd_addr;
    for (i = 1; i < READ_DELAY; i = i + 1) begin
      line_active[i] <= line_active[i-1];
      line_round[i] <= line_round[i-1];
      line_t[i] <= line_t[i-1];
    end
  end

  wire       read_valid = line_valid[READ_DELAY-1];
  wire [3:0] read_active = line_active[READ_DELAY-1];
  wire [3:0] read_round = line_round[READ_DELAY-1];
  wire [9:0] read_t = line_t[READ_DELAY-1];

  // The bank words land in a register of their own, which can sit halfway between
  // the banks and the search, and are compared only a cycle later.
  reg [71:0] landed_data;

  always @(posedge clk)
    landed_data <= rd_data;

  // search input register
  reg        in_valid;
  reg [3:0]  in_active;
  reg [3:0]  in_round;
  reg [9:0]  in_t;
  reg [71:0] in_data;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      slot_done <= 4'd0;
    end else begin
      in_valid <= read_valid;
      slot_done <= (read_valid && read_t == 10'd1023) ? read_active : 4'd0;
    end
    in_active <= read_active;
    in_round <= read_round;
    in_t <= read_t;
    in_data <= landed_data;
    slot_done_index <= read_round;
  end

  // largest bin over the engines, the smaller engine on a tie
  wire [17:0] bin_0 = in_data[17:0];
  wire [17:0] bin_1 = in_data[35:18];
  wire [17:0] bin_2 = in_data[53:36];
  wire [17:0] bin_3 = in_data[71:54];

  reg        pair_valid;
  reg [1:0]  pair_active;
  reg [17:0] pair_low;
  reg [17:0] pair_high;
  reg        pair_low_engine;
  reg        pair_high_engine;
  reg [18:0] pair_low_sum;
  reg [18:0] pair_high_sum;
  reg [3:0]  pair_round;
  reg [9:0]  pair_t;

  wire take_1 = in_active[1] && (!in_active[0] || bin_1 > bin_0);
  wire take_3 = in_active[3] && (!in_active[2] || bin_3 > bin_2);
  wire [17:0] used_0 = in_active[0] ? bin_0 : 18'd0;
  wire [17:0] used_1 = in_active[1] ? bin_1 : 18'd0;
  wire [17:0] used_2 = in_active[2] ? bin_2 : 18'd0;
  wire [17:0] used_3 = in_active[3] ? bin_3 : 18'd0;

  always @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= in_valid;
    pair_active <= {in_active[3] | in_active[2], in_active[1] | in_active[0]};
    pair_low <= take_1 ? bin_1 : bin_0;
    pair_high <= take_3 ? bin_3 : bin_2;
    pair_low_engine <= take_1;
    pair_high_engine <= take_3;
    pair_low_sum <= {1'b0, used_0} + {1'b0, used_1};
    pair_high_sum <= {1'b0, used_2} + {1'b0, used_3};
    pair_round <= in_round;
    pair_t <= in_t;
  end

  reg        bin_valid;
  reg [17:0] bin;
  reg [1:0]  bin_engine;
  reg [19:0] bin_sum;
  reg [3:0]  bin_round;
  reg [9:0]  bin_t;
  reg [9:0]  bin_fraction;
  reg        bin_carry;

  wire take_high = pair_active[1] && (!pair_active[0] || pair_high > pair_low);

  // q passes a multiple of 1024 after bin t when (839 t) mod 1024 is 185 or more
  wire [9:0] fraction_next = (pair_t == 10'd0) ? 10'd0 : bin_fraction + 10'd839;

  always @(posedge clk) begin
    if (rst || clear) begin
      bin_valid <= 1'b0;
      bin_fraction <= 10'd0;
      bin_carry <= 1'b0;
    end else begin
      bin_valid <= pair_valid;
      if (pair_valid) begin
        bin_fraction <= fraction_next;
        bin_carry <= fraction_next >= 10'd185;
      end
    end
    bin <= take_high ? pair_high : pair_low;
    bin_engine <= take_high ? {1'b1, pair_high_engine} : {1'b0, pair_low_engine};
    bin_sum <= {1'b0, pair_low_sum} + {1'b0, pair_high_sum};
    bin_round <= pair_round;
    bin_t <= pair_t;
  end

  // Noise sums of both roots over both pairs, split at bit 17. Each root has its
  // own adder with the bins gated at its input, so no select sits in the loop
  // from a sum back to itself.
  wire [19:0] noise_add_0 = (bin_valid && !root) ? bin_sum : 20'd0;
  wire [19:0] noise_add_1 = (bin_valid && root) ? bin_sum : 20'd0;
  wire [20:0] noise_low_0 = {4'd0, noise_0[16:0]} + {1'b0, noise_add_0};
  wire [20:0] noise_low_1 = {4'd0, noise_1[16:0]} + {1'b0, noise_add_1};

  always @(posedge clk) begin
    if (rst || clear) begin
      noise_0 <= 34'd0;
      noise_1 <= 34'd0;
      noise_carry_0 <= 4'd0;
      noise_carry_1 <= 4'd0;
    end else begin
      noise_carry_0 <= noise_low_0[20:17];
      noise_carry_1 <= noise_low_1[20:17];
      noise_0 <= {noise_0[33:17] + {13'd0, noise_carry_0}, noise_low_0[16:0]};
      noise_1 <= {noise_1[33:17] + {13'd0, noise_carry_1}, noise_low_1[16:0]};
    end
  end

  // residual trackers and their emissions
  reg        run_valid;
  reg [17:0] run_bin;
  reg [1:0]  run_engine;
  reg [3:0]  run_round;
  reg [9:0]  run_t;

  // the next bin against this one, for a run maximum that has just taken this one,
  // compared in halves and joined a cycle later
  wire [4:0] versus_run = versus(bin, bin_engine, run_bin, run_engine);

  function [4:0] versus;
    input [17:0] value;
    input [1:0]  engine;
    input [17:0] other;
    input [1:0]  other_engine;
    versus = {value[17:9] > other[17:9], value[17:9] == other[17:9],
              value[8:0] > other[8:0], value[8:0] == other[8:0], engine < other_engine};
  endfunction

  function joined;
    input [4:0] halves;
    joined = halves[4] || (halves[3] && (halves[2] || (halves[1] && halves[0])));
  endfunction

  always @(posedge clk) begin
    if (rst)
      run_valid <= 1'b0;
    else
      run_valid <= bin_valid;
    run_bin <= bin;
    run_engine <= bin_engine;
    run_round <= bin_round;
    run_t <= bin_t;
  end

  wire [7:0]  entries_valid;
  wire [7:0]  fifo_nonempty;
  wire [7:0]  fifo_stall;
  wire [7:0]  eligible_next;
  wire [8*50-1:0] fifo_heads;
  reg  [7:0]  granted;
  reg  [7:0]  above;
  reg  [2:0]  grant;
  integer     g;

  // Round-robin drain, one emission a cycle. The pick is made a cycle ahead from
  // the next queue flags, so the pops and their copies load from a register.
  reg  [7:0] pick;
  wire [7:0] pick_above;
  wire [7:0] above_next;
  wire [7:0] upper_next = eligible_next & above_next;
  wire [7:0] blocked_next;
  wire [7:0] pick_next = eligible_next & ~blocked_next;

  // The pointer's enable is a flop equal to pick != 0, since eligible_next is nonzero
  // exactly when pick_next is. As a LUT of pick it was folded into the look-ahead by
  // synthesis, where the netlist drain fault that inverts it went unseen.
  reg        above_load;

  // the lowest eligible queue above the pointer, else the lowest of all
  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : order
      localparam [7:0] BELOW = (8'd1 << r) - 8'd1;
      localparam [7:0] BEYOND = ~BELOW & ~(8'd1 << r);

      assign pick_above[r] = |(pick & BELOW);
      assign above_next[r] = above_load ? pick_above[r] : above[r];
      assign blocked_next[r] = above_next[r] ? |(upper_next & BELOW) :
                               (|(eligible_next & BELOW) || |(upper_next & BEYOND));
    end
  endgenerate

  always @(posedge clk)
    if (rst || clear) begin
      pick <= 8'd0;
      above_load <= 1'b0;
    end else begin
      pick <= pick_next;
      above_load <= (eligible_next != 8'd0);
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && above_load != (pick != 8'd0)) begin
      $display("%m: pointer enable differs from the pick at %0t", $time);
      $fatal(1);
    end
`endif

  genvar d;
  genvar k;
  generate
    for (d = 0; d < 8; d = d + 1) begin : residual
      localparam [2:0] INDEX = d;

      // count is (q div 1024 + z Ncs) mod 839, the bin is in zone z while it is below Ncs
      reg [10:0] zone;
      reg [9:0]  count;
      reg        is_base;
      reg        before_base;
      reg        past;
      reg        at_end;
      reg        at_tail;
      reg [9:0]  end_less;
      reg [9:0]  zone_less;

      wire next_base = is_base ? top_is_base : before_base;

      // each residual compares against its own copy of the shared zone bound,
      // which is set in the ROOT step long before the first bin arrives
      reg [10:0] local_base_plus_2;

      (* keep *)
      always @(posedge clk)
        local_base_plus_2 <= base_plus_2;

      // the counts before the last of the current zone and of a whole zone, kept
      // here rather than taken from the shared registers on every step
      always @(posedge clk) begin
        if (start && start_index == INDEX)
          end_less <= start_base ? base_end_less : zone_end_less;
        else if (bin_valid && bin_carry && at_end)
          end_less <= next_base ? base_end_less : zone_end_less;
        if (start && start_index == INDEX)
          zone_less <= zone_end_less;
      end

      always @(posedge clk) begin
        if (start && start_index == INDEX) begin
          zone <= start_zone;
          count <= start_count;
          is_base <= start_base;
          before_base <= start_before_base;
          past <= start_past;
          at_end <= start_at_end;
          at_tail <= start_at_tail;
        end else if (bin_valid && bin_carry) begin
          if (at_end) begin
            zone <= is_base ? top : zone - 11'd1;
            count <= 10'd0;
            is_base <= next_base;
            before_base <= is_base ? top_before_base : (zone == local_base_plus_2);
            past <= 1'b0;
            at_end <= next_base ? base_single : zone_single;
            at_tail <= next_base && has_tail && zone_single;
          end else begin
            count <= count + 10'd1;
            if (at_tail)
              past <= 1'b1;
            at_end <= (count == end_less);
            at_tail <= is_base && has_tail && (count == zone_less);
          end
        end
      end

      // zone of the bin, registered beside it
      reg       member;
      reg       last;
      reg [5:0] preamble;
      reg [9:0] bin_count;

      always @(posedge clk) begin
        member <= !past && zone[10:6] == 5'd0 && residual_used[d];
        last <= (bin_carry && (at_end || at_tail)) || bin_t == 10'd1023;
        preamble <= zone[5:0];
        bin_count <= count;
      end

      // largest bin of the run, the smaller engine and then the earlier t on a tie, with
      // the comparison made a cycle ahead against both possible maxima
      reg        first;
      reg        took;
      reg [4:0]  versus_best;
      reg [17:0] best;
      reg [1:0]  best_engine;
      reg [9:0]  best_t;
      reg [9:0]  best_count;

      // each tracker registers its own copy, which keep holds apart from the others
      reg [4:0] versus_local;

      (* keep *)
      always @(posedge clk)
        versus_local <= versus_run;

      wire take = first || (took ? joined(versus_local) : joined(versus_best));
      wire push = run_valid && last && member;

      always @(posedge clk) begin
        versus_best <= versus(bin, bin_engine, best, best_engine);
        if (clear) begin
          first <= 1'b1;
          took <= 1'b0;
        end else begin
          if (run_valid)
            first <= last;
          took <= run_valid && take;
        end
        if (run_valid && take) begin
          best <= run_bin;
          best_engine <= run_engine;
          best_t <= run_t;
          best_count <= bin_count;
        end
      end

      // emissions waiting for the candidate table, written from the run registers
      reg         entry_valid;
      reg  [5:0]  entry_preamble;
      reg  [3:0]  entry_round;
      reg  [3:0]  write_pointer;
      reg  [3:0]  read_pointer;
      reg  [3:0]  read_next;
      reg  [4:0]  level;
      reg  [49:0] front;
      // each queue registers its own copy of its grant, beside its RAM
      reg         pop;

      (* keep *)
      always @(posedge clk)
        if (rst || clear)
          pop <= 1'b0;
        else
          pop <= pick[d];
      wire [4:0]  level_next = level + {4'd0, entry_valid} - {4'd0, pop};

      // The level is also held as a thermometer code, at_least[k] set while the
      // queue holds k entries or more. The occupancy flags, the stall and the
      // pick's flags select from it by the push and pop, without the adder of
      // the binary level. The pick's flags, at least one and at least two
      // entries next cycle, are registered a cycle ahead.
      reg  [FIFO_DEPTH:1] at_least;
      reg         one_next;
      reg         two_next;
      wire        push_next = push && !clear;
      wire [6:0]  level_from = {at_least[5:1], 2'b11};
      wire [2:0]  step_now = 3'd1 - {2'd0, entry_valid} + {2'd0, pop};
      wire [2:0]  step_both = step_now + 3'd1 - {2'd0, push_next} + {2'd0, pick[d]};

      always @(posedge clk)
        if (rst || clear) begin
          at_least <= {FIFO_DEPTH{1'b0}};
          one_next <= 1'b0;
          two_next <= 1'b0;
        end else begin
          if (entry_valid && !pop)
            at_least <= {at_least[FIFO_DEPTH-1:1], 1'b1};
          else if (pop && !entry_valid)
            at_least <= {1'b0, at_least[FIFO_DEPTH:2]};
          one_next <= level_from[step_both];
          two_next <= level_from[step_both + 3'd1];
        end

      wire        occupied = at_least[1];
      wire        single = at_least[1] && !at_least[2];

      assign eligible_next[d] = pick[d] ? two_next : one_next;
      wire [49:0] entry_word = {entry_preamble, best, entry_round, best_engine, best_t, best_count};

      // The head is read a cycle ahead into front, from the pointer it will
      // have after this cycle's pop. A word written to that place in the same
      // cycle is not yet in the RAM, so it is taken from the write side. The
      // place is the write pointer exactly when the queue will hold one word
      // after a pop, or none without one.
      wire        front_written = entry_valid && (pop ? single : !occupied);

      // The queue RAM is split in four banks of 12 to 14 bits. Each bank reads
      // through its own copy of the read address, because a single read address
      // loaded 52 RAM inputs and its routing took over 4 ns. The address counts
      // the picks, so it already points past this cycle's pop and no select
      // sits between the register and the RAM.
      wire [49:0] head;
      wire [49:0] stored;

      for (k = 0; k < 4; k = k + 1) begin : bank
        localparam integer LOW = 12 * k;
        localparam integer WIDTH = (k == 3) ? 14 : 12;

        reg [WIDTH-1:0] cells [0:FIFO_DEPTH-1];
        reg [3:0]       read_address;

        (* keep *)
        always @(posedge clk)
          if (rst || clear)
            read_address <= 4'd0;
          else
            read_address <= read_address + {3'd0, pick[d]};

        always @(posedge clk)
          if (entry_valid)
            cells[write_pointer] <= entry_word[LOW +: WIDTH];

        assign head[LOW +: WIDTH] = cells[read_address];
`ifndef SYNTHESIS
        assign stored[LOW +: WIDTH] = cells[read_pointer];

        always @(posedge clk)
          if (!rst && read_address != read_pointer + {3'd0, pop}) begin
            $display("%m: bank read address differs from the queue at %0t", $time);
            $fatal(1);
          end
`else
        assign stored[LOW +: WIDTH] = {WIDTH{1'b0}};
`endif
      end

      always @(posedge clk)
        front <= front_written ? entry_word : head;

      always @(posedge clk) begin
        entry_valid <= push && !clear && !rst;
        entry_preamble <= preamble;
        entry_round <= run_round;
        if (rst || clear) begin
          write_pointer <= 4'd0;
          read_pointer <= 4'd0;
          read_next <= 4'd1;
          level <= 5'd0;
        end else begin
          if (entry_valid)
            write_pointer <= write_pointer + 1'b1;
          if (pop) begin
            read_pointer <= read_next;
            read_next <= read_next + 1'b1;
          end
          level <= level_next;
        end
      end

      assign entries_valid[d] = entry_valid;
      assign fifo_nonempty[d] = occupied;
      assign fifo_stall[d] = level_from[step_now + STALL_LEVEL[2:0]];
      assign fifo_heads[50*d +: 50] = granted[d] ? front : 50'd0;

`ifndef SYNTHESIS
      always @(posedge clk)
        if (!rst && occupied && front != stored) begin
          $display("%m: queue head register differs from the queue at %0t", $time);
          $fatal(1);
        end
`endif

`ifndef SYNTHESIS
      always @(posedge clk)
        if (!rst && entry_valid && level == FIFO_DEPTH && !pop) begin
          $display("%m: emission queue overflow at %0t", $time);
          $fatal(1);
        end

      always @(posedge clk)
        if (!rst && (one_next != (level_next != 5'd0) || two_next != (level_next > 5'd1) ||
                     fifo_stall[d] != (level_next >= STALL_LEVEL) ||
                     at_least != ~({FIFO_DEPTH{1'b1}} << level))) begin
          $display("%m: registered queue flags differ from the level at %0t", $time);
          $fatal(1);
        end

      // the next flags hold only while a pop finds an entry
      always @(posedge clk)
        if (!rst && pop && !occupied) begin
          $display("%m: pop of an empty emission queue at %0t", $time);
          $fatal(1);
        end
`endif
    end
  endgenerate

  // The stall is taken from the next levels, which wins back the cycle of the landing
  // register, so it still leaves room for the twelve bins in flight.
  always @(posedge clk) begin
    if (rst || clear)
      stall <= 1'b0;
    else
      stall <= |fifo_stall;
  end

  // keep holds granted apart from the copies in the queues
  (* keep *)
  always @(posedge clk) begin
    if (rst || clear) begin
      granted <= 8'd0;
      above <= 8'd0;
    end else begin
      granted <= pick;
      if (above_load)
        above <= pick_above;
    end
  end

  reg [49:0] head;

  always @* begin
    grant = 3'd0;
    head = 50'd0;
    for (g = 0; g < 8; g = g + 1) begin
      if (granted[g])
        grant = g[2:0];
      head = head | fifo_heads[50*g +: 50];
    end
  end

  // candidate table, one entry per preamble
  reg        item_valid;
  reg [49:0] item;
  reg [2:0]  item_residual;

  always @(posedge clk) begin
    if (rst || clear)
      item_valid <= 1'b0;
    else
      item_valid <= (granted != 8'd0);
    item <= head;
    item_residual <= grant;
  end

  // entry: peak 18, hypothesis 6, residual 3, t 10, count 10
  reg  [63:0] table_valid;
  wire [5:0]  item_preamble = item[49:44];

  // The read address is registered with the next item, and the entry and its valid
  // flag a cycle later, so the merge reads through two registers next to the table.
  // The merge holds cand_addr at zero while it is idle, and no item comes while it
  // reads, so the two addresses are simply ORed.
  reg  [5:0]  table_read;
  reg  [46:0] table_word;
  reg         table_hit;
  wire [46:0] table_now;

  always @(posedge clk) begin
    table_read <= head[49:44] | cand_addr;
    table_word <= table_now;
    table_hit <= table_valid[table_read];
  end

  // The table is held in four banks of 11 to 12 bits, each written through its
  // own copy of the address and each half of a bank read through its own. One
  // read address of 200 loads reached the far LUT RAM cells in up to 6 ns.
  reg        update_valid;
  reg [5:0]  update_preamble;
  reg [46:0] update_entry;
  reg [5:0]  check_preamble;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : table_bank
      localparam integer LOW = 12 * b;
      localparam integer WIDTH = (b == 3) ? 11 : 12;

      reg [WIDTH-1:0] cells_low [0:31];
      reg [WIDTH-1:0] cells_high [0:31];
      reg [5:0]       read_low;
      reg [4:0]       read_high;
      reg [5:0]       write_copy;

      (* keep *)
      always @(posedge clk) begin
        read_low <= head[49:44] | cand_addr;
        read_high <= head[48:44] | cand_addr[4:0];
        write_copy <= check_preamble;
      end

      always @(posedge clk)
        if (update_valid && !write_copy[5])
          cells_low[write_copy[4:0]] <= update_entry[LOW +: WIDTH];

      always @(posedge clk)
        if (update_valid && write_copy[5])
          cells_high[write_copy[4:0]] <= update_entry[LOW +: WIDTH];

      assign table_now[LOW +: WIDTH] = read_low[5] ? cells_high[read_high] : cells_low[read_low[4:0]];
    end
  endgenerate

  // the key is peak, then smaller hypothesis, then smaller residual. On a full tie the
  // stored entry stays, which is the smaller t because a residual's queue keeps order
  reg        check_valid;
  reg [46:0] check_entry;
  reg        same_as_check;
  reg        same_as_update;
  reg  [2:0] versus_update;
  reg  [2:0] versus_written;

  reg        written_valid;
  reg [63:0] update_hot;

  always @(posedge clk) begin
    if (rst || clear)
      check_valid <= 1'b0;
    else
      check_valid <= item_valid && mask[item_preamble];
    check_preamble <= item_preamble;
    check_entry <= {item[43:20], item_residual, item[19:0]};
    same_as_check <= (item_preamble == check_preamble);
    same_as_update <= (item_preamble == update_preamble);
  end

  // The compares with the two entries ahead are taken a cycle early, against
  // the registers that hold those entries then. In the cycle of use, three
  // 27-bit compares and the forward select were too deep. Each early compare
  // is split in halves of 14 and 13 bits, joined in the cycle of use,
  // because the item bits arrive late from registers placed beside the queues.
  wire [26:0] item_key = {item[43:26], ~item[25:20], ~item_residual};
  wire [26:0] check_key = {check_entry[46:29], ~check_entry[28:20]};
  wire [26:0] update_key = {update_entry[46:29], ~update_entry[28:20]};

  always @(posedge clk) begin
    versus_update <= {item_key[26:13] > check_key[26:13], item_key[26:13] == check_key[26:13],
                      item_key[12:0] > check_key[12:0]};
    versus_written <= {item_key[26:13] > update_key[26:13], item_key[26:13] == update_key[26:13],
                       item_key[12:0] > update_key[12:0]};
  end

  wire        above_update = versus_update[2] | (versus_update[1] & versus_update[0]);
  wire        above_written = versus_written[2] | (versus_written[1] & versus_written[0]);

  // the two entries ahead are not yet in the table read above, so all three sources
  // are compared at once and the forward match picks the result
  wire [26:0] check_old = {table_word[46:29], ~table_word[28:20]};
  wire        check_old_valid = table_hit;
  wire        above_table = check_key > check_old;
  wire        forward_update = update_valid && same_as_check;
  wire        forward_written = written_valid && same_as_update;
  wire        better = forward_update ? above_update :
                       forward_written ? above_written : (!check_old_valid || above_table);

  always @(posedge clk) begin
    if (rst || clear) begin
      table_valid <= 64'd0;
      update_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      // the preamble is decoded a cycle ahead, its six bits had 50 loads
      if (update_valid)
        table_valid <= table_valid | update_hot;
      update_valid <= check_valid && better;
      written_valid <= update_valid;
    end
    update_preamble <= check_preamble;
    update_hot <= 64'd1 << check_preamble;
    update_entry <= check_entry;
  end

  assign cand_valid = table_hit;
  assign cand_data = table_word;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == DRAIN && drain_count == 4'd0 &&
        (line_valid != {READ_DELAY{1'b0}} || in_valid || pair_valid || bin_valid || run_valid ||
         entries_valid != 8'd0 || noise_carry_0 != 4'd0 || noise_carry_1 != 4'd0)) begin
      $display("%m: bins still in flight at the end of the drain at %0t", $time);
      $fatal(1);
    end

  always @(posedge clk)
    if (!rst && state == RUN && issue_last != (issue_t == 10'd1023)) begin
      $display("%m: last issue flag differs from the bin index at %0t", $time);
      $fatal(1);
    end

  always @(posedge clk)
    if (!rst && granted != 8'd0 && cand_addr != 6'd0) begin
      $display("%m: candidate table read by the merge while items arrive at %0t", $time);
      $fatal(1);
    end

  always @(posedge clk)
    if (!rst && ((state == IDLE && queued[1:0] == 2'b11 &&
                  queued_record[3:2] != queued_record[1:0]) ||
                 (state == BACK && queued[3:2] == 2'b11 &&
                  queued_record[7:4] != {2{result_record}}))) begin
      $display("%m: engines ended different records %b at %0t", queued_record, $time);
      $fatal(1);
    end
`endif

  assign drained = (fifo_nonempty == 8'd0) && (granted == 8'd0) && !item_valid && !check_valid &&
                   !update_valid;

  always @(posedge clk)
    drained_late <= drained;

endmodule
