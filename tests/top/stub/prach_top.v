`timescale 1ns/1ps

module prach_top #(
    parameter OFFSETS = 21,
    parameter [15:0] IDENTITY_VERSION = 16'd0,
    parameter [31:0] IDENTITY_COMMIT  = 32'd0,
    parameter [15:0] IDENTITY_IMAGE   = 16'd0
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

    localparam [7:0] OFFSETS_BYTE = OFFSETS;

    // clocks
    reg dsp_clk = 1'b0;
    reg eth_clk = 1'b0;
    reg eth_clk90 = 1'b0;
    reg reference_seen = 1'b0;

    always @(posedge ref_clk)
        reference_seen <= 1'b1;

    always #4.444 if (reference_seen) dsp_clk = ~dsp_clk;
    always #4.0 if (reference_seen) eth_clk = ~eth_clk;
    always @(eth_clk) eth_clk90 <= #2.0 eth_clk;

    // resets
    reg [6:0] power_on = 7'd0;
    reg [4:0] host_pulse = 5'd0;
    reg       pulse_request = 1'b0;
    wire      dsp_rst = !power_on[6] || host_pulse != 5'd0;

    always @(posedge dsp_clk) begin
        if (!power_on[6])
            power_on <= power_on + 7'd1;
        if (pulse_request)
            host_pulse <= 5'd16;
        else if (host_pulse != 5'd0)
            host_pulse <= host_pulse - 5'd1;
    end

    // links
    wire        a_locked, b_locked;
    wire [31:0] a_markers, b_markers, a_resyncs, b_resyncs, a_timing, b_timing;
    wire [15:0] a_bad, b_bad, a_marker_errors, b_marker_errors;

    reg [1:0] link_reset = 2'b00;
    reg       eth_cut = 1'b0;
    wire      a_valid, b_valid;

    // occasion_ms runs free until link A's first marker
    reg [31:0] free_ms = 32'd0;
    reg [16:0] free_cycles = 17'd0;

    always @(posedge dsp_clk)
        if (free_cycles == 17'd112499) begin
            free_cycles <= 17'd0;
            free_ms     <= free_ms + 32'd1;
        end else
            free_cycles <= free_cycles + 17'd1;

    // lane check
    reg [1:0]  check_start = 2'b00;
    reg [15:0] check_length = 16'd0;
    reg [15:0] check_pattern = 16'd0;
    wire       a_check_running, b_check_running, a_check_valid, b_check_valid;
    wire [31:0] a_check_counts, b_check_counts;

    stub_link #(.NAME("a")) receiver_a (
        .fclk(link_a_fclk), .frame(link_a_frame), .data(link_a_data),
        .reset(link_reset[0]), .valid(a_valid),
        .locked(a_locked), .markers(a_markers), .bad_words(a_bad), .marker_errors(a_marker_errors),
        .resyncs(a_resyncs), .timing_errors(a_timing),
        .check_start(check_start[0]), .check_length(check_length), .check_pattern(check_pattern),
        .check_running(a_check_running), .check_valid(a_check_valid), .check_counts(a_check_counts)
    );

    stub_link #(.NAME("b")) receiver_b (
        .fclk(link_b_fclk), .frame(link_b_frame), .data(link_b_data),
        .reset(link_reset[1]), .valid(b_valid),
        .locked(b_locked), .markers(b_markers), .bad_words(b_bad), .marker_errors(b_marker_errors),
        .resyncs(b_resyncs), .timing_errors(b_timing),
        .check_start(check_start[1]), .check_length(check_length), .check_pattern(check_pattern),
        .check_running(b_check_running), .check_valid(b_check_valid), .check_counts(b_check_counts)
    );

    // management frames, timed like the real master at dsp_clk / 48
    reg        mdc_out = 1'b0;
    reg        mdio_drive = 1'b0;
    reg        mdio_out = 1'b1;
    reg        mdio_busy = 1'b0;
    reg        mdio_refused = 1'b0;
    reg        mdio_go = 1'b0;
    reg [26:0] mdio_word = 27'd0;
    reg [15:0] mdio_data = 16'd0;

    always @(posedge mdio_go) begin : management_frame
        integer    i;
        reg [63:0] frame;
        frame = {32'hFFFFFFFF, 2'b01, mdio_word[26], ~mdio_word[26], mdio_word[25:16], 2'b10, mdio_word[15:0]};
        for (i = 63; i >= 0; i = i - 1) begin
            mdc_out    = 1'b0;
            mdio_drive = !mdio_word[26] || i > 17;
            mdio_out   = frame[i];
            #213.333;
            mdc_out = 1'b1;
            if (mdio_word[26] && i < 16)
                mdio_data = {mdio_data[14:0], mdio === 1'b1};
            #213.333;
        end
        mdc_out    = 1'b0;
        mdio_drive = 1'b0;
        mdio_out   = 1'b1;
        mdio_busy  = 1'b0;
        mdio_go    = 1'b0;
    end

    // register port, oversampled like the real one
    reg [2:0]  sclk_sync = 3'b000;
    reg [2:0]  cs_sync = 3'b111;
    reg [2:0]  mosi_sync = 3'b000;
    reg [5:0]  bit_count = 6'd0;
    reg [55:0] shift = 56'd0;
    reg [31:0] read_data = 32'd0;
    reg        ignore = 1'b0;
    reg        miso_bit = 1'b0;

    reg [31:0] registers [0:1023];
    reg [31:0] commit_status = 32'd0;
    reg [31:0] reports_sent = 32'd0;
    integer    commit_fd, index, scan;
    reg [31:0] next_status;

    initial begin
        for (index = 0; index < 1024; index = index + 1)
            registers[index] = 32'd0;
        commit_fd = $fopen("stub_commits.txt", "r");
    end

    wire sclk_rise = sclk_sync[2:1] == 2'b01;
    wire sclk_fall = sclk_sync[2:1] == 2'b10;
    wire cs_fall   = cs_sync[2:1] == 2'b10;
    wire selected  = !cs_sync[1];

    function [31:0] register_read;
        input [14:0] address;
        begin
            case (address)
                15'h0000: register_read = 32'h50524348;
                15'h0001: register_read = {16'd0, 8'd1, OFFSETS_BYTE};
                15'h0007: register_read = {16'd0, IDENTITY_VERSION};
                15'h0008: register_read = IDENTITY_COMMIT;
                15'h0009: register_read = {16'd0, IDENTITY_IMAGE};
                15'h0002: register_read = {25'd0, 1'b1, 1'b1, 1'b1, b_valid, a_valid, b_locked, a_locked};
                15'h0225: register_read = 32'd0;
                15'h0226: register_read = {28'd0, b_check_valid, a_check_valid, b_check_running, a_check_running};
                15'h0227: register_read = a_check_counts;
                15'h0228: register_read = b_check_counts;
                15'h0310: register_read = 32'd0;
                15'h0311: register_read = {mdio_data, 14'd0, mdio_refused, mdio_busy};
                15'h0006: register_read = a_markers != 32'd0 ? a_markers : free_ms;
                15'h0014: register_read = commit_status;
                15'h0220: register_read = {a_marker_errors, a_bad};
                15'h0221: register_read = a_resyncs;
                15'h0222: register_read = {b_marker_errors, b_bad};
                15'h0223: register_read = b_resyncs;
                15'h0308: register_read = reports_sent;
                default:  register_read = address < 15'd1024 ? registers[address[9:0]] : 32'd0;
            endcase
        end
    endfunction

    always @(posedge dsp_clk) begin
        link_reset    <= 2'b00;
        check_start   <= 2'b00;
        sclk_sync     <= {sclk_sync[1:0], spi_sclk};
        cs_sync       <= {cs_sync[1:0], spi_cs_n};
        mosi_sync     <= {mosi_sync[1:0], spi_mosi};
        pulse_request <= 1'b0;

        if (cs_fall) begin
            bit_count <= 6'd0;
            ignore    <= dsp_rst;
        end else if (selected && sclk_rise) begin
            shift     <= {shift[54:0], mosi_sync[1]};
            bit_count <= bit_count + 6'd1;
            if (bit_count == 6'd23)
                read_data <= ignore ? 32'd0 : register_read(shift[21:7]);
            if (bit_count == 6'd55 && !shift[54] && !ignore && !dsp_rst)
                register_write(shift[53:39], {shift[30:0], mosi_sync[1]});
        end else if (selected && sclk_fall && bit_count >= 6'd24) begin
            miso_bit <= read_data[6'd55 - bit_count];
        end

        if (dsp_rst) begin
            for (index = 0; index < 1024; index = index + 1)
                registers[index] = 32'd0;
        end
    end

    task register_write;
        input [14:0] address;
        input [31:0] data;
        begin
            if (address == 15'h0003) begin
                pulse_request <= data[5];
                link_reset    <= data[1:0];
                eth_cut       = data[2];
            end
            else if (address == 15'h0004)
                registers[4] <= registers[4] & ~data;
            else if (address == 15'h0225) begin
                check_length  <= data[31:16];
                check_pattern <= registers[15'h224][15:0];
                check_start   <= data[1:0];
            end else if (address == 15'h0310) begin
                mdio_refused = mdio_busy;
                if (!mdio_busy) begin
                    mdio_word = data[26:0];
                    mdio_busy = 1'b1;
                    mdio_go   = 1'b1;
                end
            end
            else if (address == 15'h0013 && data[0]) begin
                next_status = 32'h2;
                if (commit_fd != 0)
                    scan = $fscanf(commit_fd, "%h", next_status);
                commit_status <= next_status;
            end else if (address < 15'd1024)
                registers[address[9:0]] <= data;
        end
    endtask

    assign spi_miso = spi_cs_n ? 1'bz : miso_bit;

    // report replay
    reg [7:0]  frame_bytes [0:2047];
    reg [7:0]  payload [0:1535];
    reg        ctl_out = 1'b0;
    reg [3:0]  txd_out = 4'h0;

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ data[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    task send_frame;
        input integer length;
        integer    i, total, ip_length;
        reg [31:0] sum, crc;
        reg [47:0] host_mac, board_mac;
        reg [15:0] port;
        begin
            host_mac  = {registers[15'h303][15:0], registers[15'h304]};
            board_mac = {registers[15'h301][15:0], registers[15'h302]};
            port      = registers[15'h307][15:0];
            ip_length = 28 + length;
            for (i = 0; i < 7; i = i + 1)
                frame_bytes[i] = 8'h55;
            frame_bytes[7] = 8'hD5;
            for (i = 0; i < 6; i = i + 1) begin
                frame_bytes[8 + i]  = host_mac[47 - 8 * i -: 8];
                frame_bytes[14 + i] = board_mac[47 - 8 * i -: 8];
            end
            frame_bytes[20] = 8'h08; frame_bytes[21] = 8'h00;
            frame_bytes[22] = 8'h45; frame_bytes[23] = 8'h00;
            frame_bytes[24] = ip_length[15:8]; frame_bytes[25] = ip_length[7:0];
            frame_bytes[26] = 8'h00; frame_bytes[27] = 8'h00;
            frame_bytes[28] = 8'h40; frame_bytes[29] = 8'h00;
            frame_bytes[30] = 8'h40; frame_bytes[31] = 8'h11;
            frame_bytes[32] = 8'h00; frame_bytes[33] = 8'h00;
            for (i = 0; i < 4; i = i + 1) begin
                frame_bytes[34 + i] = registers[15'h305][31 - 8 * i -: 8];
                frame_bytes[38 + i] = registers[15'h306][31 - 8 * i -: 8];
            end
            sum = 32'd0;
            for (i = 22; i < 42; i = i + 2)
                sum = sum + {frame_bytes[i], frame_bytes[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            frame_bytes[32] = ~sum[15:8]; frame_bytes[33] = ~sum[7:0];
            frame_bytes[42] = port[15:8]; frame_bytes[43] = port[7:0];
            frame_bytes[44] = port[15:8]; frame_bytes[45] = port[7:0];
            frame_bytes[46] = (ip_length - 20) >> 8; frame_bytes[47] = (ip_length - 20) & 8'hFF;
            frame_bytes[48] = 8'h00; frame_bytes[49] = 8'h00;
            for (i = 0; i < length; i = i + 1)
                frame_bytes[50 + i] = payload[i];
            total = 50 + length;
            while (total < 68) begin
                frame_bytes[total] = 8'h00;
                total = total + 1;
            end
            crc = 32'hFFFFFFFF;
            for (i = 8; i < total; i = i + 1)
                crc = crc_byte(crc, frame_bytes[i]);
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                frame_bytes[total + i] = crc[8 * i +: 8];
            total = total + 4;

            eth_cut = 1'b0;
            for (i = 0; i < total; i = i + 1) begin
                if (eth_cut)
                    i = total;
                @(posedge eth_clk);
                ctl_out = 1'b1;
                txd_out = frame_bytes[i][3:0];
                @(negedge eth_clk);
                txd_out = frame_bytes[i][7:4];
            end
            @(posedge eth_clk);
            ctl_out = 1'b0;
            txd_out = 4'h0;
            repeat (12) @(posedge eth_clk);
            reports_sent = reports_sent + 1;
            registers[4] = registers[4] | 32'd1;
        end
    endtask

    // without a replay file, a short frame every 500 us gives frame-triggered steps something to wait for
    initial begin : beacon
        integer i;
        if ($test$plusargs("stub_beacon"))
            forever begin
                #500000.0;
                for (i = 0; i < 32; i = i + 1)
                    payload[i] = 8'h00;
                if (registers[15'h300][0])
                    send_frame(32);
            end
    end

    initial begin : replay
        integer    fd, count, length, i;
        reg [63:0] when_ns;
        reg [7:0]  value;
        fd = $fopen("stub_reports.txt", "r");
        if (fd != 0)
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%d %d", when_ns, length);
                if (count == 2) begin
                    for (i = 0; i < length; i = i + 1)
                        count = $fscanf(fd, "%h", payload[i]);
                    if ($realtime < when_ns)
                        #(when_ns - $realtime);
                    if (registers[15'h300][0])
                        send_frame(length);
                end
            end
    end

    // correlation-sized transforms, so that the transform probe can be tried
    reg        fft_valid = 1'b0;
    reg [10:0] fft_count = 11'd0;

    always @(posedge dsp_clk)
        if (dsp_rst) begin
            fft_count <= 11'd0;
            fft_valid <= 1'b0;
        end else begin
            fft_count <= fft_count == 11'd1055 ? 11'd0 : fft_count + 11'd1;
            fft_valid <= fft_count < 11'd1024;
        end

    fft_r22sdf #(.LOG2N(10), .INVERSE(1), .SCALE(10'b1000000000)) transform (
        .clk(dsp_clk), .rst(dsp_rst), .in_valid(fft_valid),
        .in_re({6'd0, fft_count}), .in_im(17'd0),
        .out_valid(), .out_re(), .out_im(), .out_index(), .out_last()
    );

    // idle pins
    assign rgmii_txc    = eth_clk90;
    assign rgmii_tx_ctl = ctl_out;
    assign rgmii_txd    = txd_out;
    assign sdram_ck     = 1'b0;
    assign sdram_cke    = 1'b0;
    assign sdram_cs_n   = 1'b1;
    assign sdram_ras_n  = 1'b1;
    assign sdram_cas_n  = 1'b1;
    assign sdram_we_n   = 1'b1;
    assign sdram_ba     = 2'b00;
    assign sdram_a      = 13'd0;
    assign sdram_dqm    = 4'hF;
    assign sdram_dq     = 32'bz;
    assign mdc          = mdc_out;
    assign mdio         = mdio_drive ? mdio_out : 1'bz;
    assign phy_reset_n  = !dsp_rst && !registers[15'h312][0];
    assign host_irq_n   = 1'bz;
    assign flash_cs_n   = 1'b1;
    assign flash_mosi   = 1'b0;

    // the bench follows the domain reset pulses and the flash clock by name
    wire [5:0] domain_reset = 6'd0;

    USRMCLK flash_clock (.USRMCLKI(1'b0), .USRMCLKTS(1'b1));
`ifdef STUB_PLANT_X
    assign led          = {1'bx, 1'b1, b_locked, a_locked};
