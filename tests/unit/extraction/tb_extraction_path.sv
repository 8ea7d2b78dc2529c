`timescale 1ns/1ps

module tb_extraction_path;

  localparam ENTRIES_MAX = 1 << 17;
  localparam PLAN_MS = 16;
  localparam HOLDS_MAX = 16;
  localparam RANGES_MAX = 8;
  localparam LATE_MAX = 8;
  localparam TAIL = 20000;

  // one FIFO entry per 112,500 / (4 x 2,560) cycles on average
  localparam RATE_STEP = 10240;
  localparam RATE_PERIOD = 112500;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #4.444 clk = ~clk;

  // window rings
  wire [1:0]   fifo_rd_en;
  wire [69:0]  fifo_rd_data;
  wire [1:0]   fifo_rd_empty;
  reg  [1:0]   group_locked = 2'b11;
  reg  [1:0]   group_valid = 2'b11;
  wire [1:0]   ms_marker;
  wire [1:0]   arm_valid;
  wire [23:0]  arm_delay;
  wire [3:0]   arm_record;
  wire [1:0]   arm_last;
  reg  [1:0]   arm_late = 2'b00;
  wire [7:0]   arm_stream_valid;
  wire [7:0]   win_done;
  wire [15:0]  win_record;
  wire [7:0]   win_last_rep;
  wire [7:0]   win_valid;
  wire [23:0]  win_block;
  wire [7:0]   win_take;
  wire [1:0]   win_dropped;
  wire [2:0]   ring_stream;
  wire [2:0]   ring_block;
  wire [10:0]  ring_sample;
  wire [31:0]  ring_data;
  wire [1:0]   tap_valid;
  wire [3:0]   tap_stream;
  wire [23:0]  tap_index;
  wire [63:0]  tap_data;
  wire [1:0]   tap_group_valid;

  // extraction to bin store
  wire [7:0]   bins_held;
  wire         claim;
  wire [2:0]   claim_stream;
  wire [1:0]   claim_record;
  wire         claim_valid;
  wire         claim_last_rep;
  wire         write;
  wire [2:0]   write_stream;
  wire [9:0]   write_address;
  wire [33:0]  write_data;
  wire         complete;
  wire [2:0]   complete_stream;

  // bin store to engines
  wire [7:0]   bins_ready;
  wire [15:0]  bins_record;
  wire [7:0]   bins_valid;
  wire [7:0]   bins_last_rep;
  reg  [7:0]   bins_release = 8'd0;
  reg  [11:0]  rd_stream = 12'd0;
  reg  [39:0]  rd_addr = 40'd0;
  reg  [3:0]   rd_active = 4'd0;
  wire [135:0] rd_data;

  window_rings rings (
    .clk(clk),
    .rst(rst),
    .fifo_rd_en(fifo_rd_en),
    .fifo_rd_data(fifo_rd_data),
    .fifo_rd_empty(fifo_rd_empty),
    .group_locked(group_locked),
    .group_valid(group_valid),
    .ms_marker(ms_marker),
    .arm_valid(arm_valid),
    .arm_delay(arm_delay),
    .arm_record(arm_record),
    .arm_last(arm_last),
    .arm_late(arm_late),
    .arm_stream_valid(arm_stream_valid),
    .retire_valid(2'b00),
    .retire_record(4'd0),
    .retire_last(2'b00),
    .win_done(win_done),
    .win_record(win_record),
    .win_last_rep(win_last_rep),
    .win_valid(win_valid),
    .win_block(win_block),
    .win_take(win_take),
    .win_dropped(win_dropped),
    .ring_stream(ring_stream),
    .ring_block(ring_block),
    .ring_sample(ring_sample),
    .ring_data(ring_data),
    .tap_valid(tap_valid),
    .tap_stream(tap_stream),
    .tap_index(tap_index),
    .tap_data(tap_data),
    .tap_group_valid(tap_group_valid)
  );

  extraction extract (
    .clk(clk),
    .rst(rst),
    .win_done(win_done),
    .win_record(win_record),
    .win_last_rep(win_last_rep),
    .win_valid(win_valid),
    .win_block(win_block),
    .win_take(win_take),
    .ring_stream(ring_stream),
    .ring_block(ring_block),
    .ring_sample(ring_sample),
    .ring_data(ring_data),
    .bins_held(bins_held),
    .claim(claim),
    .claim_stream(claim_stream),
    .claim_record(claim_record),
    .claim_valid(claim_valid),
    .claim_last_rep(claim_last_rep),
    .write(write),
    .write_stream(write_stream),
    .write_address(write_address),
    .write_data(write_data),
    .complete(complete),
    .complete_stream(complete_stream)
  );

  bin_store store (
    .clk(clk),
    .rst(rst),
    .claim(claim),
    .claim_stream(claim_stream),
    .claim_record(claim_record),
    .claim_valid(claim_valid),
    .claim_last_rep(claim_last_rep),
    .write(write),
    .write_stream(write_stream),
    .write_address(write_address),
    .write_data(write_data),
    .complete(complete),
    .complete_stream(complete_stream),
    .bins_held(bins_held),
    .bins_ready(bins_ready),
    .bins_record(bins_record),
    .bins_valid(bins_valid),
    .bins_last_rep(bins_last_rep),
    .bins_release(bins_release),
    .rd_stream(rd_stream),
    .rd_addr(rd_addr),
    .rd_active(rd_active),
    .rd_data(rd_data)
  );

  // plan: entries per group, arms per millisecond, late arms, group_valid and group_locked gaps,
  // late releases
  reg [34:0] entries [0:2*ENTRIES_MAX-1];
  integer    entry_count [0:1];
  integer    plan_valid [0:1][0:PLAN_MS-1];
  integer    plan_delay [0:1][0:PLAN_MS-1];
  integer    plan_record [0:1][0:PLAN_MS-1];
  integer    plan_last [0:1][0:PLAN_MS-1];
  integer    plan_streams [0:1][0:PLAN_MS-1];
  integer    invalid_from [0:1][0:RANGES_MAX-1];
  integer    invalid_to [0:1][0:RANGES_MAX-1];
  integer    invalid_count [0:1];
  integer    unlocked_from [0:1][0:RANGES_MAX-1];
  integer    unlocked_to [0:1][0:RANGES_MAX-1];
  integer    unlocked_count [0:1];
  integer    late_at [0:1][0:LATE_MAX-1];
  integer    late_delay [0:1][0:LATE_MAX-1];
  integer    late_record [0:1][0:LATE_MAX-1];
  integer    late_last [0:1][0:LATE_MAX-1];
  integer    late_streams [0:1][0:LATE_MAX-1];
  integer    late_count [0:1];
  integer    hold_stream [0:HOLDS_MAX-1];
  integer    hold_occurrence [0:HOLDS_MAX-1];
  integer    hold_until [0:HOLDS_MAX-1];
  integer    holds;
  string     folder;
  integer    log_file;
  integer    file, count, g, m, a0, a1, a2, a3, a4, a5;
  reg [7:0]  letter;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      $display("tb_extraction_path: +folder is required");
      $fatal(1);
    end
    for (g = 0; g < 2; g = g + 1) begin
      invalid_count[g] = 0;
      unlocked_count[g] = 0;
      late_count[g] = 0;
      for (m = 0; m < PLAN_MS; m = m + 1)
        plan_valid[g][m] = 0;
    end
    holds = 0;
    file = $fopen({folder, "/plan.txt"}, "r");
    if (file == 0) begin
      $display("tb_extraction_path: no plan.txt in %s", folder);
      $fatal(1);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%c %d %d %d %d %d %d\n", letter, a0, a1, a2, a3, a4, a5);
      if (count <= 0)
        break;
      if (count != 7) begin
        $display("tb_extraction_path: plan line unparsed");
        $fatal(1);
      end
      case (letter)
        "E": entry_count[a0] = a1;
        "A": begin
          plan_valid[a0][a1] = 1;
          plan_delay[a0][a1] = a2;
          plan_record[a0][a1] = a3;
          plan_last[a0][a1] = a4;
          plan_streams[a0][a1] = a5;
        end
        "V": begin
          invalid_from[a0][invalid_count[a0]] = a1;
          invalid_to[a0][invalid_count[a0]] = a2;
          invalid_count[a0] = invalid_count[a0] + 1;
        end
        "U": begin
          unlocked_from[a0][unlocked_count[a0]] = a1;
          unlocked_to[a0][unlocked_count[a0]] = a2;
          unlocked_count[a0] = unlocked_count[a0] + 1;
        end
        "L": begin
          late_at[a0][late_count[a0]] = a1;
          late_delay[a0][late_count[a0]] = a2;
          late_record[a0][late_count[a0]] = a3;
          late_last[a0][late_count[a0]] = a4;
          late_streams[a0][late_count[a0]] = a5;
          late_count[a0] = late_count[a0] + 1;
        end
        "H": begin
          hold_stream[holds] = a0;
          hold_occurrence[holds] = a1;
          hold_until[holds] = a2;
          holds = holds + 1;
        end
        default: begin
          $display("tb_extraction_path: plan line of kind %c", letter);
          $fatal(1);
        end
      endcase
    end
    $fclose(file);
    for (g = 0; g < 2; g = g + 1)
      if (invalid_count[g] > RANGES_MAX || unlocked_count[g] > RANGES_MAX || late_count[g] > LATE_MAX) begin
        $display("tb_extraction_path: plan of group %0d has too many ranges or late arms", g);
        $fatal(1);
      end
    $readmemh({folder, "/entries_a.hex"}, entries, 0, entry_count[0] - 1);
    $readmemh({folder, "/entries_b.hex"}, entries, ENTRIES_MAX, ENTRIES_MAX + entry_count[1] - 1);
    log_file = $fopen({folder, "/extraction.log"}, "w");
    if (log_file == 0) begin
      $display("tb_extraction_path: cannot write %s/extraction.log", folder);
      $fatal(1);
    end
  end

  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    repeat (8) @(negedge clk);
    rst <= 1'b0;
  end

  // group sources, first-word-fall-through
  integer produced [0:1];
  integer consumed [0:1];
  integer rate [0:1];
  integer errors = 0;

  initial begin
    produced[0] = 0;
    produced[1] = 0;
    consumed[0] = 0;
    consumed[1] = 0;
    rate[0] = 0;
    rate[1] = 61111;
  end

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : source
      assign fifo_rd_empty[q] = consumed[q] >= produced[q];
      assign fifo_rd_data[35*q +: 35] = entries[q * ENTRIES_MAX + (consumed[q] < entry_count[q] ? consumed[q] : 0)];

      always @(posedge clk) begin
        if (!rst) begin
          if (rate[q] + RATE_STEP >= RATE_PERIOD) begin
            rate[q] <= rate[q] + RATE_STEP - RATE_PERIOD;
            if (produced[q] < entry_count[q])
              produced[q] <= produced[q] + 1;
          end else begin
            rate[q] <= rate[q] + RATE_STEP;
          end
          if (fifo_rd_en[q] && !fifo_rd_empty[q])
            consumed[q] <= consumed[q] + 1;
          if (produced[q] - consumed[q] > 8) begin
            $fdisplay(log_file, "ERROR group %0d FIFO holds %0d entries at %0d", q, produced[q] - consumed[q], cycle);
            errors = errors + 1;
          end
          group_valid[q] <= !in_ranges(produced[q] / 4, q, 0);
          group_locked[q] <= !in_ranges(produced[q] / 4, q, 1);
        end
      end
    end
  endgenerate

  function automatic bit in_ranges(input integer sample, input integer group, input integer locked);
    integer k;
    begin
      in_ranges = 1'b0;
      if (locked != 0) begin
        for (k = 0; k < unlocked_count[group]; k = k + 1)
          if (sample >= unlocked_from[group][k] && sample < unlocked_to[group][k])
            in_ranges = 1'b1;
      end else begin
        for (k = 0; k < invalid_count[group]; k = k + 1)
          if (sample >= invalid_from[group][k] && sample < invalid_to[group][k])
            in_ranges = 1'b1;
      end
    end
  endfunction

  // occasion timing: the arm of the next millisecond, a few cycles after each marker
  integer ms_count [0:1];
  reg [1:0]  next_valid = 2'b00;
  reg [23:0] next_delay = 24'd0;
  reg [3:0]  next_record = 4'd0;
  reg [1:0]  next_last = 2'b00;
  reg [7:0]  next_streams = 8'd0;

  initial begin
    ms_count[0] = -1;
    ms_count[1] = -1;
  end

  generate
    for (q = 0; q < 2; q = q + 1) begin : timing
      integer next;
      integer countdown = 0;

      always @(posedge clk) begin
        if (!rst && ms_marker[q]) begin
          ms_count[q] = ms_count[q] + 1;
          $fdisplay(log_file, "M %0d %0d %0d", cycle, q, ms_count[q]);
          next = ms_count[q] + 1;
          countdown <= 3 + 9 * q;
        end else if (countdown > 0) begin
          countdown <= countdown - 1;
        end
        if (countdown == 1) begin
          if (next < PLAN_MS && plan_valid[q][next] != 0) begin
            next_valid[q] <= 1'b1;
            next_delay[12*q +: 12] <= plan_delay[q][next][11:0];
            next_record[2*q +: 2] <= plan_record[q][next][1:0];
            next_last[q] <= plan_last[q][next] != 0;
            next_streams[4*q +: 4] <= plan_streams[q][next][3:0];
          end else begin
            next_valid[q] <= 1'b0;
          end
        end
      end

      // late arm once the ring has read every entry of its sample, on the arm outputs for one
      // cycle with arm_valid low
      integer late_next = 0;
      reg [11:0] late_delay_now = 12'd0;
      reg [1:0]  late_record_now = 2'd0;
      reg        late_last_now = 1'b0;
      reg [3:0]  late_streams_now = 4'd0;

      always @(posedge clk) begin
        arm_late[q] <= 1'b0;
        if (!rst && late_next < late_count[q] && consumed[q] >= 4 * late_at[q][late_next] + 4) begin
          arm_late[q] <= 1'b1;
          late_delay_now <= late_delay[q][late_next][11:0];
          late_record_now <= late_record[q][late_next][1:0];
          late_last_now <= late_last[q][late_next] != 0;
          late_streams_now <= late_streams[q][late_next][3:0];
          $fdisplay(log_file, "Z %0d %0d %0d", cycle, q, consumed[q] / 4 - 1);
          late_next <= late_next + 1;
        end
      end

      assign arm_valid[q] = next_valid[q] & ~arm_late[q];
      assign arm_delay[12*q +: 12] = arm_late[q] ? late_delay_now : next_delay[12*q +: 12];
      assign arm_record[2*q +: 2] = arm_late[q] ? late_record_now : next_record[2*q +: 2];
      assign arm_last[q] = arm_late[q] ? late_last_now : next_last[q];
      assign arm_stream_valid[4*q +: 4] = arm_late[q] ? late_streams_now : next_streams[4*q +: 4];
    end
  endgenerate

  // events between the units
  reg [7:0] done_seen = 8'd0;
  reg [7:0] held_seen = 8'd0;

  always @(posedge clk) begin
    if (!rst) begin
      if (win_done != done_seen)
        $fdisplay(log_file, "D %0d %0d", cycle, win_done);
      if (bins_held != held_seen)
        $fdisplay(log_file, "H %0d %0d", cycle, bins_held);
      done_seen <= win_done;
      held_seen <= bins_held;
      if (claim)
        $fdisplay(log_file, "C %0d %0d %0d %0d %0d", cycle, claim_stream, claim_record, claim_valid, claim_last_rep);
      if (write)
        $fdisplay(log_file, "X %0d %0d %0d", cycle, write_stream, write_address);
      if (win_dropped != 2'b00) begin
        $fdisplay(log_file, "ERROR window dropped %b at %0d", win_dropped, cycle);
        errors = errors + 1;
      end
      if (tap_valid[0])
        $fdisplay(log_file, "T %0d 0 %0d %0d %08x %0d", cycle, tap_stream[1:0], tap_index[11:0], tap_data[31:0],
                  tap_group_valid[0]);
      if (tap_valid[1])
        $fdisplay(log_file, "T %0d 1 %0d %0d %08x %0d", cycle, tap_stream[3:2], tap_index[23:12], tap_data[63:32],
                  tap_group_valid[1]);
    end
  end

  // engines: read every bin of a ready stream on their own port, then release it
  reg  [7:0] ready_seen = 8'd0;
  integer    queue [0:63];
  integer    queue_write = 0;
  integer    queue_read = 0;
  integer    occurrence [0:7];
  integer    s, h;

  initial
    for (s = 0; s < 8; s = s + 1)
      occurrence[s] = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (s = 0; s < 8; s = s + 1)
        if (bins_ready[s] && !ready_seen[s]) begin
          $fdisplay(log_file, "Y %0d %0d %0d %0d %0d", cycle, s, bins_record[2*s +: 2], bins_valid[s],
                    bins_last_rep[s]);
          queue[queue_write % 64] = s;
          queue_write = queue_write + 1;
        end else if (!bins_ready[s] && ready_seen[s]) begin
          $fdisplay(log_file, "N %0d %0d", cycle, s);
        end
      ready_seen <= bins_ready;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : engine
      integer stream, address, number, release_after;

      // threads sample and drive at the falling edge, so the design sees every change at the next
      // rising edge whatever order the simulator runs the processes in
      initial begin
        @(negedge rst);
        @(negedge clk);
        forever begin
          while (queue_read >= queue_write)
            @(negedge clk);
          stream = queue[queue_read % 64];
          queue_read = queue_read + 1;
          number = occurrence[stream];
          occurrence[stream] = occurrence[stream] + 1;
          if (bins_valid[stream]) begin
            for (address = 0; address < 1024; address = address + 1) begin
              rd_stream[3*e +: 3] <= stream[2:0];
              rd_addr[10*e +: 10] <= address[9:0];
              rd_active[e] <= 1'b1;
              @(negedge clk);
            end
            rd_active[e] <= 1'b0;
          end
          release_after = 0;
          for (h = 0; h < holds; h = h + 1)
            if (hold_stream[h] == stream && hold_occurrence[h] == number)
              release_after = hold_until[h];
          while (produced[stream / 4] / 4 < release_after)
            @(negedge clk);
          @(negedge clk);
          bins_release[stream] <= 1'b1;
          $fdisplay(log_file, "L %0d %0d", cycle, stream);
          @(negedge clk);
          bins_release[stream] <= 1'b0;
        end
      end

      // read data four cycles after the address
      reg [2:0] stream_line [0:3];
      reg [9:0] address_line [0:3];
      reg [3:0] active_line;
      integer   stage;

      always @(posedge clk) begin
        stream_line[0] <= rd_stream[3*e +: 3];
        address_line[0] <= rd_addr[10*e +: 10];
        for (stage = 1; stage < 4; stage = stage + 1) begin
          stream_line[stage] <= stream_line[stage-1];
          address_line[stage] <= address_line[stage-1];
        end
        active_line <= rst ? 4'b0000 : {active_line[2:0], rd_active[e]};
        if (active_line[3])
          $fdisplay(log_file, "K %0d %0d %0d %09x", cycle, stream_line[3], address_line[3], rd_data[34*e +: 34]);
      end
    end
  endgenerate

  // Every word that extraction reads must come from the window it reads. The
  // ring writes of a window follow its sample order, so the write cycles of the
  // words read must rise from one sample to the next. A word whose write is
  // still in the ring pipeline shows an older write and fails the check.
  integer written [0:1][0:19][0:511];
  integer read_write;
  integer previous_write = 0;
  integer ring_margin = 1 << 30;
  integer read_group, read_slot, read_row;

  initial
    for (read_group = 0; read_group < 2; read_group = read_group + 1)
      for (read_slot = 0; read_slot < 20; read_slot = read_slot + 1)
        for (read_row = 0; read_row < 512; read_row = read_row + 1)
          written[read_group][read_slot][read_row] = -1;

  always @(posedge clk) begin
    if (rings.group[0].write_enable)
      written[0][rings.group[0].write_slot][rings.group[0].write_row] = cycle;
    if (rings.group[1].write_enable)
      written[1][rings.group[1].write_slot][rings.group[1].write_row] = cycle;
    if (!rst && extract.feeding) begin
      read_group = ring_stream[2];
      read_slot = 5 * ring_stream[1:0] + (ring_block + ring_sample[10:9]) % 5;
      read_row = ring_sample[8:0];
      read_write = written[read_group][read_slot][read_row];
      if (read_write < 0 || (ring_sample != 11'd0 && read_write <= previous_write)) begin
        $fdisplay(log_file, "ERROR ring read of stream %0d sample %0d at %0d finds a word written at %0d",
                  ring_stream, ring_sample, cycle, read_write);
        errors = errors + 1;
      end
      if (cycle - read_write < ring_margin)
        ring_margin = cycle - read_write;
      previous_write = read_write;
    end
  end

  // end once both sources are drained and every bin set has been read
  integer quiet = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (consumed[0] < entry_count[0] || consumed[1] < entry_count[1] || bins_ready != 8'd0 || claim)
        quiet = 0;
      else
        quiet = quiet + 1;
      if (quiet == TAIL) begin
        $fdisplay(log_file, "END cycles=%0d markers=%0d,%0d errors=%0d ring_margin=%0d", cycle, ms_count[0] + 1,
                  ms_count[1] + 1, errors, ring_margin);
        $display("ring words read at least %0d cycles after their write", ring_margin);
        $fclose(log_file);
        $finish;
      end
    end
  end

endmodule
