module control_block #(
    parameter integer OFFSETS         = 21,
    parameter integer SETTLE_OVERRIDE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         por_rst,

    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         spi_miso_oe,
    output wire         host_irq,

    input  wire [1:0]   link_locked,
    input  wire [1:0]   group_valid,
    input  wire [1:0]   pll_locked,
    input  wire [31:0]  link_a_errors,
    input  wire [31:0]  link_a_resyncs,
    input  wire [31:0]  link_b_errors,
    input  wire [31:0]  link_b_resyncs,
    input  wire [31:0]  reports_sent,
    input  wire         report_sent,
    input  wire [1:0]   link_lost,
    output wire [5:0]   domain_reset,

    output wire [62:0]  lane_delay_a,
    output wire [62:0]  lane_delay_b,
    output wire [1:0]   lane_delay_write,
    output wire         mac_enable,
    output wire [47:0]  board_mac,
    output wire [47:0]  host_mac,
    output wire [31:0]  board_ip,
    output wire [31:0]  host_ip,
    output wire [15:0]  report_port,
    output wire [15:0]  readout_port,
    output wire [31:0]  readout_first,
    output wire [9:0]   readout_count,
    output wire [7:0]   readout_mask,
    output wire         capture_freeze,
    output wire         readout_req,
    input  wire         readout_busy,

    input  wire [1:0]   ms_marker,
    input  wire [1:0]   group_locked,
    input  wire [7:0]   stream_valid,
    output wire [31:0]  occasion_ms,
    output wire         occasion_dropped,
    output wire [3:0]   rec_valid,
    output wire         rec_fill,
    output wire [1:0]   rec_fill_id,
    input  wire         rec_free,
    input  wire [1:0]   rec_free_id,
    output wire         occasion_close,
    output wire [1:0]   occasion_close_id,
    output wire [39:0]  rec_v0,
    output wire [39:0]  rec_v1,
    output wire [39:0]  rec_ncs,
    output wire [15:0]  rec_step,
    output wire [19:0]  rec_repetitions,
    output wire [63:0]  rec_threshold,
    output wire [255:0] rec_mask,
    output wire [19:0]  rec_power_shift,
    output wire [15:0]  rec_beam,
    output wire [127:0] rec_occasion,
    output wire [127:0] rec_start_ms,
    output wire [1:0]   arm_valid,
    output wire [23:0]  arm_delay,
    output wire [3:0]   arm_record,
    output wire [1:0]   arm_last,
    output wire [7:0]   arm_stream_valid,
    output wire [1:0]   retire_valid,
    output wire [3:0]   retire_record,
    output wire [1:0]   retire_last,
    output wire [1:0]   retune_req,
    output wire [63:0]  retune_freq,
    output wire [63:0]  retune_drift,
    output wire [23:0]  retune_n_apply,
    input  wire [1:0]   retune_ack,
    input  wire [1:0]   replay_req,
    output wire [1:0]   replay_valid,
    output wire [63:0]  replay_freq,
    output wire [63:0]  replay_drift
);

    wire [14:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_we;
    wire        bus_re;
    wire [31:0] bus_rdata;

    wire [10:0] sched_period;
    wire [31:0] sched_start;
    wire [4:0]  sched_length;
    wire [63:0] sched_sequence;
    wire        commit_req;
    wire        commit_busy;
    wire [31:0] commit_status;
    wire        commit_done;
    wire [7:0]  shadow_addr;
    wire        shadow_stall;
    wire [31:0] shadow_data;
    wire        schedule_running;
    wire [31:0] dropped_count;

    spi_slave host_port (
        .clk         (clk),
        .rst         (rst),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_we      (bus_we),
        .bus_re      (bus_re),
        .bus_rdata   (bus_rdata)
    );

    regfile #(
        .OFFSETS (OFFSETS)
    ) registers (
        .clk              (clk),
        .rst              (rst),
        .por_rst          (por_rst),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_we           (bus_we),
        .bus_re           (bus_re),
        .bus_rdata        (bus_rdata),
        .link_locked      (link_locked),
        .group_valid      (group_valid),
        .pll_locked       (pll_locked),
        .schedule_running (schedule_running),
        .occasion_ms      (occasion_ms),
        .link_a_errors    (link_a_errors),
        .link_a_resyncs   (link_a_resyncs),
        .link_b_errors    (link_b_errors),
        .link_b_resyncs   (link_b_resyncs),
        .reports_sent     (reports_sent),
        .dropped_count    (dropped_count),
        .report_sent      (report_sent),
        .commit_done      (commit_done),
        .link_lost        (link_lost),
        .occasion_dropped (occasion_dropped),
        .host_irq         (host_irq),
        .domain_reset     (domain_reset),
        .sched_period     (sched_period),
        .sched_start      (sched_start),
        .sched_length     (sched_length),
        .sched_sequence   (sched_sequence),
        .commit_req       (commit_req),
        .commit_busy      (commit_busy),
        .commit_status    (commit_status),
        .shadow_addr      (shadow_addr),
        .shadow_stall     (shadow_stall),
        .shadow_data      (shadow_data),
        .lane_delay_a     (lane_delay_a),
        .lane_delay_b     (lane_delay_b),
        .lane_delay_write (lane_delay_write),
        .mac_enable       (mac_enable),
        .board_mac        (board_mac),
        .host_mac         (host_mac),
        .board_ip         (board_ip),
        .host_ip          (host_ip),
        .report_port      (report_port),
        .readout_port     (readout_port),
        .readout_first    (readout_first),
        .readout_count    (readout_count),
        .readout_mask     (readout_mask),
        .capture_freeze   (capture_freeze),
        .readout_req      (readout_req),
        .readout_busy     (readout_busy)
    );

    occasion_ctrl #(
        .OFFSETS         (OFFSETS),
        .SETTLE_OVERRIDE (SETTLE_OVERRIDE)
    ) occasions (
        .clk               (clk),
        .rst               (rst),
        .ms_marker         (ms_marker),
        .group_locked      (group_locked),
        .stream_valid      (stream_valid),
        .sched_period      (sched_period),
        .sched_start       (sched_start),
        .sched_length      (sched_length),
        .sched_sequence    (sched_sequence),
        .shadow_addr       (shadow_addr),
        .shadow_stall      (shadow_stall),
        .shadow_data       (shadow_data),
        .commit_req        (commit_req),
        .commit_busy       (commit_busy),
        .commit_status     (commit_status),
        .commit_done       (commit_done),
        .occasion_ms       (occasion_ms),
        .schedule_running  (schedule_running),
        .dropped_count     (dropped_count),
        .occasion_dropped  (occasion_dropped),
        .rec_valid         (rec_valid),
        .rec_fill          (rec_fill),
        .rec_fill_id       (rec_fill_id),
        .rec_free          (rec_free),
        .rec_free_id       (rec_free_id),
        .occasion_close    (occasion_close),
        .occasion_close_id (occasion_close_id),
        .rec_v0            (rec_v0),
        .rec_v1            (rec_v1),
        .rec_ncs           (rec_ncs),
        .rec_step          (rec_step),
        .rec_repetitions   (rec_repetitions),
        .rec_threshold     (rec_threshold),
        .rec_mask          (rec_mask),
        .rec_power_shift   (rec_power_shift),
        .rec_beam          (rec_beam),
        .rec_occasion      (rec_occasion),
        .rec_start_ms      (rec_start_ms),
        .arm_valid         (arm_valid),
        .arm_delay         (arm_delay),
        .arm_record        (arm_record),
        .arm_last          (arm_last),
        .arm_stream_valid  (arm_stream_valid),
        .retire_valid      (retire_valid),
        .retire_record     (retire_record),
        .retire_last       (retire_last),
        .retune_req        (retune_req),
        .retune_freq       (retune_freq),
        .retune_drift      (retune_drift),
        .retune_n_apply    (retune_n_apply),
        .retune_ack        (retune_ack),
        .replay_req        (replay_req),
        .replay_valid      (replay_valid),
        .replay_freq       (replay_freq),
        .replay_drift      (replay_drift)
    );

endmodule