`else
    assign led          = {reports_sent[0], 1'b1, b_locked, a_locked};
`endif

endmodule

module stub_link #(
    parameter NAME = "a"
) (
    input  wire        fclk,
    input  wire        frame,
    input  wire [7:0]  data,
    input  wire        reset,
    output reg         valid,
    output reg         locked,
    output reg  [31:0] markers,
    output reg  [15:0] bad_words,
    output reg  [15:0] marker_errors,
    output reg  [31:0] resyncs,
    output reg  [31:0] timing_errors,
    input  wire        check_start,
    input  wire [15:0] check_length,
    input  wire [15:0] check_pattern,
    output reg         check_running,
    output reg         check_valid,
    output reg  [31:0] check_counts
);

    reg [15:0]  frame_shift;
    reg [127:0] lanes;
    integer     bits, phase, run, bad_run, count, log_fd, lane, check_left;
    real        last_edge, last_change, locked_at;
    reg [15:0]  word;

    initial begin
        locked        = 1'b0;
        valid         = 1'b0;
        locked_at     = 0.0;
        markers       = 32'd0;
        bad_words     = 16'd0;
        marker_errors = 16'd0;
        resyncs       = 32'd0;
        timing_errors = 32'd0;
        check_running = 1'b0;
        check_valid   = 1'b0;
        check_counts  = 32'd0;
        check_left    = 0;
        frame_shift   = 16'd0;
        lanes         = 128'd0;
        bits          = 0;
        phase         = 0;
        run           = 0;
        bad_run       = 0;
        count         = -1;
        last_edge     = -100.0;
        last_change   = -100.0;
        log_fd        = 0;
        if ($test$plusargs("stub_link_log"))
            log_fd = $fopen({"stub_link_", NAME, ".txt"}, "w");
    end

    // centre alignment: no lane may change within 0.9 ns of a clock edge
    always @(frame or data) begin
        if ($realtime - last_edge < 0.9)
            timing_errors = timing_errors + 1;
        last_change = $realtime;
    end

    always @(fclk) begin
        if ($realtime - last_change < 0.9)
            timing_errors = timing_errors + 1;
        last_edge   = $realtime;
        frame_shift = {frame_shift[14:0], frame};
        for (lane = 0; lane < 8; lane = lane + 1)
            lanes[16 * lane +: 16] = {lanes[16 * lane +: 15], data[lane]};
        bits = bits + 1;

        if (!locked) begin
            if (run > 0 && bits % 16 == phase)
                run = (frame_shift == 16'hFF00 || frame_shift == 16'hFFF0) ? run + 1 : 0;
            else if (run == 0 && (frame_shift == 16'hFF00 || frame_shift == 16'hFFF0)) begin
                phase = bits % 16;
                run   = 1;
            end
            if (run >= 8) begin
                locked    = 1'b1;
                locked_at = $realtime;
                bad_run   = 0;
                count   = -1;
                if (log_fd != 0)
                    $fwrite(log_fd, "lock %0.3f\n", $realtime);
            end
        end else if (bits % 16 == phase) begin
            if (log_fd != 0) begin
                $fwrite(log_fd, "%h", frame_shift);
                for (lane = 0; lane < 8; lane = lane + 1)
                    $fwrite(log_fd, " %h", lanes[16 * lane +: 16]);
                $fwrite(log_fd, "\n");
            end
            if (check_running) begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (lanes[16 * lane +: 16] != check_pattern && check_counts[4 * lane +: 4] != 4'hF)
                        check_counts[4 * lane +: 4] = check_counts[4 * lane +: 4] + 4'd1;
                check_left = check_left - 1;
                if (check_left == 0) begin
                    check_running = 1'b0;
                    check_valid   = 1'b1;
                end
            end
            if (count >= 0)
                count = count + 1;
            if (frame_shift == 16'hFFF0) begin
                if (count >= 0 && count != 30720)
                    marker_errors = marker_errors + 1;
                count   = 0;
                markers = markers + 1;
                bad_run = 0;
            end else if (frame_shift == 16'hFF00) begin
                bad_run = 0;
            end else begin
                bad_words = bad_words + 1;
                bad_run   = bad_run + 1;
                if (bad_run == 4)
                    unlock;
            end
        end
    end

    // streams count as valid 100 us after lock, in place of the settling

    always #1000.0
        valid = locked && $realtime - locked_at > 100000.0;

    always @(posedge reset)
        if (locked)
            unlock;

    // a check that finds the receiver out of lock ends at once, not valid
    always @(posedge check_start)
        if (!check_running) begin
            check_counts  = 32'd0;
            check_valid   = 1'b0;
            check_running = locked;
            check_left    = check_length == 16'd0 ? 65536 : check_length;
        end

    // clock watchdog
    always #50.0
        if (locked && $realtime - last_edge > 200.0)
            unlock;

    task unlock;
        begin
            locked  = 1'b0;
            run     = 0;
            resyncs = resyncs + 1;
            if (check_running) begin
                check_running = 1'b0;
                check_counts  = 32'd0;
            end
            if (log_fd != 0)
                $fwrite(log_fd, "unlock %0.3f\n", $realtime);
        end
    endtask

endmodule
