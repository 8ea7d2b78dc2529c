module prach_top #(
    parameter integer OFFSETS = 21,
    // simulation only, the flow writes the identity into the netlist
    parameter [15:0]  IDENTITY_VERSION = 16'd0,
    parameter [31:0]  IDENTITY_COMMIT  = 32'd0,
    parameter [15:0]  IDENTITY_IMAGE   = 16'd0
) (
    input  wire        link_a_fclk,
    input  wire        link_a_frame,
    input  wire [7:0]  link_a_data,
    input  wire        link_b_fclk,
    input  wire        link_b_frame,
    input  wire [7:0]  link_b_data,

    input  wire        ref_clk,

    output wire        sdram_ck,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        host_irq_n,
    output wire [3:0]  led,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    // clocks
    wire dsp_clk;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire sdram_clk;
    wire sdram_clk_out;
    wire dsp_locked;
    wire io_locked;

    clock_gen clocks (
        .ref_clk       (ref_clk),
        .dsp_clk       (dsp_clk),
        .eth_tx_clk    (eth_tx_clk),
        .eth_txc_clk   (eth_txc_clk),
        .sdram_clk     (sdram_clk),
        .sdram_clk_out (sdram_clk_out),
        .dsp_locked    (dsp_locked),
        .io_locked     (io_locked)
    );

    // power-on reset, counted on the reference clock
    /* verilator lint_off PROCASSINIT */
    reg [11:0] por_count = 12'd0;
    /* verilator lint_on PROCASSINIT */
    wire       por = ~por_count[11];

    always @(posedge ref_clk)
        if (por)
            por_count <= por_count + 12'd1;

    // domain resets
    wire [5:0] domain_reset;
    // Each domain reset is taken synchronously by the domain's logic and also
    // reaches the asynchronous clears inside the crossing FIFOs and
    // handshakes, which must clear while the other side's clock may be stopped.
    /* verilator lint_off SYNCASYNCNET */
    wire [19:0] dsp_rst;
    wire        control_rst;
    wire [1:0]  eth_tx_rst;
    wire        eth_rx_rst;
    wire        sdram_rst;
    /* verilator lint_on SYNCASYNCNET */

    // reset branches of the dsp domain, one per unit
    localparam integer DSP_LINK       = 0;
    localparam integer DSP_HOST       = 2;
    localparam integer DSP_REGISTERS  = 3;
    localparam integer DSP_OCCASIONS  = 4;
    localparam integer DSP_RINGS      = 5;
    localparam integer DSP_EXTRACT    = 6;
    localparam integer DSP_BINS       = 7;
    localparam integer DSP_SUMMARY    = 8;
    localparam integer DSP_SCHEDULER  = 9;
    localparam integer DSP_ENGINE     = 10;
    localparam integer DSP_SEARCH     = 14;
    localparam integer DSP_REPORTS    = 15;
    localparam integer DSP_RECEIVE    = 16;
    localparam integer DSP_MANAGEMENT = 17;
    localparam integer DSP_CAPTURE    = 18;
    localparam integer DSP_FLASH      = 19;

    // reset branches of the transmit domain
    localparam integer ETH_MAC        = 0;
    localparam integer ETH_READOUT    = 1;

    reset_sync control_reset (.clk(dsp_clk), .arst(por | ~dsp_locked), .rst(control_rst));

    // The DSP and transmit resets reach their units over primary clock networks,
    // one branch per unit.
    reset_tree #(.BRANCHES(20)) dsp_reset (
        .clk  (dsp_clk),
        .arst (por | ~dsp_locked | domain_reset[5]),
        .rst  (dsp_rst)
    );

    reset_tree #(.BRANCHES(2)) eth_tx_reset (
        .clk  (eth_tx_clk),
        .arst (por | ~io_locked | domain_reset[2]),
        .rst  (eth_tx_rst)
    );

    wire       eth_rx_clk;

    reset_sync eth_rx_reset (.clk(eth_rx_clk), .arst(por | domain_reset[3]), .rst(eth_rx_rst));

    // The SDRAM is initialized in full only after power-on or a loss of the
    // PLL lock; a reset of its domain alone leaves the part initialized.
    wire       sdram_cold;
    wire       sdram_ready;
    reg        sdram_warm;

    reset_sync sdram_reset (.clk(sdram_clk), .arst(por | ~io_locked | domain_reset[4]), .rst(sdram_rst));
    reset_sync sdram_cold_reset (.clk(sdram_clk), .arst(por | ~io_locked), .rst(sdram_cold));

    always @(posedge sdram_clk)
        if (sdram_cold)
            sdram_warm <= 1'b0;
        else if (sdram_ready)
            sdram_warm <= 1'b1;

    // link groups
    wire [1:0]   link_clk;
    wire [1:0]   link_rst;
    wire [1:0]   link_alive;
    wire [1:0]   link_locked;
    wire [1:0]   link_failed;
    wire [1:0]   link_reset;
    wire [1:0]   eclk_stop;
    wire [1:0]   gear_reset;
    wire [1:0]   delay_load;
    wire [125:0] delay_taps;
    wire [1:0]   delay_done;
    wire [1:0]   sample_valid;
    wire [127:0] sample_i;
    wire [127:0] sample_q;
    wire [1:0]   sample_marker;
    wire [1:0]   error_req;
    wire [31:0]  error_counts;
    wire [1:0]   error_busy;
    wire [1:0]   nco_load;
    wire [63:0]  nco_freq;
    wire [63:0]  nco_drift;
    wire [23:0]  nco_index;
    wire [7:0]   nco_sequence;
    wire [1:0]   nco_applied;
    wire [7:0]   nco_applied_sequence;
    wire [1:0]   nco_applied_busy;
    wire [1:0]   fifo_rd_en;
    wire [69:0]  fifo_rd_data;
    wire [1:0]   fifo_rd_empty;

    wire [1:0]   group_locked;
    wire [1:0]   group_valid;
    wire [1:0]   link_lost;
    wire [31:0]  bad_frame_words;
    wire [31:0]  marker_errors;
    wire [63:0]  resyncs;
    wire [125:0] lane_delay;
    wire [1:0]   lane_delay_write;
    wire [1:0]   retune_req;
    wire [63:0]  retune_freq;
    wire [63:0]  retune_drift;
    wire [23:0]  retune_n_apply;
    wire [1:0]   retune_ack;
    wire [1:0]   replay_req;
    wire [1:0]   replay_valid;
    wire [63:0]  replay_freq;
    wire [63:0]  replay_drift;
    wire [15:0]  lane_pattern;
    wire [1:0]   lane_check_start;
    wire [15:0]  lane_check_length;
    wire [1:0]   lane_check_running;
    wire [1:0]   lane_check_valid;
    wire [63:0]  lane_counts;

    wire [1:0]  link_fclk  = {link_b_fclk, link_a_fclk};
    wire [1:0]  link_frame = {link_b_frame, link_a_frame};
    wire [15:0] link_data  = {link_b_data, link_a_data};

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : group
            link_rx receiver (
                .clk_in        (link_fclk[g]),
                .frame_in      (link_frame[g]),
                .data_in       (link_data[8*g +: 8]),
                .eclk_stop     (eclk_stop[g]),
                .gear_reset    (gear_reset[g]),
                .link_reset    (link_reset[g]),
                .link_clk      (link_clk[g]),
                .link_rst      (link_rst[g]),
                .alive         (link_alive[g]),
                .delay_load    (delay_load[g]),
                .delay_taps    (delay_taps[63*g +: 63]),
                .delay_done    (delay_done[g]),
                .sample_valid  (sample_valid[g]),
                .sample_i      (sample_i[64*g +: 64]),
                .sample_q      (sample_q[64*g +: 64]),
                .sample_marker (sample_marker[g]),
                .locked        (link_locked[g]),
                .failed        (link_failed[g]),
                .error_req     (error_req[g]),
                .error_counts  (error_counts[16*g +: 16]),
                .error_busy    (error_busy[g])
            );

            frontend front (
                .link_clk                (link_clk[g]),
                .link_rst                (link_rst[g]),
                .sample_valid            (sample_valid[g]),
                .sample_i                (sample_i[64*g +: 64]),
                .sample_q                (sample_q[64*g +: 64]),
                .sample_marker           (sample_marker[g]),
                .retune_load             (nco_load[g]),
                .retune_freq             (nco_freq[32*g +: 32]),
                .retune_drift            (nco_drift[32*g +: 32]),
                .retune_index            (nco_index[12*g +: 12]),
                .retune_sequence         (nco_sequence[4*g +: 4]),
                .retune_applied          (nco_applied[g]),
                .retune_applied_sequence (nco_applied_sequence[4*g +: 4]),
                .retune_applied_busy     (nco_applied_busy[g]),
                .dsp_clk                 (dsp_clk),
                .dsp_rst                 (dsp_rst[DSP_LINK + g]),
                .fifo_rd_en              (fifo_rd_en[g]),
                .fifo_rd_data            (fifo_rd_data[35*g +: 35]),
                .fifo_rd_empty           (fifo_rd_empty[g])
            );

            link_supervisor supervisor (
                .clk                          (dsp_clk),
                .rst                          (dsp_rst[DSP_LINK + g]),
                .restart                      (domain_reset[g]),
                .lane_delay                   (lane_delay[63*g +: 63]),
                .lane_delay_write             (lane_delay_write[g]),
                .group_locked                 (group_locked[g]),
                .group_valid                  (group_valid[g]),
                .link_lost                    (link_lost[g]),
                .bad_frame_words              (bad_frame_words[16*g +: 16]),
                .marker_errors                (marker_errors[16*g +: 16]),
                .resyncs                      (resyncs[32*g +: 32]),
                .retune_req                   (retune_req[g]),
                .retune_freq                  (retune_freq[32*g +: 32]),
                .retune_drift                 (retune_drift[32*g +: 32]),
                .retune_index                 (retune_n_apply[12*g +: 12]),
                .retune_ack                   (retune_ack[g]),
                .retune_applied               (),
                .replay_req                   (replay_req[g]),
                .replay_valid                 (replay_valid[g]),
                .replay_freq                  (replay_freq[32*g +: 32]),
                .replay_drift                 (replay_drift[32*g +: 32]),
                .link_clk                     (link_clk[g]),
                .link_rst                     (link_rst[g]),
                .link_alive                   (link_alive[g]),
                .link_locked                  (link_locked[g]),
                .link_failed                  (link_failed[g]),
                .link_reset                   (link_reset[g]),
                .eclk_stop                    (eclk_stop[g]),
                .gear_reset                   (gear_reset[g]),
                .link_delay_load              (delay_load[g]),
                .link_delay_taps              (delay_taps[63*g +: 63]),
                .link_delay_done              (delay_done[g]),
                .link_retune_load             (nco_load[g]),
                .link_retune_freq             (nco_freq[32*g +: 32]),
                .link_retune_drift            (nco_drift[32*g +: 32]),
                .link_retune_index            (nco_index[12*g +: 12]),
                .link_retune_sequence         (nco_sequence[4*g +: 4]),
                .link_retune_applied          (nco_applied[g]),
                .link_retune_applied_sequence (nco_applied_sequence[4*g +: 4]),
                .link_retune_applied_busy     (nco_applied_busy[g]),
                .link_error_req               (error_req[g]),
                .link_error_counts            (error_counts[16*g +: 16]),
                .link_error_busy              (error_busy[g])
            );

            lane_check lanes (
                .clk          (dsp_clk),
                .rst          (dsp_rst[DSP_LINK + g]),
                .start        (lane_check_start[g]),
                .pattern      (lane_pattern),
                .length       (lane_check_length),
                .link_reset   (link_reset[g]),
                .running      (lane_check_running[g]),
                .valid        (lane_check_valid[g]),
                .counts       (lane_counts[32*g +: 32]),
                .link_clk     (link_clk[g]),
                .link_rst     (link_rst[g]),
                .sample_valid (sample_valid[g]),
                .sample_i     (sample_i[64*g +: 64]),
                .sample_q     (sample_q[64*g +: 64]),
                .locked       (link_locked[g])
            );
        end
    endgenerate

    // host port and registers
    wire [14:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_we;
    wire        bus_re;
    wire [31:0] bus_rdata;
    wire [59:0] unit_addr;
    wire [31:0] unit_wdata;
    wire [1:0]  unit_we;
    wire [2:0]  unit_re;
    wire        miso;
    wire        miso_oe;
    wire        host_irq;

    spi_slave host_port (
        .clk         (dsp_clk),
        .rst         (dsp_rst[DSP_HOST]),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (miso),
        .spi_miso_oe (miso_oe),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_we      (bus_we),
        .bus_re      (bus_re),
        .bus_rdata   (bus_rdata)
    );

    assign spi_miso   = miso_oe ? miso : 1'bz;
    assign host_irq_n = host_irq ? 1'b0 : 1'bz;

    wire [10:0]  sched_period;
    wire [31:0]  sched_start;
    wire [4:0]   sched_length;
    wire [63:0]  sched_sequence;
    wire [7:0]   shadow_addr;
    wire         shadow_stall;
    wire [31:0]  shadow_data;
    wire         commit_req;
    wire         commit_busy;
    wire [31:0]  commit_status;
    wire         commit_done;
    wire [31:0]  occasion_ms;
    wire         schedule_running;
    wire [31:0]  dropped_count;
    wire         occasion_dropped;
    wire         mac_enable;
    wire [47:0]  board_mac;
    wire [47:0]  host_mac;
    wire [31:0]  board_ip;
    wire [31:0]  host_ip;
    wire [15:0]  report_port;
    wire [15:0]  readout_port;
    wire [31:0]  reports_sent;
    wire         report_counted;
    wire [31:0]  flash_rdata;
    wire         flash_done;
    wire [31:0]  mdio_rdata;
    wire         mdio_done;
    wire         phy_event;
    wire [31:0]  receive_rdata;
    wire [31:0]  identity_rdata;
    wire [31:0]  readout_first;
    wire [9:0]   readout_count;
    wire [7:0]   readout_mask;
    wire         capture_freeze;
    wire         readout_req;
    wire         readout_busy;
    wire         readout_cut;
    wire         readout_done;

    // lock outputs are asynchronous to dsp_clk
    wire [1:0] pll_locked;

    sync_bits dsp_lock_sync (
        .clk (dsp_clk),
        .rst (control_rst),
        .in  (dsp_locked),
        .out (pll_locked[0])
    );

    sync_bits io_lock_sync (
        .clk (dsp_clk),
        .rst (control_rst),
        .in  (io_locked),
        .out (pll_locked[1])
    );

    regfile #(.OFFSETS(OFFSETS)) registers (
        .clk              (dsp_clk),
        .rst              (dsp_rst[DSP_REGISTERS]),
        .por_rst          (control_rst),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_we           (bus_we),
        .bus_re           (bus_re),
        .bus_rdata        (bus_rdata),
        .link_locked      (group_locked),
        .group_valid      (group_valid),
        .pll_locked       (pll_locked),
        .schedule_running (schedule_running),
        .occasion_ms      (occasion_ms),
        .link_a_errors    ({marker_errors[15:0], bad_frame_words[15:0]}),
        .link_a_resyncs   (resyncs[31:0]),
        .link_b_errors    ({marker_errors[31:16], bad_frame_words[31:16]}),
        .link_b_resyncs   (resyncs[63:32]),
        .reports_sent     (reports_sent),
        .dropped_count    (dropped_count),
        .report_sent      (report_counted),
        .commit_done      (commit_done),
        .link_lost        (link_lost),
        .occasion_dropped (occasion_dropped),
        .unit_events      ({flash_done, readout_done, mdio_done, phy_event}),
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
        .lane_delay_a     (lane_delay[62:0]),
        .lane_delay_b     (lane_delay[125:63]),
        .lane_delay_write (lane_delay_write),
        .lane_pattern     (lane_pattern),
        .lane_check_start (lane_check_start),
        .lane_check_length (lane_check_length),
        .lane_check_running (lane_check_running),
        .lane_check_valid (lane_check_valid),
        .lane_counts_a    (lane_counts[31:0]),
        .lane_counts_b    (lane_counts[63:32]),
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
        .readout_busy     (readout_busy),
        .readout_cut      (readout_cut),
        .unit_addr        (unit_addr),
        .unit_wdata       (unit_wdata),
        .unit_we          (unit_we),
        .unit_re          (unit_re),
        .unit_rdata       (flash_rdata | mdio_rdata | receive_rdata | identity_rdata)
    );

    // release, commit and image kind, written into the ROM by the flow
    identity_rom #(
        .VERSION (IDENTITY_VERSION),
        .COMMIT  (IDENTITY_COMMIT),
        .IMAGE   (IDENTITY_IMAGE)
    ) identity (
        .clk        (dsp_clk),
        .bus_addr   (unit_addr[59:45]),
        .unit_rdata (identity_rdata)
    );

    // occasion timing and records
    wire [1:0]   ms_marker;
    wire [3:0]   rec_valid;
    wire         rec_fill;
    wire [1:0]   rec_fill_id;
    wire         rec_free;
    wire [1:0]   rec_free_id;
    wire [39:0]  rec_v0;
    wire [39:0]  rec_v1;
    wire [15:0]  rec_step;
    wire [19:0]  rec_power_shift;
    wire [1:0]   search_record;
    wire [9:0]   search_ncs;
    wire [63:0]  search_mask;
    wire [1:0]   report_record;
    wire [31:0]  report_occasion;
    wire [31:0]  report_start_ms;
    wire [3:0]   report_beam;
    wire [4:0]   report_repetitions;
    wire [15:0]  report_threshold;
    wire         occasion_close;
    wire [1:0]   occasion_close_id;
    wire [1:0]   arm_valid;
    wire [23:0]  arm_delay;
    wire [3:0]   arm_record;
    wire [1:0]   arm_last;
    wire [1:0]   arm_late;
    wire [1:0]   retire_valid;
    wire [3:0]   retire_record;
    wire [1:0]   retire_last;
    wire [63:0]  group_ms;
    wire [1:0]   numbered;
    wire         ms_tick;

    occasion_ctrl #(.OFFSETS(OFFSETS)) occasions (
        .clk               (dsp_clk),
        .rst               (dsp_rst[DSP_OCCASIONS]),
        .ms_marker         (ms_marker),
        .group_locked      (group_locked),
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
        .group_ms          (group_ms),
        .numbered          (numbered),
        .ms_tick           (ms_tick),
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
        .rec_step          (rec_step),
        .rec_power_shift   (rec_power_shift),
        .search_record     (search_record),
        .search_ncs        (search_ncs),
        .search_mask       (search_mask),
        .report_record     (report_record),
        .report_occasion   (report_occasion),
        .report_start_ms   (report_start_ms),
        .report_beam       (report_beam),
        .report_repetitions (report_repetitions),
        .report_threshold  (report_threshold),
        .arm_valid         (arm_valid),
        .arm_delay         (arm_delay),
        .arm_record        (arm_record),
        .arm_last          (arm_last),
        .arm_late          (arm_late),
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

    // window rings, extraction and bin store
    wire [7:0]   win_done;
    wire [15:0]  win_record;
    wire [7:0]   win_last_rep;
    wire [7:0]   win_valid;
    wire [23:0]  win_block;
    wire [7:0]   win_take;
    wire [2:0]   ring_stream;
    wire [2:0]   ring_block;
    wire [10:0]  ring_sample;
    wire [31:0]  ring_data;
    wire [1:0]   tap_valid;
    wire [3:0]   tap_stream;
    wire [23:0]  tap_index;
    wire [63:0]  tap_data;
    wire [1:0]   tap_group_valid;

    window_rings rings (
        .clk              (dsp_clk),
        .rst              (dsp_rst[DSP_RINGS]),
        .fifo_rd_en       (fifo_rd_en),
        .fifo_rd_data     (fifo_rd_data),
        .fifo_rd_empty    (fifo_rd_empty),
        .group_locked     (group_locked),
        .group_valid      (group_valid),
        .ms_marker        (ms_marker),
        .arm_valid        (arm_valid),
        .arm_delay        (arm_delay),
        .arm_record       (arm_record),
        .arm_last         (arm_last),
        .arm_late         (arm_late),
        // every stream of an armed group, which group_valid then judges
        .arm_stream_valid (8'hff),
        .retire_valid     (retire_valid),
        .retire_record    (retire_record),
        .retire_last      (retire_last),
        .win_done         (win_done),
        .win_record       (win_record),
        .win_last_rep     (win_last_rep),
        .win_valid        (win_valid),
        .win_block        (win_block),
        .win_take         (win_take),
        .win_dropped      (),
        .ring_stream      (ring_stream),
        .ring_block       (ring_block),
        .ring_sample      (ring_sample),
        .ring_data        (ring_data),
        .tap_valid        (tap_valid),
        .tap_stream       (tap_stream),
        .tap_index        (tap_index),
        .tap_data         (tap_data),
        .tap_group_valid  (tap_group_valid)
    );

    wire         claim;
    wire [2:0]   claim_stream;
    wire [1:0]   claim_record;
    wire         claim_valid;
    wire         claim_last_rep;
    wire         bin_write;
    wire [2:0]   bin_write_stream;
    wire [9:0]   bin_write_address;
    wire [33:0]  bin_write_data;
    wire         bin_complete;
    wire [2:0]   bin_complete_stream;
    wire [7:0]   bins_held;
    wire [7:0]   bins_ready;
    wire [15:0]  bins_record;
    wire [7:0]   bins_valid;
    wire [7:0]   bins_last_rep;
    wire [7:0]   bins_release;
    wire [11:0]  rd_stream;
    wire [39:0]  rd_addr;
    wire [3:0]   rd_active;
    wire [135:0] rd_data;

    extraction extract (
        .clk             (dsp_clk),
        .rst             (dsp_rst[DSP_EXTRACT]),
        .win_done        (win_done),
        .win_record      (win_record),
        .win_last_rep    (win_last_rep),
        .win_valid       (win_valid),
        .win_block       (win_block),
        .win_take        (win_take),
        .ring_stream     (ring_stream),
        .ring_block      (ring_block),
        .ring_sample     (ring_sample),
        .ring_data       (ring_data),
        .bins_held       (bins_held),
        .claim           (claim),
        .claim_stream    (claim_stream),
        .claim_record    (claim_record),
        .claim_valid     (claim_valid),
        .claim_last_rep  (claim_last_rep),
        .write           (bin_write),
        .write_stream    (bin_write_stream),
        .write_address   (bin_write_address),
        .write_data      (bin_write_data),
        .complete        (bin_complete),
        .complete_stream (bin_complete_stream)
    );

    bin_store bin_memory (
        .clk             (dsp_clk),
        .rst             (dsp_rst[DSP_BINS]),
        .claim           (claim),
        .claim_stream    (claim_stream),
        .claim_record    (claim_record),
        .claim_valid     (claim_valid),
        .claim_last_rep  (claim_last_rep),
        .write           (bin_write),
        .write_stream    (bin_write_stream),
        .write_address   (bin_write_address),
        .write_data      (bin_write_data),
        .complete        (bin_complete),
        .complete_stream (bin_complete_stream),
        .bins_held       (bins_held),
        .bins_ready      (bins_ready),
        .bins_record     (bins_record),
        .bins_valid      (bins_valid),
        .bins_last_rep   (bins_last_rep),
        .bins_release    (bins_release),
        .rd_stream       (rd_stream),
        .rd_addr         (rd_addr),
        .rd_active       (rd_active),
        .rd_data         (rd_data)
    );

    // contribution of each stream to each record
    wire [31:0] rec_streams_all;
    wire [3:0]  rec_streams_any_invalid;

    stream_summary summary (
        .clk                     (dsp_clk),
        .rst                     (dsp_rst[DSP_SUMMARY]),
        .rec_fill                (rec_fill),
        .rec_fill_id             (rec_fill_id),
        .claim                   (claim),
        .claim_stream            (claim_stream),
        .claim_record            (claim_record),
        .claim_valid             (claim_valid),
        .rec_streams_all         (rec_streams_all),
        .rec_streams_any_invalid (rec_streams_any_invalid)
    );

    // correlation engines, profiles, search and merge
    wire [63:0] slot_busy;
    wire [3:0]  acc_valid;
    wire [15:0] acc_slot;
    wire [39:0] acc_addr;
    wire [71:0] acc_power;
    wire [3:0]  acc_first;
    wire [7:0]  acc_record;
    wire [3:0]  acc_end;
    wire [3:0]  occ_end;
    wire [7:0]  occ_end_record;

    engine_array #(.OFFSETS(OFFSETS)) engines (
        .clk             (dsp_clk),
        .rst             (dsp_rst[DSP_SCHEDULER]),
        .engine_rst      (dsp_rst[DSP_ENGINE +: 4]),
        .bins_ready      (bins_ready),
        .bins_record     (bins_record),
        .bins_valid      (bins_valid),
        .bins_last_rep   (bins_last_rep),
        .bins_release    (bins_release),
        .rd_stream       (rd_stream),
        .rd_addr         (rd_addr),
        .rd_active       (rd_active),
        .rd_data         (rd_data),
        .rec_v0          (rec_v0),
        .rec_v1          (rec_v1),
        .rec_step        (rec_step),
        .rec_power_shift (rec_power_shift),
        .slot_busy       (slot_busy),
        .acc_valid       (acc_valid),
        .acc_slot        (acc_slot),
        .acc_addr        (acc_addr),
        .acc_power       (acc_power),
        .acc_first       (acc_first),
        .acc_record      (acc_record),
        .acc_end         (acc_end),
        .occ_end         (occ_end),
        .occ_end_record  (occ_end_record)
    );

    // an occasion closed without its last windows ends in every engine's
    // search as if the engines had finished it; it waits a cycle if an
    // engine ends an occasion at the same time
    reg        close_pending;
    reg  [1:0] close_pending_id;
    wire       close_now = close_pending && occ_end == 4'd0;
    wire [3:0] search_occ_end = occ_end | {4{close_now}};
    wire [7:0] search_occ_end_record = close_now ? {4{close_pending_id}} : occ_end_record;

    always @(posedge dsp_clk)
        if (dsp_rst[DSP_SEARCH]) begin
            close_pending <= 1'b0;
            close_pending_id <= 2'd0;
        end else if (occasion_close) begin
            close_pending <= 1'b1;
            close_pending_id <= occasion_close_id;
        end else if (close_now) begin
            close_pending <= 1'b0;
        end

    wire        rpt_valid;
    wire [31:0] rpt_data;
    wire        rpt_last;
    wire        rpt_ready;

    search_array #(.OFFSETS(OFFSETS)) search (
        .clk                     (dsp_clk),
        .rst                     (dsp_rst[DSP_SEARCH]),
        .acc_valid               (acc_valid),
        .acc_slot                (acc_slot),
        .acc_addr                (acc_addr),
        .acc_power               (acc_power),
        .acc_first               (acc_first),
        .acc_record              (acc_record),
        .acc_end                 (acc_end),
        .occ_end                 (search_occ_end),
        .occ_end_record          (search_occ_end_record),
        .slot_busy               (slot_busy),
        .rec_v0                  (rec_v0),
        .rec_v1                  (rec_v1),
        .rec_step                (rec_step),
        .search_record           (search_record),
        .search_ncs              (search_ncs),
        .search_mask             (search_mask),
        .report_record           (report_record),
        .report_occasion         (report_occasion),
        .report_start_ms         (report_start_ms),
        .report_beam             (report_beam),
        .report_repetitions      (report_repetitions),
        .report_threshold        (report_threshold),
        .rec_streams_all         (rec_streams_all),
        .rec_streams_any_invalid (rec_streams_any_invalid),
        .occasion_dropped        (occasion_dropped),
        .rpt_valid               (rpt_valid),
        .rpt_data                (rpt_data),
        .rpt_last                (rpt_last),
        .rpt_ready               (rpt_ready),
        .rec_free                (rec_free),
        .rec_free_id             (rec_free_id)
    );

    // ethernet transmit
    wire        report_available;
    wire [7:0]  report_words;
    wire        report_valid;
    wire [31:0] report_data;
    wire        report_last;
    wire        report_ready;
    wire        report_open;
    wire        report_sent;
    wire        tx_en;
    wire        tx_er;
    wire [7:0]  tx_data;
    wire        rdo_valid;
    wire        rdo_ready;
    wire [31:0] rdo_data;
    wire        rdo_last;
    wire [8:0]  rdo_words;
    wire [31:0] rdo_block;
    wire [15:0] rdo_first_sample;
    wire [7:0]  rdo_stream_mask;
    wire [7:0]  rdo_flags;
    wire        arp_request;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire        arp_sent;

    report_path reports (
        .dsp_clk          (dsp_clk),
        .dsp_rst          (dsp_rst[DSP_REPORTS]),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .rpt_last         (rpt_last),
        .rpt_ready        (rpt_ready),
        .reports_sent     (reports_sent),
        .report_counted   (report_counted),
        .eth_clk          (eth_tx_clk),
        .report_available (report_available),
        .report_words     (report_words),
        .report_valid     (report_valid),
        .report_data      (report_data),
        .report_last      (report_last),
        .report_ready     (report_ready),
        .report_open      (report_open),
        .report_sent      (report_sent)
    );

    eth_tx transmit (
        .clk              (eth_tx_clk),
        .rst              (eth_tx_rst[ETH_MAC]),
        .enable           (mac_enable),
        .board_mac        (board_mac),
        .host_mac         (host_mac),
        .board_ip         (board_ip),
        .host_ip          (host_ip),
        .report_port      (report_port),
        .readout_port     (readout_port),
        .report_available (report_available),
        .report_words     (report_words),
        .report_valid     (report_valid),
        .report_data      (report_data),
        .report_last      (report_last),
        .report_ready     (report_ready),
        .report_open      (report_open),
        .report_sent      (report_sent),
        .rdo_valid        (rdo_valid),
        .rdo_data         (rdo_data),
        .rdo_last         (rdo_last),
        .rdo_ready        (rdo_ready),
        .rdo_words        (rdo_words),
        .rdo_block        (rdo_block),
        .rdo_first_sample (rdo_first_sample),
        .rdo_stream_mask  (rdo_stream_mask),
        .rdo_flags        (rdo_flags),
        .arp_request      (arp_request),
        .arp_mac          (arp_mac),
        .arp_ip           (arp_ip),
        .arp_sent         (arp_sent),
        .tx_en            (tx_en),
        .tx_er            (tx_er),
        .tx_data          (tx_data)
    );

    rgmii_tx rgmii (
        .clk          (eth_tx_clk),
        .clk90        (eth_txc_clk),
        .rst          (eth_tx_rst[ETH_MAC]),
        .tx_en        (tx_en),
        .tx_er        (tx_er),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // ethernet receive and ARP requests
    wire        rx_dv;
    wire        rx_er;
    wire [7:0]  rx_data;

    rgmii_rx rgmii_in (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .clk          (eth_rx_clk),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .rx_data      (rx_data)
    );

    eth_rx receive (
        .clk         (eth_rx_clk),
        .rst         (eth_rx_rst),
        .rx_dv       (rx_dv),
        .rx_er       (rx_er),
        .rx_data     (rx_data),
        .enable      (mac_enable),
        .board_mac   (board_mac),
        .board_ip    (board_ip),
        .tx_clk      (eth_tx_clk),
        .tx_rst      (eth_tx_rst[ETH_MAC]),
        .arp_request (arp_request),
        .arp_mac     (arp_mac),
        .arp_ip      (arp_ip),
        .arp_sent    (arp_sent),
        .dsp_clk     (dsp_clk),
        .dsp_rst     (dsp_rst[DSP_RECEIVE]),
        .bus_addr    (unit_addr[44:30]),
        .bus_re      (unit_re[2]),
        .unit_rdata  (receive_rdata)
    );

    // phy management
    mdio_master management (
        .clk         (dsp_clk),
        .rst         (dsp_rst[DSP_MANAGEMENT]),
        .bus_addr    (unit_addr[14:0]),
        .bus_wdata   (unit_wdata),
        .bus_we      (unit_we[0]),
        .bus_re      (unit_re[0]),
        .unit_rdata  (mdio_rdata),
        .phy_event   (phy_event),
        .done_event  (mdio_done),
        .mdc         (mdc),
        .mdio        (mdio),
        .phy_reset_n (phy_reset_n),
        .phy_int_n   (phy_int_n)
    );

    // status leds
    reg [22:0] blink;

    always @(posedge dsp_clk)
        if (dsp_rst[DSP_HOST])
            blink <= 23'd0;
        else if (report_counted)
            blink <= {23{1'b1}};
        else if (blink != 23'd0)
            blink <= blink - 23'd1;

    assign led = {blink[22], dsp_locked, group_locked[1], group_locked[0]};

    // capture, readout and the sdram
    wire        sdram_req_valid;
    wire        sdram_req_ready;
    wire        sdram_req_write;
    wire [1:0]  sdram_req_bank;
    wire [12:0] sdram_req_row;
    wire [8:0]  sdram_req_column;
    wire [9:0]  sdram_req_length;
    wire        sdram_wr_next;
    wire [31:0] sdram_wr_data;
    wire        sdram_rd_valid;
    wire [31:0] sdram_rd_data;

    capture capture_path (
        .dsp_clk          (dsp_clk),
        .dsp_rst          (dsp_rst[DSP_CAPTURE]),
        .tap_valid        (tap_valid),
        .tap_stream       (tap_stream),
        .tap_index        (tap_index),
        .tap_data         (tap_data),
        .tap_group_valid  (tap_group_valid),
        .group_ms         (group_ms),
        .numbered         (numbered),
        .occasion_ms      (occasion_ms),
        .ms_tick          (ms_tick),
        .readout_first    (readout_first),
        .readout_count    (readout_count),
        .readout_mask     (readout_mask),
        .capture_freeze   (capture_freeze),
        .readout_req      (readout_req),
        .readout_busy     (readout_busy),
        .readout_cut      (readout_cut),
        .readout_done     (readout_done),
        .sdram_clk        (sdram_clk),
        .sdram_rst        (sdram_rst),
        .ctrl_ready       (sdram_ready),
        .req_valid        (sdram_req_valid),
        .req_ready        (sdram_req_ready),
        .req_write        (sdram_req_write),
        .req_bank         (sdram_req_bank),
        .req_row          (sdram_req_row),
        .req_column       (sdram_req_column),
        .req_length       (sdram_req_length),
        .wr_next          (sdram_wr_next),
        .wr_data          (sdram_wr_data),
        .rd_valid         (sdram_rd_valid),
        .rd_data          (sdram_rd_data),
        .eth_clk          (eth_tx_clk),
        .eth_rst          (eth_tx_rst[ETH_READOUT]),
        .rdo_valid        (rdo_valid),
        .rdo_ready        (rdo_ready),
        .rdo_data         (rdo_data),
        .rdo_last         (rdo_last),
        .rdo_words        (rdo_words),
        .rdo_block        (rdo_block),
        .rdo_first_sample (rdo_first_sample),
        .rdo_stream_mask  (rdo_stream_mask),
        .rdo_flags        (rdo_flags)
    );

    sdram_ctrl sdram (
        .clk         (sdram_clk),
        .clk_out     (sdram_clk_out),
        .rst         (sdram_rst),
        .warm        (sdram_warm),
        .req_valid   (sdram_req_valid),
        .req_ready   (sdram_req_ready),
        .req_write   (sdram_req_write),
        .req_bank    (sdram_req_bank),
        .req_row     (sdram_req_row),
        .req_column  (sdram_req_column),
        .req_length  (sdram_req_length),
        .wr_next     (sdram_wr_next),
        .wr_data     (sdram_wr_data),
        .rd_valid    (sdram_rd_valid),
        .rd_data     (sdram_rd_data),
        .ready       (sdram_ready),
        .refreshes   (),
        .sdram_ck    (sdram_ck),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // configuration flash update bridge
    wire        flash_clk;

    flash_bridge flash_update (
        .clk          (dsp_clk),
        .rst          (dsp_rst[DSP_FLASH]),
        .bus_addr     (unit_addr[29:15]),
        .bus_wdata    (unit_wdata),
        .bus_we       (unit_we[1]),
        .bus_re       (unit_re[1]),
        .unit_rdata   (flash_rdata),
        .command_done (flash_done),
        .flash_cs_n   (flash_cs_n),
        .flash_clk    (flash_clk),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso)
    );

    // the clock pin is released while the bridge is in reset
    USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(dsp_rst[DSP_FLASH]));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rec_valid};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
