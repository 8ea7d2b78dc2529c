module occasion_ctrl #(
    parameter integer OFFSETS         = 21,
    parameter integer SETTLE_OVERRIDE = 0
) (
    input  wire          clk,
    input  wire          rst,

    input  wire [1:0]    ms_marker,
    input  wire [1:0]    group_locked,

    input  wire [10:0]   sched_period,
    input  wire [31:0]   sched_start,
    input  wire [4:0]    sched_length,
    input  wire [63:0]   sched_sequence,
    output wire [7:0]    shadow_addr,
    input  wire          shadow_stall,
    input  wire [31:0]   shadow_data,
    input  wire          commit_req,
    output wire          commit_busy,
    output wire [31:0]   commit_status,
    output wire          commit_done,

    output wire [31:0]   occasion_ms,
    output wire [63:0]   group_ms,
    output wire [1:0]    numbered,
    output wire          ms_tick,
    output reg           schedule_running,
    output reg  [31:0]   dropped_count,
    output reg           occasion_dropped,

    output reg  [3:0]    rec_valid,
    output reg           rec_fill,
    output reg  [1:0]    rec_fill_id,
    input  wire          rec_free,
    input  wire [1:0]    rec_free_id,
    output reg           occasion_close,
    output reg  [1:0]    occasion_close_id,
    output wire [39:0]   rec_v0,
    output wire [39:0]   rec_v1,
    output wire [15:0]   rec_step,
    output wire [19:0]   rec_power_shift,

    input  wire [1:0]    search_record,
    output reg  [9:0]    search_ncs,
    output reg  [63:0]   search_mask,
    input  wire [1:0]    report_record,
    output reg  [31:0]   report_occasion,
    output reg  [31:0]   report_start_ms,
    output reg  [3:0]    report_beam,
    output reg  [4:0]    report_repetitions,
    output reg  [15:0]   report_threshold,

    output reg  [1:0]    arm_valid,
    output reg  [23:0]   arm_delay,
    output reg  [3:0]    arm_record,
    output reg  [1:0]    arm_last,
    output reg  [1:0]    arm_late,
    output reg  [1:0]    retire_valid,
    output reg  [3:0]    retire_record,
    output reg  [1:0]    retire_last,

    output reg  [1:0]    retune_req,
    output reg  [63:0]   retune_freq,
    output reg  [63:0]   retune_drift,
    output reg  [23:0]   retune_n_apply,
    input  wire [1:0]    retune_ack,

    input  wire [1:0]    replay_req,
    output wire [1:0]    replay_valid,
    output wire [63:0]   replay_freq,
    output wire [63:0]   replay_drift
);

    /* verilator lint_off UNUSEDPARAM */
    `include "prach_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam integer SETTLE_SAMPLES = (SETTLE_OVERRIDE != 0) ? SETTLE_OVERRIDE : SETTLE;
    localparam [11:0]  RETUNE_INDEX   = RETUNE_MIN_INDEX[11:0];
    localparam [4:0]   SHIFT_BASE     = POWER_SHIFT_BASE[4:0];

    localparam [4:0] SQ_IDLE      = 5'd0,
                     SQ_HORIZON   = 5'd1,
                     SQ_FILL_TEST = 5'd2,
                     SQ_MISS      = 5'd3,
                     SQ_FILL_PICK = 5'd4,
                     SQ_FILL_READ = 5'd5,
                     SQ_FILL_WAIT = 5'd6,
                     SQ_FILL_END  = 5'd7,
                     SQ_FILL_TUNE = 5'd8,
                     SQ_FILL_DONE = 5'd9,
                     SQ_CLOSE     = 5'd10,
                     SQ_SCAN      = 5'd11,
                     SQ_ACT       = 5'd12,
                     SQ_APPLY     = 5'd13,
                     SQ_TAKE      = 5'd14,
                     SQ_FILL_GAP  = 5'd15,
                     SQ_FILL_CLAMP = 5'd16,
                     SQ_PREP      = 5'd17,
                     SQ_PREP_TEST = 5'd18,
                     SQ_EVENT     = 5'd19,
                     SQ_EVENT_ACT = 5'd20,
                     SQ_COMPARE   = 5'd21,
                     SQ_ISSUE     = 5'd22,
                     SQ_LOAD      = 5'd23;

    function newer;
        input [7:0] a;
        input [7:0] b;
        reg   [7:0] diff;
        begin
            diff  = a - b;
            newer = !diff[7] && (diff != 8'd0);
        end
    endfunction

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

    function [4:0] power_shift;
        input [4:0] reps;
        begin
            if (reps <= 5'd1)
                power_shift = SHIFT_BASE;
            else if (reps <= 5'd4)
                power_shift = SHIFT_BASE + 5'd1;
            else
                power_shift = SHIFT_BASE + 5'd2;
        end
    endfunction

    // millisecond numbering
    wire [1:0]  group_tick;

    occasion_numbering numbering (
        .clk          (clk),
        .rst          (rst),
        .ms_marker    (ms_marker),
        .group_locked (group_locked),
        .occasion_ms  (occasion_ms),
        .group_ms     (group_ms),
        .numbered     (numbered),
        .group_tick   (group_tick),
        .ms_tick      (ms_tick)
    );

    // commit checks
    reg  [4:0]   state;
    reg  [31:0]  horizon;
    reg  [7:0]   epoch;
    reg  [3:0]   hist_valid;
    reg  [127:0] hist_last_ms;
    reg  [47:0]  hist_delay;

    wire         stage_we;
    wire [7:0]   stage_addr;
    wire [31:0]  stage_data;
    wire         apply_req;
    wire         apply_stop;
    wire [7:0]   snap_epoch;
    wire [10:0]  new_period;
    wire [3:0]   new_last;
    wire [63:0]  new_sequence;
    wire [31:0]  first_occasion;
    wire [3:0]   first_index;
    wire [31:0]  first_start_ms;
    reg          apply_done;
    reg          apply_retry;
    reg          epoch_match;
    reg          apply_load;
    reg          apply_halt;

    reg  [1:0]   pending_tick;
    reg          pending_horizon;
    wire         seq_idle = (state == SQ_IDLE) && !pending_horizon;

    occasion_check #(
        .OFFSETS        (OFFSETS),
        .SETTLE_SAMPLES (SETTLE_SAMPLES),
        .RETUNE_INDEX   (RETUNE_MIN_INDEX)
    ) commit_check (
        .clk            (clk),
        .rst            (rst),
        .commit_req     (commit_req),
        .sched_period   (sched_period),
        .sched_start    (sched_start),
        .sched_length   (sched_length),
        .sched_sequence (sched_sequence),
        .shadow_addr    (shadow_addr),
        .shadow_stall   (shadow_stall),
        .shadow_data    (shadow_data),
        .stage_we       (stage_we),
        .stage_addr     (stage_addr),
        .stage_data     (stage_data),
        .seq_idle       (seq_idle),
        .horizon        (horizon),
        .hist_valid     (hist_valid),
        .hist_last_ms   (hist_last_ms),
        .hist_delay     (hist_delay),
        .epoch          (epoch),
        .apply_req      (apply_req),
        .apply_stop     (apply_stop),
        .snap_epoch     (snap_epoch),
        .new_period     (new_period),
        .new_last       (new_last),
        .new_sequence   (new_sequence),
        .first_occasion (first_occasion),
        .first_index    (first_index),
        .first_start_ms (first_start_ms),
        .apply_done     (apply_done),
        .apply_retry    (apply_retry),
        .busy           (commit_busy),
        .status         (commit_status),
        .done           (commit_done)
    );

    // active beam tables, two banks, the checker fills the one not in use
    reg         active_bank;
    reg  [8:0]  table_raddr;
    reg  [31:0] table_rdata;
    reg  [31:0] table_data;
    reg  [31:0] beam_table [0:511];

    always @(posedge clk) begin
        if (stage_we)
            beam_table[{~active_bank, stage_addr}] <= stage_data;
        table_rdata <= beam_table[table_raddr];
        table_data  <= table_rdata;
    end

    // modular inverses of the roots
    reg         inverse_start;
    reg  [9:0]  root0;
    reg  [9:0]  root1;
    reg  [1:0]  inverse_target;
    wire        inverse0_busy;
    wire        inverse1_busy;
    wire        inverse0_done;
    wire        inverse1_done;
    wire [9:0]  inverse0;
    wire [9:0]  inverse1;

    modinv839 inverse_root0 (
        .clk     (clk),
        .rst     (rst),
        .start   (inverse_start),
        .value   (root0),
        .busy    (inverse0_busy),
        .done    (inverse0_done),
        .inverse (inverse0)
    );

    modinv839 inverse_root1 (
        .clk     (clk),
        .rst     (rst),
        .start   (inverse_start),
        .value   (root1),
        .busy    (inverse1_busy),
        .done    (inverse1_done),
        .inverse (inverse1)
    );

    // record fields, one entry per record
    reg  [9:0]   v0_r        [0:3];
    reg  [9:0]   v1_r        [0:3];
    reg  [9:0]   ncs_r       [0:3];
    reg  [3:0]   step_r      [0:3];
    reg  [4:0]   reps_r      [0:3];
    reg  [15:0]  threshold_r [0:3];
    reg  [31:0]  mask_low_r  [0:3];
    reg  [31:0]  mask_high_r [0:3];
    reg  [4:0]   shift_r     [0:3];
    reg  [3:0]   beam_r      [0:3];
    reg  [31:0]  occasion_r  [0:3];
    reg  [31:0]  start_r     [0:3];
    reg  [31:0]  freq_r      [0:3];
    reg  [31:0]  drift_r     [0:3];
    reg  [11:0]  delay_r     [0:3];
    reg  [31:0]  close_r     [0:3];
    reg  [11:0]  tune_r      [0:3];
    reg  [31:0]  tune_ms_r   [0:3];
    reg  [7:0]   seq_r       [0:3];

    // The engines read their fields at any record number, so those are held in
    // flops. The search and the report builder each read a record a few times per
    // millisecond through a port of their own, one cycle after the record number.
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : export_record
            assign rec_v0[r*10 +: 10]        = v0_r[r];
            assign rec_v1[r*10 +: 10]        = v1_r[r];
            assign rec_step[r*4 +: 4]        = step_r[r];
            assign rec_power_shift[r*5 +: 5] = shift_r[r];
        end
    endgenerate

    always @(posedge clk) begin
        search_ncs         <= ncs_r[search_record];
        search_mask        <= {mask_high_r[search_record], mask_low_r[search_record]};
        report_occasion    <= occasion_r[report_record];
        report_start_ms    <= start_r[report_record];
        report_beam        <= beam_r[report_record];
        report_repetitions <= reps_r[report_record];
        report_threshold   <= threshold_r[report_record];
    end

    always @(posedge clk) begin
        if (inverse0_done)
            v0_r[inverse_target] <= inverse0;
        if (inverse1_done)
            v1_r[inverse_target] <= inverse1;
    end

    // active schedule and fill pointer
    reg  [10:0]  act_period;
    reg  [3:0]   act_last;
    reg  [63:0]  act_sequence;
    reg  [31:0]  next_q;
    reg  [3:0]   next_index;
    reg  [31:0]  next_start;
    reg  [31:0]  next_fill_ms;
    reg  [1:0]   ring_pointer;
    reg  [7:0]   fill_count;

    reg  [3:0]   rec_tune_late;
    reg  [7:0]   rec_tuned;

    // filled_before[4 i + j] is set when record i was filled before record j
    reg  [15:0]  filled_before;
    reg  [3:0]   rec_live;
    reg  [3:0]   rec_closed;

    // fill
    reg  [1:0]   fill_id;
    reg  [3:0]   fill_beam;
    reg  [3:0]   fill_word;
    reg  [4:0]   fill_tag_1;
    reg  [4:0]   fill_tag_2;
    reg  [4:0]   fill_tag_3;
    reg  [4:0]   fill_shift;
    reg  [3:0]   step_write;
    reg  [3:0]   shift_write;
    reg  [15:0]  beam_quarter;
    reg  [1:0]   beam_pick;
    reg  [3:0]   next_beam;
    reg          fill_ahead;
    reg          fill_now;
    reg  [31:0]  hz_source;
    reg  [4:0]   fill_reps;
    reg  [11:0]  fill_delay;
    reg  [31:0]  fill_last_ms;
    reg  [2:0]   fill_delta;
    reg  [31:0]  fill_tail;
    reg  [11:0]  fill_tune;
    reg          fill_late;

    // Record fields are written only while their record is being filled, a
    // cycle after the table word lands, from copies of the word and of the
    // record number. table_data stays beside the block RAM for its slow read,
    // and its single copy could not reach the record RAMs across the unit.
    // The last word is still written three cycles before the record is valid.
    reg  [4:0]   record_tag;
    reg  [31:0]  record_data;
    reg  [1:0]   record_id;

    (* keep *)
    always @(posedge clk) begin
        record_tag  <= rst ? 5'd0 : fill_tag_3;
        record_data <= table_data;
        record_id   <= fill_id;
    end

    reg  [3:0]   hz_step;
    reg          hz_present;
    reg          hz_ahead;
    reg          hz_changed;

    // group scan
    reg          grp;
    reg          grp_issue;
    reg          grp_arm;
    reg          grp_tick;
    reg          grp_catch;
    reg          grp_stale;
    reg          grp_back;
    reg          grp_late;
    reg  [31:0]  grp_next_ms;
    reg  [2:0]   scan_r;
    reg  [3:0]   scan_missed;
    reg  [3:0]   scan_due;
    reg          newest_valid;
    reg  [1:0]   newest_id;
    reg          act_newer;
    reg          missed_valid;
    reg  [1:0]   missed_id;
    reg          due_valid;
    reg  [1:0]   due_id;
    reg          hit;
    reg  [1:0]   hit_id;
    reg          hit_last;

    reg  [1:0]   pending_marker;
    reg  [1:0]   pending_rescan;
    reg  [1:0]   outstanding;

    // newest millisecond each group has passed, and its arm not yet taken
    reg  [63:0]  issued_ms;
    reg  [1:0]   issued_valid;
    reg  [1:0]   arm_held;

    // arms taken at a marker and arms lost with the lock, waiting for the sequencer
    reg  [1:0]   take_pending;
    reg  [3:0]   take_record;
    reg  [1:0]   take_last;
    reg  [15:0]  take_ms;
    reg  [1:0]   lost_pending;
    integer      ag;
    integer      gs;

    // sample position of each group in its millisecond, counted on dsp_clk from the marker,
    // so that a second retune in one ms waits until the first one's index has passed
    reg  [13:0]  position_fraction [0:1];
    reg  [11:0]  position          [0:1];
    reg  [11:0]  guard_index       [0:1];
    reg  [1:0]   guard_valid;
    reg  [1:0]   guard_clear;
    wire [1:0]   guard_passed = ~guard_valid | guard_clear;
    integer      gp;

    always @(posedge clk) begin
        if (rst) begin
            for (gp = 0; gp < 2; gp = gp + 1) begin
                position_fraction[gp] <= 14'd0;
                position[gp]          <= 12'd0;
            end
            guard_clear <= 2'b00;
        end else begin
            for (gp = 0; gp < 2; gp = gp + 1) begin
                if (ms_marker[gp]) begin
                    position_fraction[gp] <= 14'd0;
                    position[gp]          <= 12'd0;
                end else if (position_fraction[gp] >= 14'd10994) begin
                    position_fraction[gp] <= position_fraction[gp] - 14'd10994;
                    if (position[gp] != 12'hfff)
                        position[gp] <= position[gp] + 12'd1;
                end else begin
                    position_fraction[gp] <= position_fraction[gp] + 14'd256;
                end
                guard_clear[gp] <= guard_valid[gp] && (position[gp] > guard_index[gp] + 12'd2);
            end
        end
    end

    // current retune of each group, kept for the replay
    reg  [1:0]   cur_valid;
    reg  [63:0]  cur_freq;
    reg  [63:0]  cur_drift;
    reg  [63:0]  cur_retune_ms;
    reg  [23:0]  cur_retune_index;
    reg  [15:0]  cur_seq;

    // window offset of the next ms into each record, one record per cycle
    reg          scan_step;
    reg  [1:0]   scan_id;
    reg  [31:0]  scan_win;
    reg  [4:0]   scan_reps;

    // The tests on the window offset are registered one-bit flags, and the
    // ordering bits of the scanned record are registered as a row and a
    // column, so the choice of record in the next cycle is a few LUTs.
    reg          found_step;
    reg  [1:0]   found_id;
    reg          found_open;
    reg          found_late;
    reg          found_low;
    reg          found_zero;
    reg          found_past;
    reg          found_ahead_low;
    reg          found_hit;
    reg          found_last;
    reg          found_hit_back;
    reg          found_last_back;
    reg  [3:0]   found_row;
    reg  [3:0]   found_column;
    wire         found_due    = found_open && found_zero && (found_low == found_late);
    wire         found_missed = found_open && (found_past || (found_ahead_low && !found_late));

    wire [31:0]  hz_diff    = hz_source - horizon;
    wire [31:0]  fill_lead  = horizon - next_fill_ms;
    wire [31:0]  tail_gap   = next_start - hist_last_ms[31:0];
    reg  [2:0]   close_step;
    reg  [1:0]   close_slot;
    reg          close_due;
    reg  [31:0]  close_word;
    reg  [1:0]   close_word_slot;
    wire [3:0]   free_slots = ~rec_valid;
    wire [1:0]   pick_0 = ring_pointer;
    wire [1:0]   pick_1 = ring_pointer + 2'd1;
    wire [1:0]   pick_2 = ring_pointer + 2'd2;
    wire [1:0]   pick_3 = ring_pointer + 2'd3;
    wire [3:0]   next_index_wrap = (next_index == act_last) ? 4'd0 : next_index + 4'd1;

    wire         tail_carry = (hist_delay[11:0] >= 12'd512);
    wire [11:0]  tail_end   = tail_carry ? hist_delay[11:0] - 12'd512 : hist_delay[11:0] + 12'd2048;
    wire [11:0]  tail_tune  = (tail_end > RETUNE_INDEX) ? tail_end : RETUNE_INDEX;
    wire         tune_early = !hist_valid[0] || fill_delta >= {2'd0, tail_carry} + 3'd2;
    wire         tune_late  = !tune_early && fill_delta != {2'd0, tail_carry} + 3'd1;

    wire [31:0]  grp_now_ms = numbered[grp] ? group_ms[grp*32 +: 32] : occasion_ms;
    wire [31:0]  grp_issued = issued_ms[grp*32 +: 32];

    // An unnumbered group passes occasion_ms - 1, two before the scanned ms,
    // because its first marker after lock can still be numbered occasion_ms
    // and take its window of that ms late. Its lead counts from
    // occasion_ms - 2, the second borrow entering as the missing carry.
    wire [7:0]   grp_lead_ms = numbered[grp] ? group_ms[grp*32 +: 8] : occasion_ms[7:0] - 8'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]   lead_sum   = {grp_lead_ms, 1'b1} + {~grp_issued[7:0], numbered[grp]};
    /* verilator lint_on UNUSEDSIGNAL */

    // group numbers and issued windows stay within a few ms of each other, so
    // eight bits of their difference are enough
    reg  [7:0]   prep_lead;
    reg  [31:0]  prep_now_next;
    reg  [31:0]  prep_issued_next;
    reg          prep_numbered;
    reg          prep_seq_valid;
    reg  [7:0]   prep_seq;
    wire         prep_gap   = issued_valid[grp] && !prep_lead[7] && (prep_lead != 8'd0);
    wire         prep_stale = issued_valid[grp] && prep_lead[7];

    // the first take of a record retires the window of that ms in the other
    // group when that group passed it and will not take it
    reg          event_group;
    reg          event_take;
    wire         other = ~event_group;
    wire [1:0]   event_record = take_record[event_group*2 +: 2];
    wire         event_last   = take_last[event_group];
    wire [7:0]   other_lead   = issued_ms[other*32 +: 8] - take_ms[event_group*8 +: 8];
    wire         other_owes   = issued_valid[other] &&
                                ((!other_lead[7] && other_lead != 8'd0) ||
                                 (other_lead == 8'd0 && !arm_held[other] && !take_pending[other] &&
                                  !lost_pending[other]));
    reg          event_owes;
    reg          event_live;

    // the one record the act step works on
    reg  [1:0]   act_id;
    reg          act_issue;
    reg          act_take;
    reg  [31:0]  act_freq;
    reg  [31:0]  act_drift;
    reg  [11:0]  act_tune;
    reg  [31:0]  act_tune_ms;
    reg  [7:0]   act_seq;

    // The record fields sit in LUT RAM away from their users, so they are
    // read into registers in the cycle after act_id is set and used a cycle
    // later.
    always @(posedge clk) begin
        act_freq    <= freq_r[act_id];
        act_drift   <= drift_r[act_id];
        act_tune    <= tune_r[act_id];
        act_tune_ms <= tune_ms_r[act_id];
        act_seq     <= seq_r[act_id];
    end

    // record mask to the tuned bits of the group in hand
    function [7:0] spread;
        input [3:0] records;
        begin
            spread = grp ? {records[3], 1'b0, records[2], 1'b0, records[1], 1'b0, records[0], 1'b0}
                         : {1'b0, records[3], 1'b0, records[2], 1'b0, records[1], 1'b0, records[0]};
        end
    endfunction

    task advance_fill;
        begin
            next_q       <= next_q + 32'd1;
            next_index   <= next_index_wrap;
            next_start   <= next_start + {21'd0, act_period};
            next_fill_ms <= next_fill_ms + {21'd0, act_period};
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            state            <= SQ_IDLE;
            horizon          <= 32'd0;
            epoch            <= 8'd0;
            hist_valid       <= 4'd0;
            apply_done       <= 1'b0;
            apply_retry      <= 1'b0;
            epoch_match      <= 1'b0;
            apply_load       <= 1'b0;
            apply_halt       <= 1'b0;
            pending_tick     <= 2'b00;
            pending_horizon  <= 1'b0;
            pending_marker   <= 2'b00;
            pending_rescan   <= 2'b00;
            outstanding      <= 2'b00;
            guard_valid      <= 2'b00;
            active_bank      <= 1'b0;
            table_raddr      <= 9'd0;
            inverse_start    <= 1'b0;
            next_q           <= 32'd0;
            next_index       <= 4'd0;
            next_start       <= 32'd0;
            next_fill_ms     <= 32'd0;
            ring_pointer     <= 2'd0;
            fill_count       <= 8'd0;
            schedule_running <= 1'b0;
            dropped_count    <= 32'd0;
            occasion_dropped <= 1'b0;
            rec_valid        <= 4'd0;
            rec_fill         <= 1'b0;
            rec_fill_id      <= 2'd0;
            occasion_close   <= 1'b0;
            occasion_close_id <= 2'd0;
            rec_tune_late    <= 4'd0;
            rec_tuned        <= 8'd0;
            filled_before    <= 16'd0;
            rec_live         <= 4'd0;
            rec_closed       <= 4'd0;
            issued_valid     <= 2'b00;
            arm_held         <= 2'b00;
            take_pending     <= 2'b00;
            lost_pending     <= 2'b00;
            event_group      <= 1'b0;
            event_take       <= 1'b0;
            event_owes       <= 1'b0;
            event_live       <= 1'b0;
            prep_numbered    <= 1'b0;
            prep_seq_valid   <= 1'b0;
            fill_id          <= 2'd0;
            fill_word        <= 4'd0;
            fill_tag_1       <= 5'd0;
            fill_tag_2       <= 5'd0;
            fill_tag_3       <= 5'd0;
            step_write       <= 4'd0;
            shift_write      <= 4'd0;
            close_step       <= 3'd0;
            hz_step          <= 4'd0;
            hz_changed       <= 1'b0;
            grp              <= 1'b0;
            act_id           <= 2'd0;
            act_issue        <= 1'b0;
            act_take         <= 1'b0;
            grp_issue        <= 1'b0;
            grp_arm          <= 1'b0;
            grp_tick         <= 1'b0;
            grp_catch        <= 1'b0;
            grp_stale        <= 1'b0;
            grp_back         <= 1'b0;
            grp_late         <= 1'b0;
            scan_r           <= 3'd0;
            scan_step        <= 1'b0;
            scan_missed      <= 4'd0;
            scan_due         <= 4'd0;
            found_step       <= 1'b0;
            newest_valid     <= 1'b0;
            newest_id        <= 2'd0;
            act_newer        <= 1'b0;
            missed_valid     <= 1'b0;
            missed_id        <= 2'd0;
            due_valid        <= 1'b0;
            due_id           <= 2'd0;
            hit              <= 1'b0;
            hit_id           <= 2'd0;
            hit_last         <= 1'b0;
            arm_valid        <= 2'b00;
            arm_late         <= 2'b00;
            retire_valid     <= 2'b00;
            retune_req       <= 2'b00;
            cur_valid        <= 2'b00;
        end else begin
            apply_done       <= 1'b0;
            apply_retry      <= 1'b0;
            epoch_match      <= (snap_epoch == epoch);
            inverse_start    <= 1'b0;
            occasion_dropped <= 1'b0;
            rec_fill         <= 1'b0;
            occasion_close   <= 1'b0;
            retune_req       <= 2'b00;
            retire_valid     <= 2'b00;
            arm_late         <= 2'b00;

            if (rec_free)
                rec_valid[rec_free_id] <= 1'b0;

            // a group that loses lock leaves no stale arm for its return
            if (!group_locked[0])
                arm_valid[0] <= 1'b0;
            if (!group_locked[1])
                arm_valid[1] <= 1'b0;

            // the ring takes the arm with the marker, otherwise the arm was lost
            // with the lock; arm_record and arm_last still hold its fields
            for (ag = 0; ag < 2; ag = ag + 1) begin
                if (arm_held[ag] && ms_marker[ag]) begin
                    arm_held[ag]            <= 1'b0;
                    take_pending[ag]        <= 1'b1;
                end else if (arm_held[ag] && !arm_valid[ag]) begin
                    arm_held[ag]            <= 1'b0;
                    lost_pending[ag]        <= 1'b1;
                end
            end

            // active table read pipeline
            fill_tag_1 <= {state == SQ_FILL_READ, fill_word};
            fill_tag_2 <= fill_tag_1;
            fill_tag_3 <= fill_tag_2;

            // exported fields are written from registers, with decoded enables
            step_write  <= (fill_tag_2 == {1'b1, 4'd5}) ? 4'd1 << fill_id : 4'd0;
            shift_write <= (fill_tag_3 == {1'b1, 4'd6}) ? 4'd1 << fill_id : 4'd0;

            found_step <= (state == SQ_SCAN) && scan_step;

            if (fill_tag_3 == {1'b1, 4'd3})
                inverse_start <= 1'b1;

            case (state)
                SQ_IDLE: begin
                    if (take_pending != 2'b00 || lost_pending != 2'b00) begin
                        event_take  <= take_pending != 2'b00;
                        event_group <= (take_pending != 2'b00) ? !take_pending[0] : !lost_pending[0];
                        state       <= SQ_EVENT;
                    end else if (pending_horizon) begin
                        pending_horizon <= 1'b0;
                        hz_step    <= 4'd0;
                        hz_changed <= 1'b0;
                        state      <= SQ_HORIZON;
                    end else if (pending_marker != 2'b00 || pending_tick != 2'b00 || pending_rescan != 2'b00) begin
                        if (pending_marker[0] || (pending_marker == 2'b00 && pending_tick[0]) ||
                            (pending_marker == 2'b00 && pending_tick == 2'b00 && pending_rescan[0]))
                            grp <= 1'b0;
                        else
                            grp <= 1'b1;
                        state <= SQ_PREP;
                    end else if (apply_req && !apply_done && !apply_retry) begin
                        state <= SQ_APPLY;
                    end
                    scan_r       <= 3'd0;
                    scan_missed  <= 4'd0;
                    scan_due     <= 4'd0;
                    newest_valid <= 1'b0;
                    missed_valid <= 1'b0;
                    due_valid    <= 1'b0;
                    hit          <= 1'b0;
                    hit_last     <= 1'b0;
                end

                // the horizon is the latest millisecond number seen anywhere
                SQ_HORIZON: begin
                    hz_step <= hz_step + 4'd1;
                    if ((hz_step == 4'd2 || hz_step == 4'd5 || hz_step == 4'd8) && hz_ahead) begin
                        horizon    <= hz_source;
                        hz_changed <= 1'b1;
                    end
                    if (hz_step == 4'd9)
                        state <= hz_changed ? SQ_FILL_GAP : SQ_IDLE;
                end

                SQ_FILL_GAP: state <= SQ_FILL_TEST;

                SQ_FILL_TEST: begin
                    if (schedule_running && !fill_ahead) begin
                        if (fill_now)
                            state <= SQ_FILL_PICK;
                        else
                            state <= SQ_MISS;
                    end else begin
                        close_step <= 3'd0;
                        state      <= SQ_CLOSE;
                    end
                end

                SQ_MISS: begin
                    dropped_count    <= dropped_count + 32'd1;
                    occasion_dropped <= 1'b1;
                    advance_fill;
                    state <= SQ_FILL_GAP;
                end

                SQ_FILL_PICK: begin
                    fill_word <= 4'd0;
                    if (!inverse0_busy && !inverse1_busy && !inverse_start) begin
                        if (free_slots == 4'd0) begin
                            state <= SQ_MISS;
                        end else begin
                            if (free_slots[pick_0])
                                fill_id <= pick_0;
                            else if (free_slots[pick_1])
                                fill_id <= pick_1;
                            else if (free_slots[pick_2])
                                fill_id <= pick_2;
                            else
                                fill_id <= pick_3;
                            state <= SQ_FILL_READ;
                        end
                    end
                end

                SQ_FILL_READ: begin
                    table_raddr <= {active_bank, fill_beam, fill_word};
                    fill_word   <= fill_word + 4'd1;
                    if (fill_word == 4'd9)
                        state <= SQ_FILL_WAIT;
                end

                SQ_FILL_WAIT: begin
                    if (fill_tag_3 == {1'b1, 4'd9})
                        state <= SQ_FILL_END;
                end

                SQ_FILL_END: state <= SQ_FILL_CLAMP;

                SQ_FILL_CLAMP: state <= SQ_FILL_TUNE;

                // retune at the end of the previous window or at RETUNE_MIN_INDEX of the ms before
                SQ_FILL_TUNE: begin
                    rec_tune_late[fill_id] <= tune_late;
                    state <= SQ_FILL_DONE;
                end

                SQ_FILL_DONE: begin
                    rec_valid[fill_id]              <= 1'b1;
                    rec_tuned[fill_id*2 +: 2]       <= 2'b00;
                    filled_before <= (filled_before & ~(16'h000f << (fill_id * 4))) | (16'h1111 << fill_id) & ~(16'h0001 << (fill_id * 5));
                    rec_live[fill_id]               <= 1'b0;
                    rec_closed[fill_id]             <= 1'b0;
                    fill_count   <= fill_count + 8'd1;
                    hist_valid   <= {hist_valid[2:0], 1'b1};
                    rec_fill     <= 1'b1;
                    rec_fill_id  <= fill_id;
                    ring_pointer <= fill_id + 2'd1;
                    advance_fill;
                    state <= SQ_FILL_GAP;
                end

                // an occasion of which no group took a window is closed here
                // the close millisecond is read a cycle before its compare, so
                // slot k is read in step k, compared in k + 1 and closed in k + 2
                SQ_CLOSE: begin
                    close_step <= close_step + 3'd1;
                    if (close_step >= 3'd2 && rec_valid[close_slot] && !rec_closed[close_slot] &&
                        !rec_live[close_slot] && close_due) begin
                        rec_closed[close_slot] <= 1'b1;
                        occasion_close         <= 1'b1;
                        occasion_close_id      <= close_slot;
                    end
                    if (close_step == 3'd5) begin
                        epoch <= epoch + 8'd1;
                        state <= SQ_IDLE;
                    end
                end

                // take or loss of an arm
                SQ_EVENT: begin
                    event_owes <= other_owes;
                    event_live <= rec_live[event_record];
                    state      <= SQ_EVENT_ACT;
                end

                SQ_EVENT_ACT: begin
                    if (event_take) begin
                        take_pending[event_group] <= 1'b0;
                        if (!event_live) begin
                            rec_live[event_record] <= 1'b1;
                            if (event_owes)
                                retire_valid[other] <= 1'b1;
                        end
                    end else begin
                        lost_pending[event_group] <= 1'b0;
                    end
                    state <= SQ_IDLE;
                end

                SQ_PREP: begin
                    prep_numbered  <= numbered[grp];
                    prep_seq_valid <= cur_valid[grp];
                    state          <= SQ_PREP_TEST;
                end

                // A millisecond the group skipped is passed first, on its own. The
                // ms of a group's first marker after lock is passed by a late arm,
                // early enough in the ms that the arm never meets the next marker.
                SQ_PREP_TEST: begin
                    grp_catch   <= prep_gap;
                    grp_late    <= prep_gap && prep_numbered && prep_lead == 8'd1 && !position[grp][11];
                    grp_stale   <= prep_stale;
                    grp_issue   <= prep_numbered;
                    grp_arm     <= pending_marker[grp] && !prep_gap;
                    grp_tick    <= pending_tick[grp] && !prep_numbered && !prep_gap;
                    grp_back    <= !prep_numbered && !prep_gap;
                    if (!prep_gap) begin
                        pending_marker[grp] <= 1'b0;
                        pending_tick[grp]   <= 1'b0;
                        pending_rescan[grp] <= 1'b0;
                    end
                    state <= SQ_SCAN;
                end

                SQ_SCAN: begin
                    scan_r    <= scan_r + 3'd1;
                    scan_step <= (scan_r != 3'd0) && (scan_r < 3'd5);
                    if (found_step) begin
                        if (found_missed) begin
                            scan_missed[found_id] <= 1'b1;
                            if (!missed_valid || found_column[missed_id]) begin
                                missed_valid <= 1'b1;
                                missed_id    <= found_id;
                            end
                        end
                        if (found_due) begin
                            scan_due[found_id] <= 1'b1;
                            if (!due_valid || found_row[due_id]) begin
                                due_valid <= 1'b1;
                                due_id    <= found_id;
                            end
                        end
                        if (found_missed || found_due) begin
                            if (!newest_valid || found_column[newest_id]) begin
                                newest_valid <= 1'b1;
                                newest_id    <= found_id;
                            end
                        end
                        if (grp_back ? found_hit_back : found_hit) begin
                            hit      <= 1'b1;
                            hit_id   <= found_id;
                            hit_last <= grp_back ? found_last_back : found_last;
                        end
                    end
                    if (scan_r == 3'd6)
                        state <= SQ_COMPARE;
                end

                // the sequence compare of the newest record gets a cycle of its own
                SQ_COMPARE: begin
                    act_newer <= !prep_seq_valid || newer(seq_r[newest_id], prep_seq);
                    state     <= SQ_ACT;
                end

                // choose the record first, so one multiplexer serves every use
                SQ_ACT: begin
                    act_issue <= 1'b0;
                    act_take  <= 1'b0;
                    // a skipped millisecond leaves the retunes to the pass after it
                    if (!grp_catch && !grp_issue) begin
                        // link down: record the retunes that fell due, for the replay
                        rec_tuned <= rec_tuned | spread(scan_missed | scan_due);
                        act_id    <= newest_id;
                        act_take  <= newest_valid && act_newer;
                    end else if (!grp_catch && !outstanding[grp] && guard_passed[grp]) begin
                        // a late retune is sent at once, older late ones are dropped
                        if (missed_valid) begin
                            rec_tuned <= rec_tuned | spread(scan_missed);
                            act_id    <= missed_id;
                            act_issue <= 1'b1;
                            act_take  <= 1'b1;
                        end else if (due_valid) begin
                            rec_tuned <= rec_tuned | spread(scan_due & (4'd1 << due_id));
                            act_id    <= due_id;
                            act_issue <= 1'b1;
                            act_take  <= 1'b1;
                        end
                    end

                    // A window that the group cannot take is retired as invalid once a
                    // group has taken a window of its record. Until then nothing of the
                    // record has reached the engines, and the close can still end it.
                    // each group's fields are written under their own enable, because a write
                    // through grp as an index became a feedback multiplexer on every bit
                    for (gs = 0; gs < 2; gs = gs + 1) begin
                        if (grp == gs[0]) begin
                            if (grp_arm && grp_stale) begin
                                arm_valid[gs] <= 1'b0;
                                arm_held[gs]  <= 1'b0;
                            end else if (grp_arm) begin
                                arm_valid[gs] <= hit;
                                arm_held[gs]  <= hit;
                            end else if (grp_late && hit) begin
                                arm_late[gs]     <= 1'b1;
                                take_pending[gs] <= 1'b1;
                            end else if ((grp_catch || grp_tick) && !grp_stale && hit && rec_live[hit_id]) begin
                                retire_valid[gs] <= 1'b1;
                            end
                            if ((grp_arm || grp_catch || grp_tick) && !grp_stale)
                                issued_valid[gs] <= 1'b1;
                        end
                    end
                    state <= SQ_TAKE;
                end

                // the record fields are read in SQ_TAKE
                SQ_TAKE: state <= SQ_ISSUE;

                SQ_ISSUE: begin
                    for (gs = 0; gs < 2; gs = gs + 1) begin
                        if (act_issue && grp == gs[0]) begin
                            guard_valid[gs] <= 1'b1;
                            retune_req[gs]  <= 1'b1;
                            outstanding[gs] <= 1'b1;
                        end
                        if (act_take && grp == gs[0])
                            cur_valid[gs] <= 1'b1;
                    end
                    state <= SQ_IDLE;
                end

                // the outcome is registered first, so the loads take a one-bit enable
                SQ_APPLY: begin
                    apply_load <= epoch_match && !apply_stop;
                    apply_halt <= epoch_match && apply_stop;
                    state      <= SQ_LOAD;
                end

                SQ_LOAD: begin
                    apply_done  <= apply_load || apply_halt;
                    apply_retry <= !apply_load && !apply_halt;
                    if (apply_halt)
                        schedule_running <= 1'b0;
                    if (apply_load) begin
                        schedule_running <= 1'b1;
                        active_bank  <= ~active_bank;
                        next_q       <= first_occasion;
                        next_index   <= first_index;
                        next_start   <= first_start_ms;
                        next_fill_ms <= first_start_ms - 32'd1;
                    end
                    state <= SQ_IDLE;
                end

                default: state <= SQ_IDLE;
            endcase

            // events, set after the clears above so none is lost
            if (group_tick[0]) begin
                pending_marker[0] <= 1'b1;
                pending_horizon   <= 1'b1;
            end
            if (group_tick[1]) begin
                pending_marker[1] <= 1'b1;
                pending_horizon   <= 1'b1;
            end
            if (ms_tick) begin
                pending_horizon <= 1'b1;
                if (!numbered[0])
                    pending_tick[0] <= 1'b1;
                if (!numbered[1])
                    pending_tick[1] <= 1'b1;
            end
            if (group_tick[0])
                guard_valid[0] <= 1'b0;
            if (group_tick[1])
                guard_valid[1] <= 1'b0;
            if (guard_clear[0] && guard_valid[0]) begin
                guard_valid[0]    <= 1'b0;
                pending_rescan[0] <= 1'b1;
            end
            if (guard_clear[1] && guard_valid[1]) begin
                guard_valid[1]    <= 1'b0;
                pending_rescan[1] <= 1'b1;
            end
            if (retune_ack[0]) begin
                outstanding[0]    <= 1'b0;
                pending_rescan[0] <= 1'b1;
            end
            if (retune_ack[1]) begin
                outstanding[1]    <= 1'b0;
                pending_rescan[1] <= 1'b1;
            end
        end
    end

    // Data registers carry no reset. Each one is written before it is read
    // after a reset, under the flag or state that its readers test, so its
    // reset value is never seen and the reset net stays off these flops.
    integer      dg;

    always @(posedge clk) begin
        for (dg = 0; dg < 2; dg = dg + 1) begin
            if (arm_held[dg] && ms_marker[dg]) begin
                take_record[dg*2 +: 2] <= arm_record[dg*2 +: 2];
                take_last[dg]          <= arm_last[dg];
                take_ms[dg*8 +: 8]     <= issued_ms[dg*32 +: 8];
            end
        end

        fill_shift <= power_shift(table_data[4:0]);

        // beam of the next occasion, two cycles behind next_index
        beam_quarter <= act_sequence[next_index[3:2]*16 +: 16];
        beam_pick    <= next_index[1:0];
        next_beam    <= beam_quarter[beam_pick*4 +: 4];

        // scan flags, used only with found_step
        found_id        <= scan_id;
        found_open      <= rec_valid[scan_id] && !rec_tuned[scan_id*2 + grp];
        found_late      <= rec_tune_late[scan_id];
        found_low       <= scan_win[0];
        found_zero      <= scan_win[31:1] == 31'd0;
        found_past      <= !scan_win[31] && scan_win[30:1] != 30'd0;
        found_ahead_low <= !scan_win[31] && scan_win[0];
        found_hit       <= rec_valid[scan_id] && (scan_win[31:5] == 27'd0) && (scan_win[4:0] < scan_reps);
        found_last      <= scan_win[4:0] == scan_reps - 5'd1;
        // the same for the ms two before, which an unnumbered group passes
        found_hit_back  <= rec_valid[scan_id] && (scan_win[31:5] == 27'd0) && (scan_win[4:1] != 4'd0) &&
                           (scan_win[4:0] <= scan_reps + 5'd1);
        found_last_back <= scan_win[4:0] == scan_reps + 5'd1;
        found_row       <= filled_before[scan_id*4 +: 4];
        found_column    <= {filled_before[{2'd3, scan_id}], filled_before[{2'd2, scan_id}],
                            filled_before[{2'd1, scan_id}], filled_before[{2'd0, scan_id}]};
        fill_ahead <= fill_lead[31];
        fill_now   <= fill_lead == 32'd0;

        // table words of the record being filled
        if (fill_tag_3 == {1'b1, 4'd3}) begin
            root0          <= table_data[9:0];
            root1          <= table_data[25:16];
            inverse_target <= fill_id;
        end
        if (fill_tag_3 == {1'b1, 4'd6})
            fill_reps <= table_data[4:0];
        if (record_tag == {1'b1, 4'd2})
            fill_delay <= record_data[11:0];

        case (state)
            SQ_HORIZON: begin
                case (hz_step)
                    4'd0: begin
                        hz_source  <= occasion_ms;
                        hz_present <= 1'b1;
                    end
                    4'd3: begin
                        hz_source  <= group_ms[31:0];
                        hz_present <= numbered[0];
                    end
                    4'd6: begin
                        hz_source  <= group_ms[63:32];
                        hz_present <= numbered[1];
                    end
                    default: ;
                endcase
                hz_ahead <= hz_present && !hz_diff[31] && hz_diff != 32'd0;
            end

            SQ_FILL_PICK: fill_beam <= next_beam;

            SQ_FILL_END: begin
                fill_last_ms <= next_fill_ms + {27'd0, fill_reps};
                fill_tail    <= tail_gap;
            end

            SQ_FILL_CLAMP: fill_delta <= clamp_delta(fill_tail);

            SQ_FILL_TUNE: begin
                fill_late <= tune_late;
                fill_tune <= tune_early ? RETUNE_INDEX : tail_tune;
            end

            SQ_FILL_DONE: begin
                hist_last_ms <= {hist_last_ms[95:0], fill_last_ms};
                hist_delay   <= {hist_delay[35:0], fill_delay};
            end

            SQ_CLOSE: begin
                close_word      <= close_r[close_step[1:0]];
                close_word_slot <= close_step[1:0];
                close_due       <= $signed(horizon - close_word) >= 32'sd0;
                close_slot      <= close_word_slot;
            end

            SQ_PREP: begin
                prep_lead        <= lead_sum[8:1];
                prep_now_next    <= grp_now_ms + 32'd1;
                prep_issued_next <= grp_issued + 32'd1;
                prep_seq         <= cur_seq[grp*8 +: 8];
            end

            SQ_PREP_TEST: grp_next_ms <= prep_gap ? prep_issued_next : prep_now_next;

            SQ_SCAN: begin
                scan_id   <= scan_r[1:0];
                scan_reps <= reps_r[scan_r[1:0]];
                scan_win  <= grp_next_ms - start_r[scan_r[1:0]];
            end

            SQ_ACT: begin
                for (dg = 0; dg < 2; dg = dg + 1) begin
                    if (grp == dg[0]) begin
                        if ((grp_arm && !grp_stale) || (grp_late && hit)) begin
                            arm_delay[dg*12 +: 12]      <= delay_r[hit_id];
                            arm_record[dg*2 +: 2]       <= hit_id;
                            arm_last[dg]                <= hit && hit_last;
                        end
                        if (grp_late && hit) begin
                            take_record[dg*2 +: 2] <= hit_id;
                            take_last[dg]          <= hit_last;
                            take_ms[dg*8 +: 8]     <= grp_next_ms[7:0];
                        end
                        retire_record[dg*2 +: 2] <= hit_id;
                        retire_last[dg]          <= hit_last;
                        if ((grp_arm || grp_catch || grp_tick) && !grp_stale)
                            issued_ms[dg*32 +: 32] <= grp_next_ms - {30'd0, grp_back, 1'b0};
                    end
                end
            end

            // A lost arm's millisecond counts as not passed again, so the group
            // takes that window late if it relocks in it, or retires it once it
            // passes it unnumbered. A retire of the other group comes from here.
            SQ_EVENT_ACT: begin
                if (event_take) begin
                    retire_record[other*2 +: 2] <= event_record;
                    retire_last[other]          <= event_last;
                end else begin
                    issued_ms[event_group*32 +: 32] <= issued_ms[event_group*32 +: 32] - 32'd1;
                end
            end

            SQ_ISSUE: begin
                for (dg = 0; dg < 2; dg = dg + 1) begin
                    if (act_issue && grp == dg[0]) begin
                        guard_index[dg]             <= act_tune;
                        retune_freq[dg*32 +: 32]    <= act_freq;
                        retune_drift[dg*32 +: 32]   <= act_drift;
                        retune_n_apply[dg*12 +: 12] <= act_tune;
                    end
                    if (act_take && grp == dg[0]) begin
                        cur_freq[dg*32 +: 32]         <= act_freq;
                        cur_drift[dg*32 +: 32]        <= act_drift;
                        cur_retune_ms[dg*32 +: 32]    <= act_tune_ms;
                        cur_retune_index[dg*12 +: 12] <= act_tune;
                        cur_seq[dg*8 +: 8]            <= act_seq;
                    end
                end
            end

            SQ_LOAD: begin
                if (apply_load) begin
                    act_period   <= new_period;
                    act_last     <= new_last;
                    act_sequence <= new_sequence;
                end
            end

            default: ;
        endcase
    end

    // record fields are written only while their record is being filled
    integer      entry;

    always @(posedge clk) begin
        if (record_tag[4]) begin
            case (record_tag[3:0])
                4'd0: freq_r[record_id]      <= record_data;
                4'd1: drift_r[record_id]     <= record_data;
                4'd2: delay_r[record_id]     <= record_data[11:0];
                4'd4: ncs_r[record_id]       <= record_data[9:0];
                4'd6: reps_r[record_id]      <= record_data[4:0];
                4'd7: threshold_r[record_id] <= record_data[15:0];
                4'd8: mask_low_r[record_id]  <= record_data;
                4'd9: mask_high_r[record_id] <= record_data;
                default: ;
            endcase
        end
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (step_write[entry])
                step_r[entry] <= table_data[3:0];
            if (shift_write[entry])
                shift_r[entry] <= fill_shift;
        end
        if (state == SQ_FILL_TUNE) begin
            close_r[record_id] <= fill_last_ms + 32'd2;
        end
        // fill_late is rec_tune_late of the record, without the select by fill_id
        if (state == SQ_FILL_DONE) begin
            seq_r[record_id]      <= fill_count;
            beam_r[record_id]     <= fill_beam;
            occasion_r[record_id] <= next_q;
            start_r[record_id]    <= next_start;
            tune_r[record_id]     <= fill_tune;
            tune_ms_r[record_id]  <= fill_late ? next_start : next_fill_ms;
        end
    end

    occasion_replay replay (
        .clk              (clk),
        .rst              (rst),
        .replay_req       (replay_req),
        .cur_valid        (cur_valid),
        .cur_freq         (cur_freq),
        .cur_drift        (cur_drift),
        .cur_retune_ms    (cur_retune_ms),
        .cur_retune_index (cur_retune_index),
        .now_ms           ({numbered[1] ? group_ms[63:32] : occasion_ms,
                            numbered[0] ? group_ms[31:0]  : occasion_ms}),
        .replay_valid     (replay_valid),
        .replay_freq      (replay_freq),
        .replay_drift     (replay_drift)
    );

endmodule
