`timescale 1ps/1ps
module tb_link;

  localparam int  MS_SAMPLES = 30720;
  localparam int  LANES = 9;

  // dsp_clk at 112.5 MHz
  logic dsp_clk = 1'b0;
  logic dsp_rst = 1'b0;

  initial forever begin
    #4444 dsp_clk = 1'b1;
    #4445 dsp_clk = 1'b0;
  end

  integer log_file;
  integer errors = 0;

  task automatic note(input string text);
    $fwrite(log_file, "%0d %s\n", $time, text);
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 50)
      $fwrite(log_file, "ERROR %0d %s\n", $time, text);
  endtask

  // source words, sample j: lanes 0 and 1 carry j itself
  function automatic logic [15:0] data_word(longint j, int lane);
    logic [31:0] mixed;
    if (lane == 0)
      return j[15:0];
    if (lane == 1)
      return j[31:16];
    mixed = j[31:0] * 32'h9E3779B1 + lane * 32'h7F4A7C15;
    mixed = mixed ^ (mixed >> 15);
    return mixed[15:0] ^ mixed[31:16];
  endfunction

  // faults, each on one source sample
  localparam int FAULTS = 32;
  string   fault_kind [FAULTS];
  longint  fault_sample [FAULTS];
  longint  fault_value [FAULTS];
  int      fault_count = 0;

  // source: forwarded clock with data changing halfway between its edges
  logic       source_clk = 1'b0;
  logic       clock_gate = 1'b1;
  logic [8:0] source_bits = 9'd0;
  logic [8:0] pad;
  wire        clk_pad = source_clk & clock_gate;
  longint     j;
  longint     first_sample;
  logic       source_run = 1'b0;
  logic [15:0] words [LANES];
  int         quarter_step = 0;

  // 4,069 ps per clock period in four steps
  task automatic quarter();
    quarter_step = (quarter_step + 1) % 4;
    #(quarter_step == 0 ? 1018 : 1017);
  endtask

  task automatic send_bit(int position, logic hold);
    quarter();
    if (!hold)
      for (int lane = 0; lane < LANES; lane++)
        source_bits[lane] = words[lane][position];
    quarter();
    source_clk = ~source_clk;
  endtask

  longint garble_until = 0;

  // dsp_clk reset alone, asserted between edges and released on one
  task automatic dsp_reset_pulse(longint cycles);
    fork
      begin
        #1111;
        dsp_rst = 1'b1;
        note("DSPRST 1");
        repeat (cycles) @(posedge dsp_clk);
        dsp_rst <= 1'b0;
        note("DSPRST 0");
      end
    join_none
  endtask

  task automatic clock_off(longint duration);
    fork
      begin
        wait (source_clk == 1'b0);
        clock_gate = 1'b0;
        note($sformatf("CLKOFF %0d", j));
        #(duration);
        wait (source_clk == 1'b0);
        clock_gate = 1'b1;
        @(posedge source_clk);
        note($sformatf("CLKON %0d", j));
      end
    join_none
  endtask

  initial begin
    wait (source_run);
    j = first_sample;
    forever begin
      for (int lane = 0; lane < 8; lane++)
        words[lane] = data_word(j, lane);
      words[8] = (j % longint'(MS_SAMPLES) == 0) ? 16'hFFF0 : 16'hFF00;
      for (int f = 0; f < fault_count; f++)
        if (fault_sample[f] == j) begin
          note($sformatf("FAULT %s %0d %0d", fault_kind[f], j, fault_value[f]));
          case (fault_kind[f])
            "flip":   words[8] = words[8] ^ fault_value[f][15:0];
            "frame":  words[8] = 16'hFF00;
            "marker": words[8] = 16'hFFF0;
            "slip":   for (int b = 0; b < fault_value[f]; b++) send_bit(0, 1'b1);
            "clock":  clock_off(fault_value[f]);
            "garble": garble_until = j + fault_value[f];
            "dsp_reset": dsp_reset_pulse(fault_value[f]);
            default:  error($sformatf("unknown fault %s", fault_kind[f]));
          endcase
        end
      if (j < garble_until)
        words[8] = words[8] ^ 16'h0001;
      for (int position = 15; position >= 0; position--)
        send_bit(position, 1'b0);
      j++;
    end
  end

  // board skew per lane, lane 8 is the frame lane
  int        skew [LANES] = '{300, 1325, 75, 1900, 800, 25, 1500, 600, 1000};
  localparam int ALIGNED = 2000;
  logic [62:0] taps;

  initial
    for (int lane = 0; lane < LANES; lane++)
      taps[7*lane +: 7] = 7'((ALIGNED - skew[lane]) / 25);

  for (genvar lane = 0; lane < LANES; lane++) begin : board
    logic delayed = 1'b0;
    always @(source_bits[lane])
      delayed <= #(skew[lane]) source_bits[lane];
    assign pad[lane] = delayed;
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
  logic       retune_req = 1'b0;
  logic [31:0] retune_freq = 32'd0;
  logic [31:0] retune_drift = 32'd0;
  logic [11:0] retune_index = 12'd0;
  logic       replay_valid = 1'b0;
  logic [31:0] replay_freq = 32'd0;
  logic [31:0] replay_drift = 32'd0;
  logic       lane_delay_write = 1'b0;
  wire [34:0] fifo_rd_data;
  wire        fifo_rd_empty;

  link_rx rx (
    .clk_in(clk_pad), .frame_in(pad[8]), .data_in(pad[7:0]),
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
    .retune_req(retune_req), .retune_freq(retune_freq), .retune_drift(retune_drift), .retune_index(retune_index),
    .retune_ack(retune_ack), .retune_applied(retune_applied),
    .replay_req(replay_req), .replay_valid(replay_valid), .replay_freq(replay_freq), .replay_drift(replay_drift),
    .link_clk(link_clk), .link_rst(link_rst), .link_alive(alive), .link_locked(locked), .link_failed(failed),
    .link_reset(link_reset), .eclk_stop(eclk_stop), .gear_reset(gear_reset),
    .link_delay_load(delay_load), .link_delay_taps(delay_taps), .link_delay_done(delay_done),
    .link_retune_load(link_retune_load), .link_retune_freq(link_retune_freq), .link_retune_drift(link_retune_drift),
    .link_retune_index(link_retune_index), .link_retune_sequence(link_retune_sequence),
    .link_retune_applied(link_retune_applied), .link_retune_applied_sequence(link_retune_applied_sequence),
    .link_retune_applied_busy(link_retune_applied_busy),
    .link_error_req(error_req), .link_error_counts(error_counts), .link_error_busy(error_busy));

  frontend front (
    .link_clk(link_clk), .link_rst(link_rst),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .retune_load(link_retune_load), .retune_freq(link_retune_freq), .retune_drift(link_retune_drift),
    .retune_index(link_retune_index), .retune_sequence(link_retune_sequence),
    .retune_applied(link_retune_applied), .retune_applied_sequence(link_retune_applied_sequence),
    .retune_applied_busy(link_retune_applied_busy),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .fifo_rd_en(1'b1), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty));

  logic started = 1'b0;

  // occasion timing stand-in, answering every replay request after 40 cycles
  int replays = 0;
  int replay_wait = 0;

  always @(posedge dsp_clk) begin
    replay_valid <= 1'b0;
    if (started && replay_req) begin
      replay_wait <= 40;
      note("REPLAYREQ");
    end else if (replay_wait == 1) begin
      replays++;
      replay_valid <= 1'b1;
      replay_freq  <= 32'h0123_0000 + replays;
      replay_drift <= 32'hFFFF_F000 - replays;
      replay_wait  <= 0;
      note($sformatf("REPLAY %08h %08h", 32'h0123_0000 + replays, 32'hFFFF_F000 - replays));
    end else if (replay_wait > 1) begin
      replay_wait <= replay_wait - 1;
    end
  end

  // Sample bus against the source. A mismatch is only noted, because the
  // few samples ahead of a framing failure are expected to be wrong.
  longint last_sample = -1;
  int     since_valid = 0;
  longint delivered = 0;
  int     mismatches = 0;
  logic   gap = 1'b1;
  logic   link_live = 1'b0;

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= 200)
      note({"MISMATCH ", text});
  endtask

  always @(posedge link_clk)
    if (link_live) begin
      since_valid = since_valid + 1;
      if (sample_valid && link_rst)
        error("sample_valid while the link domain is in reset");
      if (sample_valid) begin
        longint k;
        k = {32'd0, sample_q[15:0], sample_i[15:0]};
        if (gap) begin
          note($sformatf("FIRST %0d %0d", k, last_sample));
          gap = 1'b0;
        end else begin
          if (k != last_sample + 1)
            mismatch($sformatf("%0d after %0d", k, last_sample));
          if (since_valid != 4)
            mismatch($sformatf("%0d valid %0d cycles after the last one", k, since_valid));
        end
        for (int lane = 2; lane < 8; lane++)
          if ((lane % 2 == 0 ? sample_i[16*(lane/2) +: 16] : sample_q[16*(lane/2) +: 16]) !== data_word(k, lane))
            mismatch($sformatf("%0d lane %0d word %h, sent %h", k, lane,
                               lane % 2 == 0 ? sample_i[16*(lane/2) +: 16] : sample_q[16*(lane/2) +: 16],
                               data_word(k, lane)));
        if (sample_marker !== (k % MS_SAMPLES == 0))
          mismatch($sformatf("%0d marker %b", k, sample_marker));
        if (sample_marker)
          note($sformatf("MARK %0d", k));
        last_sample = k;
        since_valid = 0;
        delivered++;
      end
    end

  // Registers with an asynchronous reset keep their random power-up value
  // until the reset has an edge, so the link side is watched only from its
  // first release on.
  always @(negedge link_rst)
    if (started) begin
      link_live = 1'b1;
      note("LINKRST 0");
    end

  always @(posedge link_rst)
    if (link_live) begin
      gap = 1'b1;
      note("LINKRST 1");
    end

  // decimated entries: stream order and 2,560 indices between markers
  int next_stream = 0;
  int since_marker = -1;
  longint entries = 0;

  always @(posedge dsp_clk)
    if (link_live && !fifo_rd_empty) begin
      entries++;
      if (fifo_rd_data[33:32] != next_stream[1:0])
        error($sformatf("entry of stream %0d where %0d was due", fifo_rd_data[33:32], next_stream));
      next_stream = (fifo_rd_data[33:32] + 1) % 4;
      if (fifo_rd_data[33:32] == 2'd0) begin
        if (fifo_rd_data[34]) begin
          if (since_marker >= 0 && since_marker != MS_SAMPLES / 12 - 1)
            error($sformatf("entry marker after %0d indices", since_marker));
          since_marker = 0;
        end else if (since_marker >= 0) begin
          since_marker++;
        end
      end
    end

  always @(posedge link_rst) begin
    next_stream  = 0;
    since_marker = -1;
  end

  // status and control edges
  longint last_link_edge = 0;

  always @(posedge link_clk)
    last_link_edge = $time;

  always @(posedge link_lost)
    if (started)
      note($sformatf("LOST %0d", last_link_edge));

  always @(locked)         if (started) note($sformatf("LOCKED %0d", locked));
  always @(failed)         if (started) note($sformatf("FAILED %0d", failed));
  always @(group_locked)   if (started) note($sformatf("GROUPLOCKED %0d", group_locked));
  always @(group_valid)    if (started) note($sformatf("VALID %0d", group_valid));
  always @(resyncs)        if (started) note($sformatf("RESYNCS %0d", resyncs));
  always @(bad_frame_words) if (started) note($sformatf("BAD %0d", bad_frame_words));
  always @(marker_errors)  if (started) note($sformatf("MERR %0d", marker_errors));
  always @(eclk_stop)      if (started) note($sformatf("ECLKSTOP %0d", eclk_stop));
  always @(gear_reset)     if (started) note($sformatf("GEARRESET %0d", gear_reset));
  always @(link_reset)     if (started) note($sformatf("LINKRESET %0d", link_reset));

  always @(posedge link_clk)
    if (link_live) begin
      if (delay_load)
        note($sformatf("DELAYLOAD %016h", delay_taps));
      if (link_retune_load)
        note($sformatf("RETUNELOAD %0d %08h %08h %0d", link_retune_sequence, link_retune_freq,
                       link_retune_drift, link_retune_index));
      if (link_retune_applied)
        note($sformatf("APPLIED %0d", link_retune_applied_sequence));
    end

  always @(posedge dsp_clk)
    if (started && retune_ack)
      note("ACK");

  // lane delay primitives: loads and steps since the last load
  int moves [LANES];
  wire [31:0] tap_now [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : watch
    assign tap_now[lane] = rx.lane[lane].delay.tap;
    always @(negedge rx.lane[lane].delay.LOADN)
      if (started) begin
        moves[lane] = 0;
        if (lane == 0)
          note("LOADN");
      end
    always @(posedge rx.lane[lane].delay.MOVE)
      moves[lane]++;
  end

  always @(posedge group_valid)
    if (started) begin
      string text;
      text = "TAPS";
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf(" %0d/%0d/%0d", moves[lane], tap_now[lane], taps[7*lane +: 7])};
      note(text);
    end

  // retune requests from the occasion timing
  int retune_at_ms [8];
  int retune_count = 0;

  // sequence
  longint end_sample = 2 * MS_SAMPLES;
  int     start_offset = 1500;
  string  fault_name;
  int     fault_file;
  int     fields;
  string  line;

  initial begin
    if (!$value$plusargs("log=%s", fault_name))
      $fatal(1, "tb_link: +log missing");
    log_file = $fopen(fault_name, "w");
    void'($value$plusargs("end_sample=%d", end_sample));
    void'($value$plusargs("start_offset=%d", start_offset));
    if ($value$plusargs("faults=%s", fault_name)) begin
      fault_file = $fopen(fault_name, "r");
      if (fault_file == 0)
        $fatal(1, "tb_link: cannot open %s", fault_name);
      while ($fgets(line, fault_file) != 0) begin
        longint ms, offset;
        string kind;
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        fields = $sscanf(line, "%s %d %d %d", kind, ms, offset, fault_value[fault_count]);
        if (fields != 4 || fault_count == FAULTS)
          $fatal(1, "tb_link: unparsed fault line %s", line);
        fault_kind[fault_count]   = kind;
        fault_sample[fault_count] = ms * MS_SAMPLES + offset;
        fault_count++;
      end
      $fclose(fault_file);
    end
    while ($value$plusargs($sformatf("retune%0d=%%d", retune_count), retune_at_ms[retune_count]))
      retune_count++;

    // reset edge, then the source, then dsp_clk out of reset
    first_sample = MS_SAMPLES - start_offset;
    #1000;
    dsp_rst = 1'b1;
    repeat (4) @(posedge dsp_clk);
    started = 1'b1;
    source_run = 1'b1;
    repeat (20) @(posedge dsp_clk);
    dsp_rst <= 1'b0;
    note("START");
  end

  // retunes from the occasion timing, one request each
  initial begin
    wait (started);
    for (int r = 0; r < retune_count; r++) begin
      wait (j >= longint'(retune_at_ms[r]) * MS_SAMPLES + 100);
      @(posedge dsp_clk);
      retune_req   <= 1'b1;
      retune_freq  <= 32'h0456_0000 + r;
      retune_drift <= 32'h0000_0100 + r;
      retune_index <= 12'd200 + 12'(r);
      note($sformatf("REQUEST %08h %08h %0d", 32'h0456_0000 + r, 32'h0000_0100 + r, 200 + r));
      @(posedge dsp_clk);
      retune_req <= 1'b0;
    end
  end

  initial begin
    wait (started);
    wait (j >= end_sample);
    note($sformatf("END samples=%0d entries=%0d resyncs=%0d bad=%0d merr=%0d valid=%0d mismatches=%0d errors=%0d",
                   delivered, entries, resyncs, bad_frame_words, marker_errors, group_valid, mismatches, errors));
    $fclose(log_file);
    $finish;
  end

endmodule
