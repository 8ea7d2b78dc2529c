`timescale 1ns/1ps

module tb_mac;

    parameter real DSP_HALF = 4.444;

    localparam REPORTS  = 23;
    localparam READOUTS = 17;

    // clocks
    reg dsp_clk = 1'b0;
    reg eth_clk = 1'b0;
    wire eth_clk90;

    always #(DSP_HALF) dsp_clk = ~dsp_clk;
    always #4 eth_clk = ~eth_clk;
    assign #2 eth_clk90 = eth_clk;

    reg dsp_rst = 1'b1;
    reg eth_rst = 1'b1;

    integer eth_cycle = 0;
    always @(posedge eth_clk) eth_cycle <= eth_cycle + 1;

    // stimulus tables written by the test
    reg [31:0] report_index  [0:REPORTS-1];
    reg [32:0] report_words  [0:4095];
    reg [31:0] readout_desc  [0:4*READOUTS-1];
    reg [31:0] readout_words [0:4095];
    reg [31:0] settings      [0:15];

    integer log;

    initial begin
        $readmemh("report_index.hex", report_index);
        $readmemh("report_words.hex", report_words);
        $readmemh("readout_desc.hex", readout_desc);
        $readmemh("readout_words.hex", readout_words);
        $readmemh("settings.hex", settings);
        log = $fopen("events.log", "w");
    end

    // register file stand-in, dsp_clk side
    reg        enable = 1'b0;
    reg [47:0] board_mac, host_mac;
    reg [31:0] board_ip, host_ip;
    reg [15:0] report_port, readout_port;

    task load_settings;
        input integer set;
        begin
            board_mac    = {settings[8*set][15:0], settings[8*set+1]};
            host_mac     = {settings[8*set+2][15:0], settings[8*set+3]};
            board_ip     = settings[8*set+4];
            host_ip      = settings[8*set+5];
            report_port  = settings[8*set+6][15:0];
            readout_port = settings[8*set+6][31:16];
        end
    endtask

    // report writer, dsp_clk side
    reg         rpt_valid = 1'b0;
    reg  [31:0] rpt_data  = 32'd0;
    reg         rpt_last  = 1'b0;
    wire        rpt_ready;
    wire [31:0] reports_sent;
    wire        report_counted;
    integer     counted = 0;

    always @(posedge dsp_clk) if (report_counted) counted <= counted + 1;

    task write_report;
        input integer number;
        input integer stop_after;
        integer offset, words, i;
        reg     accepted;
        begin
            // ready is sampled in the low half of the clock, where it already shows the next edge
            if (dsp_clk)
                @(negedge dsp_clk);
            offset = report_index[number][31:16];
            words  = report_index[number][15:0];
            $fdisplay(log, "report_begin %0d %0d", number, eth_cycle);
            for (i = 0; i < words && i != stop_after; i = i + 1) begin
                rpt_valid = 1'b1;
                rpt_data  = report_words[offset + i][31:0];
                rpt_last  = report_words[offset + i][32];
                accepted  = 1'b0;
                while (!accepted) begin
                    accepted = rpt_ready;
                    @(negedge dsp_clk);
                end
            end
            rpt_valid = 1'b0;
            rpt_last  = 1'b0;
            if (stop_after < 0)
                $fdisplay(log, "report_written %0d %0d", number, eth_cycle);
        end
    endtask

    // readout source stub, eth_tx_clk side
    reg     stub_run = 1'b0;
    integer stub_limit = 0;
    integer stub_index = 0;
    integer stub_beat = 0;
    integer gap_timer = 0;
    reg     offering = 1'b0;

    wire [31:0] desc_head  = readout_desc[4*stub_index];
    wire [15:0] desc_words = desc_head[15:0];
    wire [15:0] desc_start = desc_head[31:16];
    wire [31:0] desc_gap   = readout_desc[4*stub_index+3];
    wire        gap_now    = stub_beat == desc_gap && gap_timer < 100;

    wire        rdo_valid = offering && !gap_now;
    wire [31:0] rdo_data  = readout_words[desc_start + stub_beat];
    wire        rdo_last  = stub_beat + 1 >= desc_words;
    wire        rdo_ready;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            if (offering && stub_beat > 0) begin
                $fdisplay(log, "readout_cut %0d %0d", stub_index, eth_cycle);
                stub_index <= stub_index + 1;
            end
            offering  <= 1'b0;
            stub_beat <= 0;
            gap_timer <= 0;
        end else begin
            if (gap_now)
                gap_timer <= gap_timer + 1;
            if (!offering && stub_run && stub_index < stub_limit)
                offering <= 1'b1;
            if (rdo_valid && rdo_ready) begin
                if (rdo_last) begin
                    offering   <= 1'b0;
                    stub_beat  <= 0;
                    gap_timer  <= 0;
                    stub_index <= stub_index + 1;
                    $fdisplay(log, "readout_taken %0d %0d", stub_index, eth_cycle);
                end else begin
                    stub_beat <= stub_beat + 1;
                end
            end
        end

    // ARP reply holder stand-in, eth_tx_clk side, cleared by the transmit reset like the real one
    reg         arp_request = 1'b0;
    reg  [47:0] arp_mac = 48'd0;
    reg  [31:0] arp_ip = 32'd0;
    wire        arp_sent;
    integer     arp_count = 0;

    always @(posedge eth_clk)
        if (eth_rst) begin
            if (arp_request)
                $fdisplay(log, "arp_cut %0d %0d", arp_count - 1, eth_cycle);
            arp_request <= 1'b0;
        end else if (arp_sent) begin
            $fdisplay(log, "arp_sent %0d %0d", arp_count - 1, eth_cycle);
            arp_request <= 1'b0;
        end

    task request_arp;
        input [47:0] mac;
        input [31:0] ip;
        begin
            @(negedge eth_clk);
            arp_mac     = mac;
            arp_ip      = ip;
            arp_request = 1'b1;
            $fdisplay(log, "arp_request %0d %0d %012x %08x", arp_count, eth_cycle, mac, ip);
            arp_count = arp_count + 1;
        end
    endtask

    task wait_arp;
        begin
            while (arp_request) @(posedge eth_clk);
        end
    endtask

    // design under test
    wire        report_available, report_valid, report_last, report_ready, report_open, report_sent;
    wire [7:0]  report_words_head;
    wire [31:0] report_data;
    wire        tx_en, tx_er;
    wire [7:0]  tx_data;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;

    report_path rp (
        .dsp_clk          (dsp_clk),
        .dsp_rst          (dsp_rst),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .rpt_last         (rpt_last),
        .rpt_ready        (rpt_ready),
        .reports_sent     (reports_sent),
        .report_counted   (report_counted),
        .eth_clk          (eth_clk),
        .report_available (report_available),
        .report_words     (report_words_head),
        .report_valid     (report_valid),
        .report_data      (report_data),
        .report_last      (report_last),
        .report_ready     (report_ready),
        .report_open      (report_open),
        .report_sent      (report_sent)
    );

    eth_tx mac (
        .clk              (eth_clk),
        .rst              (eth_rst),
        .enable           (enable),
        .board_mac        (board_mac),
        .host_mac         (host_mac),
        .board_ip         (board_ip),
        .host_ip          (host_ip),
        .report_port      (report_port),
        .readout_port     (readout_port),
        .report_available (report_available),
        .report_words     (report_words_head),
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
        .rdo_words        (desc_words[8:0]),
        .rdo_block        (readout_desc[4*stub_index+1]),
        .rdo_first_sample (readout_desc[4*stub_index+2][31:16]),
        .rdo_stream_mask  (readout_desc[4*stub_index+2][15:8]),
        .rdo_flags        (readout_desc[4*stub_index+2][7:0]),
        .arp_request      (arp_request),
        .arp_mac          (arp_mac),
        .arp_ip           (arp_ip),
        .arp_sent         (arp_sent),
        .tx_en            (tx_en),
        .tx_er            (tx_er),
        .tx_data          (tx_data)
    );

    rgmii_tx pins (
        .clk          (eth_clk),
        .clk90        (eth_clk90),
        .rst          (eth_rst),
        .tx_en        (tx_en),
        .tx_er        (tx_er),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    wire [31:0] rx_frames, rx_good, rx_fcs, rx_format, rx_checksum, rx_length, rx_coding, rx_gap, rx_timing, rx_unknown;

    rgmii_rx_model #(
        .PAYLOAD_FILE ("payloads.hex"),
        .FRAME_FILE   ("frames.hex")
    ) receiver (
        .rgmii_txc       (rgmii_txc),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .rgmii_txd       (rgmii_txd),
        .frames          (rx_frames),
        .good_frames     (rx_good),
        .fcs_errors      (rx_fcs),
        .format_errors   (rx_format),
        .checksum_errors (rx_checksum),
        .length_errors   (rx_length),
        .coding_errors   (rx_coding),
        .gap_errors      (rx_gap),
        .timing_errors   (rx_timing),
        .unknown_errors  (rx_unknown)
    );

    // transmit monitor
    integer gmii_frames = 0;
    integer frame_bytes = 0;
    integer idle_run = 1000;
    integer frame_start = 0;
    reg     last_available = 1'b0;
    integer drained = 0;

    always @(posedge eth_clk) begin
        if (tx_en) begin
            if (frame_bytes == 0) begin
                frame_start = eth_cycle;
                $fdisplay(log, "gap %0d %0d", gmii_frames, idle_run);
            end
            frame_bytes = frame_bytes + 1;
            idle_run    = 0;
        end else begin
            if (frame_bytes != 0) begin
                $fdisplay(log, "frame %0d %0d %0d", gmii_frames, frame_start, frame_bytes);
                gmii_frames = gmii_frames + 1;
            end
            frame_bytes = 0;
            idle_run    = idle_run + 1;
        end

        if (mac.start)
            $fdisplay(log, "start %0d %s %0d %0d", eth_cycle,
                      mac.start_report ? "report" : (mac.start_arp ? "arp" : "readout"),
                      mac.want_report, mac.want_arp);
        if (mac.drop_report)
            $fdisplay(log, "drop %0d", eth_cycle);
        if (report_available && mac.enable_sync && !last_available)
            $fdisplay(log, "available %0d", eth_cycle);
        last_available <= report_available && mac.enable_sync;
        if (report_sent)
            $fdisplay(log, "sent %0d", eth_cycle);
        if (rp.drain && rp.word_taken)
            drained = drained + 1;
        if (drained != 0 && !rp.drain) begin
            $fdisplay(log, "drained %0d %0d", eth_cycle, drained);
            drained = 0;
        end
    end

    // No transfer in reset, and no unknown control output outside it. The
    // accepts of the transmitter come from flops, which still show their state
    // at the first edge of its reset.
    integer port_faults = 0;
    integer unknown_faults = 0;
    reg     eth_rst_seen = 1'b1;

    always @(posedge eth_clk)
        eth_rst_seen <= eth_rst;

    always @(posedge dsp_clk) begin
        if (dsp_rst && rpt_ready) begin
            port_faults = port_faults + 1;
            $fdisplay(log, "port_fault rpt_ready %0d", eth_cycle);
        end
        if (!dsp_rst && ^{rpt_ready, reports_sent, report_counted} === 1'bx)
            unknown_faults = unknown_faults + 1;
    end

    always @(posedge eth_clk) begin
        if ((eth_rst_seen && (rdo_ready || report_ready)) || (eth_rst && arp_sent)) begin
            port_faults = port_faults + 1;
            $fdisplay(log, "port_fault eth %b%b%b %0d", rdo_ready, report_ready, arp_sent, eth_cycle);
        end
        if (!eth_rst && ^{rdo_ready, report_ready, report_available, report_valid, report_open,
                          report_sent, arp_sent, tx_en, tx_er, tx_data} === 1'bx)
            unknown_faults = unknown_faults + 1;
    end

    // The accepts reach report_path and the readout source, which the transmit
    // reset does not clear, so they change only at clock edges, also when the
    // reset asserts between edges.
    integer  strobe_faults = 0;
    realtime eth_edge = 0.0;

    always @(posedge eth_clk)
        eth_edge = $realtime;

    always @(report_ready or rdo_ready)
        if ($realtime != eth_edge) begin
            strobe_faults = strobe_faults + 1;
            $fdisplay(log, "strobe_fault %0d", eth_cycle);
        end

    // scenario helpers
    task wait_eth;
        input integer cycles;
        repeat (cycles) @(posedge eth_clk);
    endtask

    task wait_idle;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 64) begin
                @(posedge eth_clk);
                if (mac.state == 2'd0 && !report_available && rp.data_empty && !rp.word_valid && !offering &&
                    !(stub_run && stub_index < stub_limit) && !tx_en && !rpt_valid && !arp_request)
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    task wait_frame_bytes;
        input integer bytes;
        begin
            while (frame_bytes < bytes) @(posedge eth_clk);
        end
    endtask

    // the reset asserts between edges, in a cycle that takes a report word when in_take is set
    task reset_eth;
        input integer cycles;
        input         in_take;
        begin
            @(posedge eth_clk);
            #1.3;
            while (in_take && !mac.take_report) begin
                @(posedge eth_clk);
                #1.3;
            end
            eth_rst = 1'b1;
            $fdisplay(log, "eth_reset %0d", eth_cycle);
            wait_eth(cycles);
            eth_rst <= 1'b0;
            @(posedge eth_clk);
            $fdisplay(log, "eth_release %0d", eth_cycle);
        end
    endtask

    task reset_dsp;
        begin
            @(posedge dsp_clk);
            #2.1 dsp_rst = 1'b1;
            $fdisplay(log, "dsp_reset %0d %0d %0d", eth_cycle, reports_sent, counted);
            repeat (16) @(posedge dsp_clk);
            dsp_rst <= 1'b0;
            counted = 0;
            @(negedge dsp_clk);
        end
    endtask

    task finish_run;
        begin
            $fdisplay(log, "receiver %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", rx_frames, rx_good, rx_fcs,
                      rx_format, rx_checksum, rx_length, rx_coding, rx_gap, rx_timing, rx_unknown);
            $fdisplay(log, "counted %0d %0d", reports_sent, counted);
            $fdisplay(log, "faults %0d %0d %0d", port_faults, unknown_faults, strobe_faults);
            $fdisplay(log, "done %0d", eth_cycle);
            $fclose(log);
            $finish;
        end
    endtask

    initial begin
        #2000000;
        $fdisplay(log, "timeout %0d", eth_cycle);
        finish_run;
    end

    // scenario
    initial begin
        load_settings(0);
        $fdisplay(log, "settings 0 0");
        #100;
        @(posedge eth_clk) eth_rst <= 1'b0;
        @(posedge dsp_clk) dsp_rst <= 1'b0;
        @(negedge dsp_clk) enable = 1'b1;
        wait_eth(20);

        // reports among back-to-back readout frames
        stub_limit = 8;
        stub_run   = 1'b1;
        #1000  write_report(0, -1);
        #5000  write_report(1, -1);
        #8000  write_report(2, -1);
        #16000 write_report(3, -1);
               write_report(4, -1);
        #15000 write_report(5, -1);
        wait_idle;
        stub_run = 1'b0;

        // eth_tx_clk reset inside a report frame
        $fdisplay(log, "phase eth_reset");
        write_report(6, -1);
        wait_frame_bytes(300);
        write_report(7, -1);
        wait_eth(40);
        $fdisplay(log, "expect_absent report 6");
        $fdisplay(log, "expect_error 1");
        reset_eth(20, 1'b1);
        write_report(8, -1);
        wait_idle;

        // dsp_clk reset while a report is being written
        $fdisplay(log, "phase dsp_reset_write");
        write_report(9, 50);
        $fdisplay(log, "expect_absent report 9");
        reset_dsp;
        write_report(10, -1);
        wait_idle;

        // dsp_clk reset while a report frame is on the wire
        $fdisplay(log, "phase dsp_reset_frame");
        write_report(11, -1);
        wait_frame_bytes(300);
        $fdisplay(log, "expect_absent report 11");
        $fdisplay(log, "expect_error 1");
        reset_dsp;
        write_report(12, -1);
        wait_idle;

        // dsp_clk reset in the header of a report frame, with the next report right after it
        $fdisplay(log, "phase dsp_reset_header");
        write_report(13, -1);
        wait_frame_bytes(12);
        $fdisplay(log, "expect_absent report 13");
        $fdisplay(log, "expect_error 1");
        reset_dsp;
        write_report(14, -1);
        wait_idle;

        // reports dropped while disabled, one of them cut by a dsp_clk reset, readout held, new addresses
        $fdisplay(log, "phase disabled");
        @(negedge dsp_clk) enable = 1'b0;
        wait_eth(10);
        $fdisplay(log, "disabled %0d", eth_cycle);
        write_report(15, -1);
        write_report(16, -1);
        $fdisplay(log, "expect_absent report 15");
        $fdisplay(log, "expect_absent report 16");
        write_report(17, -1);
        while (!rp.partial) @(posedge eth_clk);
        $fdisplay(log, "expect_absent report 17");
        reset_dsp;
        stub_limit = 9;
        stub_run   = 1'b1;
        wait_eth(2000);
        load_settings(1);
        $fdisplay(log, "settings 1 %0d", gmii_frames);
        wait_eth(10);
        $fdisplay(log, "enabled %0d", eth_cycle);
        @(negedge dsp_clk) enable = 1'b1;
        wait_eth(100);
        write_report(18, -1);
        wait_idle;

        // readout source underrun
        $fdisplay(log, "phase underrun");
        $fdisplay(log, "expect_absent readout 9");
        $fdisplay(log, "expect_error 1");
        stub_limit = 12;
        wait_idle;

        // eth_tx_clk reset in the header of a readout frame, with a report queued
        $fdisplay(log, "phase eth_reset_header");
        stub_limit = 13;
        wait_frame_bytes(20);
        write_report(19, -1);
        wait_eth(10);
        $fdisplay(log, "expect_error 1");
        reset_eth(3, 1'b0);
        wait_idle;

        // ARP reply on an idle link
        $fdisplay(log, "phase arp");
        request_arp(48'h0A1B2C3D4E5F, 32'hC0A80A63);
        wait_arp;
        wait_idle;

        // a report and a reply queued behind a readout frame leave in that order, ahead of the next readout
        stub_limit = 17;
        wait_frame_bytes(200);
        write_report(20, -1);
        request_arp(48'hFFFFFFFFFFFE, 32'h00000001);
        $fdisplay(log, "expect_order report arp readout");
        wait_arp;
        wait_frame_bytes(100);
        request_arp(48'h000000000001, 32'hFFFFFFFF);
        write_report(21, -1);
        wait_idle;

        // a reply waits while the MAC is disabled
        @(negedge dsp_clk) enable = 1'b0;
        wait_eth(10);
        $fdisplay(log, "arp_disabled %0d", eth_cycle);
        request_arp(48'h02AA55AA55AA, 32'h0A000001);
        wait_eth(500);
        $fdisplay(log, "arp_enabled %0d", eth_cycle);
        @(negedge dsp_clk) enable = 1'b1;
        wait_arp;
        wait_idle;

        // eth_tx_clk reset inside a reply, which is lost, and a reply right after the release
        request_arp(48'h123456789ABC, 32'h7F000001);
        wait_frame_bytes(30);
        $fdisplay(log, "expect_error 1");
        reset_eth(4, 1'b0);
        request_arp(48'hCBA987654321, 32'h7F000002);
        write_report(22, -1);
        wait_arp;
        wait_idle;

        finish_run;
    end

endmodule
