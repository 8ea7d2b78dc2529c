`timescale 1ps/1ps
module tb_link;

  // short milliseconds keep the run time down, 100 decimated samples each
  localparam integer MS   = 1200;
  localparam integer HALF = 2034;

  // dsp_clk from the reference through the PLL model
  reg  ref_clk = 1'b0;
  wire dsp_clk, pll_lock, dsp_rst;

  always #20000 ref_clk = ~ref_clk;

  /* verilator lint_off PINMISSING */
  EHXPLLL #(.CLKI_DIV(2), .CLKFB_DIV(9), .CLKOP_DIV(6), .CLKOP_CPHASE(5)) pll (
    .CLKI(ref_clk), .CLKFB(dsp_clk), .RST(1'b0), .CLKOP(dsp_clk), .LOCK(pll_lock));
  /* verilator lint_on PINMISSING */

  reg power_on = 1'b0;

  initial begin
    #1000 power_on = 1'b1;
    wait (pll_lock);
    #100000 power_on = 1'b0;
  end

  reset_sync dsp_reset (.clk(dsp_clk), .arst(power_on), .rst(dsp_rst));

  // link source: forwarded clock, centre-aligned DDR data, lane skews
  reg        source_on = 1'b1;
  reg        clock_gate = 1'b1;
  reg        source_clk = 1'b0;
  reg  [8:0] source_bits = 9'd0;
  wire [8:0] lane_pad;
  wire       clk_pad = source_clk & clock_gate;
  integer    sample = 0;
  integer    bit_index = 0;
  integer    corrupt_at = -1;
  integer    corrupt_count = 0;
  integer    drop_marker_at = -1;
  integer    slip_bits = 0;

  always #(HALF) if (source_on || source_clk) source_clk = ~source_clk;

  function [15:0] lane_word(input integer lane, input integer k);
    begin
      if (lane == 8) begin
        lane_word = (k % MS == 0 && k != drop_marker_at) ? 16'hFFF0 : 16'hFF00;
        if (k >= corrupt_at && k < corrupt_at + corrupt_count)
          lane_word = lane_word ^ 16'h0001;
      end else begin
        lane_word = {lane[3:0], k[11:0]};
      end
    end
  endfunction

  integer l;
  always @(source_clk) begin
    #(HALF / 2);
    if (slip_bits > 0) begin
      slip_bits = slip_bits - 1;
    end else begin
      for (l = 0; l < 9; l = l + 1)
        source_bits[l] = lane_word(l, sample) >> (15 - bit_index);
      bit_index = bit_index + 1;
      if (bit_index == 16) begin
        bit_index = 0;
        sample = sample + 1;
      end
    end
  end

  // board skew per lane, and the taps that make every lane 2,025 ps late
  integer skew [0:8];
  reg [62:0] taps;

  genvar g;
  generate
    for (g = 0; g < 9; g = g + 1) begin : board
      reg pad = 1'b0;
      always @(source_bits[g])
        pad <= #(skew[g]) source_bits[g];
      assign lane_pad[g] = pad;
    end
  endgenerate

  initial begin
    for (l = 0; l < 9; l = l + 1) begin
      skew[l] = (l == 8) ? 0 : 150 * (l + 1);
      taps[7*l +: 7] = (2025 - skew[l]) / 25;
    end
  end

  // devices under test
  wire        link_clk, link_rst, alive, eclk_stop, gear_reset, link_reset;
  wire        delay_load, delay_done;
  wire [62:0] delay_taps;
  wire        sample_valid, sample_marker, locked, failed;
  wire [63:0] sample_i, sample_q;
  wire        error_req, error_busy;
  wire [15:0] error_counts;
  wire        link_retune_load, link_retune_applied, link_retune_applied_busy;
  wire [31:0] link_retune_freq, link_retune_drift;
  wire [11:0] link_retune_index;
  wire [3:0]  link_retune_sequence, link_retune_applied_sequence;
  wire        group_locked, group_valid, link_lost;
  wire [15:0] bad_frame_words, marker_errors;
  wire [31:0] resyncs;
  wire        retune_ack, retune_applied, replay_req;
  reg         retune_req = 1'b0;
  reg         replay_valid = 1'b0;
  reg         lane_delay_write = 1'b0;
  reg         fifo_rd_en = 1'b0;
  wire [34:0] fifo_rd_data;
  wire        fifo_rd_empty;

  link_rx #(.MS_SAMPLES(MS)) rx (
    .clk_in(clk_pad), .frame_in(lane_pad[8]), .data_in(lane_pad[7:0]),
    .eclk_stop(eclk_stop), .gear_reset(gear_reset), .link_reset(link_reset),
    .link_clk(link_clk), .link_rst(link_rst), .alive(alive),
    .delay_load(delay_load), .delay_taps(delay_taps), .delay_done(delay_done),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .locked(locked), .failed(failed),
    .error_req(error_req), .error_counts(error_counts), .error_busy(error_busy));

  link_supervisor supervisor (
    .clk(dsp_clk), .rst(dsp_rst),
    .restart(1'b0), .lane_delay(taps), .lane_delay_write(lane_delay_write),
    .group_locked(group_locked), .group_valid(group_valid), .link_lost(link_lost),
    .bad_frame_words(bad_frame_words), .marker_errors(marker_errors), .resyncs(resyncs),
    .retune_req(retune_req), .retune_freq(32'h00400000), .retune_drift(32'h00001000), .retune_index(12'd50),
    .retune_ack(retune_ack), .retune_applied(retune_applied),
    .replay_req(replay_req), .replay_valid(replay_valid), .replay_freq(32'h01000000), .replay_drift(32'hFFFFF000),
    .link_clk(link_clk), .link_rst(link_rst), .link_alive(alive), .link_locked(locked), .link_failed(failed),
    .link_reset(link_reset), .eclk_stop(eclk_stop), .gear_reset(gear_reset),
    .link_delay_load(delay_load), .link_delay_taps(delay_taps), .link_delay_done(delay_done),
    .link_retune_load(link_retune_load), .link_retune_freq(link_retune_freq), .link_retune_drift(link_retune_drift),
    .link_retune_index(link_retune_index), .link_retune_sequence(link_retune_sequence),
    .link_retune_applied(link_retune_applied), .link_retune_applied_sequence(link_retune_applied_sequence),
    .link_retune_applied_busy(link_retune_applied_busy),
    .link_error_req(error_req), .link_error_counts(error_counts), .link_error_busy(error_busy));

  frontend #(.MS_SAMPLES(MS)) front (
    .link_clk(link_clk), .link_rst(link_rst),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .retune_load(link_retune_load), .retune_freq(link_retune_freq), .retune_drift(link_retune_drift),
    .retune_index(link_retune_index), .retune_sequence(link_retune_sequence),
    .retune_applied(link_retune_applied), .retune_applied_sequence(link_retune_applied_sequence),
    .retune_applied_busy(link_retune_applied_busy),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty));

  // occasion timing stand-in: answers a replay request after 40 cycles
  integer replay_delay = 0;
  integer replays = 0;
  always @(posedge dsp_clk) begin
    replay_valid <= 1'b0;
    if (replay_req) begin
      replay_delay <= 40;
      replays = replays + 1;
    end else if (replay_delay == 1) begin
      replay_valid <= 1'b1;
      replay_delay <= 0;
    end else if (replay_delay > 1) begin
      replay_delay <= replay_delay - 1;
    end
  end

  // checks
  integer errors = 0;
  integer checked = 0;
  integer last_k = -1;
  integer k, s, lane_i, lane_q;
  reg     valid_seen_low = 1'b0;
  reg     checking = 1'b1;

  always @(posedge link_clk)
    if (sample_valid && group_valid && checking) begin
      k = sample_i[11:0];
      for (s = 0; s < 4; s = s + 1) begin
        lane_i = 2 * s;
        lane_q = 2 * s + 1;
        if (sample_i[16*s +: 16] !== {lane_i[3:0], k[11:0]} || sample_q[16*s +: 16] !== {lane_q[3:0], k[11:0]}) begin
          if (errors < 10)
            $display("FAIL %0t: stream %0d words %h %h for sample %0d", $time, s, sample_i[16*s +: 16], sample_q[16*s +: 16], k);
          errors = errors + 1;
        end
      end
      if (last_k >= 0 && k != ((last_k + 1) % 4096)) begin
        $display("FAIL %0t: sample %0d after %0d", $time, k, last_k);
        errors = errors + 1;
      end
      last_k = k;
      checked = checked + 1;
    end else if (!group_valid || !checking) begin
      last_k = -1;
    end

  // marker words against the source count
  integer markers = 0;
  integer marker_misplaced = 0;
  always @(posedge link_clk)
    if (sample_valid && sample_marker && group_valid) begin
      markers = markers + 1;
      if (sample_i[11:0] % (MS % 4096) != 0 && sample_i[11:0] != ((sample_i[11:0] / MS) * MS) % 4096)
        marker_misplaced = marker_misplaced + 1;
    end

  always @(negedge group_valid)
    if ($time > 0) valid_seen_low = 1'b1;

  // no unknown control output once a domain is out of reset
  integer unknown = 0;
  always @(posedge dsp_clk)
    if (dsp_rst === 1'b0 &&
        ^{group_locked, group_valid, link_lost, retune_ack, retune_applied, replay_req,
          link_reset, eclk_stop, gear_reset, delay_load, link_retune_load, fifo_rd_empty,
          resyncs, bad_frame_words, marker_errors} === 1'bx) begin
      if (unknown < 5)
        $display("FAIL %0t: unknown control output on the dsp_clk side", $time);
      unknown = unknown + 1;
    end
  always @(posedge link_clk)
    if (link_rst === 1'b0 &&
        ^{locked, failed, sample_valid, sample_marker, delay_done, error_req, link_retune_applied} === 1'bx) begin
      if (unknown < 5)
        $display("FAIL %0t: unknown control output on the link side", $time);
      unknown = unknown + 1;
    end

  // FIFO reader: stream order and one marker every MS / 12 samples
  integer entries = 0;
  integer next_stream = 0;
  integer since_marker = -1;
  integer fifo_markers = 0;
  always @(posedge dsp_clk) begin
    fifo_rd_en <= 1'b1;
    if (fifo_rd_en && !fifo_rd_empty) begin
      entries = entries + 1;
      if (fifo_rd_data[33:32] != next_stream[1:0]) begin
        if (errors < 10)
          $display("FAIL %0t: FIFO stream %0d expected %0d", $time, fifo_rd_data[33:32], next_stream);
        errors = errors + 1;
      end
      next_stream = (fifo_rd_data[33:32] + 1) % 4;
      if (fifo_rd_data[33:32] == 2'd0) begin
        if (fifo_rd_data[34]) begin
          if (since_marker >= 0 && since_marker != MS / 12 - 1 && group_valid) begin
            $display("FAIL %0t: FIFO marker after %0d samples", $time, since_marker);
            errors = errors + 1;
          end
          since_marker = 0;
          fifo_markers = fifo_markers + 1;
        end else if (since_marker >= 0) begin
          since_marker = since_marker + 1;
        end
      end
    end
  end

  always @(posedge link_rst) begin
    next_stream = 0;
    since_marker = -1;
  end

  task check(input condition, input [8*64-1:0] what);
    if (condition !== 1'b1) begin
      $display("FAIL %0t: %0s", $time, what);
      errors = errors + 1;
    end else begin
      $display("ok   %0t: %0s", $time, what);
    end
  endtask

  task wait_valid(input integer limit_us, output integer waited_us);
    begin
      waited_us = 0;
      while (group_valid !== 1'b1 && waited_us < limit_us) begin
        #1000000;
        waited_us = waited_us + 1;
      end
    end
  endtask

  task wait_samples(input integer count);
    integer start;
    begin
      start = sample;
      while (sample < start + count)
        #100000;
    end
  endtask

  integer bad_before, marker_before, resync_before, waited, bad_run, acks, applied;
  always @(posedge dsp_clk) begin
    if (retune_ack) acks = acks + 1;
    if (retune_applied) applied = applied + 1;
  end

  initial begin
    acks = 0;
    applied = 0;
    bad_run = 1;
    if ($value$plusargs("bad_run=%d", bad_run))
      $display("single bad word replaced by a run of %0d", bad_run);

    // start-up
    wait_valid(400, waited);
    check(group_valid, "group valid after start-up");
    $display("     start-up took %0d us, %0d replay requests", waited, replays);
    check(locked && group_locked, "frame lane aligned and locked");
    wait_samples(2 * MS);
    check(checked > 2 * MS - 10 && errors == 0, "lane words aligned after the delay replay");
    check(markers >= 2 && marker_misplaced == 0, "markers on the first sample of each millisecond");
    check(fifo_markers >= 2, "FIFO carries the millisecond marker");

    // retune from the occasion timing
    @(posedge dsp_clk) retune_req <= 1'b1;
    @(posedge dsp_clk) retune_req <= 1'b0;
    wait_samples(MS + 100);
    check(acks == 1 && applied >= 1, "retune acknowledged and applied");

    // one bad frame word
    bad_before = bad_frame_words;
    marker_before = marker_errors;
    resync_before = resyncs;
    valid_seen_low = 1'b0;
    corrupt_at = sample + 300;
    corrupt_count = bad_run;
    wait_samples(2 * MS);
    check(bad_frame_words == bad_before + 1, "one bad frame word counted");
    check(resyncs == resync_before && !valid_seen_low && group_valid, "no resynchronization after one bad word");

    // one missing marker
    drop_marker_at = ((sample / MS) + 1) * MS;
    wait_samples(3 * MS);
    check(marker_errors == marker_before + 1, "one marker error counted");
    check(resyncs == resync_before && !valid_seen_low, "no resynchronization after one marker error");

    // clock stop and return
    source_on = 1'b0;
    #20000000;
    check(resyncs == resync_before + 1, "clock stop counted as a resynchronization");
    check(!group_valid && fifo_rd_empty, "group invalid and FIFO empty while the clock is stopped");
    source_on = 1'b1;
    wait_valid(1000, waited);
    check(group_valid, "group valid again after the clock returns");
    $display("     resynchronized %0d us after the clock returned (%0d ms of %0d samples)", waited, waited / 39 + 1, MS);

    // two-bit slip, words are wrong until the framing failure
    resync_before = resyncs;
    checking = 1'b0;
    slip_bits = 2;
    wait_samples(20);
    #5000000;
    check(resyncs == resync_before + 1, "two-bit slip detected as a framing failure");
    wait_valid(1000, waited);
    check(group_valid, "group valid again after the slip");
    checking = 1'b1;

    // 500 ns dropout of the forwarded clock, the source keeps sending
    resync_before = resyncs;
    wait_samples(MS / 2);
    checking = 1'b0;
    clock_gate = 1'b0;
    #500000;
    clock_gate = 1'b1;
    wait_samples(3 * MS);
    check(resyncs == resync_before + 1, "500 ns dropout leads to one resynchronization");
    wait_valid(1000, waited);
    check(group_valid, "group valid again after the dropout");
    checking = 1'b1;

    // host write of the lane delays
    resync_before = resyncs;
    @(posedge dsp_clk) lane_delay_write <= 1'b1;
    @(posedge dsp_clk) lane_delay_write <= 1'b0;
    #2000000;
    wait_valid(1000, waited);
    check(group_valid && resyncs == resync_before, "lane delay write replayed without a resynchronization");
    wait_samples(MS);

    check(errors == 0, "no data, order or marker errors");
    check(unknown == 0, "no unknown control output after reset");
    $display("%0d samples checked, %0d FIFO entries, %0d markers, resyncs %0d, bad words %0d, marker errors %0d",
             checked, entries, fifo_markers, resyncs, bad_frame_words, marker_errors);
    if (errors == 0)
      $display("PASS tb_link");
    else
      $display("FAIL tb_link errors %0d", errors);
    $finish;
  end

  initial begin
    #5000000000;
    $display("FAIL tb_link: time-out");
    $finish;
  end

endmodule
