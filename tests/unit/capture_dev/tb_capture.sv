`timescale 1ps/1ps
module tb_capture;

  // dsp_clk 112.5 MHz, sdram_clk 100 MHz, eth_tx_clk 125 MHz
  reg dsp_clk = 1'b0;
  reg sdram_clk = 1'b0;
  reg eth_clk = 1'b0;

  always #4444 dsp_clk = !dsp_clk;
  always #5000 sdram_clk = !sdram_clk;
  always #4000 eth_clk = !eth_clk;

  reg dsp_rst = 1'b1;
  reg sdram_rst = 1'b1;
  reg eth_rst = 1'b1;

  // capture taps and millisecond numbers, one set per group
  reg        tap_on    [0:1];
  reg [1:0]  tap_s     [0:1];
  reg [11:0] tap_n     [0:1];
  reg [31:0] tap_word  [0:1];
  reg        tap_good  [0:1];
  reg [31:0] ms_number [0:1];
  reg        ms_known  [0:1];
  integer    ms_due    [0:1];
  reg [31:0] ms_next   [0:1];

  wire [1:0]  tap_valid       = {tap_on[1], tap_on[0]};
  wire [3:0]  tap_stream      = {tap_s[1], tap_s[0]};
  wire [23:0] tap_index       = {tap_n[1], tap_n[0]};
  wire [63:0] tap_data        = {tap_word[1], tap_word[0]};
  wire [1:0]  tap_group_valid = {tap_good[1], tap_good[0]};
  wire [63:0] group_ms        = {ms_number[1], ms_number[0]};
  wire [1:0]  numbered        = {ms_known[1], ms_known[0]};
  reg  [31:0] occasion_ms = 32'd0;
  reg         ms_tick = 1'b0;

  // register file side
  reg  [31:0] readout_first = 32'd0;
  reg  [9:0]  readout_count = 10'd0;
  reg  [7:0]  readout_mask = 8'd0;
  reg         capture_freeze = 1'b0;
  reg         readout_req = 1'b0;
  wire        readout_busy, readout_cut, readout_done;

  // controller side
  wire        ctrl_ready, req_valid, req_ready, req_write, wr_next, rd_valid;
  wire [1:0]  req_bank;
  wire [12:0] req_row;
  wire [8:0]  req_column;
  wire [9:0]  req_length;
  wire [31:0] wr_data, rd_data;

  // readout source
  reg         rdo_ready = 1'b0;
  wire        rdo_valid, rdo_last;
  wire [31:0] rdo_data, rdo_block;
  wire [8:0]  rdo_words;
  wire [15:0] rdo_first_sample;
  wire [7:0]  rdo_stream_mask, rdo_flags;

  capture dut (
    .dsp_clk (dsp_clk), .dsp_rst (dsp_rst),
    .tap_valid (tap_valid), .tap_stream (tap_stream), .tap_index (tap_index), .tap_data (tap_data),
    .tap_group_valid (tap_group_valid), .group_ms (group_ms), .numbered (numbered),
    .occasion_ms (occasion_ms), .ms_tick (ms_tick),
    .readout_first (readout_first), .readout_count (readout_count), .readout_mask (readout_mask),
    .capture_freeze (capture_freeze), .readout_req (readout_req),
    .readout_busy (readout_busy), .readout_cut (readout_cut), .readout_done (readout_done),
    .sdram_clk (sdram_clk), .sdram_rst (sdram_rst), .ctrl_ready (ctrl_ready),
    .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write), .req_bank (req_bank),
    .req_row (req_row), .req_column (req_column), .req_length (req_length),
    .wr_next (wr_next), .wr_data (wr_data), .rd_valid (rd_valid), .rd_data (rd_data),
    .eth_clk (eth_clk), .eth_rst (eth_rst),
    .rdo_valid (rdo_valid), .rdo_ready (rdo_ready), .rdo_data (rdo_data), .rdo_last (rdo_last),
    .rdo_words (rdo_words), .rdo_block (rdo_block), .rdo_first_sample (rdo_first_sample),
    .rdo_stream_mask (rdo_stream_mask), .rdo_flags (rdo_flags)
  );

  ctrl_standin ctrl (
    .clk (sdram_clk), .rst (sdram_rst), .ready (ctrl_ready),
    .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write), .req_bank (req_bank),
    .req_row (req_row), .req_column (req_column), .req_length (req_length),
    .wr_next (wr_next), .wr_data (wr_data), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  integer errors = 0;
  reg [8*24-1:0] test_name;

  // sample model

  function automatic [31:0] sample_word(input integer g, input integer b, input integer n, input integer s);
    reg [31:0] x;
    begin
      x = b * 32'h9E3779B1 + (g * 4 + s) * 32'h85EBCA6B + n * 32'hC2B2AE35 + 32'h1234567;
      sample_word = x ^ (x >> 15);
    end
  endfunction

  // what the bench wrote for each group and block: complete, zero half, valid range
  reg     complete_tab [0:1][0:2047];
  reg     zero_tab     [0:1][0:2047];
  integer from_tab     [0:1][0:2047];
  integer to_tab       [0:1][0:2047];

  function automatic [31:0] expected_word(input integer b, input integer n, input integer stream);
    integer g;
    begin
      g = stream / 4;
      if (zero_tab[g][b] || n < from_tab[g][b] || n > to_tab[g][b])
        expected_word = 32'd0;
      else
        expected_word = sample_word(g, b, n, stream % 4);
    end
  endfunction

  function automatic integer ones(input [7:0] bits);
    integer i;
    begin
      ones = 0;
      for (i = 0; i < 8; i = i + 1)
        ones = ones + bits[i];
    end
  endfunction

  function automatic integer step_of(input [7:0] mask);
    integer k;
    begin
      k = ones(mask);
      step_of = k == 1 ? 256 : k == 2 ? 128 : k <= 5 ? 64 : 32;
    end
  endfunction

  // taps

  integer g0, b0;
  initial begin
    for (g0 = 0; g0 < 2; g0 = g0 + 1) begin
      tap_on[g0] = 1'b0;
      tap_s[g0] = 2'd0;
      tap_n[g0] = 12'd0;
      tap_word[g0] = 32'd0;
      tap_good[g0] = 1'b0;
      ms_number[g0] = 32'd0;
      ms_known[g0] = 1'b0;
      ms_due[g0] = 0;
      ms_next[g0] = 32'd0;
      for (b0 = 0; b0 < 2048; b0 = b0 + 1) begin
        complete_tab[g0][b0] = 1'b0;
        zero_tab[g0][b0] = 1'b0;
        from_tab[g0][b0] = 0;
        to_tab[g0][b0] = 2559;
      end
    end
  end

  // group_ms moves two cycles after the tap of sample 0, stream 0
  integer k;
  always @(posedge dsp_clk) begin
    #2;
    for (k = 0; k < 2; k = k + 1)
      if (ms_due[k] != 0) begin
        ms_due[k] = ms_due[k] - 1;
        if (ms_due[k] == 0) begin
          ms_number[k] = ms_next[k];
          ms_known[k] = 1'b1;
        end
      end
  end

  reg stop_taps = 1'b0;

  // one millisecond of one group from sample first_n, a sample time of four
  // taps every 4 + gap cycles. mark numbers the millisecond.
  task automatic send_block(input integer g, input integer b, input integer gap,
                            input integer valid_from, input integer valid_to,
                            input integer first_n, input bit mark);
    integer n, s;
    begin
      from_tab[g][b] = valid_from;
      to_tab[g][b] = valid_to;
      zero_tab[g][b] = 1'b0;
      for (n = first_n; n < 2560 && !stop_taps; n = n + 1) begin
        for (s = 0; s < 4; s = s + 1) begin
          @(posedge dsp_clk);
          #1;
          tap_on[g] = 1'b1;
          tap_s[g] = s;
          tap_n[g] = n;
          tap_word[g] = sample_word(g, b, n, s);
          tap_good[g] = n >= valid_from && n <= valid_to;
          if (n == 0 && s == 0 && mark) begin
            ms_next[g] = b;
            ms_due[g] = 3;
          end
        end
        repeat (gap) begin
          @(posedge dsp_clk);
          #1;
          tap_on[g] = 1'b0;
        end
      end
      @(posedge dsp_clk);
      #1;
      tap_on[g] = 1'b0;
    end
  endtask

  task automatic send_pair(input integer b, input integer gap);
    fork
      send_block(0, b, gap, 0, 2559, 0, 1'b1);
      send_block(1, b, gap, 0, 2559, 0, 1'b1);
    join
  endtask

  task automatic tick(input [31:0] value);
    begin
      @(posedge dsp_clk);
      #1;
      occasion_ms = value;
      ms_tick = 1'b1;
      @(posedge dsp_clk);
      #1;
      ms_tick = 1'b0;
    end
  endtask

  // slot m of a block is (block mod 819); its tag sits at {group, m}
  function automatic [32:0] tag_of(input integer g, input integer b);
    tag_of = dut.store.tags[g * 1024 + (b % 819)];
  endfunction

  task automatic wait_tag(input integer g, input integer b);
    integer waited;
    begin
      waited = 0;
      while (tag_of(g, b) !== {1'b1, b[31:0]} && waited < 400000) begin
        @(posedge sdram_clk);
        waited = waited + 1;
      end
      if (waited >= 400000) begin
        $display("FAIL group %0d block %0d was not completed (tag %h)", g, b, tag_of(g, b));
        errors = errors + 1;
      end
      complete_tab[g][b] = 1'b1;
    end
  endtask

  // another block in the same slot overwrites the half
  task automatic overwritten(input integer g, input integer b);
    integer other;
    begin
      for (other = b % 819; other < 2048; other = other + 819)
        if (other != b)
          complete_tab[g][other] = 1'b0;
    end
  endtask

  task automatic capture_pair(input integer b, input integer gap);
    begin
      overwritten(0, b);
      overwritten(1, b);
      send_pair(b, gap);
      wait_tag(0, b);
      wait_tag(1, b);
    end
  endtask

  // every word of a half in the controller memory, by the layout rule
  task automatic check_layout(input integer g, input integer b);
    integer n, s, word, r, m, bad;
    reg [31:0] seen;
    begin
      m = b % 819;
      bad = 0;
      for (n = 0; n < 2560; n = n + 1)
        for (s = 0; s < 4; s = s + 1) begin
          word = 4 * n + s;
          r = word / 512;
          seen = ctrl.peek(r % 4, (2 * m + g) * 5 + r / 4, word % 512);
          if (seen !== expected_word(b, n, 4 * g + s)) begin
            if (bad < 4)
              $display("FAIL layout group %0d block %0d sample %0d stream %0d: %h, expected %h",
                       g, b, n, s, seen, expected_word(b, n, 4 * g + s));
            bad = bad + 1;
          end
        end
      if (bad != 0)
        errors = errors + 1;
    end
  endtask

  // register file side

  integer done_count = 0;
  always @(posedge dsp_clk)
    if (!dsp_rst && readout_done)
      done_count = done_count + 1;

  // as the register file: the request is taken only while no readout runs
  task automatic request(input [31:0] first, input integer count, input [7:0] mask);
    integer waited;
    begin
      waited = 0;
      while (readout_busy && waited < 2000000) begin
        @(posedge dsp_clk);
        waited = waited + 1;
      end
      @(posedge dsp_clk);
      #1;
      readout_first = first;
      readout_count = count;
      readout_mask = mask;
      readout_req = 1'b1;
      @(posedge dsp_clk);
      #1;
      readout_req = 1'b0;
      @(posedge dsp_clk);
      #1;
      if (readout_busy !== 1'b1) begin
        $display("FAIL readout_busy not set after the request at %0t", $time);
        errors = errors + 1;
      end
    end
  endtask

  task automatic wait_done(input integer done_before);
    integer waited;
    begin
      waited = 0;
      while (done_count == done_before && waited < 3000000) begin
        @(posedge dsp_clk);
        waited = waited + 1;
      end
      if (done_count == done_before) begin
        $display("FAIL readout_done did not come at %0t", $time);
        errors = errors + 1;
      end
      // the last datagram is in the readout FIFO by then
      if (dut.store.reader.busy !== 1'b0) begin
        $display("FAIL readout_done while the readout still writes datagrams at %0t", $time);
        errors = errors + 1;
      end
      #1;
      if (readout_busy !== 1'b0) begin
        $display("FAIL readout_busy still set after readout_done");
        errors = errors + 1;
      end
    end
  endtask

  // readout receiver, paced like the transmitter: a frame starts rx_delay
  // cycles after rdo_valid and takes a word every rx_gap cycles

  integer rx_delay = 70;
  integer rx_gap = 4;
  integer rx_cooldown = 12;
  integer rx_state = 0;
  integer rx_wait = 0;
  integer rx_taken = 0;
  integer rx_scheduled = 0;
  integer rx_expected = 0;
  integer rx_phase = 0;
  reg [31:0] rx_block;
  reg [15:0] rx_sample;
  reg [7:0]  rx_mask, rx_flags;
  reg [8:0]  rx_words;
  integer    rx_offer;

  integer dg_total = 0;
  integer dg_cut = 0;
  integer cut_taken = 0;
  reg [31:0] cut_block;
  reg [15:0] cut_sample;
  reg [31:0] dg_block  [0:8191];
  reg [15:0] dg_sample [0:8191];
  reg [7:0]  dg_mask   [0:8191];
  reg [7:0]  dg_flags  [0:8191];
  integer    dg_words  [0:8191];
  integer    dg_base   [0:8191];
  integer    dg_offer  [0:8191];
  reg [31:0] word_store [0:2097151];
  integer    words_stored = 0;
  integer    rx_base = 0;
  integer    eth_cycle = 0;

  wire [63:0] rdo_header = {rdo_block, rdo_first_sample, rdo_stream_mask, rdo_flags};

  always @(posedge eth_clk) begin
    eth_cycle = eth_cycle + 1;
    if (eth_rst) begin
      if (rx_state == 1 || rx_state == 2) begin
        dg_cut = dg_cut + 1;
        cut_taken = rx_taken;
        cut_block = rx_block;
        cut_sample = rx_sample;
        words_stored = rx_base;
      end
      rx_state = 0;
      rdo_ready <= 1'b0;
    end else begin
      if (rdo_ready && rdo_valid) begin
        if (rx_state != 2) begin
          $display("FAIL beat outside a datagram at %0t", $time);
          errors = errors + 1;
        end
        if (rx_words != 0) begin
          word_store[words_stored] = rdo_data;
          words_stored = words_stored + 1;
        end
        rx_taken = rx_taken + 1;
        if (rdo_last !== (rx_taken == rx_expected)) begin
          $display("FAIL rdo_last %b on beat %0d of %0d at %0t", rdo_last, rx_taken, rx_expected, $time);
          errors = errors + 1;
        end
        if (rx_taken == rx_expected) begin
          dg_block[dg_total] = rx_block;
          dg_sample[dg_total] = rx_sample;
          dg_mask[dg_total] = rx_mask;
          dg_flags[dg_total] = rx_flags;
          dg_words[dg_total] = rx_words;
          dg_base[dg_total] = rx_base;
          dg_offer[dg_total] = rx_offer;
          dg_total = dg_total + 1;
          rx_state = 3;
          rx_wait = rx_cooldown;
        end
      end

      if ((rx_state == 1 || rx_state == 2) && rdo_valid !== 1'b1) begin
        $display("FAIL rdo_valid fell inside a datagram at %0t", $time);
        errors = errors + 1;
        rx_state = 0;
      end
      if ((rx_state == 1 || rx_state == 2) && rdo_header !== {rx_block, rx_sample, rx_mask, rx_flags}) begin
        $display("FAIL datagram header changed while offered at %0t", $time);
        errors = errors + 1;
      end

      rdo_ready <= 1'b0;
      case (rx_state)
        0:
          if (rdo_valid === 1'b1) begin
            {rx_block, rx_sample, rx_mask, rx_flags} = rdo_header;
            rx_words = rdo_words;
            rx_expected = rdo_words == 0 ? 1 : rdo_words;
            rx_taken = 0;
            rx_scheduled = 0;
            rx_offer = eth_cycle;
            rx_base = words_stored;
            rx_wait = rx_delay;
            rx_state = 1;
          end
        1: begin
          rx_wait = rx_wait - 1;
          if (rx_wait <= 0) begin
            rx_phase = 0;
            rx_state = 2;
          end
        end
        2: begin
          if (rx_phase == 0 && rx_scheduled < rx_expected) begin
            rdo_ready <= 1'b1;
            rx_scheduled = rx_scheduled + 1;
          end
          rx_phase = (rx_phase + 1) % rx_gap;
        end
        3: begin
          rx_wait = rx_wait - 1;
          if (rx_wait <= 0)
            rx_state = 0;
        end
      endcase
    end
  end

  // token bucket reference: 2 bytes every 5 cycles up to 4,096, and an
  // offer must find its cost in it, 16 bytes per sample time and half read
  function automatic integer read_cost(input [7:0] mask, input integer words);
    integer streams, times, halves, k;
    begin
      streams = 0;
      for (k = 0; k < 8; k = k + 1)
        streams = streams + mask[k];
      times = streams == 1 ? 256 : streams == 2 ? 128 : streams <= 5 ? 64 : 32;
      halves = (|mask[3:0]) + (|mask[7:4]);
      read_cost = words == 0 ? 16 : 16 * times * halves;
    end
  endfunction

  integer ref_bucket = 0;
  integer ref_tick = 0;
  integer ref_gained = 0;
  reg     ref_seen = 1'b0;
  integer payload_total = 0;
  integer first_offer = -1;
  integer last_offer = 0;
  integer last_payload = 0;

  always @(posedge eth_clk) begin
    if (eth_rst) begin
      ref_bucket = 0;
      ref_tick = 0;
      ref_gained = 0;
      ref_seen = 1'b0;
    end else begin
      if (rdo_valid && !ref_seen) begin
        if (ref_bucket - ref_gained < read_cost(rdo_stream_mask, rdo_words)) begin
          $display("FAIL datagram costing %0d bytes offered with %0d in the bucket at %0t",
                   read_cost(rdo_stream_mask, rdo_words), ref_bucket, $time);
          errors = errors + 1;
        end
        ref_bucket = ref_bucket - read_cost(rdo_stream_mask, rdo_words);
        if (first_offer < 0)
          first_offer = eth_cycle;
        last_offer = eth_cycle;
        last_payload = read_cost(rdo_stream_mask, rdo_words);
        payload_total = payload_total + read_cost(rdo_stream_mask, rdo_words);
      end
      ref_seen = rdo_valid;
      ref_gained = 0;
      if (ref_tick == 4) begin
        ref_tick = 0;
        ref_gained = ref_bucket + 2 > 4096 ? 4096 - ref_bucket : 2;
        ref_bucket = ref_bucket + ref_gained;
      end else begin
        ref_tick = ref_tick + 1;
      end
    end
  end

  task automatic wait_datagrams(input integer total);
    integer waited;
    begin
      waited = 0;
      while (dg_total < total && waited < 4000000) begin
        @(posedge eth_clk);
        waited = waited + 1;
      end
      if (dg_total < total) begin
        $display("FAIL %0d datagrams received, %0d expected, at %0t", dg_total, total, $time);
        errors = errors + 1;
      end
    end
  endtask

  // Datagrams from index at on against the request. mode 0 expects the
  // overwritten flag from the bench tables, mode 1 leaves it free, mode 2
  // also wants it to stay set once set within a block. Unflagged datagrams
  // must carry the captured samples. upto, when positive, limits the number
  // of datagrams checked.
  task automatic check_request(input integer at, input [31:0] first, input integer count,
                               input [7:0] mask, input integer mode, input integer upto,
                               output integer next, output integer flagged);
    integer step, per_block, b, n, t, s, w, index, expect_words, bad, checked;
    reg expect_flag, last, was_flagged;
    begin
      index = at;
      bad = 0;
      flagged = 0;
      checked = 0;
      step = step_of(mask);
      expect_words = step * ones(mask);
      if (count == 0 || mask == 0) begin
        if (index >= dg_total || dg_block[index] !== first || dg_sample[index] !== 16'd0 ||
            dg_mask[index] !== mask || dg_flags[index] !== 8'h02 || dg_words[index] != 0) begin
          $display("FAIL empty request: datagram %0d is %h %h %h %h %0d", index, dg_block[index],
                   dg_sample[index], dg_mask[index], dg_flags[index], dg_words[index]);
          bad = bad + 1;
        end
        index = index + 1;
      end else begin
        for (b = first; b < first + count && bad == 0; b = b + 1) begin
          was_flagged = 1'b0;
          for (n = 0; n < 2560 && bad == 0 && (upto <= 0 || checked < upto); n = n + step) begin
            last = b == first + count - 1 && n + step == 2560;
            expect_flag = (mask[3:0] != 0 && !complete_tab[0][b]) || (mask[7:4] != 0 && !complete_tab[1][b]);
            if (index >= dg_total) begin
              $display("FAIL datagram %0d (block %0d sample %0d) missing", index, b, n);
              bad = bad + 1;
            end else if (dg_block[index] !== b || dg_sample[index] !== n || dg_mask[index] !== mask ||
                         dg_words[index] != expect_words || dg_flags[index][7:2] !== 6'd0 ||
                         dg_flags[index][1] !== last) begin
              $display("FAIL datagram %0d: block %0d sample %0d mask %h flags %h words %0d, expected block %0d sample %0d mask %h last %b words %0d",
                       index, dg_block[index], dg_sample[index], dg_mask[index], dg_flags[index],
                       dg_words[index], b, n, mask, last, expect_words);
              bad = bad + 1;
            end else begin
              if (mode == 0 && dg_flags[index][0] !== expect_flag) begin
                $display("FAIL datagram %0d (block %0d sample %0d) overwritten flag %b, expected %b",
                         index, b, n, dg_flags[index][0], expect_flag);
                bad = bad + 1;
              end
              if (mode == 2 && was_flagged && !dg_flags[index][0]) begin
                $display("FAIL datagram %0d (block %0d sample %0d) unflagged after a flagged one", index, b, n);
                bad = bad + 1;
              end
              if (dg_flags[index][0]) begin
                was_flagged = 1'b1;
                flagged = flagged + 1;
              end else begin
                w = dg_base[index];
                for (t = n; t < n + step; t = t + 1)
                  for (s = 0; s < 8; s = s + 1)
                    if (mask[s]) begin
                      if (word_store[w] !== expected_word(b, t, s) && bad < 3) begin
                        $display("FAIL datagram %0d block %0d sample %0d stream %0d: %h, expected %h",
                                 index, b, t, s, word_store[w], expected_word(b, t, s));
                        bad = bad + 1;
                      end
                      w = w + 1;
                    end
              end
            end
            index = index + 1;
            checked = checked + 1;
          end
        end
      end
      if (bad != 0)
        errors = errors + 1;
      next = index;
    end
  endtask

  // one request from start to end: request, done, every datagram, checks
  integer next_dg = 0;
  task automatic readout(input [31:0] first, input integer count, input [7:0] mask, input integer mode,
                         output integer flagged);
    integer done_before, total;
    begin
      done_before = done_count;
      request(first, count, mask);
      wait_done(done_before);
      total = (count == 0 || mask == 0) ? 1 : count * (2560 / step_of(mask));
      wait_datagrams(next_dg + total);
      check_request(next_dg, first, count, mask, mode, 0, next_dg, flagged);
      if (dg_total != next_dg) begin
        $display("FAIL %0d datagrams more than requested", dg_total - next_dg);
        errors = errors + 1;
        next_dg = dg_total;
      end
    end
  endtask

  // resets

  task automatic check_known;
    begin
      if (^{req_valid, rdo_valid, readout_busy, readout_cut, readout_done} === 1'bx) begin
        $display("FAIL unknown control output at %0t", $time);
        errors = errors + 1;
      end
    end
  endtask

  task automatic wait_running;
    integer waited;
    begin
      waited = 0;
      while (!(dut.store.swept && dut.store.synced && ctrl_ready) && waited < 100000) begin
        @(posedge sdram_clk);
        waited = waited + 1;
      end
      if (waited >= 100000) begin
        $display("FAIL capture did not start after the reset");
        errors = errors + 1;
      end
    end
  endtask

  task automatic start_up;
    begin
      repeat (8) @(posedge sdram_clk);
      @(posedge dsp_clk);
      #1 dsp_rst = 1'b0;
      @(posedge sdram_clk);
      #1 sdram_rst = 1'b0;
      @(posedge eth_clk);
      #1 eth_rst = 1'b0;
      repeat (4) @(posedge dsp_clk);
      check_known;
      wait_running;
    end
  endtask

  // a monitor for lost entries in the capture feed
  reg expect_losses = 1'b0;

  always @(posedge dsp_clk)
    if (!dsp_rst && (dut.feed.group[0].lost || dut.feed.group[1].lost) && !expect_losses) begin
      $display("FAIL capture feed lost an entry at %0t", $time);
      errors = errors + 1;
    end

  // a datagram is written only while the readout FIFO has room for all of it
  reg     expect_orphans = 1'b0;
  integer room_used;

  always @(posedge sdram_clk)
    if (!sdram_rst && dut.store.reader.copy_go) begin
      room_used = (dut.readout_words.wr_bin - dut.readout_words.rd_bin) & 2047;
      if (room_used + dut.store.reader.copy_words > 1024 && !expect_orphans) begin
        $display("FAIL datagram of %0d words started with %0d words in the readout FIFO at %0t",
                 dut.store.reader.copy_words, room_used, $time);
        errors = errors + 1;
      end
    end

  // Capture goes first at a burst boundary. A read may still be taken just
  // after a row is offered, or behind a refresh or a stall of the stand-in,
  // so a row that has waited up to ROW_GRACE cycles is not counted.
  localparam integer ROW_GRACE = 32;
  integer wanted [0:1];

  initial begin
    wanted[0] = 0;
    wanted[1] = 0;
  end

  always @(posedge sdram_clk)
    if (sdram_rst) begin
      wanted[0] = 0;
      wanted[1] = 0;
    end else begin
      if (req_valid && req_ready && !req_write && (wanted[0] > ROW_GRACE || wanted[1] > ROW_GRACE)) begin
        $display("FAIL read burst taken while a capture row waited %0d and %0d cycles at %0t",
                 wanted[0], wanted[1], $time);
        errors = errors + 1;
      end
      wanted[0] = dut.store.writer0.burst_want ? wanted[0] + 1 : 0;
      wanted[1] = dut.store.writer1.burst_want ? wanted[1] + 1 : 0;
    end

  // scenarios

  integer flagged, bursts, mark, i, limit, cycles;
  real rate;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "capture";
    if (!$value$plusargs("limit=%d", limit))
      limit = 60000;

    start_up;

    if (test_name == "capture") begin
      // taps of a group that is not numbered are not written
      send_block(0, 50, 2, 0, 2559, 1000, 1'b0);
      repeat (200) @(posedge sdram_clk);
      if (ctrl.write_bursts != 0) begin
        $display("FAIL %0d bursts written without a header", ctrl.write_bursts);
        errors = errors + 1;
      end

      capture_pair(1, 8);
      fork
        send_block(0, 2, 8, 0, 2559, 0, 1'b1);
        send_block(1, 2, 8, 100, 1999, 0, 1'b1);
      join
      wait_tag(0, 2);
      wait_tag(1, 2);

      // group 1 not numbered: a zero half at the occasion_ms step
      ms_known[1] = 1'b0;
      zero_tab[1][3] = 1'b1;
      fork
        send_block(0, 3, 8, 0, 2559, 0, 1'b1);
        begin
          repeat (1000) @(posedge dsp_clk);
          tick(3);
        end
      join
      wait_tag(0, 3);
      wait_tag(1, 3);

      for (i = 1; i <= 3; i = i + 1) begin
        check_layout(0, i);
        check_layout(1, i);
      end
      if (ctrl.write_bursts != 120) begin
        $display("FAIL %0d bursts written, expected 120", ctrl.write_bursts);
        errors = errors + 1;
      end

      // a zero half reads back as zeros and is not flagged
      readout(3, 1, 8'h90, 0, flagged);
    end

    if (test_name == "readout") begin
      capture_pair(1, 8);
      capture_pair(2, 8);
      fork
        send_block(0, 3, 8, 0, 2559, 0, 1'b1);
        send_block(1, 3, 8, 300, 2400, 0, 1'b1);
      join
      wait_tag(0, 3);
      wait_tag(1, 3);

      readout(1, 2, 8'h01, 0, flagged);
      readout(2, 1, 8'h11, 0, flagged);
      readout(1, 1, 8'h3E, 0, flagged);
      readout(3, 1, 8'hFF, 0, flagged);
      readout(0, 2, 8'h0F, 0, flagged);
      if (flagged != 40) begin
        $display("FAIL %0d datagrams of the unwritten block 0 flagged, expected 40", flagged);
        errors = errors + 1;
      end
      readout(7, 0, 8'h0F, 0, flagged);
      readout(9, 3, 8'h00, 0, flagged);
      readout(2, 2, 8'hC0, 0, flagged);

      // a request made at the unit during a readout is refused, not queued
      mark = done_count;
      request(1, 1, 8'h01);
      repeat (2000) @(posedge dsp_clk);
      #1;
      readout_first = 2;
      readout_count = 1;
      readout_mask = 8'h10;
      readout_req = 1'b1;
      @(posedge dsp_clk);
      #1 readout_req = 1'b0;
      wait_done(mark);
      wait_datagrams(next_dg + 10);
      check_request(next_dg, 1, 1, 8'h01, 0, 0, next_dg, flagged);
      repeat (100000) @(posedge eth_clk);
      if (dg_total != next_dg || done_count != mark + 1 || readout_busy !== 1'b0) begin
        $display("FAIL refused request: %0d datagrams and %0d readout_done strobes more, busy %b",
                 dg_total - next_dg, done_count - mark - 1, readout_busy);
        errors = errors + 1;
        next_dg = dg_total;
      end
      if (done_count != 9) begin
        $display("FAIL %0d readout_done strobes for 9 requests", done_count);
        errors = errors + 1;
      end
    end

    if (test_name == "overwritten") begin
      capture_pair(4, 8);
      readout(4, 1, 8'h81, 0, flagged);
      capture_pair(823, 8);
      readout(4, 1, 8'h81, 0, flagged);
      if (flagged != 20) begin
        $display("FAIL %0d of 20 datagrams of the overwritten block flagged", flagged);
        errors = errors + 1;
      end
      readout(823, 1, 8'h81, 0, flagged);

      // the slot is overwritten while a slow readout of it runs
      rx_gap = 20;
      request(823, 1, 8'h01);
      wait_datagrams(next_dg + 3);
      fork
        send_pair(1642, 8);
        wait_datagrams(next_dg + 10);
      join
      check_request(next_dg, 823, 1, 8'h01, 2, 0, mark, flagged);
      next_dg = mark;
      if (flagged == 0 || flagged == 10) begin
        $display("FAIL %0d of 10 datagrams flagged while the slot was overwritten", flagged);
        errors = errors + 1;
      end
      overwritten(0, 1642);
      overwritten(1, 1642);
      wait_tag(0, 1642);
      wait_tag(1, 1642);
      rx_gap = 4;

      // a block read while it is written, slowly enough that the whole
      // readout of two streams at the bucket rate falls inside the write
      overwritten(0, 4);
      fork
        send_block(0, 4, 60, 0, 2559, 0, 1'b1);
        begin
          repeat (2000) @(posedge dsp_clk);
          readout(4, 1, 8'h03, 1, flagged);
          if (flagged != 20) begin
            $display("FAIL %0d of 20 datagrams flagged while the block was written", flagged);
            errors = errors + 1;
          end
        end
      join
    end

    if (test_name == "freeze") begin
      capture_pair(6, 8);
      @(posedge dsp_clk);
      #1 capture_freeze = 1'b1;
      repeat (100) @(posedge dsp_clk);
      bursts = ctrl.write_bursts;
      fork
        send_pair(7, 8);
        readout(6, 1, 8'h81, 0, flagged);
      join
      repeat (2000) @(posedge sdram_clk);
      if (ctrl.write_bursts != bursts || tag_of(0, 7) !== 33'd0 || tag_of(1, 7) !== 33'd0) begin
        $display("FAIL written while frozen: %0d bursts, tags %h %h", ctrl.write_bursts - bursts,
                 tag_of(0, 7), tag_of(1, 7));
        errors = errors + 1;
      end
      readout(7, 1, 8'h11, 0, flagged);

      // released within block 8, so capture resumes with block 9
      fork
        send_pair(8, 8);
        begin
          repeat (20000) @(posedge dsp_clk);
          #1 capture_freeze = 1'b0;
        end
      join
      capture_pair(9, 8);
      if (tag_of(0, 8) === {1'b1, 32'd8} || tag_of(1, 8) === {1'b1, 32'd8}) begin
        $display("FAIL block 8 completed although the freeze was released inside it");
        errors = errors + 1;
      end
      readout(8, 2, 8'h81, 0, flagged);
      check_layout(0, 9);
      check_layout(1, 9);

      // released during a readout, capture resumes at the next header while
      // the readout runs on
      @(posedge dsp_clk);
      #1 capture_freeze = 1'b1;
      repeat (100) @(posedge dsp_clk);
      mark = done_count;
      request(9, 1, 8'h11);
      repeat (5000) @(posedge dsp_clk);
      #1 capture_freeze = 1'b0;
      capture_pair(10, 8);
      if (readout_busy !== 1'b1) begin
        $display("FAIL block 10 was captured only after the readout had ended");
        errors = errors + 1;
      end
      wait_done(mark);
      wait_datagrams(next_dg + 20);
      check_request(next_dg, 9, 1, 8'h11, 0, 0, next_dg, flagged);
      check_layout(0, 10);
      check_layout(1, 10);
    end

    if (test_name == "rate") begin
      capture_pair(1, 8);
      capture_pair(2, 8);
      capture_pair(3, 8);
      rx_delay = 2;
      rx_gap = 1;
      rx_cooldown = 1;
      ctrl.stall_rate = 10;
      // the second readout runs beside a capture at the real sample rate
      // (a sample time every 44 dsp_clk cycles)
      for (i = 0; i < 2; i = i + 1) begin
        repeat (20000) @(posedge eth_clk);
        payload_total = 0;
        first_offer = -1;
        if (i == 0)
          readout(1, 3, 8'h01, 0, flagged);
        else
          fork
            readout(1, 3, 8'h11, 0, flagged);
            capture_pair(4, 40);
          join
        cycles = last_offer - first_offer;
        rate = (payload_total - last_payload) * 125.0 / cycles;
        $display("rate mask %s: %0d bytes in %0d cycles, %f MB/s", i == 0 ? "01" : "11",
                 payload_total - last_payload, cycles, rate);
        if (rate > 50.0 + 4096.0 * 125.0 / cycles || rate < 48.5) begin
          $display("FAIL readout rate %f MB/s", rate);
          errors = errors + 1;
        end
      end
      check_layout(0, 4);
      check_layout(1, 4);

      // the largest datagrams, five streams of 64 sample times
      repeat (20000) @(posedge eth_clk);
      payload_total = 0;
      first_offer = -1;
      readout(3, 1, 8'h1F, 0, flagged);
      cycles = last_offer - first_offer;
      rate = (payload_total - last_payload) * 125.0 / cycles;
      $display("rate mask 1f: %0d bytes in %0d cycles, %f MB/s", payload_total - last_payload, cycles, rate);
      if (rate > 50.0 + 4096.0 * 125.0 / cycles || rate < 48.5) begin
        $display("FAIL readout rate %f MB/s", rate);
        errors = errors + 1;
      end
    end

    if (test_name == "reset_dsp") begin
      capture_pair(1, 8);

      // a request that has not crossed yet is cleared by the reset, and so is the freeze
      @(posedge dsp_clk);
      #1 capture_freeze = 1'b1;
      @(posedge dsp_clk);
      #1;
      readout_first = 1;
      readout_count = 1;
      readout_mask = 8'h01;
      readout_req = 1'b1;
      @(posedge dsp_clk);
      #1 readout_req = 1'b0;
      @(posedge dsp_clk);
      #1 dsp_rst = 1'b1;
      capture_freeze = 1'b0;
      repeat (8) @(posedge dsp_clk);
      #1 dsp_rst = 1'b0;
      repeat (20000) @(posedge eth_clk);
      if (dg_total != 0 || readout_busy !== 1'b0 || dut.store.freeze !== 1'b0) begin
        $display("FAIL cleared request: %0d datagrams, busy %b, freeze %b", dg_total, readout_busy,
                 dut.store.freeze);
        errors = errors + 1;
      end

      // in mid-traffic: a capture and a slow readout run through the reset,
      // and a request comes in the first cycle after it
      rx_gap = 12;
      overwritten(0, 2);
      overwritten(1, 2);
      request(1, 1, 8'h11);
      fork
        send_pair(2, 16);
        begin
          repeat (15000) @(posedge dsp_clk);
          #1 dsp_rst = 1'b1;
          repeat (20) @(posedge dsp_clk);
          #1 dsp_rst = 1'b0;
          readout_first = 1;
          readout_count = 1;
          readout_mask = 8'h10;
          readout_req = 1'b1;
          @(posedge dsp_clk);
          #1 readout_req = 1'b0;
          mark = done_count;
        end
      join
      complete_tab[0][2] = 1'b0;
      complete_tab[1][2] = 1'b0;
      wait_done(mark);
      if (done_count != mark + 1) begin
        $display("FAIL %0d readout_done strobes after the reset, expected 1", done_count - mark);
        errors = errors + 1;
      end
      wait_datagrams(next_dg + 30);
      check_request(next_dg, 1, 1, 8'h11, 0, 0, next_dg, flagged);
      check_request(next_dg, 1, 1, 8'h10, 0, 0, next_dg, flagged);
      rx_gap = 4;

      // a tap in the first cycle after a reset starts a block
      repeat (1000) @(posedge dsp_clk);
      #1 dsp_rst = 1'b1;
      repeat (9) @(posedge dsp_clk);
      #1;
      fork
        send_block(0, 3, 8, 0, 2559, 0, 1'b1);
        send_block(1, 3, 8, 0, 2559, 0, 1'b1);
        begin
          @(posedge dsp_clk);
          #1 dsp_rst = 1'b0;
        end
      join
      wait_tag(0, 3);
      wait_tag(1, 3);
      readout(2, 2, 8'h11, 0, flagged);
      check_layout(0, 3);
    end

    if (test_name == "reset_sdram") begin
      capture_pair(1, 8);
      capture_pair(2, 8);

      // In mid-traffic: a slow readout with datagrams queued, and a capture.
      // The words of the datagram cut by the reset stay in the readout FIFO
      // until the next descriptor drops them, so the room is not checked here.
      expect_orphans = 1'b1;
      rx_gap = 8;
      request(1, 2, 8'hFF);
      fork
        send_pair(3, 8);
        begin
          wait_datagrams(next_dg + 20);
          repeat (3000) @(posedge sdram_clk);
          #1 sdram_rst = 1'b1;
          repeat (4) @(posedge dsp_clk);
          #1;
          if (readout_cut !== 1'b1 || readout_busy !== 1'b0) begin
            $display("FAIL readout not cut by the reset: cut %b busy %b", readout_cut, readout_busy);
            errors = errors + 1;
          end
          repeat (40) @(posedge sdram_clk);
          #1 sdram_rst = 1'b0;
        end
      join
      repeat (30000) @(posedge eth_clk);
      mark = dg_total - next_dg;
      $display("%0d datagrams of the cut readout sent", mark);
      if (mark < 20 || mark >= 160) begin
        $display("FAIL %0d datagrams of the cut readout", mark);
        errors = errors + 1;
      end
      check_request(next_dg, 1, 2, 8'hFF, 0, mark, next_dg, flagged);
      rx_gap = 4;

      expect_orphans = 1'b0;

      // every block from before the reset is flagged, block 3 was cut short
      for (i = 1; i <= 3; i = i + 1) begin
        complete_tab[0][i] = 1'b0;
        complete_tab[1][i] = 1'b0;
      end
      wait_running;
      capture_pair(4, 8);
      readout(1, 4, 8'h11, 0, flagged);
      if (flagged != 60) begin
        $display("FAIL %0d of 60 datagrams flagged after the reset", flagged);
        errors = errors + 1;
      end

      // a request in the first cycle after the reset is served
      @(posedge sdram_clk);
      #1 sdram_rst = 1'b1;
      repeat (10) @(posedge sdram_clk);
      @(posedge sdram_clk);
      #1 sdram_rst = 1'b0;
      @(posedge dsp_clk);
      #1;
      mark = done_count;
      readout_first = 4;
      readout_count = 1;
      readout_mask = 8'h01;
      readout_req = 1'b1;
      @(posedge dsp_clk);
      #1 readout_req = 1'b0;
      complete_tab[0][4] = 1'b0;
      complete_tab[1][4] = 1'b0;
      wait_done(mark);
      wait_datagrams(next_dg + 10);
      check_request(next_dg, 4, 1, 8'h01, 0, 0, next_dg, flagged);
      if (readout_cut !== 1'b0) begin
        $display("FAIL readout_cut set for a request after the reset");
        errors = errors + 1;
      end
    end

    if (test_name == "reset_eth") begin
      capture_pair(1, 8);

      // cut inside a datagram: its rest is dropped, the next is sent whole
      request(1, 1, 8'h01);
      wait_datagrams(next_dg + 3);
      while (rx_state != 2 || rx_taken < 50)
        @(posedge eth_clk);
      #1 eth_rst = 1'b1;
      repeat (6) @(posedge eth_clk);
      #1;
      if (rdo_valid !== 1'b0) begin
        $display("FAIL rdo_valid high in reset");
        errors = errors + 1;
      end
      eth_rst = 1'b0;
      #1;
      if (rdo_valid !== 1'b0) begin
        $display("FAIL rdo_valid high in the first cycle after the reset");
        errors = errors + 1;
      end
      wait_datagrams(next_dg + 9);
      if (dg_cut != 1 || cut_sample != 768) begin
        $display("FAIL cut %0d datagrams, at sample %0d", dg_cut, cut_sample);
        errors = errors + 1;
      end
      check_request(next_dg, 1, 1, 8'h01, 0, 3, mark, flagged);
      for (i = 0; i < 6; i = i + 1)
        if (dg_sample[next_dg + 3 + i] !== 1024 + 256 * i) begin
          $display("FAIL datagram %0d after the cut starts at sample %0d", i, dg_sample[next_dg + 3 + i]);
          errors = errors + 1;
        end
      next_dg = dg_total;

      // reset while a datagram is offered but not started: it is sent whole
      rx_delay = 600;
      request(1, 1, 8'h10);
      while (rx_state != 1)
        @(posedge eth_clk);
      repeat (100) @(posedge eth_clk);
      #1 eth_rst = 1'b1;
      repeat (6) @(posedge eth_clk);
      #1 eth_rst = 1'b0;
      rx_delay = 70;
      wait_datagrams(next_dg + 10);
      check_request(next_dg, 1, 1, 8'h10, 0, 0, next_dg, flagged);
    end

    repeat (100) @(posedge sdram_clk);
    check_known;
    if (ctrl.errors != 0)
      errors = errors + 1;
    if (errors == 0)
      $display("PASS tb_capture %0s", test_name);
    else
      $display("FAIL tb_capture %0s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #1;
    if (!$value$plusargs("limit=%d", limit))
      limit = 60000;
    #(limit * 1000000.0);
    $display("FAIL tb_capture time limit of %0d us reached", limit);
    $finish;
  end

endmodule
