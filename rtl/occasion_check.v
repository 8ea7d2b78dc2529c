module occasion_check #(
    parameter integer OFFSETS        = 21,
    parameter integer SETTLE_SAMPLES = 32,
    parameter integer RETUNE_INDEX   = 32
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         commit_req,
    input  wire [10:0]  sched_period,
    input  wire [31:0]  sched_start,
    input  wire [4:0]   sched_length,
    input  wire [63:0]  sched_sequence,

    output wire [7:0]   shadow_addr,
    input  wire         shadow_stall,
    input  wire [31:0]  shadow_data,

    output reg          stage_we,
    output reg  [7:0]   stage_addr,
    output reg  [31:0]  stage_data,

    input  wire         seq_idle,
    input  wire [31:0]  horizon,
    input  wire [3:0]   hist_valid,
    input  wire [127:0] hist_last_ms,
    input  wire [47:0]  hist_delay,
    input  wire [7:0]   epoch,

    output reg          apply_req,
    output reg          apply_stop,
    output reg  [7:0]   snap_epoch,
    output wire [10:0]  new_period,
    output wire [3:0]   new_last,
    output wire [63:0]  new_sequence,
    output reg  [31:0]  first_occasion,
    output reg  [3:0]   first_index,
    output reg  [31:0]  first_start_ms,
    input  wire         apply_done,
    input  wire         apply_retry,

    output reg          busy,
    output reg  [31:0]  status,
    output reg          done
);

    // sizes derived from OFFSETS, in dsp_clk cycles and decimated samples
    localparam integer HYPOTHESES         = 2 * OFFSETS;
    localparam integer STREAM_CYCLES      = ((HYPOTHESES + 3) / 4) * 1056;
    localparam integer WINDOW_SPACING_MIN = (8 * STREAM_CYCLES * 256 + 11249) / 11250;
    localparam integer FIRST_STREAM       = 4224;
    localparam integer MERGE_CYCLES       = 5625;
    localparam integer REPORT_LATENCY     = ((FIRST_STREAM + 9 * STREAM_CYCLES + MERGE_CYCLES) * 256 + 11249) / 11250;
    localparam integer GROUP_SKEW         = 1280;
    localparam integer RECORD_MARGIN      = 2048 + GROUP_SKEW + REPORT_LATENCY;

    localparam [11:0]  TUNE_INDEX = RETUNE_INDEX[11:0];

    // pair and record limits as signed 16-bit constants
    localparam integer SPACING_LEAD = WINDOW_SPACING_MIN - 2560;
    localparam integer SETTLE_NEXT  = SETTLE_SAMPLES - 2560;
    localparam [15:0]  SPACE_MIN    = SPACING_LEAD[15:0];
    localparam [15:0]  LEAD_MIN     = SETTLE_SAMPLES[15:0];
    localparam [15:0]  LEAD_NEXT    = SETTLE_NEXT[15:0];
    localparam integer REACH_1 = 1 * 2560 - RECORD_MARGIN;
    localparam integer REACH_2 = 2 * 2560 - RECORD_MARGIN;
    localparam integer REACH_3 = 3 * 2560 - RECORD_MARGIN;
    localparam integer REACH_4 = 4 * 2560 - RECORD_MARGIN;
    localparam integer REACH_5 = 5 * 2560 - RECORD_MARGIN;
    localparam integer REACH_6 = 6 * 2560 - RECORD_MARGIN;
    localparam integer REACH_7 = 7 * 2560 - RECORD_MARGIN;

    localparam [3:0] CHECK_ORDER    = 4'd1,
                     CHECK_SPACING  = 4'd2,
                     CHECK_SETTLING = 4'd3,
                     CHECK_RECORD   = 4'd4,
                     CHECK_BEAM     = 4'd5,
                     CHECK_SCHEDULE = 4'd6;

    localparam [4:0] ST_IDLE     = 5'd0,
                     ST_RANGE    = 5'd1,
                     ST_COPY     = 5'd2,
                     ST_DRAIN    = 5'd3,
                     ST_SNAP     = 5'd4,
                     ST_FIRST    = 5'd5,
                     ST_DIVIDE   = 5'd6,
                     ST_INDEX    = 5'd7,
                     ST_CAND     = 5'd8,
                     ST_CAND_GET = 5'd9,
                     ST_CAND_PAIR = 5'd10,
                     ST_CAND_REC = 5'd11,
                     ST_CAND_NEXT = 5'd12,
                     ST_PER_PREP = 5'd13,
                     ST_PER_B    = 5'd14,
                     ST_PER_A    = 5'd15,
                     ST_PER_C    = 5'd16,
                     ST_PER_LOAD = 5'd17,
                     ST_PER_EVAL = 5'd18,
                     ST_APPLY    = 5'd19,
                     ST_FINISH   = 5'd20,
                     ST_GAP      = 5'd21,
                     ST_CAND_HOLD = 5'd22,
                     ST_PER_HOLD = 5'd23,
                     ST_OFFSET   = 5'd24,
                     ST_REJECT   = 5'd25,
                     ST_PER_DELTA = 5'd26,
                     ST_CAND_GAP = 5'd27,
                     ST_PER_FETCH = 5'd28,
                     ST_PER_CLAMP = 5'd29;

    function [2:0] clamp_delta;
        input [31:0] value;
        begin
            if (value[31] || value == 32'd0)
                clamp_delta = 3'd0;
            else if (value[30:3] != 28'd0)
                clamp_delta = 3'd7;
            else
                clamp_delta = value[2:0];
        end
    endfunction

    // highest set bit of a byte, where bit 0 and the lowest byte flag never change the result
    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] byte_top;
        input [7:0] value;
        begin
            byte_top[2] = |value[7:4];
            byte_top[1] = byte_top[2] ? |value[7:6] : |value[3:2];
            byte_top[0] = byte_top[2] ? (value[7] | (~value[6] & value[5])) : (value[3] | (~value[2] & value[1]));
        end
    endfunction

    // highest set bit of a word from its byte results
    function [4:0] word_top;
        input [3:0]  any;
        input [11:0] tops;
        begin
            if (any[3])
                word_top = {2'd3, tops[11:9]};
            else if (any[2])
                word_top = {2'd2, tops[8:6]};
            else if (any[1])
                word_top = {2'd1, tops[5:3]};
            else
                word_top = {2'd0, tops[2:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // record of an occasion with this delay is free delta ms after its last window
    function record_check;
        input [2:0]  delta;
        input [11:0] delay;
        reg   [15:0] reach;
        begin
            case (delta)
                3'd1:    reach = REACH_1[15:0];
                3'd2:    reach = REACH_2[15:0];
                3'd3:    reach = REACH_3[15:0];
                3'd4:    reach = REACH_4[15:0];
                3'd5:    reach = REACH_5[15:0];
                3'd6:    reach = REACH_6[15:0];
                default: reach = REACH_7[15:0];
            endcase
            record_check = (delta != 3'd0) && ($signed({4'd0, delay}) <= $signed(reach));
        end
    endfunction

    reg [4:0]   state;

    // The schedule is read from the register file throughout the checks, with no
    // copy, because the register file refuses writes to it while busy is set.
    wire [10:0] period        = sched_period;
    wire [31:0] start_ms      = sched_start;
    wire [4:0]  length        = sched_length;
    wire [63:0] beam_sequence = sched_sequence;

    reg [11:0]  beam_delay [0:15];
    reg [4:0]   beam_reps  [0:15];
    reg [15:0]  beam_ok;

    // copy pass
    reg [7:0]   copy_addr;
    reg [8:0]   tag_1;
    reg [8:0]   tag;
    reg         field_ok;
    reg [9:0]   ncs_hold;
    reg [3:0]   low_any;
    reg [11:0]  low_tops;
    reg [3:0]   high_any;
    reg [11:0]  high_tops;
    reg [3:0]   drain;
    reg [3:0]   fail_code;
    reg [3:0]   fail_beam;
    reg [15:0]  fail_occasion;
    reg         range_bad;
    reg         j_beam;
    reg         j_pair;
    reg         j_record;
    reg         j_final;
    reg [3:0]   per_code;
    reg         cand_skip;
    reg         cand_last;
    reg [1:0]   hold;
    reg [31:0]  base_ms;
    reg [11:0]  first_offset;
    reg [11:0]  period_next;

    reg [3:0]   mask_step;
    reg [3:0]   mask_beam;
    reg         mask_field;
    reg [9:0]   mask_ncs;
    reg [5:0]   mask_top;
    reg         mask_any;
    reg [5:0]   mask_factor;
    reg [15:0]  mask_part;
    reg [15:0]  mask_sum;
    reg         mask_early_ok;
    reg         mask_use_sum;
    reg [15:0]  mask_write;

    // snapshot of the occasion controller
    reg [3:0]   snap_valid;
    reg [127:0] snap_last_ms;
    reg [47:0]  snap_delay;

    // division
    reg [31:0]  div_quot;
    reg [11:0]  div_rem;
    reg [10:0]  div_den;
    reg [5:0]   div_count;
    reg         div_second;
    reg [31:0]  first_gap;
    reg         first_now;
    wire [31:0] base_gap = base_ms - start_ms;

    // candidate search
    reg [31:0]  cand_q;
    reg [3:0]   cand_index;
    reg [31:0]  cand_start;
    reg [3:0]   cand_beam;
    reg         cand_ok;
    reg [1:0]   rec_k;
    reg [31:0]  rec_ms;

    // periodic checks
    reg [4:0]   per_j;
    reg [15:0]  per_q;
    reg [3:0]   per_index;
    reg [3:0]   per_prev;
    reg [3:0]   per_back;
    reg [2:0]   per_prep;
    reg [3:0]   beam_b;
    reg [11:0]  delay_b;
    reg         ok_b;
    reg [11:0]  delay_a;
    reg [4:0]   reps_a;
    reg [11:0]  delay_c;
    reg [4:0]   reps_c;
    reg [31:0]  rec_gap_q;
    reg [31:0]  cand_gap;
    reg [13:0]  pair_gap;
    reg [13:0]  back_gap;
    reg [2:0]   pair_delta;
    reg [2:0]   back_delta;

    reg [3:0]   fetch_beam;
    wire [11:0] fetch_delay = beam_delay[fetch_beam];
    wire [4:0]  fetch_reps  = beam_reps[fetch_beam];
    wire        fetch_ok    = beam_ok[fetch_beam];

    always @(posedge clk) begin
        if (tag[8] && tag[3:0] == 4'd2)
            beam_delay[tag[7:4]] <= shadow_data[11:0];
        if (tag[8] && tag[3:0] == 4'd6)
            beam_reps[tag[7:4]] <= shadow_data[4:0];
    end

    reg  [3:0]  last_index;

    assign shadow_addr = copy_addr;

    assign new_period   = period;
    assign new_last     = last_index;
    assign new_sequence = beam_sequence;

    // One sequence lookup. Its index is loaded on entry to the state that
    // needs it, so that no state decode lies ahead of the lookup.
    reg  [3:0]  pick_index;
    reg  [3:0]  picked;
    wire [3:0]  cand_index_next = (cand_index == last_index) ? 4'd0 : cand_index + 4'd1;
    wire [3:0]  per_index_next  = (per_index == last_index) ? 4'd0 : per_index + 4'd1;

    always @(posedge clk)
        picked <= beam_sequence[pick_index*4 +: 4];

    wire [3:0]  byte_any  = {|shadow_data[31:24], |shadow_data[23:16], |shadow_data[15:8], |shadow_data[7:0]};
    wire [11:0] byte_tops = {byte_top(shadow_data[31:24]), byte_top(shadow_data[23:16]),
                             byte_top(shadow_data[15:8]), byte_top(shadow_data[7:0])};

    wire [11:0] rem_shift = {div_rem[10:0], div_quot[31]};
    wire        rem_fits  = (rem_shift >= {1'b0, div_den});

    // one pair unit and one record unit serve the search and the periodic checks, with
    // results three cycles after their inputs and one carry chain per stage. The pair
    // delta is in ms from a's last window to b's first.
    wire        pair_carry  = (delay_a[11:9] != 3'd0);
    wire [11:0] pair_end    = pair_carry ? {delay_a[11:9] - 3'd1, delay_a[8:0]} : {3'b100, delay_a[8:0]};
    reg  [2:0]  unit_delta;
    reg         unit_carry;
    reg  [11:0] unit_tune;
    reg  [11:0] unit_next;
    reg  [15:0] unit_space;
    reg         unit_record;
    reg  [2:0]  unit_delta_2;
    reg         unit_carry_2;
    reg  [15:0] unit_lead;
    reg         unit_space_ok;
    reg         unit_record_2;
    reg  [2:0]  per_pair;
    reg         per_rec;

    wire        record_ok = record_check(back_delta, delay_c);

    always @(posedge clk) begin
        unit_delta  <= pair_delta;
        unit_carry  <= pair_carry;
        unit_tune   <= (pair_end > TUNE_INDEX) ? pair_end : TUNE_INDEX;
        unit_next   <= delay_b;
        unit_space  <= {4'd0, delay_b} - {4'd0, delay_a};
        unit_record <= record_ok;

        unit_delta_2  <= unit_delta;
        unit_carry_2  <= unit_carry;
        unit_lead     <= {4'd0, unit_next} - {4'd0, unit_tune};
        unit_space_ok <= $signed(unit_space) >= $signed(SPACE_MIN);
        unit_record_2 <= unit_record;

        per_pair[2] <= (unit_delta_2 != 3'd0);
        per_pair[1] <= (unit_delta_2 >= 3'd2) || unit_space_ok;
        if (unit_delta_2 >= {2'd0, unit_carry_2} + 3'd2)
            per_pair[0] <= 1'b1;
        else if (unit_delta_2 == {2'd0, unit_carry_2} + 3'd1)
            per_pair[0] <= $signed(unit_lead) >= $signed(LEAD_NEXT);
        else
            per_pair[0] <= $signed(unit_lead) >= $signed(LEAD_MIN);
        per_rec <= unit_record_2;
    end

    wire [1:0]  rec_back  = ~rec_k;
    wire [31:0] rec_gap   = rec_ms - snap_last_ms[rec_back*32 +: 32];


    task reject;
        input [3:0]  code;
        input [15:0] occasion;
        input [3:0]  beam;
        begin
            fail_code     <= code;
            fail_beam     <= beam;
            fail_occasion <= occasion;
            state         <= ST_REJECT;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            state          <= ST_IDLE;
            busy           <= 1'b0;
            done           <= 1'b0;
            status         <= 32'd0;
            apply_req      <= 1'b0;
            apply_stop     <= 1'b0;
            snap_epoch     <= 8'd0;
            first_index    <= 4'd0;
            stage_we       <= 1'b0;
            last_index     <= 4'hf;
            pick_index     <= 4'd0;
            beam_ok        <= 16'd0;
            copy_addr      <= 8'd0;
            tag_1          <= 9'd0;
            tag            <= 9'd0;
            drain          <= 4'd0;
            fail_code      <= 4'd0;
            fail_beam      <= 4'd0;
            fail_occasion  <= 16'd0;
            j_beam         <= 1'b0;
            j_pair         <= 1'b0;
            j_record       <= 1'b0;
            j_final        <= 1'b0;
            per_code       <= 4'd0;
            cand_skip      <= 1'b0;
            cand_last      <= 1'b0;
            hold           <= 2'd0;
            mask_step      <= 4'd0;
            snap_valid     <= 4'd0;
            div_count      <= 6'd0;
            div_second     <= 1'b0;
            cand_index     <= 4'd0;
            rec_k          <= 2'd0;
            per_j          <= 5'd0;
            per_q          <= 16'd0;
            per_index      <= 4'd0;
            per_prev       <= 4'd0;
            per_back       <= 4'd0;
            per_prep       <= 3'd0;
        end else begin
            done       <= 1'b0;
            stage_we   <= 1'b0;
            pick_index <= first_index;

            // shadow data arrives two cycles after its address was taken
            tag_1 <= {state == ST_COPY && !shadow_stall, copy_addr};
            tag   <= tag_1;

            if (tag[8])
                stage_we <= 1'b1;

            // preamble mask steps
            if (tag[8] && tag[3:0] == 4'd9) begin
                mask_step <= 4'd1;
            end else if (mask_step == 4'd1) begin
                mask_step <= 4'd2;
            end else if (mask_step == 4'd2) begin
                mask_step <= 4'd3;
            end else if (mask_step != 4'd0) begin
                mask_step <= (mask_step == 4'd9) ? 4'd0 : mask_step + 4'd1;
                // Only the sum compare is left for the last step. The other
                // terms and the beam decode were taken in steps 2 and 8,
                // because in one cycle they were six logic levels.
                if (mask_step == 4'd9)
                    beam_ok <= (beam_ok & ~mask_write) |
                               (mask_write & {16{mask_field && (mask_early_ok || (mask_use_sum && mask_sum <= 16'd839))}});
            end

            case (state)
                ST_IDLE: begin
                    if (commit_req) begin
                        busy     <= 1'b1;
                        status   <= 32'd1;
                        last_index <= sched_length[3:0] - 4'd1;
                        state    <= ST_RANGE;
                    end
                end

                ST_RANGE: begin
                    if (length == 5'd0) begin
                        apply_stop <= 1'b1;
                        state      <= ST_SNAP;
                    end else if (range_bad) begin
                        reject(CHECK_SCHEDULE, 16'd0, 4'd0);
                    end else begin
                        apply_stop <= 1'b0;
                        copy_addr  <= 8'd0;
                        state      <= ST_COPY;
                    end
                end

                ST_COPY: begin
                    if (!shadow_stall) begin
                        if (copy_addr == 8'hf9) begin
                            drain <= 4'd0;
                            state <= ST_DRAIN;
                        end else if (copy_addr[3:0] == 4'd9) begin
                            copy_addr <= {copy_addr[7:4] + 4'd1, 4'd0};
                        end else begin
                            copy_addr <= copy_addr + 8'd1;
                        end
                    end
                end

                ST_DRAIN: begin
                    drain <= drain + 4'd1;
                    if (drain == 4'd15)
                        state <= ST_SNAP;
                end

                // the schedule depends on the horizon and the record history
                ST_SNAP: begin
                    if (seq_idle) begin
                        snap_epoch <= epoch;
                        snap_valid <= hist_valid;
                        state      <= apply_stop ? ST_APPLY : ST_GAP;
                    end
                end

                ST_GAP: state <= ST_FIRST;

                // first occasion whose fill is still ahead: start_ms + q period >= horizon + 2
                ST_FIRST: begin
                    if (first_now) begin
                        cand_index <= 4'd0;
                        pick_index <= 4'd0;
                        state      <= ST_CAND;
                    end else begin
                        div_count  <= 6'd0;
                        div_second <= 1'b0;
                        state      <= ST_DIVIDE;
                    end
                end

                ST_DIVIDE: begin
                    div_count <= div_count + 6'd1;
                    if (div_count == 6'd31)
                        state <= ST_INDEX;
                end

                ST_INDEX: begin
                    if (!div_second) begin
                        state <= ST_OFFSET;
                    end else begin
                        cand_index <= div_rem[3:0];
                        pick_index <= div_rem[3:0];
                        state      <= ST_CAND;
                    end
                end

                ST_OFFSET: begin
                    div_count  <= 6'd0;
                    div_second <= 1'b1;
                    state      <= ST_DIVIDE;
                end

                // skip occasions until the first one keeps the rules against the old windows
                ST_CAND: begin
                    state <= ST_CAND_GET;
                end

                ST_CAND_GET: begin
                    rec_k <= 2'd0;
                    state <= ST_CAND_PAIR;
                end

                ST_CAND_PAIR: state <= ST_CAND_GAP;

                ST_CAND_GAP: begin
                    hold  <= 2'd0;
                    state <= ST_CAND_HOLD;
                end

                // the verdict is registered before it steers the wide updates
                ST_CAND_HOLD: begin
                    hold      <= hold + 2'd1;
                    cand_skip <= (rec_k == 2'd0 && snap_valid[0] && per_pair != 3'b111) ||
                                 (snap_valid[rec_back] && !per_rec);
                    cand_last <= (rec_k == 2'd3);
                    if (hold == 2'd3)
                        state <= ST_CAND_REC;
                end

                ST_CAND_REC: begin
                    if (!cand_ok) begin
                        reject(CHECK_BEAM, cand_q[15:0], cand_beam);
                    end else if (cand_skip) begin
                        state <= ST_CAND_NEXT;
                    end else if (cand_last) begin
                        first_index <= cand_index;
                        state       <= ST_PER_PREP;
                        per_prep    <= 3'd0;
                    end else begin
                        rec_k <= rec_k + 2'd1;
                        state <= ST_CAND_PAIR;
                    end
                end

                ST_CAND_NEXT: begin
                    cand_index <= cand_index_next;
                    pick_index <= cand_index_next;
                    state      <= ST_CAND;
                end

                // every beam pair of one sequence cycle, then four records back
                ST_PER_PREP: begin
                    per_prep <= per_prep + 3'd1;
                    case (per_prep)
                        3'd0: begin
                            per_j     <= 5'd0;
                            per_q     <= first_occasion[15:0];
                            per_index <= first_index;
                            per_prev  <= (first_index == 4'd0) ? last_index : first_index - 4'd1;
                            per_back  <= first_index;
                        end
                        3'd1, 3'd2, 3'd3, 3'd4:
                            per_back <= (per_back == 4'd0) ? last_index : per_back - 4'd1;
                        default: begin
                            pick_index <= per_index;
                            state      <= ST_PER_B;
                        end
                    endcase
                end

                // the sequence lookup of each state is read in the next one
                ST_PER_B: begin
                    pick_index <= per_prev;
                    state      <= ST_PER_A;
                end

                ST_PER_A: begin
                    pick_index <= per_back;
                    state      <= ST_PER_C;
                end

                ST_PER_C: state <= ST_PER_LOAD;

                ST_PER_LOAD: state <= ST_PER_FETCH;

                ST_PER_FETCH: state <= ST_PER_DELTA;

                ST_PER_DELTA: state <= ST_PER_CLAMP;

                ST_PER_CLAMP: begin
                    hold  <= 2'd0;
                    state <= ST_PER_HOLD;
                end

                ST_PER_HOLD: begin
                    hold     <= hold + 2'd1;
                    j_beam   <= (per_j < length);
                    j_pair   <= (per_j != 5'd0) && (per_j <= length);
                    j_record <= (per_j >= 5'd4);
                    j_final  <= (per_j == length + 5'd3);
                    if (j_beam && !ok_b)
                        per_code <= CHECK_BEAM;
                    else if (j_pair && !per_pair[2])
                        per_code <= CHECK_ORDER;
                    else if (j_pair && !per_pair[1])
                        per_code <= CHECK_SPACING;
                    else if (j_pair && !per_pair[0])
                        per_code <= CHECK_SETTLING;
                    else if (j_record && !per_rec)
                        per_code <= CHECK_RECORD;
                    else
                        per_code <= 4'd0;
                    if (hold == 2'd3)
                        state <= ST_PER_EVAL;
                end

                ST_PER_EVAL: begin
                    if (per_code != 4'd0) begin
                        reject(per_code, per_q, beam_b);
                    end else if (j_final) begin
                        state <= ST_APPLY;
                    end else begin
                        per_j     <= per_j + 5'd1;
                        per_q     <= per_q + 16'd1;
                        per_index <= per_index_next;
                        pick_index <= per_index_next;
                        per_prev  <= (per_prev == last_index) ? 4'd0 : per_prev + 4'd1;
                        per_back  <= (per_back == last_index) ? 4'd0 : per_back + 4'd1;
                        state     <= ST_PER_B;
                    end
                end

                ST_APPLY: begin
                    if (apply_done) begin
                        apply_req     <= 1'b0;
                        status[1]     <= 1'b1;
                        status[11:8]  <= apply_stop ? 4'd0 : picked;
                        status[31:16] <= apply_stop ? 16'd0 : first_occasion[15:0];
                        state         <= ST_FINISH;
                    end else if (apply_retry) begin
                        apply_req <= 1'b0;
                        state     <= ST_SNAP;
                    end else begin
                        apply_req <= 1'b1;
                    end
                end

                ST_REJECT: begin
                    status[2]     <= 1'b1;
                    status[7:4]   <= fail_code;
                    status[11:8]  <= fail_beam;
                    status[31:16] <= fail_occasion;
                    state         <= ST_FINISH;
                end

                ST_FINISH: begin
                    status[0] <= 1'b0;
                    busy      <= 1'b0;
                    done      <= 1'b1;
                    state     <= ST_IDLE;
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // Data registers carry no reset. Each one is loaded in the state before
    // the one that reads it, or with the tag of its beam word, so a value left
    // from before a reset is never used.
    always @(posedge clk) begin
        if (tag[8]) begin
            stage_addr <= tag[7:0];
            stage_data <= shadow_data;
            case (tag[3:0])
                4'd0: field_ok <= 1'b1;
                4'd2: begin
                    if (shadow_data[11:0] > 12'd2559)
                        field_ok <= 1'b0;
                end
                4'd3: begin
                    if (shadow_data[9:0] == 10'd0 || shadow_data[9:0] > 10'd838 ||
                        shadow_data[25:16] == 10'd0 || shadow_data[25:16] > 10'd838)
                        field_ok <= 1'b0;
                end
                4'd4: begin
                    ncs_hold <= shadow_data[9:0];
                    if (shadow_data[9:0] > 10'd419)
                        field_ok <= 1'b0;
                end
                4'd5: begin
                    if (shadow_data[3:0] == 4'd0 || shadow_data[3:0] > 4'd8)
                        field_ok <= 1'b0;
                end
                4'd6: begin
                    if (shadow_data[4:0] == 5'd0 || shadow_data[4:0] > 5'd16)
                        field_ok <= 1'b0;
                end
                4'd8: begin
                    low_any  <= byte_any;
                    low_tops <= byte_tops;
                end
                default: ;
            endcase
        end

        // preamble mask: highest enabled p must satisfy floor(p/2) < floor(839/ncs)
        if (tag[8] && tag[3:0] == 4'd9) begin
            mask_beam   <= tag[7:4];
            mask_field  <= field_ok;
            mask_ncs    <= ncs_hold;
            high_any    <= byte_any;
            high_tops   <= byte_tops;
            mask_sum    <= 16'd0;
            mask_part   <= {6'd0, ncs_hold};
        end else if (mask_step == 4'd1) begin
            mask_top    <= (high_any != 4'd0) ? {1'b1, word_top(high_any, high_tops)}
                                              : {1'b0, word_top(low_any, low_tops)};
            mask_any    <= (high_any != 4'd0) || (low_any != 4'd0);
        end else if (mask_step == 4'd2) begin
            mask_factor   <= {1'b0, mask_top[5:1]} + 6'd1;
            mask_early_ok <= !mask_any || (mask_ncs == 10'd0 && mask_top <= 6'd1);
            mask_use_sum  <= mask_any && mask_ncs != 10'd0;
        end else if (mask_step != 4'd0) begin
            mask_factor <= {1'b0, mask_factor[5:1]};
            mask_part   <= {mask_part[14:0], 1'b0};
            mask_write  <= (mask_step == 4'd8) ? 16'd1 << mask_beam : 16'd0;
            if (mask_factor[0] && mask_step != 4'd9)
                mask_sum <= mask_sum + mask_part;
        end

        case (state)
            ST_IDLE: range_bad <= (sched_period == 11'd0) || (sched_period > 11'd1024) || (sched_length > 5'd16);

            ST_RANGE: period_next <= {1'b0, period} + 12'd1;

            ST_SNAP: begin
                if (seq_idle) begin
                    snap_last_ms <= hist_last_ms;
                    snap_delay   <= hist_delay;
                    base_ms      <= horizon + 32'd2;
                end
            end

            ST_GAP: begin
                first_gap <= base_gap;
                first_now <= base_gap[31] || base_gap == 32'd0;
            end

            ST_FIRST: begin
                if (first_now) begin
                    cand_q     <= 32'd0;
                    cand_start <= start_ms;
                end else begin
                    div_quot <= first_gap - 32'd1;
                    div_rem  <= 12'd0;
                    div_den  <= period;
                end
            end

            ST_DIVIDE: begin
                div_quot <= {div_quot[30:0], rem_fits};
                div_rem  <= rem_fits ? rem_shift - {1'b0, div_den} : rem_shift;
            end

            ST_INDEX: begin
                if (!div_second) begin
                    cand_q       <= div_quot + 32'd1;
                    first_offset <= {1'b0, period} - 12'd1 - div_rem;
                end
            end

            ST_OFFSET: begin
                cand_start <= base_ms + {20'd0, first_offset};
                div_quot   <= cand_q;
                div_rem    <= 12'd0;
                div_den    <= {6'd0, length};
            end

            ST_CAND_GET: begin
                cand_beam  <= picked;
                fetch_beam <= picked;
                cand_gap   <= cand_start - snap_last_ms[31:0];
                delay_a    <= snap_delay[11:0];
                rec_ms     <= cand_start - 32'd1;
            end

            ST_CAND_PAIR: begin
                pair_delta <= clamp_delta(cand_gap);
                delay_b    <= fetch_delay;
                cand_ok    <= fetch_ok;
                rec_gap_q  <= rec_gap;
                delay_c    <= snap_delay[rec_back*12 +: 12];
            end

            ST_CAND_GAP: back_delta <= clamp_delta(rec_gap_q);

            ST_CAND_REC: begin
                if (cand_ok && !cand_skip) begin
                    if (cand_last) begin
                        first_occasion <= cand_q;
                        first_start_ms <= cand_start;
                    end else begin
                        rec_ms <= rec_ms + {21'd0, period};
                    end
                end
            end

            ST_CAND_NEXT: begin
                cand_q     <= cand_q + 32'd1;
                cand_start <= cand_start + {21'd0, period};
            end

            ST_PER_A: begin
                beam_b     <= picked;
                fetch_beam <= picked;
            end

            ST_PER_C: begin
                delay_b    <= fetch_delay;
                ok_b       <= fetch_ok;
                fetch_beam <= picked;
            end

            ST_PER_LOAD: begin
                delay_a    <= fetch_delay;
                reps_a     <= fetch_reps;
                fetch_beam <= picked;
            end

            ST_PER_FETCH: begin
                delay_c <= fetch_delay;
                reps_c  <= fetch_reps;
            end

            ST_PER_DELTA: begin
                pair_gap <= {2'd0, period_next} - {9'd0, reps_a};
                back_gap <= {1'd0, period, 2'b00} - {9'd0, reps_c};
            end

            ST_PER_CLAMP: begin
                pair_delta <= clamp_delta({{18{pair_gap[13]}}, pair_gap});
                back_delta <= clamp_delta({{18{back_gap[13]}}, back_gap});
            end

            default: ;
        endcase
    end

endmodule
