`timescale 1ns/1ps

module tb_control;

    parameter integer OFFSETS         = 21;
    parameter integer SETTLE_OVERRIDE = 0;

    `include "prach_params.vh"

    localparam integer MS_CYCLES   = 112500;
    localparam real    SAMPLE_CYC  = 11250.0 / 256.0;
    localparam integer SPACING_MIN = (OFFSETS == 21) ? 2115 : 2307;
    localparam integer REPORT_LAT  = (OFFSETS == 21) ? 2604 : 2820;
    localparam integer GROUP_SKEW  = 1280;

    // longest delay whose record is free again four occasions on, at period 1
    localparam integer RECORD_DELAY_MAX = 3 * 2560 - 2048 - GROUP_SKEW - REPORT_LAT;

    // clock and resets
    reg clk = 1'b0;
    always #4.4444 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    reg        por_rst = 1'b1;
    reg        tb_rst  = 1'b0;
    wire [5:0] domain_reset;
    wire       rst_request = por_rst | tb_rst | domain_reset[5];
    reg  [1:0] rst_sync;
    wire       rst = rst_sync[1];

    always @(posedge clk or posedge rst_request) begin
        if (rst_request)
            rst_sync <= 2'b11;
        else
            rst_sync <= {rst_sync[0], 1'b0};
    end

    // stimulus
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        spi_miso_oe;
    wire        host_irq;

    reg  [1:0]  link_locked    = 2'b00;
    reg  [1:0]  group_valid    = 2'b00;
    reg  [1:0]  pll_locked     = 2'b00;
    reg  [31:0] link_a_errors  = 32'd0;
    reg  [31:0] link_a_resyncs = 32'd0;
    reg  [31:0] link_b_errors  = 32'd0;
    reg  [31:0] link_b_resyncs = 32'd0;
    reg  [31:0] reports_sent   = 32'd0;
    reg         report_sent    = 1'b0;
    reg  [1:0]  link_lost      = 2'b00;
    reg         readout_busy   = 1'b0;
    reg  [1:0]  ms_marker      = 2'b00;
    reg  [1:0]  group_locked   = 2'b00;
    reg         rec_free       = 1'b0;
    reg  [1:0]  rec_free_id    = 2'd0;
    reg  [1:0]  retune_ack     = 2'b00;
    reg  [1:0]  replay_req     = 2'b00;
    reg  [1:0]  lane_check_running = 2'b00;
    reg  [1:0]  lane_check_valid   = 2'b00;
    reg  [31:0] lane_counts_a  = 32'd0;
    reg  [31:0] lane_counts_b  = 32'd0;
    reg  [1:0]  read_record    = 2'd0;
    reg  [1:0]  read_shown     = 2'd0;

    wire [62:0]  lane_delay_a;
    wire [62:0]  lane_delay_b;
    wire [1:0]   lane_delay_write;
    wire [15:0]  lane_pattern;
    wire [1:0]   lane_check_start;
    wire [15:0]  lane_check_length;
    wire         mac_enable;
    wire [47:0]  board_mac;
    wire [47:0]  host_mac;
    wire [31:0]  board_ip;
    wire [31:0]  host_ip;
    wire [15:0]  report_port;
    wire [15:0]  readout_port;
    wire [31:0]  readout_first;
    wire [9:0]   readout_count;
    wire [7:0]   readout_mask;
    wire         capture_freeze;
    wire         readout_req;
    wire [31:0]  occasion_ms;
    wire         occasion_dropped;
    wire [3:0]   rec_valid;
    wire         rec_fill;
    wire [1:0]   rec_fill_id;
    wire         occasion_close;
    wire [1:0]   occasion_close_id;
    wire [39:0]  rec_v0;
    wire [39:0]  rec_v1;
    wire [15:0]  rec_step;
    wire [19:0]  rec_power_shift;
    wire [9:0]   search_ncs;
    wire [63:0]  search_mask;
    wire [31:0]  report_occasion;
    wire [31:0]  report_start_ms;
    wire [3:0]   report_beam;
    wire [4:0]   report_repetitions;
    wire [15:0]  report_threshold;
    wire [1:0]   arm_valid;
    wire [23:0]  arm_delay;
    wire [3:0]   arm_record;
    wire [1:0]   arm_last;
    wire [1:0]   arm_late;
    wire [1:0]   retune_req;
    wire [63:0]  retune_freq;
    wire [63:0]  retune_drift;
    wire [23:0]  retune_n_apply;
    wire [1:0]   replay_valid;
    wire [63:0]  replay_freq;
    wire [63:0]  replay_drift;

    control_block #(
        .OFFSETS         (OFFSETS),
        .SETTLE_OVERRIDE (SETTLE_OVERRIDE)
    ) dut (
        .clk (clk), .rst (rst), .por_rst (por_rst),
        .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
        .spi_miso (spi_miso), .spi_miso_oe (spi_miso_oe), .host_irq (host_irq),
        .link_locked (link_locked), .group_valid (group_valid), .pll_locked (pll_locked),
        .link_a_errors (link_a_errors), .link_a_resyncs (link_a_resyncs),
        .link_b_errors (link_b_errors), .link_b_resyncs (link_b_resyncs),
        .reports_sent (reports_sent), .report_sent (report_sent), .link_lost (link_lost),
        .domain_reset (domain_reset),
        .lane_delay_a (lane_delay_a), .lane_delay_b (lane_delay_b), .lane_delay_write (lane_delay_write),
        .lane_pattern (lane_pattern), .lane_check_start (lane_check_start),
        .lane_check_length (lane_check_length), .lane_check_running (lane_check_running),
        .lane_check_valid (lane_check_valid), .lane_counts_a (lane_counts_a), .lane_counts_b (lane_counts_b),
        .mac_enable (mac_enable), .board_mac (board_mac), .host_mac (host_mac),
        .board_ip (board_ip), .host_ip (host_ip), .report_port (report_port), .readout_port (readout_port),
        .readout_first (readout_first), .readout_count (readout_count), .readout_mask (readout_mask),
        .capture_freeze (capture_freeze), .readout_req (readout_req), .readout_busy (readout_busy),
        .ms_marker (ms_marker), .group_locked (group_locked),
        .occasion_ms (occasion_ms), .occasion_dropped (occasion_dropped),
        .rec_valid (rec_valid), .rec_fill (rec_fill), .rec_fill_id (rec_fill_id),
        .rec_free (rec_free), .rec_free_id (rec_free_id),
        .occasion_close (occasion_close), .occasion_close_id (occasion_close_id),
        .rec_v0 (rec_v0), .rec_v1 (rec_v1), .rec_step (rec_step), .rec_power_shift (rec_power_shift),
        .search_record (read_record), .search_ncs (search_ncs), .search_mask (search_mask),
        .report_record (read_record), .report_occasion (report_occasion),
        .report_start_ms (report_start_ms), .report_beam (report_beam),
        .report_repetitions (report_repetitions), .report_threshold (report_threshold),
        .arm_valid (arm_valid), .arm_delay (arm_delay), .arm_record (arm_record), .arm_last (arm_last),
        .arm_late (arm_late),
        .retune_req (retune_req), .retune_freq (retune_freq), .retune_drift (retune_drift),
        .retune_n_apply (retune_n_apply), .retune_ack (retune_ack),
        .replay_req (replay_req), .replay_valid (replay_valid), .replay_freq (replay_freq),
        .replay_drift (replay_drift)
    );

    // both record read ports step through the records, one a cycle
    always @(posedge clk) begin
        read_record <= read_record + 2'd1;
        read_shown  <= read_record;
    end

    // bookkeeping
    integer errors = 0;
    integer checks = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("ERROR t=%0d %0s", cycle, message);
        end
    endtask

    task automatic expect_equal(input string what, input [63:0] got, input [63:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR t=%0d %0s: got 0x%0h, expected 0x%0h", cycle, what, got, want);
            end
        end
    endtask

    task automatic wait_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk);
        end
    endtask

    // SPI host, mode 0, MISO sampled on the rising edge
    real spi_half = 50.0;

    task automatic spi_frame(input reg read, input [14:0] addr, input [31:0] wdata,
                             input integer bits, output [31:0] rdata);
        reg [55:0] frame;
        integer    i;
        begin
            frame = {read, addr, 8'h00, read ? 32'd0 : wdata};
            rdata = 32'd0;
            spi_cs_n = 1'b0;
            #(spi_half);
            for (i = 55; i > 55 - bits; i = i - 1) begin
                spi_mosi = frame[i];
                #(spi_half);
                spi_sclk = 1'b1;
                if (spi_miso_oe !== 1'b1)
                    fail("miso not driven while chip select is low");
                if (i <= 31)
                    rdata[i] = spi_miso;
                #(spi_half);
                spi_sclk = 1'b0;
            end
            #(spi_half);
            spi_cs_n = 1'b1;
            #(spi_half);
            if (spi_miso_oe !== 1'b0)
                fail("miso driven while chip select is high");
            #(spi_half);
        end
    endtask

    task automatic spi_write(input [14:0] addr, input [31:0] data);
        reg [31:0] unused;
        begin
            spi_frame(1'b0, addr, data, 56, unused);
        end
    endtask

    task automatic spi_read(input [14:0] addr, output [31:0] data);
        begin
            spi_frame(1'b1, addr, 32'd0, 56, data);
        end
    endtask

    task automatic check_read(input string what, input [14:0] addr, input [31:0] want);
        reg [31:0] data;
        begin
            spi_read(addr, data);
            expect_equal(what, data, want);
        end
    endtask

    // link groups: marker strobes every period, optional jitter
    reg     [1:0] marker_run = 2'b00;
    integer marker_period [0:1];
    integer marker_count  [0:1];
    integer marker_jitter [0:1];
    integer last_marker   [0:1];
    integer g_loop;

    initial begin
        marker_period[0] = MS_CYCLES;
        marker_period[1] = MS_CYCLES;
        marker_count[0]  = 0;
        marker_count[1]  = 0;
        marker_jitter[0] = 0;
        marker_jitter[1] = 0;
        last_marker[0]   = 0;
        last_marker[1]   = 0;
    end

    always @(posedge clk) begin
        for (g_loop = 0; g_loop < 2; g_loop = g_loop + 1) begin
            ms_marker[g_loop] <= 1'b0;
            if (marker_run[g_loop]) begin
                if (marker_count[g_loop] <= 0) begin
                    ms_marker[g_loop] <= 1'b1;
                    last_marker[g_loop] <= cycle + 1;
                    marker_count[g_loop] <= marker_period[g_loop] - 1 +
                        ((marker_jitter[g_loop] > 0) ? ($urandom % (2 * marker_jitter[g_loop] + 1)) - marker_jitter[g_loop] : 0);
                end else begin
                    marker_count[g_loop] <= marker_count[g_loop] - 1;
                end
            end
        end
    end

    task automatic start_group(input integer g, input integer phase);
        begin
            marker_count[g] = phase;
            marker_run[g]   = 1'b1;
            group_locked[g] = 1'b1;
        end
    endtask

    task automatic stop_group(input integer g);
        begin
            marker_run[g]   = 1'b0;
            group_locked[g] = 1'b0;
        end
    endtask

    // fill log from the record exports
    integer      fills = 0;
    reg [31:0]   fill_q      [0:1023];
    reg [31:0]   fill_start  [0:1023];
    reg [3:0]    fill_beam   [0:1023];
    reg [1:0]    fill_id     [0:1023];
    reg [4:0]    fill_reps   [0:1023];
    reg [11:0]   fill_delay  [0:1023];
    reg [31:0]   fill_freq   [0:1023];
    reg [31:0]   fill_drift  [0:1023];
    integer      fill_cycle  [0:1023];
    integer      record_fill [0:3];

    always @(posedge clk) begin
        if (rec_fill) begin
            fill_q[fills]     = dut.occasions.occasion_r[rec_fill_id];
            fill_start[fills] = dut.occasions.start_r[rec_fill_id];
            fill_beam[fills]  = dut.occasions.beam_r[rec_fill_id];
            fill_id[fills]    = rec_fill_id;
            fill_reps[fills]  = dut.occasions.reps_r[rec_fill_id];
            fill_delay[fills] = dut.occasions.delay_r[rec_fill_id];
            fill_freq[fills]  = dut.occasions.freq_r[rec_fill_id];
            fill_drift[fills] = dut.occasions.drift_r[rec_fill_id];
            fill_cycle[fills] = cycle;
            record_fill[rec_fill_id] = fills;
            fills = fills + 1;
        end
    end

    // arm log, taken at each marker: the arm for the ms that starts there
    integer      arms = 0;
    reg          arm_log_group [0:4095];
    reg [31:0]   arm_log_ms    [0:4095];
    reg          arm_log_valid [0:4095];
    reg [11:0]   arm_log_delay [0:4095];
    reg [1:0]    arm_log_rec   [0:4095];
    reg          arm_log_last  [0:4095];
    reg          arm_log_numbered [0:4095];
    integer      arm_log_fill  [0:4095];
    integer      arm_log_cycle [0:4095];
    reg [1:0]    arm_capture_valid;
    reg [23:0]   arm_capture_delay;
    reg [3:0]    arm_capture_rec;
    reg [1:0]    arm_capture_last;
    reg [1:0]    arm_capture_numbered;

    // windows of each fill per group, taken by the ring at a marker or late, or retired
    integer      taken   [0:1][0:1023];
    integer      retired [0:1][0:1023];

    // late arms and retires as they are given
    integer      lates = 0;
    reg          late_log_group  [0:1023];
    integer      late_log_cycle  [0:1023];
    integer      late_log_marker [0:1023];
    reg [31:0]   late_log_ms     [0:1023];
    reg          late_log_valid  [0:1023];
    reg [11:0]   late_log_delay  [0:1023];
    reg          late_log_last   [0:1023];
    integer      late_log_fill   [0:1023];
    integer      retires = 0;
    reg          retire_log_group [0:4095];
    integer      retire_log_cycle [0:4095];
    integer      retire_log_fill  [0:4095];

    // cycle at which occasion_ms took each value, by its low 12 bits
    integer      step_cycle [0:4095];
    reg [31:0]   step_seen = 32'd0;

    always @(posedge clk) begin
        if (occasion_ms != step_seen)
            step_cycle[occasion_ms[11:0]] = cycle;
        step_seen <= occasion_ms;
    end

    initial begin : clear_windows
        integer g;
        integer f;
        for (g = 0; g < 2; g = g + 1)
            for (f = 0; f < 1024; f = f + 1) begin
                taken[g][f]   = 0;
                retired[g][f] = 0;
            end
    end

    always @(posedge clk) begin : window_monitor
        integer g;
        for (g = 0; g < 2; g = g + 1) begin
            if ((ms_marker[g] && arm_valid[g]) || arm_late[g])
                taken[g][record_fill[arm_record[g*2 +: 2]]] = taken[g][record_fill[arm_record[g*2 +: 2]]] + 1;
            if (dut.occasions.retire_valid[g])
                retired[g][record_fill[dut.occasions.retire_record[g*2 +: 2]]] =
                    retired[g][record_fill[dut.occasions.retire_record[g*2 +: 2]]] + 1;
            if (arm_late[g]) begin
                late_log_group[lates]  = g[0];
                late_log_cycle[lates]  = cycle;
                late_log_marker[lates] = last_marker[g];
                late_log_ms[lates]     = dut.occasions.group_ms[g*32 +: 32];
                late_log_valid[lates]  = arm_valid[g];
                late_log_delay[lates]  = arm_delay[g*12 +: 12];
                late_log_last[lates]   = arm_last[g];
                late_log_fill[lates]   = record_fill[arm_record[g*2 +: 2]];
                lates = lates + 1;
            end
            if (dut.occasions.retire_valid[g]) begin
                retire_log_group[retires] = g[0];
                retire_log_cycle[retires] = cycle;
                retire_log_fill[retires]  = record_fill[dut.occasions.retire_record[g*2 +: 2]];
                retires = retires + 1;
            end
        end
    end

    // report model: a record is freed a fixed time after its last window ends
    integer free_at   [0:3];
    reg     hold_free = 1'b0;
    integer report_latency = 2400;

    initial begin : clear_free
        integer r;
        for (r = 0; r < 4; r = r + 1)
            free_at[r] = -1;
    end

    integer log_wait [0:1];
    initial begin
        log_wait[0] = 0;
        log_wait[1] = 0;
    end

    always @(posedge clk) begin : arm_monitor
        integer g;
        integer slot;
        integer end_cycle;
        for (g = 0; g < 2; g = g + 1) begin
            if (ms_marker[g] && group_locked[g]) begin
                arm_capture_valid[g]          <= arm_valid[g];
                arm_capture_delay[g*12 +: 12] <= arm_delay[g*12 +: 12];
                arm_capture_rec[g*2 +: 2]     <= arm_record[g*2 +: 2];
                arm_capture_last[g]           <= arm_last[g];
                arm_capture_numbered[g]       <= dut.occasions.numbered[g];
                log_wait[g] = 4;
            end else if (log_wait[g] > 0) begin
                log_wait[g] = log_wait[g] - 1;
                // numbering has settled a few cycles after the marker
                if (log_wait[g] == 0) begin
                    slot = arms;
                    arms = arms + 1;
                    arm_log_group[slot] = g[0];
                    arm_log_ms[slot]    = dut.occasions.group_ms[g*32 +: 32];
                    arm_log_valid[slot] = arm_capture_valid[g];
                    arm_log_numbered[slot] = arm_capture_numbered[g];
                    arm_log_delay[slot] = arm_capture_delay[g*12 +: 12];
                    arm_log_rec[slot]   = arm_capture_rec[g*2 +: 2];
                    arm_log_last[slot]  = arm_capture_last[g];
                    arm_log_fill[slot]  = record_fill[arm_capture_rec[g*2 +: 2]];
                    arm_log_cycle[slot] = cycle;
                    if (arm_log_valid[slot] && arm_log_last[slot]) begin
                        end_cycle = cycle + $rtoi((arm_log_delay[slot] + 2048 + report_latency) * SAMPLE_CYC);
                        if (end_cycle > free_at[arm_log_rec[slot]])
                            free_at[arm_log_rec[slot]] = end_cycle;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : free_model
        integer r;
        reg     done;
        rec_free <= 1'b0;
        done = 1'b0;
        if (occasion_close)
            free_at[occasion_close_id] = cycle + 100;
        for (r = 0; r < 4; r = r + 1) begin
            if (!done && !hold_free && free_at[r] >= 0 && cycle >= free_at[r]) begin
                rec_free    <= 1'b1;
                rec_free_id <= r[1:0];
                free_at[r]  = -1;
                done = 1'b1;
            end
        end
    end

    // front end model: a retune is applied at its index and then acknowledged
    integer      tunes = 0;
    reg          tune_group [0:1023];
    reg [31:0]   tune_ms    [0:1023];
    reg [11:0]   tune_index [0:1023];
    reg [31:0]   tune_freq  [0:1023];
    reg [31:0]   tune_drift [0:1023];
    integer      tune_cycle [0:1023];
    integer      ack_at     [0:1];
    reg [1:0]    ack_pending = 2'b00;
    reg          ack_enable  = 1'b1;

    always @(posedge clk) begin : front_end
        integer g;
        integer apply;
        retune_ack <= 2'b00;
        for (g = 0; g < 2; g = g + 1) begin
            if (retune_req[g]) begin
                if (ack_pending[g])
                    fail("retune request while one is outstanding");
                tune_group[tunes] = g[0];
                tune_ms[tunes]    = dut.occasions.numbered[g] ? dut.occasions.group_ms[g*32 +: 32] : occasion_ms;
                tune_index[tunes] = retune_n_apply[g*12 +: 12];
                tune_freq[tunes]  = retune_freq[g*32 +: 32];
                tune_drift[tunes] = retune_drift[g*32 +: 32];
                tune_cycle[tunes] = cycle;
                tunes = tunes + 1;
                apply = last_marker[g] + $rtoi(retune_n_apply[g*12 +: 12] * SAMPLE_CYC) + 10;
                if (apply <= cycle + 10)
                    apply = apply + marker_period[g];
                ack_at[g] = apply;
                ack_pending[g] = 1'b1;
            end else if (ack_pending[g] && ack_enable && cycle >= ack_at[g]) begin
                retune_ack[g] <= 1'b1;
                ack_pending[g] = 1'b0;
            end
        end
    end

    // beam and schedule programming
    reg [31:0] beam_freq  [0:15];
    reg [31:0] beam_drift [0:15];
    reg [11:0] beam_delay [0:15];
    reg [9:0]  beam_root0 [0:15];
    reg [9:0]  beam_root1 [0:15];
    reg [9:0]  beam_ncs   [0:15];
    reg [3:0]  beam_step  [0:15];
    reg [4:0]  beam_reps  [0:15];
    reg [15:0] beam_threshold [0:15];
    reg [63:0] beam_mask  [0:15];

    task automatic set_beam(input integer b, input [31:0] freq, input [31:0] drift, input [11:0] delay,
                            input [9:0] root0, input [9:0] root1, input [9:0] ncs, input [3:0] step,
                            input [4:0] reps, input [15:0] threshold, input [63:0] mask);
        begin
            beam_freq[b] = freq;
            beam_drift[b] = drift;
            beam_delay[b] = delay;
            beam_root0[b] = root0;
            beam_root1[b] = root1;
            beam_ncs[b] = ncs;
            beam_step[b] = step;
            beam_reps[b] = reps;
            beam_threshold[b] = threshold;
            beam_mask[b] = mask;
            spi_write(15'h0100 + b*16 + 0, freq);
            spi_write(15'h0100 + b*16 + 1, drift);
            spi_write(15'h0100 + b*16 + 2, {20'd0, delay});
            spi_write(15'h0100 + b*16 + 3, {6'd0, root1, 6'd0, root0});
            spi_write(15'h0100 + b*16 + 4, {22'd0, ncs});
            spi_write(15'h0100 + b*16 + 5, {28'd0, step});
            spi_write(15'h0100 + b*16 + 6, {27'd0, reps});
            spi_write(15'h0100 + b*16 + 7, {16'd0, threshold});
            spi_write(15'h0100 + b*16 + 8, mask[31:0]);
            spi_write(15'h0100 + b*16 + 9, mask[63:32]);
        end
    endtask

    task automatic simple_beam(input integer b, input [11:0] delay, input [4:0] reps);
        begin
            set_beam(b, 32'h01000000 + b, 32'h00001000 * (b + 1), delay, 10'd129 + b, 10'd700 - b,
                     10'd13, 4'd4, reps, 16'h0180, 64'h3);
        end
    endtask

    reg [31:0] sched_period_tb;
    reg [31:0] sched_start_tb;
    reg [31:0] sched_length_tb;
    reg [3:0]  sched_seq_tb [0:15];

    task automatic set_schedule(input [31:0] period, input [31:0] start, input [31:0] length);
        begin
            sched_period_tb = period;
            sched_start_tb  = start;
            sched_length_tb = length;
            spi_write(15'h0010, period);
            spi_write(15'h0011, start);
            spi_write(15'h0012, length);
        end
    endtask

    task automatic set_sequence(input integer index, input [3:0] beam);
        begin
            sched_seq_tb[index] = beam;
            spi_write(15'h0020 + index, {28'd0, beam});
        end
    endtask

    // commit and wait for the result
    task automatic commit(output [31:0] status);
        integer polls;
        begin
            spi_write(15'h0013, 32'd1);
            polls = 0;
            status = 32'd1;
            while (status[0] && polls < 50) begin
                spi_read(15'h0014, status);
                polls = polls + 1;
            end
            if (status[0])
                fail("commit still busy after 50 polls");
        end
    endtask

    function automatic integer inverse839(input integer u);
        integer v;
        begin
            inverse839 = 0;
            for (v = 1; v < 839; v = v + 1)
                if ((u * v) % 839 == 1)
                    inverse839 = v;
        end
    endfunction

    function automatic integer ceil_log2(input integer n);
        integer k;
        begin
            ceil_log2 = 0;
            for (k = 0; (1 << k) < n; k = k + 1)
                ceil_log2 = k + 1;
        end
    endfunction

    // checks over the logs
    task automatic check_fill_fields(input integer from);
        integer f;
        integer id;
        integer b;
        begin
            for (f = from; f < fills; f = f + 1) begin
                b  = fill_beam[f];
                id = fill_id[f];
                expect_equal("fill delay", fill_delay[f], beam_delay[b]);
                expect_equal("fill reps", fill_reps[f], beam_reps[b]);
                expect_equal("fill freq", fill_freq[f], beam_freq[b]);
                expect_equal("fill drift", fill_drift[f], beam_drift[b]);
            end
        end
    endtask

    // a record's exported fields and read ports, checked while it is still held
    task automatic check_record_exports(input integer id, input integer b);
        begin
            expect_equal("v0", rec_v0[id*10 +: 10], inverse839(beam_root0[b]));
            expect_equal("v1", rec_v1[id*10 +: 10], inverse839(beam_root1[b]));
            expect_equal("step", rec_step[id*4 +: 4], beam_step[b]);
            expect_equal("power shift", rec_power_shift[id*5 +: 5], POWER_SHIFT_BASE + (beam_reps[b] <= 1 ? 0 : (beam_reps[b] <= 4 ? 1 : 2)));
            @(negedge clk);
            while (read_shown != id[1:0])
                @(negedge clk);
            expect_equal("ncs", search_ncs, beam_ncs[b]);
            expect_equal("mask", search_mask, beam_mask[b]);
            expect_equal("threshold", report_threshold, beam_threshold[b]);
            expect_equal("beam", report_beam, b);
            expect_equal("repetitions", report_repetitions, beam_reps[b]);
            expect_equal("occasion", report_occasion, dut.occasions.occasion_r[id]);
            expect_equal("start ms", report_start_ms, dut.occasions.start_r[id]);
        end
    endtask

    // every logged arm must match the windows of the filled occasions
    task automatic check_arms(input integer from_arm);
        integer a;
        integer f;
        integer hit;
        integer hit_fill;
        reg [31:0] offset;
        begin
            for (a = from_arm; a < arms; a = a + 1) if (arm_log_numbered[a]) begin
                hit = 0;
                hit_fill = -1;
                for (f = 0; f < fills; f = f + 1) begin
                    offset = arm_log_ms[a] - fill_start[f];
                    if (offset < fill_reps[f] && fill_cycle[f] < arm_log_cycle[a]) begin
                        hit = hit + 1;
                        hit_fill = f;
                    end
                end
                checks = checks + 1;
                if (hit > 1) begin
                    fail("two filled occasions share a millisecond");
                end else if (hit == 0 && arm_log_valid[a]) begin
                    $display("ERROR group %0d ms %0d armed without an occasion", arm_log_group[a], arm_log_ms[a]);
                    errors = errors + 1;
                end else if (hit == 1 && !arm_log_valid[a]) begin
                    $display("ERROR group %0d ms %0d not armed for occasion %0d", arm_log_group[a], arm_log_ms[a],
                             fill_q[hit_fill]);
                    errors = errors + 1;
                end else if (hit == 1) begin
                    expect_equal("arm delay", arm_log_delay[a], fill_delay[hit_fill]);
                    expect_equal("arm record", arm_log_fill[a], hit_fill);
                    expect_equal("arm last", arm_log_last[a],
                                 (arm_log_ms[a] == fill_start[hit_fill] + fill_reps[hit_fill] - 1));
                end
            end
        end
    endtask

    // retune point of an occasion from the one filled before it
    task automatic expected_retune(input integer f, output [31:0] ms, output [11:0] index);
        reg [31:0] tail_end_ms;
        reg [11:0] tail_end;
        reg [11:0] tune;
        begin
            ms = fill_start[f] - 1;
            index = 12'd32;
            if (f > 0) begin
                tail_end_ms = fill_start[f-1] + fill_reps[f-1] - 1 + (fill_delay[f-1] >= 512 ? 1 : 0);
                tail_end    = (fill_delay[f-1] >= 512) ? fill_delay[f-1] - 512 : fill_delay[f-1] + 2048;
                tune        = (tail_end > 32) ? tail_end : 12'd32;
                if (tail_end_ms == fill_start[f] - 1) begin
                    index = tune;
                end else if (tail_end_ms == fill_start[f]) begin
                    ms = fill_start[f];
                    index = tune;
                end
            end
        end
    endtask

    // each fill from first_fill on has one retune per group, in order
    task automatic check_retunes(input integer g, input integer first_fill, input integer last_fill);
        integer f;
        integer t;
        reg [31:0] ms;
        reg [11:0] index;
        begin
            t = 0;
            while (t < tunes && (tune_group[t] != g || tune_cycle[t] < fill_cycle[first_fill]))
                t = t + 1;
            for (f = first_fill; f <= last_fill; f = f + 1) begin
                expected_retune(f, ms, index);
                while (t < tunes && tune_group[t] != g)
                    t = t + 1;
                checks = checks + 1;
                if (t >= tunes) begin
                    $display("ERROR group %0d missing retune for occasion %0d", g, fill_q[f]);
                    errors = errors + 1;
                end else begin
                    expect_equal("retune ms", tune_ms[t], ms);
                    expect_equal("retune index", tune_index[t], index);
                    expect_equal("retune freq", tune_freq[t], fill_freq[f]);
                    expect_equal("retune drift", tune_drift[t], fill_drift[f]);
                    t = t + 1;
                end
            end
        end
    endtask

    task automatic wait_ms(input integer count);
        begin
            wait_cycles(count * MS_CYCLES);
        end
    endtask

    task automatic power_up;
        begin
            por_rst = 1'b1;
            wait_cycles(10);
            por_rst = 1'b0;
            wait_cycles(600);
        end
    endtask

    `include "tb_control_tests.svh"

    string test_name;
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "registers";
        $display("test %0s offsets %0d settle override %0d", test_name, OFFSETS, SETTLE_OVERRIDE);
        power_up;
        case (test_name)
            "registers":   test_registers;
            "resets":      test_resets;
            "accept":      test_accept;
            "reject":      test_reject;
            "settling":    test_settling;
            "transition":  test_transition;
            "relock":      test_relock;
            "relock_phase": test_relock_phase;
            "late_arm":    test_late_arm;
            "records":     test_records;
            "record_rule": test_record_rule;
            "retune":      test_retune;
            default: fail("unknown test");
        endcase
        if (checks == 0)
            fail("no checks were made");
        if (errors == 0)
            $display("RESULT PASS %0s checks %0d", test_name, checks);
        else
            $display("RESULT FAIL %0s errors %0d checks %0d", test_name, errors, checks);
        $finish;
    end

    initial begin
        #(400_000_000.0);
        $display("RESULT FAIL timeout");
        $finish;
    end

endmodule
