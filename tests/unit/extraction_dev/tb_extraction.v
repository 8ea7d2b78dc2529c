module tb_extraction;

  parameter ENTRIES = 65536;
  parameter MILLISECONDS = 8;
  parameter ENTRY_PERIOD = 11;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #1 clk = ~clk;

  reg [8*256-1:0] directory;
  reg [34:0] source [0:2*ENTRIES-1];
  reg [19:0] schedule [0:2*MILLISECONDS-1];
  reg [31:0] setup [0:15];
  integer dump;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=<directory>");
      $fatal(1);
    end
    $readmemh({directory, "/source.hex"}, source);
    $readmemh({directory, "/schedule.hex"}, schedule);
    $readmemh({directory, "/setup.hex"}, setup);
    dump = $fopen({directory, "/bins.txt"}, "w");
  end

  // setup words: entries per group, invalid entry range per group, held
  // stream and cycles for two engine jobs
  wire [31:0] entry_count [0:1];
  assign entry_count[0] = setup[0];
  assign entry_count[1] = setup[1];

  // fall-through sources, one entry every ENTRY_PERIOD cycles
  wire [1:0]  fifo_rd_en;
  wire [69:0] fifo_rd_data;
  wire [1:0]  fifo_rd_empty;
  reg  [1:0]  group_valid;
  reg  [31:0] produced [0:1];
  reg  [31:0] consumed [0:1];
  reg  [31:0] cycle;

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : feed
      assign fifo_rd_empty[g] = consumed[g] >= produced[g];
      assign fifo_rd_data[35*g +: 35] = source[g*ENTRIES + consumed[g][15:0]];

      always @(posedge clk) begin
        if (rst) begin
          produced[g] <= 0;
          consumed[g] <= 0;
        end else begin
          if ((cycle % ENTRY_PERIOD) == 5 * g && produced[g] < entry_count[g])
            produced[g] <= produced[g] + 1;
          if (fifo_rd_en[g] && !fifo_rd_empty[g])
            consumed[g] <= consumed[g] + 1;
        end
      end

      always @(*)
        group_valid[g] = !(consumed[g] >= setup[2+2*g] && consumed[g] < setup[3+2*g]);
    end
  endgenerate

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // occasion timing stand-in: the arm of the next millisecond follows
  // each marker a few cycles later
  wire [1:0]  ms_marker;
  reg  [1:0]  arm_valid;
  reg  [23:0] arm_delay;
  reg  [3:0]  arm_record;
  reg  [1:0]  arm_last;
  reg  [7:0]  arm_stream_valid;
  integer     millisecond [0:1];
  integer     arm_wait [0:1];

  task load_arm(input integer group, input integer ms);
    reg [19:0] word;
    begin
      word = (ms < MILLISECONDS) ? schedule[group*MILLISECONDS + ms] : 20'd0;
      arm_valid[group] = word[19];
      arm_delay[12*group +: 12] = word[18:7];
      arm_record[2*group +: 2] = word[6:5];
      arm_last[group] = word[4];
      arm_stream_valid[4*group +: 4] = word[3:0];
    end
  endtask

  integer a;
  always @(posedge clk) begin
    if (rst) begin
      for (a = 0; a < 2; a = a + 1) begin
        millisecond[a] = 0;
        arm_wait[a] = 0;
        load_arm(a, 0);
      end
    end else begin
      for (a = 0; a < 2; a = a + 1) begin
        if (ms_marker[a]) begin
          millisecond[a] = millisecond[a] + 1;
          arm_wait[a] = 6;
        end else if (arm_wait[a] > 0) begin
          arm_wait[a] = arm_wait[a] - 1;
          if (arm_wait[a] == 0)
            load_arm(a, millisecond[a]);
        end
      end
    end
  end

  // units under test
  wire [7:0]  win_done, win_last_rep, win_valid, win_take;
  wire [15:0] win_record;
  wire [23:0] win_block;
  wire [1:0]  win_dropped;
  wire [2:0]  ring_stream, ring_block;
  wire [10:0] ring_sample;
  wire [31:0] ring_data;
  wire [1:0]  tap_valid, tap_group_valid;
  wire [3:0]  tap_stream;
  wire [23:0] tap_index;
  wire [63:0] tap_data;

  window_rings rings (
    .clk(clk), .rst(rst),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty),
    .group_locked(2'b11), .group_valid(group_valid), .ms_marker(ms_marker),
    .arm_valid(arm_valid), .arm_delay(arm_delay), .arm_record(arm_record),
    .arm_last(arm_last), .arm_late(2'b00), .arm_stream_valid(arm_stream_valid),
    .win_done(win_done), .win_record(win_record), .win_last_rep(win_last_rep),
    .win_valid(win_valid), .win_block(win_block), .win_take(win_take), .win_dropped(win_dropped),
    .ring_stream(ring_stream), .ring_block(ring_block), .ring_sample(ring_sample), .ring_data(ring_data),
    .tap_valid(tap_valid), .tap_stream(tap_stream), .tap_index(tap_index), .tap_data(tap_data),
    .tap_group_valid(tap_group_valid)
  );

  wire [7:0]  bins_held;
  wire        claim, claim_valid, claim_last_rep, write, complete;
  wire [2:0]  claim_stream, write_stream, complete_stream;
  wire [1:0]  claim_record;
  wire [9:0]  write_address;
  wire [33:0] write_data;

  extraction extract (
    .clk(clk), .rst(rst),
    .win_done(win_done), .win_record(win_record), .win_last_rep(win_last_rep),
    .win_valid(win_valid), .win_block(win_block), .win_take(win_take),
    .ring_stream(ring_stream), .ring_block(ring_block), .ring_sample(ring_sample), .ring_data(ring_data),
    .bins_held(bins_held),
    .claim(claim), .claim_stream(claim_stream), .claim_record(claim_record),
    .claim_valid(claim_valid), .claim_last_rep(claim_last_rep),
    .write(write), .write_stream(write_stream), .write_address(write_address), .write_data(write_data),
    .complete(complete), .complete_stream(complete_stream)
  );

  wire [7:0]   bins_ready, bins_valid, bins_last_rep;
  wire [15:0]  bins_record;
  reg  [7:0]   bins_release;
  reg  [11:0]  rd_stream;
  reg  [39:0]  rd_addr;
  reg  [3:0]   rd_active;
  wire [135:0] rd_data;

  bin_store store (
    .clk(clk), .rst(rst),
    .claim(claim), .claim_stream(claim_stream), .claim_record(claim_record),
    .claim_valid(claim_valid), .claim_last_rep(claim_last_rep),
    .write(write), .write_stream(write_stream), .write_address(write_address), .write_data(write_data),
    .complete(complete), .complete_stream(complete_stream), .bins_held(bins_held),
    .bins_ready(bins_ready), .bins_record(bins_record), .bins_valid(bins_valid),
    .bins_last_rep(bins_last_rep), .bins_release(bins_release),
    .rd_stream(rd_stream), .rd_addr(rd_addr), .rd_active(rd_active), .rd_data(rd_data)
  );

  // engine stand-in: one job at a time in order of readiness, alternately
  // on engines 0 and 1 and on engines 2 and 3, releasing each stream after
  // its hold time
  localparam IDLE = 0, READ = 1, WAIT = 2, DUMP = 3;

  reg  [1:0]  state;
  reg  [7:0]  seen;
  reg  [31:0] release_at [0:7];
  reg  [33:0] captured [0:1023];
  reg  [31:0] jobs [0:7];
  reg  [31:0] job;
  reg  [9:0]  address;
  reg  [2:0]  stream;
  reg  [2:0]  countdown;
  reg  [10:0] tag_0, tag_1, tag_2, tag_3, tag_4;
  reg         pair;
  integer     t, k;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bins_release <= 8'd0;
      seen <= 8'd0;
      rd_active <= 4'd0;
      rd_stream <= 12'd0;
      rd_addr <= 40'd0;
      job <= 0;
      tag_0 <= 11'd0;
      for (k = 0; k < 8; k = k + 1) begin
        release_at[k] <= 0;
        jobs[k] <= 0;
      end
    end else begin
      bins_release <= 8'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (seen[k] && !bins_ready[k])
          seen[k] <= 1'b0;
        if (seen[k] && bins_ready[k] && release_at[k] != 0 && cycle >= release_at[k]) begin
          bins_release[k] <= 1'b1;
          release_at[k] <= 0;
        end
      end

      tag_0 <= 11'd0;
      rd_active <= 4'd0;
      case (state)
        IDLE: begin
          t = -1;
          for (k = 7; k >= 0; k = k - 1)
            if (bins_ready[k] && !seen[k] && release_at[k] == 0)
              t = k;
          if (t >= 0) begin
            stream <= t[2:0];
            seen[t] <= 1'b1;
            pair <= job[0];
            address <= 10'd0;
            state <= bins_valid[t] ? READ : DUMP;
          end
        end
        READ: begin
          rd_active <= pair ? 4'b1100 : 4'b0011;
          rd_stream <= {4{stream}};
          rd_addr <= {2{address + 10'd1, address}};
          tag_0 <= {1'b1, address};
          address <= address + 10'd2;
          countdown <= 3'd5;
          if (address == 10'd1022)
            state <= WAIT;
        end
        WAIT: begin
          countdown <= countdown - 1'b1;
          if (countdown == 3'd0)
            state <= DUMP;
        end
        default: begin
          $fdisplay(dump, "W %0d %0d %0d %0d %0d", stream, bins_record[2*stream +: 2],
                    bins_valid[stream], bins_last_rep[stream], cycle);
          if (bins_valid[stream])
            for (k = 0; k < 1024; k = k + 1)
              $fdisplay(dump, "%09h", captured[k]);
          if (setup[6] == stream && jobs[stream] == 0)
            release_at[stream] <= cycle + setup[7];
          else if (setup[8] == stream && jobs[stream] == 0)
            release_at[stream] <= cycle + setup[9];
          else
            release_at[stream] <= cycle + 100;
          jobs[stream] <= jobs[stream] + 1;
          job <= job + 1;
          state <= IDLE;
        end
      endcase
    end

    // bin store data five edges after the address
    tag_1 <= tag_0;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    tag_4 <= tag_3;
    if (tag_4[10]) begin
      captured[tag_4[9:0]] <= pair ? rd_data[101:68] : rd_data[33:0];
      captured[tag_4[9:0] + 10'd1] <= pair ? rd_data[135:102] : rd_data[67:34];
    end
  end

  // finish once both sources are drained and the pipeline is quiet
  integer quiet;
  initial begin
    quiet = 0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    while (quiet < 300000) begin
      @(posedge clk);
      if (consumed[0] >= entry_count[0] && consumed[1] >= entry_count[1] &&
          bins_held == 8'd0 && win_done == 8'd0)
        quiet = quiet + 1;
      else
        quiet = 0;
      if (quiet == 5000)
        quiet = 300000;
      if (cycle > 2000000) begin
        $display("FAIL: timed out");
        $fatal(1);
      end
    end
    $fdisplay(dump, "E %0d", cycle);
    $fclose(dump);
    $display("DONE %0d cycles", cycle);
    $finish;
  end

  always @(posedge clk)
    if (!rst && win_dropped != 2'b00) begin
      $display("FAIL: window dropped at %0d", cycle);
      $fatal(1);
    end

endmodule
