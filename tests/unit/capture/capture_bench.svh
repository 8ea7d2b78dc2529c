    // clocks

    localparam real SDRAM_PERIOD = 10.0;
    localparam real SDRAM_PHASE  = 6.0;
    localparam real DSP_PERIOD   = 1000.0 / 112.5;
    localparam real ETH_PERIOD   = 8.0;

    reg sdram_clk = 1'b0;
    reg sdram_clk_out = 1'b0;
    reg dsp_clk = 1'b0;
    reg eth_clk = 1'b0;

    initial forever #(SDRAM_PERIOD / 2) sdram_clk = ~sdram_clk;

    initial begin
        #(SDRAM_PHASE);
        forever #(SDRAM_PERIOD / 2) sdram_clk_out = ~sdram_clk_out;
    end

    // edges from the exact period, so that 112,500 cycles stay one millisecond
    initial begin
        realtime edge_time;
        edge_time = 1.3;
        forever begin
            #(edge_time - $realtime);
            dsp_clk = ~dsp_clk;
            edge_time = edge_time + DSP_PERIOD / 2;
        end
    end

    initial begin
        #0.7;
        forever #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
    end

    longint dsp_cycle = 0;
    longint sdram_cycle = 0;
    longint eth_cycle = 0;

    always @(posedge dsp_clk) dsp_cycle <= dsp_cycle + 1;
    always @(posedge sdram_clk) sdram_cycle <= sdram_cycle + 1;
    always @(posedge eth_clk) eth_cycle <= eth_cycle + 1;

    // resets, each asserted between edges of its own clock and released at an edge

    reg dsp_rst = 1'b1;
    reg sdram_rst = 1'b1;
    reg eth_rst = 1'b1;

    realtime sdram_release_time = 0.0;
    realtime dsp_release_time = 0.0;
    realtime freeze_release_time = 0.0;
    realtime freeze_set_time = 0.0;

    // design

    reg  [1:0]  tap_valid = 2'b00;
    reg  [3:0]  tap_stream = 4'd0;
    reg  [23:0] tap_index = 24'd0;
    reg  [63:0] tap_data = 64'd0;
    reg  [1:0]  tap_group_valid = 2'b00;
    reg  [63:0] group_ms = 64'd0;
    reg  [1:0]  numbered = 2'b00;
    reg  [31:0] occasion_ms = 32'd0;
    reg         ms_tick = 1'b0;

    reg  [31:0] readout_first = 32'd0;
    reg  [9:0]  readout_count = 10'd0;
    reg  [7:0]  readout_mask = 8'd0;
    reg         capture_freeze = 1'b0;
    reg         readout_req = 1'b0;
    wire        readout_busy;
    wire        readout_cut;
    wire        readout_done;

    wire        ctrl_ready;
    wire        req_valid;
    wire        req_ready;
    wire        req_write;
    wire [1:0]  req_bank;
    wire [12:0] req_row;
    wire [8:0]  req_column;
    wire [9:0]  req_length;
    wire        wr_next;
    wire [31:0] wr_data;
    wire        rd_valid;
    wire [31:0] rd_data;
    wire [31:0] refreshes;
    integer     model_errors;
    integer     model_refreshes;

    wire        rdo_valid;
    // the MAC's accept comes from a flop that its reset clears at an edge
    reg         ready_level = 1'b0;
    wire        rdo_ready = ready_level;
    wire [31:0] rdo_data;
    wire        rdo_last;
    wire [8:0]  rdo_words;
    wire [31:0] rdo_block;
    wire [15:0] rdo_first_sample;
    wire [7:0]  rdo_stream_mask;
    wire [7:0]  rdo_flags;

    capture dut (
        .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
        .tap_valid(tap_valid), .tap_stream(tap_stream), .tap_index(tap_index), .tap_data(tap_data),
        .tap_group_valid(tap_group_valid), .group_ms(group_ms), .numbered(numbered),
        .occasion_ms(occasion_ms), .ms_tick(ms_tick),
        .readout_first(readout_first), .readout_count(readout_count), .readout_mask(readout_mask),
        .capture_freeze(capture_freeze), .readout_req(readout_req), .readout_busy(readout_busy),
        .readout_cut(readout_cut), .readout_done(readout_done),
        .sdram_clk(sdram_clk), .sdram_rst(sdram_rst), .ctrl_ready(ctrl_ready),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_bank(req_bank),
        .req_row(req_row), .req_column(req_column), .req_length(req_length),
        .wr_next(wr_next), .wr_data(wr_data), .rd_valid(rd_valid), .rd_data(rd_data),
        .eth_clk(eth_clk), .eth_rst(eth_rst),
        .rdo_valid(rdo_valid), .rdo_ready(rdo_ready), .rdo_data(rdo_data), .rdo_last(rdo_last),
        .rdo_words(rdo_words), .rdo_block(rdo_block), .rdo_first_sample(rdo_first_sample),
        .rdo_stream_mask(rdo_stream_mask), .rdo_flags(rdo_flags)
    );

    sdram_board board (
        .clk(sdram_clk), .clk_out(sdram_clk_out), .rst(sdram_rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_bank(req_bank),
        .req_row(req_row), .req_column(req_column), .req_length(req_length),
        .wr_next(wr_next), .wr_data(wr_data), .rd_valid(rd_valid), .rd_data(rd_data),
        .ready(ctrl_ready), .refreshes(refreshes),
        .model_errors(model_errors), .model_refreshes(model_refreshes)
    );

    // log

    localparam integer MAX_LOGGED_ERRORS = 60;

    integer log_file;
    integer errors = 0;
    string  log_name;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_LOGGED_ERRORS)
            $fdisplay(log_file, "ERROR %0.3f %s", $realtime, message);
    endtask

    task automatic note(input string line);
        $fdisplay(log_file, "%s", line);
    endtask

    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic [31:0] sample_word(input logic [31:0] block, input integer stream, input integer n,
                                                input logic [31:0] salt);
        logic [31:0] x;
        x = (block * 32'h9e37_79b1) ^ salt ^ (stream * 32'h85eb_ca77) ^ (n * 32'hc2b2_ae3d);
        x = x ^ (x >> 15);
        x = x * 32'h2c1b_3c6d;
        x = x ^ (x >> 12);
        x = x * 32'h297a_2d39;
        x = x ^ (x >> 15);
        return x == 32'd0 ? 32'd1 : x;
    endfunction

    // taps, millisecond numbering and occasion_ms

    integer ms_cycle [2] = '{0, 0};
    integer next_sample [2] = '{0, 0};
    bit     synced [2] = '{1'b0, 1'b0};
    integer emit_left [2] = '{0, 0};
    integer emit_sample [2] = '{0, 0};
    bit     group_valid [2] = '{1'b1, 1'b1};
    integer valid_change_at [2] = '{-1, -1};
    bit     valid_change_level [2] = '{1'b1, 1'b1};
    longint forced_number [2] = '{-1, -1};
    integer version_now [2] = '{-1, -1};
    integer ms_update_left [2] = '{0, 0};
    logic [31:0] ms_update_value [2];
    integer tick_left = 0;
    logic [31:0] tick_value = 32'd0;
    integer occasion_phase = 0;
    logic [31:0] last_header_block [2];
    integer headers_seen [2] = '{0, 0};
    integer last_tap_index [2] = '{0, 0};
    bit     lose_request [2] = '{1'b0, 1'b0};

    // captured versions of each half, in header order

    localparam integer SAMPLES = 2560;
    localparam integer MS_CYCLES = 112500;
    localparam integer RING = 819;

    logic [31:0]       version_block [$];
    logic [31:0]       version_salt [$];
    bit                version_group [$];
    bit                version_zero [$];
    bit                version_capturable [$];
    realtime           version_time [$];
    // header before a freeze release, so the rest of the block is never written
    bit                version_held [$];
    // valid flag of every sample time, SAMPLES entries per version
    bit                sample_valid [$];
    int                versions_of [longint][$];

    function automatic longint half_key(input integer group, input logic [31:0] block);
        return {31'd0, group[0], block};
    endfunction

    function automatic integer new_version(input integer group, input logic [31:0] block, input bit zero);
        integer version;
        version = version_block.size();
        version_block.push_back(block);
        version_salt.push_back(random_word());
        version_group.push_back(group[0]);
        version_zero.push_back(zero);
        version_capturable.push_back(capture_quiet());
        version_time.push_back($realtime);
        version_held.push_back(1'b0);
        for (int n = 0; n < SAMPLES; n++)
            sample_valid.push_back(1'b0);
        versions_of[half_key(group, block)].push_back(version);
        $fdisplay(log_file, "HEADER %0.3f %0d %0d %s %0d", $realtime, group, block, zero ? "zero" : "data",
                  version);
        return version;
    endfunction

    function automatic logic [31:0] expected_word(input integer version, input integer stream, input integer n);
        if (version_zero[version] || !sample_valid[version * SAMPLES + n])
            return 32'd0;
        return sample_word(version_block[version], stream, n, version_salt[version]);
    endfunction

    // capture is surely running: no freeze, and well clear of resets and releases
    localparam realtime FREEZE_MARGIN = 50000.0;
    localparam realtime SDRAM_RESUME = 300000.0;

    function automatic bit capture_quiet();
        return !capture_freeze && !sdram_rst && !dsp_rst && $realtime - freeze_release_time >= FREEZE_MARGIN &&
               $realtime - sdram_release_time >= SDRAM_RESUME;
    endfunction

    // rows awaited at the controller port. The 20 rows of a zero half are all
    // ready at its header, but the writer may spread them, so only data rows
    // take part in the priority check

    typedef struct packed {
        logic [31:0] version;
        logic [4:0]  row;
        logic [9:0]  slot;
        logic        group;
        logic        zero;
        logic        expected;
        logic        reported;
        logic        dropped;
        logic [63:0] ready_ps;
    } pending_row_t;

    pending_row_t pending_rows [$];

    // The writer drops its input while frozen and after the release waits for
    // the next header. A row that completes well inside a freeze, or belongs
    // to a block whose header came before the release, is never written and
    // must not take a burst of the same slot and row that follows.
    localparam realtime DROP_MARGIN = 5000.0;

    function automatic bit row_dropped(input integer version);
        if (capture_freeze)
            return $realtime - freeze_set_time >= DROP_MARGIN;
        return version_held[version];
    endfunction

    task automatic await_row(input integer version, input integer row);
        pending_row_t entry;
        entry.version = version;
        entry.row = row[4:0];
        entry.slot = version_block[version] % RING;
        entry.group = version_group[version];
        entry.zero = version_zero[version];
        entry.expected = version_capturable[version];
        entry.reported = 1'b0;
        entry.dropped = row_dropped(version);
        entry.ready_ps = longint'($realtime * 1000.0);
        pending_rows.push_back(entry);
    endtask

    task automatic log_row(input pending_row_t entry, input realtime taken);
        $fdisplay(log_file, "ROW %0d %0d %0d %0.3f %0.3f %s %0d", entry.group, entry.version, entry.row,
                  real'(entry.ready_ps) / 1000.0, taken, entry.zero ? "zero" : "data", entry.expected);
    endtask

    // disturbances make the rows in flight optional
    task automatic capture_disturbed();
        foreach (pending_rows[i])
            pending_rows[i].expected = 1'b0;
        foreach (version_now[g])
            if (version_now[g] >= 0)
                version_capturable[version_now[g]] = 1'b0;
    endtask

    function automatic integer sample_start(input integer n);
        return (n * MS_CYCLES) / SAMPLES;
    endfunction

    function automatic integer reference_group();
        if (synced[0])
            return 0;
        if (synced[1])
            return 1;
        return -1;
    endfunction

    always @(posedge dsp_clk) begin
        integer      stream;
        integer      n;
        integer      version;
        logic [31:0] number;
        logic [31:0] word;

        tap_valid <= 2'b00;
        ms_tick <= 1'b0;

        if (dsp_rst) begin
            for (int g = 0; g < 2; g++) begin
                synced[g] = 1'b0;
                emit_left[g] = 0;
                ms_update_left[g] = 0;
                if (version_now[g] >= 0)
                    capture_disturbed();
                version_now[g] = -1;
            end
            numbered <= 2'b00;
            group_ms <= 64'd0;
            occasion_ms <= 32'd0;
            tick_left = 0;
            occasion_phase = 0;
        end else begin
            // zero halves of groups without numbers, at the step seen in this cycle
            if (ms_tick)
                for (int g = 0; g < 2; g++)
                    if (!numbered[g]) begin
                        version = new_version(g, occasion_ms, 1'b1);
                        $fdisplay(log_file, "COMPLETE %0.3f %0d %0d", $realtime, g, version);
                        for (int row = 0; row < 20; row++)
                            await_row(version, row);
                    end

            // occasion_ms follows the reference group, or runs free
            occasion_phase++;
            if (tick_left > 0) begin
                tick_left--;
                if (tick_left == 0) begin
                    occasion_phase = 0;
                    if ($signed(tick_value - occasion_ms) > 0) begin
                        occasion_ms <= tick_value;
                        ms_tick <= 1'b1;
                    end
                end
            end else if (reference_group() < 0 && occasion_phase >= MS_CYCLES) begin
                occasion_phase = 0;
                occasion_ms <= occasion_ms + 32'd1;
                ms_tick <= 1'b1;
            end

            for (int g = 0; g < 2; g++) begin
                if (lose_request[g]) begin
                    lose_request[g] = 1'b0;
                    synced[g] = 1'b0;
                    emit_left[g] = 0;
                    version_now[g] = -1;
                    ms_update_left[g] = 0;
                    numbered[g] <= 1'b0;
                    $fdisplay(log_file, "LOST %0.3f %0d", $realtime, g);
                end

                if (ms_update_left[g] > 0) begin
                    ms_update_left[g]--;
                    if (ms_update_left[g] == 0) begin
                        group_ms[32*g +: 32] <= ms_update_value[g];
                        numbered[g] <= 1'b1;
                        if (reference_group() == g) begin
                            tick_left = 2;
                            tick_value = ms_update_value[g];
                        end
                    end
                end

                ms_cycle[g] = ms_cycle[g] + 1 == MS_CYCLES ? 0 : ms_cycle[g] + 1;
                if (ms_cycle[g] == sample_start(next_sample[g])) begin
                    n = next_sample[g];
                    next_sample[g] = n + 1 == SAMPLES ? 0 : n + 1;
                    if (n == valid_change_at[g]) begin
                        group_valid[g] = valid_change_level[g];
                        valid_change_at[g] = -1;
                        $fdisplay(log_file, "VALID %0.3f %0d %0d %0d", $realtime, g, n, group_valid[g]);
                    end
                    if (synced[g]) begin
                        emit_left[g] = 4;
                        emit_sample[g] = n;
                    end
                end

                if (emit_left[g] > 0) begin
                    stream = 4 - emit_left[g];
                    n = emit_sample[g];
                    emit_left[g]--;

                    // a marker: the group takes its number two cycles after this tap
                    if (n == 0 && stream == 0) begin
                        if (forced_number[g] >= 0) begin
                            number = forced_number[g][31:0];
                            forced_number[g] = -1;
                        end else if (numbered[g]) begin
                            number = group_ms[32*g +: 32] + 32'd1;
                        end else begin
                            number = occasion_ms + (occasion_phase >= MS_CYCLES / 2 ? 32'd1 : 32'd0);
                        end
                        ms_update_left[g] = 2;
                        ms_update_value[g] = number;
                        version_now[g] = new_version(g, number, 1'b0);
                        last_header_block[g] = number;
                        headers_seen[g]++;
                    end

                    version = version_now[g];
                    if (version >= 0)
                        sample_valid[version * SAMPLES + n] = group_valid[g];
                    if (version >= 0 && group_valid[g])
                        word = sample_word(version_block[version], 4 * g + stream, n, version_salt[version]);
                    else
                        word = random_word();

                    tap_valid[g] <= 1'b1;
                    tap_stream[2*g +: 2] <= stream[1:0];
                    tap_index[12*g +: 12] <= n[11:0];
                    tap_data[32*g +: 32] <= word;
                    tap_group_valid[g] <= group_valid[g];
                    last_tap_index[g] = n;

                    if (version >= 0 && stream == 3) begin
                        if ((4 * n + 4) % 512 == 0)
                            await_row(version, (4 * n + 3) / 512);
                        if (n == SAMPLES - 1) begin
                            $fdisplay(log_file, "COMPLETE %0.3f %0d %0d", $realtime, g, version);
                            version_now[g] = -1;
                        end
                    end
                end
            end
        end
    end

    task automatic sync_group(input integer group, input longint number);
        @(posedge dsp_clk);
        synced[group] = 1'b1;
        forced_number[group] = number;
        $fdisplay(log_file, "SYNC %0.3f %0d", $realtime, group);
    endtask

    task automatic lose_group(input integer group);
        @(posedge dsp_clk);
        lose_request[group] = 1'b1;
    endtask

    task automatic renumber_group(input integer group, input longint number);
        forced_number[group] = number;
    endtask

    task automatic set_valid(input integer group, input bit level, input integer at_sample);
        valid_change_level[group] = level;
        valid_change_at[group] = at_sample;
    endtask

    task automatic wait_header(input integer group);
        integer seen;
        seen = headers_seen[group];
        while (headers_seen[group] == seen)
            @(posedge dsp_clk);
    endtask

    task automatic wait_sample(input integer group, input integer n);
        while (last_tap_index[group] != n)
            @(posedge dsp_clk);
    endtask

    // readout requests and the state seen in dsp_clk

    integer requests = 0;

    // readout_busy is sampled in the cycle ahead of the request, which is what
    // the register file sees when it decides to pass a start on
    task automatic request(input logic [31:0] first, input logic [9:0] count, input logic [7:0] mask);
        bit busy_before;
        #0.1;
        busy_before = readout_busy;
        @(posedge dsp_clk);
        raise_request(first, count, mask, busy_before);
    endtask

    // called at a dsp_clk edge, so the request is high in the cycle that follows
    task automatic raise_request(input logic [31:0] first, input logic [9:0] count, input logic [7:0] mask,
                                 input bit busy_before);
        bit in_reset;
        readout_first <= first;
        readout_count <= count;
        readout_mask <= mask;
        readout_req <= 1'b1;
        #1.0;
        in_reset = dsp_rst;
        @(posedge dsp_clk);
        $fdisplay(log_file, "REQUEST %0d %0.3f %0d %0d %0d %0d %0d", requests, $realtime, first, count, mask,
                  busy_before, in_reset);
        requests++;
        readout_req <= 1'b0;

        // the request must have been taken at its edge, so the registers may change now
        readout_first <= random_word();
        readout_count <= random_word();
        readout_mask <= random_word();
    endtask

    task automatic set_freeze(input bit level);
        @(posedge dsp_clk);
        capture_freeze <= level;
        $fdisplay(log_file, "FREEZE %0.3f %0d", $realtime, level);
        if (level) begin
            capture_disturbed();
            freeze_set_time = $realtime;
        end else begin
            freeze_release_time = $realtime;
            foreach (version_now[g])
                if (version_now[g] >= 0 && $realtime - freeze_set_time >= DROP_MARGIN &&
                    $realtime - version_time[version_now[g]] >= DROP_MARGIN)
                    version_held[version_now[g]] = 1'b1;
        end
    endtask

    reg     busy_seen = 1'b0;
    reg     cut_seen = 1'b0;

    always @(posedge dsp_clk) begin
        if (readout_busy !== busy_seen)
            $fdisplay(log_file, "BUSY %0.3f %0d", $realtime, readout_busy);
        if (readout_cut !== cut_seen)
            $fdisplay(log_file, "CUT %0.3f %0d", $realtime, readout_cut);
        if (readout_done)
            $fdisplay(log_file, "DONE %0.3f", $realtime);
        busy_seen <= readout_busy;
        cut_seen <= readout_cut;
    end

    // readout sink in eth_tx_clk: always ready, random, or paced like the MAC

    localparam integer READY_ALWAYS = 0, READY_RANDOM = 1, READY_MAC = 2;
    // preamble 8, Ethernet 14, IPv4 20, UDP 8 and the readout header 16 bytes
    localparam integer MAC_HEADER = 66;
    // check sequence 4 and the gap 12 bytes
    localparam integer MAC_TRAILER = 16;

    integer ready_mode = READY_ALWAYS;
    integer ready_percent = 70;
    integer mac_wait = 0;
    bit     mac_in_frame = 1'b0;

    bit          in_datagram = 1'b0;
    logic [31:0] held_block;
    logic [15:0] held_first;
    logic [7:0]  held_mask;
    logic [7:0]  held_flags;
    integer      held_words;
    integer      beats = 0;
    realtime     offer_time;
    longint      offer_cycle;
    integer      stream_list [8];
    integer      stream_count;
    int          candidates [2][$];
    int          matching [2];
    integer      datagrams = 0;
    integer      last_datagrams = 0;
    realtime     last_offer_time = 0.0;

    function automatic string match_field(input integer group);
        if (held_mask[4*group +: 4] == 4'd0)
            return "-2";
        foreach (candidates[group][i])
            if (matching[group][i])
                return $sformatf("%0d", candidates[group][i]);
        return "-1";
    endfunction

    task automatic close_datagram(input string status);
        $fdisplay(log_file, "DATAGRAM %0.3f %0.3f %0d %0d %0d %0d %0d %0d %0d %s %s %s", offer_time, $realtime,
                  offer_cycle, held_block, held_first, held_mask, held_flags, held_words, beats, match_field(0),
                  match_field(1), status);
        in_datagram = 1'b0;
        datagrams++;
        if (status == "whole" && held_flags[1])
            last_datagrams++;
    endtask

    task automatic open_datagram();
        in_datagram = 1'b1;
        held_block = rdo_block;
        held_first = rdo_first_sample;
        held_mask = rdo_stream_mask;
        held_flags = rdo_flags;
        held_words = rdo_words;
        beats = 0;
        offer_time = $realtime;
        offer_cycle = eth_cycle;
        last_offer_time = $realtime;
        stream_count = 0;
        for (int s = 0; s < 8; s++)
            if (rdo_stream_mask[s]) begin
                stream_list[stream_count] = s;
                stream_count++;
            end
        for (int g = 0; g < 2; g++) begin
            candidates[g].delete();
            if (versions_of.exists(half_key(g, rdo_block)))
                candidates[g] = versions_of[half_key(g, rdo_block)];
            matching[g] = '1;
        end
        if (rdo_flags[7:2] != 6'd0)
            fail($sformatf("rdo_flags %h has reserved bits set", rdo_flags));
    endtask

    task automatic take_beat();
        integer stream;
        integer n;
        integer group;
        if (held_words == 0) begin
            if (!rdo_last)
                fail("datagram without samples has no rdo_last on its beat");
            close_datagram("whole");
            return;
        end
        stream = stream_list[beats % stream_count];
        n = held_first + beats / stream_count;
        group = stream / 4;
        foreach (candidates[group][i])
            if (n >= SAMPLES || rdo_data !== expected_word(candidates[group][i], stream, n))
                matching[group][i] = 1'b0;
        beats++;
        if (rdo_last !== (beats == held_words))
            fail($sformatf("rdo_last %0d on beat %0d of %0d", rdo_last, beats, held_words));
        if (rdo_last || beats == held_words)
            close_datagram("whole");
    endtask

    always @(posedge eth_clk) begin
        bit next_ready;

        if (eth_rst) begin
            if (in_datagram)
                close_datagram("cut");
            mac_in_frame = 1'b0;
            mac_wait = 0;
        end else begin
            if (!in_datagram && rdo_valid)
                open_datagram();
            if (in_datagram) begin
                if (!rdo_valid) begin
                    fail($sformatf("rdo_valid fell after %0d of %0d beats", beats, held_words));
                    close_datagram("dropped");
                end else if (rdo_block !== held_block || rdo_first_sample !== held_first ||
                             rdo_stream_mask !== held_mask || rdo_flags !== held_flags ||
                             rdo_words !== held_words[8:0]) begin
                    fail("datagram header changed while rdo_valid was high");
                end
            end
            if (in_datagram && rdo_valid && rdo_ready)
                take_beat();
        end

        // ready for the next cycle
        case (ready_mode)
            READY_RANDOM: next_ready = (random_word() % 100) < ready_percent;
            READY_MAC: begin
                next_ready = 1'b0;
                if (!mac_in_frame) begin
                    if (mac_wait > 0)
                        mac_wait--;
                    else if (rdo_valid && !eth_rst) begin
                        mac_in_frame = 1'b1;
                        mac_wait = MAC_HEADER - 1;
                    end
                end else if (rdo_valid && rdo_ready && rdo_last) begin
                    mac_in_frame = 1'b0;
                    mac_wait = MAC_TRAILER;
                end else if (rdo_valid && rdo_ready) begin
                    mac_wait = 3;
                end else if (mac_wait > 0) begin
                    mac_wait--;
                end else begin
                    next_ready = 1'b1;
                end
            end
            default: next_ready = 1'b1;
        endcase
        ready_level <= next_ready && !eth_rst;
    end

    // The readout FIFO writes and the pops of the readout output stages reach
    // registers that the reset of their own domain does not clear, so they
    // change only at a rising edge of their clock.
    realtime sdram_edge = 0.0;
    realtime eth_edge = 0.0;

    always @(posedge sdram_clk)
        sdram_edge = $realtime;

    always @(posedge eth_clk)
        eth_edge = $realtime;

    always @(dut.store.reader.data_write or dut.store.reader.desc_write or dut.store.reader.copy_go)
        if ($realtime != sdram_edge)
            fail("a readout FIFO write changed between sdram_clk edges");

    always @(dut.transmit.word_take or dut.transmit.head_drop)
        if ($realtime != eth_edge)
            fail("a readout output stage pop changed between eth_tx_clk edges");

    // controller port: capture rows, read bursts and capture priority

    bit      log_bursts = 1'b0;
    longint  write_bursts = 0;
    longint  read_bursts = 0;
    longint  read_words = 0;
    integer  priority_faults = 0;
    // a finished row reaches the writer through the feed and the FIFO within this time
    localparam realtime ROW_LATENCY = 1000.0;
    localparam realtime ROW_GIVE_UP = 5.0e6;

    always @(posedge sdram_clk) begin
        integer      slot_half;
        integer      group;
        integer      slot;
        integer      row;
        integer      found;
        integer      found_dropped;
        pending_row_t entry;

        if (!sdram_rst && req_valid && req_ready) begin
            if (log_bursts)
                $fdisplay(log_file, "BURST %0.3f %0d %0d %0d %0d %0d", $realtime, req_write, req_bank, req_row,
                          req_column, req_length);
            if (req_column + req_length > 512 || req_length == 0)
                fail($sformatf("request of %0d words from column %0d", req_length, req_column));
            if (req_write) begin
                write_bursts++;
                slot_half = req_row / 5;
                group = slot_half % 2;
                slot = slot_half / 2;
                row = (req_row % 5) * 4 + req_bank;
                if (req_column != 0 || req_length != 512 || slot >= RING)
                    fail($sformatf("capture write of %0d words at bank %0d row %0d column %0d", req_length,
                                   req_bank, req_row, req_column));
                found = -1;
                found_dropped = -1;
                foreach (pending_rows[i])
                    if (pending_rows[i].group == group[0] && pending_rows[i].slot == slot &&
                        pending_rows[i].row == row) begin
                        if (!pending_rows[i].dropped && found < 0)
                            found = i;
                        if (pending_rows[i].dropped && found_dropped < 0)
                            found_dropped = i;
                    end
                if (found < 0 && found_dropped >= 0) begin
                    fail($sformatf("row %0d of capture %0d was written, but it was dropped during a freeze",
                                   row, pending_rows[found_dropped].version));
                    log_row(pending_rows[found_dropped], $realtime);
                    pending_rows.delete(found_dropped);
                end else if (found < 0) begin
                    $fdisplay(log_file, "UNMATCHED %0.3f %0d %0d %0d", $realtime, group, slot, row);
                end else begin
                    log_row(pending_rows[found], $realtime);
                    pending_rows.delete(found);
                end
            end else begin
                read_bursts++;
                read_words += req_length;
                $fdisplay(log_file, "READ %0.3f %0d %0d %0d %0d", $realtime, req_bank, req_row, req_column,
                          req_length);
                foreach (pending_rows[i])
                    if (pending_rows[i].expected && !pending_rows[i].zero && !pending_rows[i].reported &&
                        real'(pending_rows[i].ready_ps) / 1000.0 < $realtime - ROW_LATENCY) begin
                        pending_rows[i].reported = 1'b1;
                        priority_faults++;
                        $fdisplay(log_file, "PRIORITY %0.3f %0d %0d %0d %0.3f", $realtime, pending_rows[i].group,
                                  pending_rows[i].version, pending_rows[i].row,
                                  real'(pending_rows[i].ready_ps) / 1000.0);
                    end
            end
        end

        if (sdram_rst)
            capture_disturbed();

        while (pending_rows.size() > 0 && real'(pending_rows[0].ready_ps) / 1000.0 < $realtime - ROW_GIVE_UP) begin
            entry = pending_rows.pop_front();
            log_row(entry, -1.0);
        end
    end

    // capture FIFO fill, write pointer against read pointer

    integer fifo_fill_max [2] = '{0, 0};
    longint fifo_full_cycles [2] = '{0, 0};

    always @(posedge dsp_clk) begin
        integer fill [2];
        fill[0] = (dut.group[0].samples.wr_bin - dut.group[0].samples.rd_bin) & 11'h7ff;
        fill[1] = (dut.group[1].samples.wr_bin - dut.group[1].samples.rd_bin) & 11'h7ff;
        if (!dsp_rst && !sdram_rst && $realtime - sdram_release_time >= SDRAM_RESUME &&
            $realtime - dsp_release_time >= 1000.0)
            for (int g = 0; g < 2; g++) begin
                if (fill[g] > fifo_fill_max[g])
                    fifo_fill_max[g] = fill[g];
                if (dut.entry_full[g])
                    fifo_full_cycles[g]++;
            end
    end

    // sequencing helpers

    task automatic wait_us(input real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic power_up();
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("+log is required");
            $finish;
        end
        void'($value$plusargs("seed=%d", random_state));
        log_bursts = $test$plusargs("bursts");
        random_state = random_state ^ 32'h2545_f491;
        log_file = $fopen(log_name, "w");
        repeat (20) @(posedge dsp_clk);
        fork
            @(posedge dsp_clk) dsp_rst <= 1'b0;
            @(posedge sdram_clk) sdram_rst <= 1'b0;
            @(posedge eth_clk) eth_rst <= 1'b0;
        join
        sdram_release_time = $realtime;
        dsp_release_time = $realtime;
        wait (ctrl_ready);
        wait_us(10.0);
        $fdisplay(log_file, "READY %0.3f", $realtime);
    endtask

    // 1 ns after an edge, clear of the forwarded clock, and in a cycle that
    // writes the readout FIFO when at_push is set
    task automatic pulse_sdram_reset(input integer cycles, input bit at_push = 1'b0);
        realtime asserted;
        do begin
            @(posedge sdram_clk);
            #1.0;
        end while (at_push && !dut.store.reader.push);
        sdram_rst = 1'b1;
        asserted = $realtime;
        capture_disturbed();
        repeat (cycles) @(posedge sdram_clk);
        sdram_rst <= 1'b0;
        sdram_release_time = $realtime;
        $fdisplay(log_file, "RESET sdram %0.3f %0.3f", asserted, $realtime);
    endtask

    task automatic pulse_dsp_reset(input integer cycles);
        realtime asserted;
        @(posedge dsp_clk);
        dsp_rst <= 1'b1;
        asserted = $realtime;
        capture_disturbed();
        repeat (cycles) @(posedge dsp_clk);
        dsp_rst <= 1'b0;
        dsp_release_time = $realtime;
        capture_freeze <= 1'b0;
        $fdisplay(log_file, "RESET dsp %0.3f %0.3f", asserted, $realtime);
    endtask

    task automatic pulse_eth_reset(input integer cycles);
        realtime asserted;
        @(posedge eth_clk);
        #(0.4 * ETH_PERIOD);
        eth_rst = 1'b1;
        asserted = $realtime;
        repeat (cycles) @(posedge eth_clk);
        eth_rst <= 1'b0;
        $fdisplay(log_file, "RESET eth %0.3f %0.3f", asserted, $realtime);
    endtask

    task automatic wait_last_datagram(input real limit_us);
        integer  seen;
        realtime started;
        seen = last_datagrams;
        started = $realtime;
        while (last_datagrams == seen && $realtime - started < limit_us * 1000.0)
            @(posedge eth_clk);
        if (last_datagrams == seen)
            fail($sformatf("no last datagram within %0.1f us", limit_us));
    endtask

    // no readout running and no datagram offered for a while
    task automatic wait_quiet(input real quiet_us);
        do
            @(posedge eth_clk);
        while (readout_busy || in_datagram || $realtime - last_offer_time < quiet_us * 1000.0);
    endtask

    task automatic phase(input string name);
        $fdisplay(log_file, "PHASE %0.3f %s", $realtime, name);
    endtask

    task automatic finish_run();
        foreach (pending_rows[i])
            log_row(pending_rows[i], -1.0);
        board.sdram.final_check();
        $fdisplay(log_file, "RESULT datagrams %0d", datagrams);
        $fdisplay(log_file, "RESULT write_bursts %0d", write_bursts);
        $fdisplay(log_file, "RESULT read_bursts %0d", read_bursts);
        $fdisplay(log_file, "RESULT read_words %0d", read_words);
        $fdisplay(log_file, "RESULT priority_faults %0d", priority_faults);
        $fdisplay(log_file, "RESULT fifo_fill_max_0 %0d", fifo_fill_max[0]);
        $fdisplay(log_file, "RESULT fifo_fill_max_1 %0d", fifo_fill_max[1]);
        $fdisplay(log_file, "RESULT fifo_full_cycles_0 %0d", fifo_full_cycles[0]);
        $fdisplay(log_file, "RESULT fifo_full_cycles_1 %0d", fifo_full_cycles[1]);
        $fdisplay(log_file, "RESULT model_errors %0d", model_errors);
        $fdisplay(log_file, "RESULT model_refreshes %0d", model_refreshes);
        $fdisplay(log_file, "RESULT refreshes %0d", refreshes);
        $fdisplay(log_file, "RESULT sim_ns %0d", longint'($realtime));
        $fdisplay(log_file, "END errors %0d", errors);
        $fclose(log_file);
        $finish;
    endtask

    // a run that hangs ends as a failure
    real time_limit_ms = 40.0;

    initial begin
        void'($value$plusargs("limit_ms=%f", time_limit_ms));
        #(time_limit_ms * 1.0e6);
        fail($sformatf("run exceeded its limit of %0.1f ms", time_limit_ms));
        finish_run();
    end
