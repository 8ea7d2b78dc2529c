    // pulse widths of the domain resets
    integer pulse_length [0:5];
    integer pulse_count  [0:5];
    integer lane_writes  [0:1];
    integer check_starts [0:1];
    reg [15:0] started_length = 16'd0;

    initial begin : clear_counts
        integer d;
        for (d = 0; d < 6; d = d + 1) begin
            pulse_length[d] = 0;
            pulse_count[d]  = 0;
        end
        lane_writes[0] = 0;
        lane_writes[1] = 0;
        check_starts[0] = 0;
        check_starts[1] = 0;
    end

    always @(posedge clk) begin : pulse_monitor
        integer d;
        for (d = 0; d < 6; d = d + 1) begin
            if (domain_reset[d] === 1'b1) begin
                pulse_count[d] = pulse_count[d] + 1;
            end else if (pulse_count[d] != 0) begin
                pulse_length[d] = pulse_count[d];
                pulse_count[d]  = 0;
            end
        end
        if (lane_delay_write[0])
            lane_writes[0] = lane_writes[0] + 1;
        if (lane_delay_write[1])
            lane_writes[1] = lane_writes[1] + 1;
        if (lane_check_start[0])
            check_starts[0] = check_starts[0] + 1;
        if (lane_check_start[1])
            check_starts[1] = check_starts[1] + 1;
        if (lane_check_start != 2'b00)
            started_length = lane_check_length;
    end

    // an interrupt event raised in the very cycle of its clear
    reg race_armed = 1'b0;
    always @(posedge clk) begin
        report_sent <= race_armed && dut.host_port.state == 2'd2 && dut.host_port.sclk_rise &&
                       dut.host_port.count_next == 6'd56;
    end

    // occasion_ms moves by exactly one at every step
    reg [31:0] last_occasion_ms = 32'd0;
    always @(posedge clk) begin
        if (!rst && occasion_ms != last_occasion_ms) begin
            if (occasion_ms != last_occasion_ms + 32'd1) begin
                $display("ERROR t=%0d occasion_ms stepped from %0d to %0d", cycle, last_occasion_ms, occasion_ms);
                errors = errors + 1;
            end
            last_occasion_ms <= occasion_ms;
        end
        if (rst)
            last_occasion_ms <= 32'd0;
    end

    // latencies quoted in the specification
    integer busy_start = 0;
    integer busy_starts = 0;
    integer busy_longest = 0;
    integer arm_longest = 0;
    integer replay_start = 0;
    integer replay_longest = 0;
    reg     busy_last = 1'b0;

    always @(posedge clk) begin : latency_monitor
        integer g;
        busy_last <= dut.commit_busy;
        if (dut.commit_busy && !busy_last) begin
            busy_start = cycle;
            busy_starts = busy_starts + 1;
        end
        if (!dut.commit_busy && busy_last && cycle - busy_start > busy_longest)
            busy_longest = cycle - busy_start;
        for (g = 0; g < 2; g = g + 1) begin
            if (dut.occasions.state == 5'd14 && dut.occasions.grp == g[0] && dut.occasions.grp_arm &&
                cycle - last_marker[g] > arm_longest)
                arm_longest = cycle - last_marker[g];
            if (replay_req[g])
                replay_start = cycle;
            if (replay_valid[g] && cycle - replay_start > replay_longest)
                replay_longest = cycle - replay_start;
        end
    end

    final begin
        $display("latency commit check %0d cycles, marker to arm %0d cycles, replay %0d cycles",
                 busy_longest, arm_longest, replay_longest);
    end

    reg        readout_seen = 1'b0;
    always @(posedge clk)
        if (readout_req)
            readout_seen <= 1'b1;

    task automatic test_registers;
        reg [31:0] data;
        reg [31:0] masks [0:9];
        integer    i;
        begin
            check_read("ID", 15'h0000, 32'h50524348);
            check_read("BUILD", 15'h0001, {16'd0, 8'd1, OFFSETS[7:0]});
            link_locked = 2'b01;
            group_valid = 2'b10;
            pll_locked  = 2'b11;
            check_read("STATUS", 15'h0002, 32'h00000039);

            // beam fields keep only their bits
            masks[0] = 32'hffffffff; masks[1] = 32'hffffffff; masks[2] = 32'h00000fff;
            masks[3] = 32'h03ff03ff; masks[4] = 32'h000003ff; masks[5] = 32'h0000000f;
            masks[6] = 32'h0000001f; masks[7] = 32'h0000ffff; masks[8] = 32'hffffffff;
            masks[9] = 32'hffffffff;
            for (i = 0; i < 10; i = i + 1)
                spi_write(15'h0130 + i, 32'hffffffff);
            for (i = 0; i < 10; i = i + 1)
                check_read("beam 3 field", 15'h0130 + i, masks[i]);
            spi_write(15'h013a, 32'h12345678);
            check_read("beam offset 10", 15'h013a, 32'd0);
            spi_write(15'h01f9, 32'ha5a5a5a5);
            check_read("beam 15 mask high", 15'h01f9, 32'ha5a5a5a5);
            check_read("beam 14 untouched", 15'h01e9, 32'd0);

            // schedule and sequence
            spi_write(15'h0010, 32'hffffffff);
            check_read("SCHED_PERIOD", 15'h0010, 32'h000007ff);
            spi_write(15'h0011, 32'h12345678);
            check_read("SCHED_START", 15'h0011, 32'h12345678);
            spi_write(15'h0012, 32'hffffffff);
            check_read("SCHED_LENGTH", 15'h0012, 32'h0000001f);
            spi_write(15'h0025, 32'h000000f7);
            check_read("SEQUENCE[5]", 15'h0025, 32'h00000007);
            expect_equal("sequence output", dut.sched_sequence[23:20], 4'h7);
            check_read("COMMIT reads zero", 15'h0013, 32'd0);

            // lanes
            spi_write(15'h0208, 32'h000000ff);
            check_read("LANE_DELAY_A[8]", 15'h0208, 32'h0000007f);
            expect_equal("lane A 8 output", lane_delay_a[62:56], 7'h7f);
            spi_write(15'h0213, 32'h00000055);
            check_read("LANE_DELAY_B[3]", 15'h0213, 32'h00000055);
            expect_equal("lane B 3 output", lane_delay_b[27:21], 7'h55);
            check_read("lane 9 unmapped", 15'h0209, 32'd0);
            expect_equal("lane A write strobes", lane_writes[0], 1);
            expect_equal("lane B write strobes", lane_writes[1], 1);

            // lane check
            spi_write(15'h0224, 32'hffffa35c);
            check_read("LANE_PATTERN", 15'h0224, 32'h0000a35c);
            expect_equal("pattern output", lane_pattern, 16'ha35c);
            spi_write(15'h0225, 32'h12340002);
            check_read("LANE_CHECK reads zero", 15'h0225, 32'd0);
            expect_equal("link A check starts", check_starts[0], 0);
            expect_equal("link B check starts", check_starts[1], 1);
            expect_equal("check length", started_length, 16'h1234);
            lane_check_running = 2'b01;
            lane_check_valid   = 2'b10;
            lane_counts_a      = 32'h0123abcd;
            lane_counts_b      = 32'hfedc5678;
            check_read("LANE_CHECK_STATUS", 15'h0226, 32'h00000009);
            check_read("LANE_COUNTS_A", 15'h0227, 32'h0123abcd);
            check_read("LANE_COUNTS_B", 15'h0228, 32'hfedc5678);
            check_read("after LANE_COUNTS_B unmapped", 15'h0229, 32'd0);

            // counters
            link_a_errors  = 32'h11112222;
            link_a_resyncs = 32'h00000003;
            link_b_errors  = 32'h33334444;
            link_b_resyncs = 32'h00000005;
            reports_sent   = 32'h00000777;
            check_read("LINK_A_ERRORS", 15'h0220, 32'h11112222);
            check_read("LINK_A_RESYNCS", 15'h0221, 32'h00000003);
            check_read("LINK_B_ERRORS", 15'h0222, 32'h33334444);
            check_read("LINK_B_RESYNCS", 15'h0223, 32'h00000005);
            check_read("REPORTS_SENT", 15'h0308, 32'h00000777);
            check_read("DROPPED", 15'h0015, 32'd0);

            // network registers, locked while the MAC is enabled
            spi_write(15'h0301, 32'hffff0a0b);
            spi_write(15'h0302, 32'h0c0d0e0f);
            spi_write(15'h0303, 32'h00001a1b);
            spi_write(15'h0304, 32'h1c1d1e1f);
            spi_write(15'h0305, 32'hc0a80102);
            spi_write(15'h0306, 32'hc0a80101);
            spi_write(15'h0307, 32'h9c419c40);
            check_read("BOARD_MAC_HI", 15'h0301, 32'h00000a0b);
            check_read("PORTS", 15'h0307, 32'h9c419c40);
            expect_equal("board mac output", board_mac, 48'h0a0b0c0d0e0f);
            expect_equal("host mac output", host_mac, 48'h1a1b1c1d1e1f);
            expect_equal("ports output", {readout_port, report_port}, 32'h9c419c40);
            spi_write(15'h0300, 32'hffffffff);
            check_read("MAC_CTRL", 15'h0300, 32'h00000001);
            spi_write(15'h0305, 32'h0a000001);
            check_read("BOARD_IP locked", 15'h0305, 32'hc0a80102);
            expect_equal("board ip output locked", board_ip, 32'hc0a80102);
            spi_write(15'h0300, 32'h00000000);
            spi_write(15'h0305, 32'h0a000001);
            check_read("BOARD_IP unlocked", 15'h0305, 32'h0a000001);
            expect_equal("board ip output", board_ip, 32'h0a000001);

            // readout request
            spi_write(15'h0400, 32'h00001234);
            spi_write(15'h0401, 32'hffffffff);
            spi_write(15'h0402, 32'hffffffa5);
            spi_write(15'h0403, 32'hffffffff);
            check_read("READOUT_FIRST", 15'h0400, 32'h00001234);
            check_read("READOUT_COUNT", 15'h0401, 32'h000003ff);
            check_read("READOUT_MASK", 15'h0402, 32'h000000a5);
            check_read("READOUT_CTRL", 15'h0403, 32'h00000001);
            expect_equal("capture freeze", capture_freeze, 1'b1);
            readout_busy = 1'b1;
            spi_write(15'h0404, 32'h1);
            check_read("READOUT_STATE refused", 15'h0405, 32'h00000003);
            expect_equal("no readout request while busy", readout_seen, 1'b0);
            readout_busy = 1'b0;
            spi_write(15'h0404, 32'h1);
            check_read("READOUT_STATE accepted", 15'h0405, 32'h00000000);
            expect_equal("readout request", readout_seen, 1'b1);
            expect_equal("readout fields", {readout_first, readout_count, readout_mask}, {32'h1234, 10'h3ff, 8'ha5});

            // interrupts, clear by writing one
            spi_write(15'h0005, 32'hffffffff);
            check_read("IRQ_ENABLE", 15'h0005, 32'h000000ff);
            @(posedge clk) link_lost = 2'b10;
            @(posedge clk) link_lost = 2'b00;
            wait_cycles(3);
            expect_equal("host_irq raised", host_irq, 1'b1);
            check_read("IRQ_STATUS link lost", 15'h0004, 32'h00000004);
            spi_write(15'h0004, 32'h00000004);
            wait_cycles(3);
            check_read("IRQ_STATUS cleared", 15'h0004, 32'h00000000);
            expect_equal("host_irq cleared", host_irq, 1'b0);
            race_armed = 1'b1;
            spi_write(15'h0004, 32'h00000001);
            race_armed = 1'b0;
            check_read("IRQ_STATUS set wins over clear", 15'h0004, 32'h00000001);
            spi_write(15'h0004, 32'h0000000f);
            check_read("IRQ_STATUS cleared again", 15'h0004, 32'h00000000);

            // unmapped space and the flash block read zero
            spi_write(15'h0500, 32'hffffffff);
            check_read("flash block", 15'h0500, 32'd0);
            check_read("unmapped", 15'h7fff, 32'd0);
            check_read("unmapped beam page", 15'h00ff, 32'd0);

            // a frame cut short writes nothing
            spi_frame(1'b0, 15'h0011, 32'hdeadbeef, 40, data);
            check_read("cut frame", 15'h0011, 32'h12345678);

            // domain reset pulses
            spi_write(15'h0003, 32'h0000001f);
            wait_cycles(40);
            for (i = 0; i < 5; i = i + 1)
                expect_equal("domain reset pulse length", pulse_length[i], 16);
            expect_equal("dsp reset untouched", pulse_length[5], 0);
            check_read("RESET reads zero", 15'h0003, 32'd0);

            // dsp reset: every register returns to its reset value
            spi_write(15'h0003, 32'h00000020);
            wait_cycles(40);
            expect_equal("dsp reset pulse length", pulse_length[5], 16);
            wait_cycles(600);
            check_read("IRQ_ENABLE after dsp reset", 15'h0005, 32'd0);
            check_read("SCHED_START after dsp reset", 15'h0011, 32'd0);
            check_read("beam after dsp reset", 15'h0130, 32'd0);
            check_read("lane after dsp reset", 15'h0208, 32'd0);
            check_read("LANE_PATTERN after dsp reset", 15'h0224, 32'd0);
            expect_equal("pattern output after dsp reset", lane_pattern, 16'd0);
            check_read("MAC_CTRL after dsp reset", 15'h0300, 32'd0);
            check_read("READOUT_CTRL after dsp reset", 15'h0403, 32'd0);
            expect_equal("lane output after dsp reset", lane_delay_a, 63'd0);
        end
    endtask

    task automatic test_resets;
        reg [31:0] data;
        begin
            spi_write(15'h0011, 32'h00000001);
            check_read("before reset", 15'h0011, 32'h00000001);

            // a frame that began in reset is ignored
            tb_rst = 1'b1;
            wait_cycles(20);
            fork
                spi_write(15'h0011, 32'hcafe0001);
                begin
                    #(spi_half * 2.0 * 10.0);
                    tb_rst = 1'b0;
                end
            join
            wait_cycles(600);
            check_read("frame begun in reset", 15'h0011, 32'd0);

            // a reset in the middle of a frame cuts it
            spi_write(15'h0011, 32'h00000002);
            fork
                spi_write(15'h0011, 32'hcafe0002);
                begin
                    #(spi_half * 2.0 * 50.0);
                    tb_rst = 1'b1;
                    wait_cycles(20);
                    tb_rst = 1'b0;
                end
            join
            wait_cycles(600);
            check_read("frame cut by reset", 15'h0011, 32'd0);

            // an access in the first cycle after the reset ends is served
            spi_write(15'h0132, 32'h00000123);
            tb_rst = 1'b1;
            wait_cycles(20);
            tb_rst = 1'b0;
            @(negedge rst);
            spi_write(15'h0011, 32'hcafe0003);
            check_read("first cycle after reset", 15'h0011, 32'hcafe0003);

            // a read in the first cycle after reset returns the reset value of a beam field
            tb_rst = 1'b1;
            wait_cycles(20);
            tb_rst = 1'b0;
            @(negedge rst);
            spi_read(15'h0132, data);
            expect_equal("beam read in the first cycle after reset", data, 32'd0);
            check_read("ID after reset", 15'h0000, 32'h50524348);
        end
    endtask

    task automatic start_groups(input integer skew);
        begin
            start_group(0, 1000);
            start_group(1, 1000 + skew);
            wait_ms(3);
        end
    endtask

    task automatic expect_status(input string what, input [31:0] status, input [3:0] code,
                                 input [15:0] occasion, input [3:0] beam);
        begin
            $display("t=%0d %0s status 0x%08h", cycle, what, status);
            if (code == 4'd0) begin
                expect_equal({what, " accepted"}, status[2:0], 3'b010);
            end else begin
                expect_equal({what, " rejected"}, status[2:0], 3'b100);
                expect_equal({what, " check"}, status[7:4], code);
            end
            expect_equal({what, " occasion"}, status[31:16], occasion);
            expect_equal({what, " beam"}, status[11:8], beam);
        end
    endtask

    task automatic test_accept;
        reg [31:0] now;
        reg [31:0] status;
        reg [31:0] data;
        integer    f0;
        integer    f;
        integer    r;
        begin
            start_groups(33750);
            simple_beam(0, 600, 1);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 1);
            set_sequence(0, 0);
            spi_write(15'h0005, 32'hf);
            f0 = fills;
            commit(status);
            expect_status("commit", status, 0, 0, 0);
            check_read("IRQ commit done", 15'h0004, 32'h00000002);
            wait_ms(14);

            checks = checks + 1;
            if (fills - f0 < 8)
                fail("too few occasions filled");
            for (f = f0; f < fills; f = f + 1) begin
                expect_equal("occasion number", fill_q[f], f - f0);
                expect_equal("start ms", fill_start[f], now + 5 + (f - f0));
                expect_equal("beam", fill_beam[f], 0);
                expect_equal("ring order", fill_id[f], (f - f0) % 4);
            end
            check_fill_fields(f0);
            for (r = 0; r < 4; r = r + 1)
                if (rec_valid[r])
                    check_record_exports(r, 0);
            check_arms(0);
            check_retunes(0, f0, fills - 3);
            check_retunes(1, f0, fills - 3);
            check_read("DROPPED", 15'h0015, 32'd0);
            spi_read(15'h0002, data);
            expect_equal("schedule running", data[6], 1'b1);
        end
    endtask

    task automatic test_reject;
        reg [31:0] now;
        reg [31:0] status;
        integer    f0;
        integer    f;
        begin
            start_groups(20000);
            simple_beam(0, 100, 1);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 1);
            set_sequence(0, 0);
            commit(status);
            expect_status("baseline", status, 0, 0, 0);
            f0 = fills;

            // order: three repetitions every two ms
            simple_beam(1, 100, 3);
            spi_read(15'h0006, now);
            set_schedule(2, now + 40, 1);
            set_sequence(0, 1);
            commit(status);
            expect_status("order", status, 1, 1, 1);

            // spacing: delay falls from 1000 to 200 from one ms to the next
            simple_beam(2, 1000, 1);
            simple_beam(3, 200, 1);
            set_schedule(1, now + 40, 2);
            set_sequence(0, 2);
            set_sequence(1, 3);
            commit(status);
            expect_status("spacing", status, 2, 1, 3);

            // spacing just met from beam 2 to 3, the jump to beam 4 then fails at occasion 3
            simple_beam(4, 2000, 1);
            simple_beam(2, 2560 - SPACING_MIN, 1);
            simple_beam(3, 0, 1);
            set_schedule(1, now + 40, 3);
            set_sequence(2, 4);
            commit(status);
            expect_status("spacing at the limit", status, 2, 3, 2);
            simple_beam(2, 2561 - SPACING_MIN, 1);
            commit(status);
            expect_status("spacing one sample short", status, 2, 1, 3);

            // record: delay 2000 every ms keeps more than four records
            set_schedule(1, now + 40, 1);
            set_sequence(0, 4);
            commit(status);
            expect_status("record", status, 4, 4, 4);

            // beam fields out of range
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd1, 10'd2, 10'd13, 4'd0, 5'd1, 16'h100, 64'h1);
            set_sequence(0, 5);
            commit(status);
            expect_status("step 0", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd839, 10'd2, 10'd13, 4'd1, 5'd1, 16'h100, 64'h1);
            commit(status);
            expect_status("root 839", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd2560, 10'd5, 10'd2, 10'd13, 4'd1, 5'd1, 16'h100, 64'h1);
            commit(status);
            expect_status("delay 2560", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd420, 4'd1, 5'd1, 16'h100, 64'h1);
            commit(status);
            expect_status("ncs 420", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd13, 4'd9, 5'd1, 16'h100, 64'h1);
            commit(status);
            expect_status("step 9", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd13, 4'd1, 5'd17, 16'h100, 64'h1);
            commit(status);
            expect_status("repetitions 17", status, 5, 0, 5);

            // preamble mask: ncs 100 gives 8 shifts per root, so p must stay below 16
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd100, 4'd1, 5'd1, 16'h100, 64'h10000);
            commit(status);
            expect_status("preamble 16 with ncs 100", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd0, 4'd1, 5'd1, 16'h100, 64'h4);
            commit(status);
            expect_status("preamble 2 with ncs 0", status, 5, 0, 5);
            set_beam(5, 32'h1, 32'h1, 12'd100, 10'd5, 10'd2, 10'd27, 4'd1, 5'd1, 16'h100, 64'h8000000000000000);
            commit(status);
            expect_status("preamble 63 with ncs 27", status, 5, 0, 5);

            // a bad beam used only at the second place of the sequence
            set_schedule(1, now + 40, 2);
            set_sequence(0, 3);
            set_sequence(1, 5);
            commit(status);
            expect_status("bad beam second", status, 5, 1, 5);

            // schedule fields
            set_schedule(0, now + 40, 1);
            commit(status);
            expect_status("period 0", status, 6, 0, 0);
            set_schedule(1025, now + 40, 1);
            commit(status);
            expect_status("period 1025", status, 6, 0, 0);
            set_schedule(1, now + 40, 17);
            commit(status);
            expect_status("length 17", status, 6, 0, 0);

            // a rejected commit changes nothing
            wait_ms(6);
            checks = checks + 1;
            if (fills - f0 < 3)
                fail("baseline schedule stopped");
            for (f = f0; f < fills; f = f + 1)
                expect_equal("baseline beam kept", fill_beam[f], 0);
            check_arms(0);
            check_read("DROPPED", 15'h0015, 32'd0);

            // a shadow write during a check is refused and flagged; frames at 33 MHz
            // land inside the check, the read path is not used at that rate
            simple_beam(6, 100, 1);
            set_schedule(1, now + 200, 16);
            for (f = 0; f < 16; f = f + 1)
                set_sequence(f, 6);
            spi_write(15'h0013, 32'd1);
            spi_half = 15.0;
            spi_write(15'h0162, 32'd5);
            spi_half = 50.0;
            check_read("beam write refused during check", 15'h0162, 32'd100);
            spi_read(15'h0014, status);
            expect_equal("write refused flag", status[3], 1'b1);
            expect_status("long commit", status, 0, 0, 6);

            // a second commit during a check starts no second check
            f = busy_starts;
            spi_write(15'h0013, 32'd1);
            spi_half = 15.0;
            spi_write(15'h0013, 32'd1);
            spi_half = 50.0;
            wait_cycles(2000);
            expect_equal("one check for two commits", busy_starts - f, 1);
            spi_read(15'h0014, status);
            expect_equal("refused flag cleared by the next commit", status[3], 1'b0);
        end
    endtask

    task automatic test_settling;
        reg [31:0] now;
        reg [31:0] status;
        begin
            start_groups(20000);
            simple_beam(5, 2560 - SPACING_MIN, 1);
            simple_beam(6, 0, 1);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 2);
            set_sequence(0, 5);
            set_sequence(1, 6);
            commit(status);
            if (SETTLE_OVERRIDE > SPACING_MIN - 2048)
                expect_status("settling", status, 3, 1, 6);
            else
                expect_status("settling met", status, 0, 0, 5);
        end
    endtask

    task automatic test_transition;
        reg [31:0] now;
        reg [31:0] status;
        integer    f;
        integer    last_old;
        integer    first_new;
        begin
            start_groups(40000);
            simple_beam(0, 600, 1);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 1);
            set_sequence(0, 0);
            commit(status);
            expect_status("first commit", status, 0, 0, 0);
            wait_ms(6);
            check_fill_fields(0);

            // the same beam moves its window to delay 0
            spi_write(15'h0102, 32'd0);
            commit(status);
            expect_equal("second commit accepted", status[2:0], 3'b010);
            beam_delay[0] = 12'd0;
            wait_ms(8);

            last_old  = -1;
            first_new = -1;
            for (f = 0; f < fills; f = f + 1) begin
                if (fill_delay[f] == 12'd600)
                    last_old = f;
                else if (first_new < 0)
                    first_new = f;
            end
            checks = checks + 1;
            if (last_old < 0 || first_new < 0 || first_new != last_old + 1) begin
                fail("transition not found in the fill log");
            end else begin
                expect_equal("one idle ms", fill_start[first_new], fill_start[last_old] + 2);
                expect_equal("first new occasion", fill_q[first_new], fill_q[last_old] + 2);
                expect_equal("status occasion", status[31:16], fill_q[first_new]);
                for (f = first_new; f < fills; f = f + 1) begin
                    expect_equal("new delay", fill_delay[f], 0);
                    expect_equal("new occasions in order", fill_q[f], fill_q[first_new] + (f - first_new));
                end
            end
            check_arms(0);
            check_retunes(0, 0, fills - 3);
            check_retunes(1, 0, fills - 3);
            check_read("DROPPED", 15'h0015, 32'd0);
        end
    endtask

    task automatic test_relock;
        reg [31:0] now;
        reg [31:0] status;
        reg [31:0] b_before;
        integer    a;
        integer    last_b;
        integer    relock_arm;
        begin
            start_groups(33750);
            marker_jitter[1] = 3;
            simple_beam(0, 300, 2);
            spi_read(15'h0006, now);
            set_schedule(2, now + 5, 1);
            set_sequence(0, 0);
            commit(status);
            expect_status("commit", status, 0, 0, 0);
            wait_ms(5);

            // group A drops out, then returns 0.7 ms after a marker of B
            stop_group(0);
            wait_ms(5);
            @(posedge ms_marker[1]);
            wait_cycles(4);
            b_before = dut.occasions.group_ms[63:32];
            wait_cycles(78750 - 8);
            relock_arm = arms;
            start_group(0, 0);
            wait_ms(7);

            // B kept counting one per marker
            last_b = -1;
            for (a = 0; a < arms; a = a + 1) begin
                if (arm_log_group[a] == 1'b1) begin
                    if (last_b >= 0)
                        expect_equal("group B numbering", arm_log_ms[a], arm_log_ms[last_b] + 1);
                    last_b = a;
                end
            end
            // A took the nearest number, which is B's next one
            for (a = relock_arm; a < arms && arm_log_group[a] != 1'b0; a = a + 1)
                ;
            checks = checks + 1;
            if (a >= arms)
                fail("group A never relocked");
            else
                expect_equal("group A number after relock", arm_log_ms[a], b_before + 1);
            check_arms(0);
            check_windows(occasion_ms - 1);
            check_read("DROPPED", 15'h0015, 32'd0);
        end
    endtask

    // every occasion that has ended got each window of both groups once, taken or retired,
    // unless no window of it was taken and it was closed
    task automatic check_windows(input [31:0] before_ms);
        integer f;
        integer g;
        begin
            for (f = 0; f < fills; f = f + 1) begin
                if (fill_start[f] + fill_reps[f] <= before_ms) begin
                    for (g = 0; g < 2; g = g + 1) begin
                        checks = checks + 1;
                        if (taken[0][f] + taken[1][f] == 0 && retired[g][f] != 0) begin
                            $display("ERROR group %0d occasion %0d: %0d windows retired, none taken", g, fill_q[f],
                                     retired[g][f]);
                            errors = errors + 1;
                        end else if (taken[0][f] + taken[1][f] != 0 && taken[g][f] + retired[g][f] != fill_reps[f]) begin
                            $display("ERROR group %0d occasion %0d: %0d windows taken and %0d retired, %0d expected",
                                     g, fill_q[f], taken[g][f], retired[g][f], fill_reps[f]);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
    endtask

    // A group returns with its first marker `offset` cycles after a marker of the other group,
    // or before it when negative. Its number is then that of the other's nearest marker, and it
    // takes every window from the millisecond of that marker on, the first one late.
    task automatic relock(input integer g, input integer offset);
        integer    a;
        integer    first;
        integer    first_late;
        integer    f;
        integer    l;
        integer    near;
        integer    after;
        integer    window_now;
        integer    given;
        reg [31:0] last_ms;
        begin
            @(posedge ms_marker[g]);
            wait_cycles(MS_CYCLES / 3);
            stop_group(g);
            wait_ms(3);
            @(posedge ms_marker[1 - g]);
            @(negedge clk);
            first = arms;
            first_late = lates;
            marker_count[g] = MS_CYCLES + offset - 1;
            marker_run[g]   = 1'b1;

            // framing locks a few cycles before its marker reaches the controller
            wait_cycles(MS_CYCLES + offset - 8);
            group_locked[g] = 1'b1;
            wait_ms(7);

            for (a = first; a < arms && arm_log_group[a] != g[0]; a = a + 1)
                ;
            checks = checks + 1;
            if (a >= arms) begin
                fail("group never relocked");
            end else begin
                near = -1;
                for (f = first; f < arms; f = f + 1)
                    if (arm_log_group[f] != g[0] && arm_log_cycle[f] - arm_log_cycle[a] < MS_CYCLES / 2 &&
                        arm_log_cycle[a] - arm_log_cycle[f] < MS_CYCLES / 2)
                        near = f;
                checks = checks + 1;
                if (near < 0) begin
                    fail("no marker of the other group near the first marker");
                end else begin
                    expect_equal("first marker after the other's", arm_log_cycle[a] - arm_log_cycle[near], offset);
                    expect_equal("number after relock", arm_log_ms[a], arm_log_ms[near]);
                end
                window_now = 0;
                for (f = 0; f < fills; f = f + 1) begin
                    last_ms = fill_start[f] + fill_reps[f] - 1;
                    if (fill_start[f] <= arm_log_ms[a] && last_ms >= arm_log_ms[a])
                        window_now = 1;
                    if (last_ms >= arm_log_ms[a] && last_ms + 1 < occasion_ms) begin
                        after = (fill_start[f] >= arm_log_ms[a]) ? fill_reps[f] : last_ms - arm_log_ms[a] + 1;
                        $display("t=%0d group %0d offset %0d relocked at ms %0d, occasion %0d at ms %0d: %0d taken, %0d retired",
                                 cycle, g, offset, arm_log_ms[a], fill_q[f], fill_start[f], taken[g][f], retired[g][f]);
                        expect_equal("windows taken after the return", taken[g][f], after);
                    end
                end
                given = 0;
                for (l = first_late; l < lates; l = l + 1)
                    if (late_log_group[l] == g[0])
                        given = given + 1;
                expect_equal("late arms at the return", given, window_now);
            end
        end
    endtask

    // stop a group a third of a millisecond after its marker of ms
    task automatic stop_in(input integer g, input [31:0] ms);
        reg found;
        begin
            found = 1'b0;
            while (!found) begin
                @(posedge ms_marker[g]);
                wait_cycles(4);
                found = dut.occasions.group_ms[g*32 +: 32] == ms;
            end
            wait_cycles(MS_CYCLES / 3 - 4);
            stop_group(g);
        end
    endtask

    // A stopped group locks again with its first marker `offset` cycles after the other group's
    // marker of ms, or before it when negative, so that the marker is numbered ms.
    task automatic relock_in(input integer g, input [31:0] ms, input integer offset);
        begin
            while (occasion_ms != ms - 2)
                @(posedge clk);
            @(posedge ms_marker[1 - g]);
            @(negedge clk);
            marker_count[g] = MS_CYCLES + offset - 1;
            marker_run[g]   = 1'b1;
            wait_cycles(MS_CYCLES + offset - 8);
            group_locked[g] = 1'b1;
            @(posedge ms_marker[g]);
        end
    endtask

    // late arm of group g after its first marker, numbered ms, with the window of fill f
    task automatic check_late(input integer g, input [31:0] ms, input integer f, input integer from_late,
                              input integer from_retire, input integer from_arm);
        integer l;
        integer r;
        integer a;
        integer given;
        integer strobe;
        integer next_arm;
        begin
            given = 0;
            strobe = -1;
            for (l = from_late; l < lates; l = l + 1)
                if (late_log_group[l] == g[0]) begin
                    given = given + 1;
                    strobe = l;
                end
            expect_equal("late arms of the relock", given, 1);
            if (strobe >= 0) begin
                $display("t=%0d group %0d late arm %0d cycles after its marker of ms %0d, delay %0d, occasion %0d",
                         late_log_cycle[strobe], g, late_log_cycle[strobe] - late_log_marker[strobe],
                         late_log_ms[strobe], late_log_delay[strobe], fill_q[late_log_fill[strobe]]);
                expect_equal("late arm ms", late_log_ms[strobe], ms);
                expect_equal("late arm fill", late_log_fill[strobe], f);
                expect_equal("late arm delay", late_log_delay[strobe], fill_delay[f]);
                expect_equal("late arm last", late_log_last[strobe], ms == fill_start[f] + fill_reps[f] - 1);
                expect_equal("arm_valid with the late arm", late_log_valid[strobe], 1'b0);
                checks = checks + 1;
                if (late_log_cycle[strobe] - late_log_marker[strobe] > 100 ||
                    late_log_cycle[strobe] < late_log_marker[strobe])
                    fail("late arm not within 100 cycles after the marker");
                for (r = from_retire; r < retires; r = r + 1)
                    if (retire_log_group[r] == g[0] && retire_log_fill[r] == f &&
                        retire_log_cycle[r] > late_log_cycle[strobe]) begin
                        $display("ERROR t=%0d group %0d occasion %0d retired after the late arm", retire_log_cycle[r],
                                 g, fill_q[f]);
                        errors = errors + 1;
                    end
            end

            // the arm for the next millisecond at the following marker
            next_arm = -1;
            for (a = from_arm; a < arms; a = a + 1)
                if (arm_log_group[a] == g[0] && arm_log_ms[a] == ms + 1 && next_arm < 0)
                    next_arm = a;
            checks = checks + 1;
            if (next_arm < 0) begin
                fail("no marker after the relock marker");
            end else begin
                expect_equal("arm after the late arm", arm_log_valid[next_arm], ms + 1 < fill_start[f] + fill_reps[f]);
                if (ms + 1 < fill_start[f] + fill_reps[f]) begin
                    expect_equal("arm after the late arm, delay", arm_log_delay[next_arm], fill_delay[f]);
                    expect_equal("arm after the late arm, fill", arm_log_fill[next_arm], f);
                    expect_equal("arm after the late arm, last", arm_log_last[next_arm],
                                 ms + 1 == fill_start[f] + fill_reps[f] - 1);
                end
            end
        end
    endtask

    // fill whose occasion starts in ms
    function automatic integer fill_at(input [31:0] ms);
        integer f;
        begin
            fill_at = -1;
            for (f = 0; f < fills; f = f + 1)
                if (fill_start[f] == ms)
                    fill_at = f;
        end
    endfunction

    task automatic test_late_arm;
        reg [31:0] now;
        reg [31:0] status;
        reg [31:0] first_start;
        reg [31:0] start;
        integer    f;
        integer    k;
        integer    r;
        integer    found;
        integer    step;
        integer    from_late;
        integer    from_retire;
        integer    from_arm;
        begin
            // B behind A, occasions of four windows every 6 ms
            start_groups(22500);
            simple_beam(0, 1200, 4);
            spi_read(15'h0006, now);
            set_schedule(6, now + 5, 1);
            set_sequence(0, 0);
            commit(status);
            expect_status("commit", status, 0, status[31:16], 0);
            first_start = now + 5 + 6 * status[31:16];

            // B relocks with its marker ahead of A's in the second window of an occasion
            start = first_start + 6;
            stop_in(1, start - 2);
            from_late = lates;
            from_retire = retires;
            from_arm = arms;
            relock_in(1, start + 1, -22500);
            wait_cycles(2 * MS_CYCLES + 100);
            f = fill_at(start);
            checks = checks + 1;
            if (f < 0) begin
                fail("occasion of the first relock not filled");
            end else begin
                check_late(1, start + 1, f, from_late, from_retire, from_arm);
                expect_equal("ahead: windows retired", retired[1][f], 1);
                expect_equal("ahead: windows taken", taken[1][f], 3);
            end

            // B relocks with its marker behind A's in the last window of the next occasion
            start = start + 6;
            stop_in(1, start - 2);
            from_late = lates;
            from_retire = retires;
            from_arm = arms;
            relock_in(1, start + 3, 22500);
            wait_cycles(MS_CYCLES + 100);
            f = fill_at(start);
            checks = checks + 1;
            if (f < 0) begin
                fail("occasion of the second relock not filled");
            end else begin
                check_late(1, start + 3, f, from_late, from_retire, from_arm);
                expect_equal("behind: windows retired", retired[1][f], 3);
                expect_equal("behind: windows taken", taken[1][f], 1);
            end

            // B down over a whole occasion. Its window of ms m is retired at the step of
            // occasion_ms to m + 1. It returns in a millisecond without a window.
            start = start + 12;
            stop_in(1, start - 2);
            from_late = lates;
            from_retire = retires;
            from_arm = arms;
            relock_in(1, start + 5, 22500);
            wait_cycles(MS_CYCLES + 100);
            f = fill_at(start);
            checks = checks + 1;
            if (f < 0) begin
                fail("occasion of the third relock not filled");
            end else begin
                expect_equal("down: windows retired", retired[1][f], 4);
                expect_equal("down: windows taken", taken[1][f], 0);
                k = 0;
                for (r = from_retire; r < retires; r = r + 1)
                    if (retire_log_group[r] == 1'b1 && retire_log_fill[r] == f) begin
                        if (k < 4) begin
                            step = step_cycle[(start + k + 1) & 32'hfff];
                            $display("t=%0d group 1 window of ms %0d retired %0d cycles after the step to ms %0d",
                                     retire_log_cycle[r], start + k, retire_log_cycle[r] - step, start + k + 1);
                            checks = checks + 1;
                            if (retire_log_cycle[r] < step || retire_log_cycle[r] >= step + 1000) begin
                                $display("ERROR group 1 window of ms %0d not retired at the step of occasion_ms to %0d",
                                         start + k, start + k + 1);
                                errors = errors + 1;
                            end
                        end
                        k = k + 1;
                    end
                expect_equal("down: retire strobes", k, 4);
                for (r = from_late; r < lates; r = r + 1)
                    if (late_log_group[r] == 1'b1) begin
                        $display("ERROR t=%0d late arm of group 1 for ms %0d, which has no window", late_log_cycle[r],
                                 late_log_ms[r]);
                        errors = errors + 1;
                    end
                checks = checks + 1;
                found = -1;
                for (r = from_arm; r < arms; r = r + 1)
                    if (arm_log_group[r] == 1'b1 && arm_log_ms[r] == start + 6 && found < 0)
                        found = r;
                if (found < 0) begin
                    fail("no marker of B in the occasion after its return");
                end else begin
                    expect_equal("arm after the return", arm_log_valid[found], 1'b1);
                    expect_equal("arm after the return, fill", arm_log_fill[found], fill_at(start + 6));
                end
            end

            wait_ms(6);
            check_arms(0);
            check_windows(occasion_ms - 1);
            check_read("DROPPED", 15'h0015, 32'd0);
        end
    endtask

    task automatic test_relock_phase;
        reg [31:0] now;
        reg [31:0] status;
        begin
            start_groups(22500);
            simple_beam(0, 300, 2);
            spi_read(15'h0006, now);
            set_schedule(2, now + 5, 1);
            set_sequence(0, 0);
            commit(status);
            expect_status("commit", status, 0, 0, 0);
            wait_ms(6);

            // B 0.2 ms behind A, a cycle ahead of it, close behind it and far either side
            relock(1, 22500);
            relock(1, -1);
            relock(1, 1);
            relock(1, 3);
            relock(1, 4);
            relock(1, 5);
            relock(1, 8);
            relock(1, 40000);
            relock(1, -40000);

            // the reference group returns behind B and ahead of it
            relock(0, 22500);
            relock(0, -22500);

            check_arms(0);
            check_windows(occasion_ms - 1);
            check_read("DROPPED", 15'h0015, 32'd0);
        end
    endtask

    task automatic test_records;
        reg [31:0] now;
        reg [31:0] status;
        reg [31:0] dropped;
        integer    f;
        integer    f0;
        integer    closes;
        integer    gaps;
        begin
            start_groups(10000);
            simple_beam(0, 200, 1);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 1);
            set_sequence(0, 0);
            spi_write(15'h0005, 32'hf);
            commit(status);
            expect_status("commit", status, 0, 0, 0);
            wait_ms(6);
            check_read("no drops while reports flow", 15'h0015, 32'd0);

            // reports stop: the ring fills and later occasions are dropped
            hold_free = 1'b1;
            wait_ms(8);
            spi_read(15'h0015, dropped);
            checks = checks + 1;
            if (dropped < 3)
                fail("occasions were not dropped");
            spi_read(15'h0004, status);
            expect_equal("occasion dropped interrupt", status[3], 1'b1);
            hold_free = 1'b0;
            wait_ms(6);
            spi_read(15'h0015, dropped);
            gaps = 0;
            for (f = 1; f < fills; f = f + 1)
                gaps = gaps + (fill_q[f] - fill_q[f-1] - 1);
            expect_equal("drops are the missing occasions", gaps, dropped);
            f0 = fills;
            wait_ms(5);
            spi_read(15'h0015, status);
            expect_equal("no further drops", status, dropped);
            for (f = f0 + 1; f < fills; f = f + 1)
                expect_equal("contiguous after release", fill_q[f], fill_q[f-1] + 1);
            check_arms(0);

            // no group locked: occasions are closed by the controller and freed by the report model
            closes = 0;
            stop_group(0);
            stop_group(1);
            f0 = fills;
            fork
                begin : count_closes
                    repeat (10 * MS_CYCLES) begin
                        @(posedge clk);
                        if (occasion_close)
                            closes = closes + 1;
                    end
                end
            join
            checks = checks + 1;
            if (closes < 6)
                fail("occasions without windows were not closed");
            checks = checks + 1;
            if (fills - f0 < 8)
                fail("occasion_ms did not run free");
            spi_read(15'h0015, status);
            expect_equal("no drops without links", status, dropped);
            check_windows(occasion_ms - 1);
        end
    endtask

    task automatic test_record_rule;
        reg [31:0] now;
        reg [31:0] status;
        integer    f;
        integer    f0;
        begin
            start_groups(10000);
            simple_beam(1, RECORD_DELAY_MAX + 1, 1);
            simple_beam(2, RECORD_DELAY_MAX, 1);
            simple_beam(3, RECORD_DELAY_MAX - 100, 1);
            simple_beam(4, RECORD_DELAY_MAX - 200, 1);
            spi_read(15'h0006, now);

            // one beam a sample over the limit, period 1. The failure is reported at occasion
            // q + 4, which would take the record, with its beam.
            set_schedule(1, now + 40, 2);
            set_sequence(0, 1);
            set_sequence(1, 2);
            commit(status);
            expect_status("record over the limit first of two", status, 4, 4, 1);
            set_sequence(0, 2);
            set_sequence(1, 1);
            commit(status);
            expect_status("record over the limit second of two", status, 4, 5, 1);
            set_schedule(1, now + 40, 4);
            set_sequence(0, 3);
            set_sequence(1, 4);
            set_sequence(2, 2);
            set_sequence(3, 1);
            commit(status);
            expect_status("record over the limit last of four", status, 4, 7, 1);

            // at the limit and below it
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 2);
            set_sequence(0, 2);
            set_sequence(1, 4);
            commit(status);
            expect_status("record at the limit", status, 0, 0, 2);
            f0 = fills;
            wait_ms(14);

            checks = checks + 1;
            if (fills - f0 < 8)
                fail("too few occasions filled");
            for (f = f0; f < fills; f = f + 1) begin
                expect_equal("occasion number", fill_q[f], f - f0);
                expect_equal("beam", fill_beam[f], ((f - f0) % 2 == 0) ? 2 : 4);
                expect_equal("ring order", fill_id[f], (f - f0) % 4);
            end
            check_fill_fields(f0);
            check_arms(0);
            check_read("DROPPED", 15'h0015, 32'd0);
        end
    endtask

    // replay value from a retune and the current ms
    function automatic [31:0] replay_value(input [31:0] freq, input [31:0] drift, input [31:0] tune_ms,
                                           input [11:0] tune_index, input [31:0] now_ms);
        reg signed [63:0] elapsed;
        reg signed [63:0] product;
        reg signed [31:0] delta;
        begin
            delta = now_ms - tune_ms;
            if (delta < 0)
                delta = 0;
            if (delta > 65535)
                delta = 65535;
            elapsed = 30720 * delta - 12 * tune_index;
            if (elapsed < 0)
                elapsed = 0;
            product = $signed(drift) * elapsed;
            replay_value = freq + product[55:24];
        end
    endfunction

    task automatic do_replay(input integer g, output [31:0] freq, output [31:0] drift, output [31:0] now_ms);
        integer waited;
        begin
            @(posedge clk);
            now_ms = dut.occasions.numbered[g] ? dut.occasions.group_ms[g*32 +: 32] : occasion_ms;
            replay_req[g] = 1'b1;
            @(posedge clk);
            replay_req[g] = 1'b0;
            waited = 0;
            while (!replay_valid[g] && waited < 200) begin
                @(posedge clk);
                waited = waited + 1;
            end
            checks = checks + 1;
            if (!replay_valid[g])
                fail("no replay answer");
            freq  = replay_freq[g*32 +: 32];
            drift = replay_drift[g*32 +: 32];
        end
    endtask

    task automatic test_retune;
        reg [31:0] now;
        reg [31:0] status;
        reg [31:0] freq;
        reg [31:0] drift;
        reg [31:0] now_ms;
        reg [31:0] tune_ms_f;
        reg [11:0] tune_index_f;
        integer    t;
        integer    f;
        integer    pick;
        integer    doubles;
        begin
            start_groups(28125);

            // no retune yet: the replay gives zero
            do_replay(0, freq, drift, now_ms);
            expect_equal("replay before any retune", {freq, drift}, 64'd0);

            set_beam(0, 32'h12345678, 32'hf8a432eb, 12'd600, 10'd1, 10'd838, 10'd0, 4'd8, 5'd1, 16'h200, 64'h3);
            set_beam(1, 32'h70000000, 32'h00abcdef, 12'd200, 10'd2, 10'd419, 10'd419, 4'd1, 5'd1, 16'h200, 64'h3);
            spi_read(15'h0006, now);
            set_schedule(1, now + 5, 3);
            set_sequence(0, 0);
            set_sequence(1, 1);
            set_sequence(2, 1);
            commit(status);
            expect_status("commit", status, 0, 0, 0);
            wait_ms(12);
            check_retunes(0, 0, fills - 3);
            check_retunes(1, 0, fills - 3);

            // two retunes fall in one ms after the delay drops from 600 to 200
            doubles = 0;
            for (t = 1; t < tunes; t = t + 1)
                if (tune_group[t] == tune_group[t-1] && tune_ms[t] == tune_ms[t-1] && tune_index[t] > tune_index[t-1])
                    doubles = doubles + 1;
            checks = checks + 1;
            if (doubles < 2)
                fail("no ms with two retunes");

            // replay with the link up
            wait_cycles(30000);
            do_replay(1, freq, drift, now_ms);
            pick = -1;
            for (t = 0; t < tunes; t = t + 1)
                if (tune_group[t] == 1'b1)
                    pick = t;
            expect_equal("replay drift", drift, tune_drift[pick]);
            expect_equal("replay freq", freq,
                         replay_value(tune_freq[pick], tune_drift[pick], tune_ms[pick], tune_index[pick], now_ms));

            // replay after the link was down for a while: the occasion due by now is used
            stop_group(1);
            wait_ms(4);
            wait_cycles(50000);
            do_replay(1, freq, drift, now_ms);
            pick = -1;
            for (f = 0; f < fills; f = f + 1) begin
                expected_retune(f, tune_ms_f, tune_index_f);
                if (tune_ms_f <= now_ms)
                    pick = f;
            end
            expected_retune(pick, tune_ms_f, tune_index_f);
            expect_equal("replay drift while down", drift, fill_drift[pick]);
            expect_equal("replay freq while down", freq,
                         replay_value(fill_freq[pick], fill_drift[pick], tune_ms_f, tune_index_f, now_ms));

        end
    endtask
