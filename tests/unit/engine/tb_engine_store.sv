`timescale 1ns/1ps

module tb_engine_store;

  parameter OFFSETS = 21;

  localparam SETS_MAX = 64;
  localparam STREAMS = 8;
  localparam QUIET_END = 6000;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #4.444 clk = ~clk;

  // occasion records
  reg [39:0] rec_v0 = 40'd0;
  reg [39:0] rec_v1 = 40'd0;
  reg [15:0] rec_step = 16'd0;
  reg [19:0] rec_power_shift = 20'd0;

  // bin store, written by the testbench in place of extraction
  reg          claim = 1'b0;
  reg  [2:0]   claim_stream = 3'd0;
  reg  [1:0]   claim_record = 2'd0;
  reg          claim_valid = 1'b0;
  reg          claim_last_rep = 1'b0;
  reg          write = 1'b0;
  reg  [2:0]   write_stream = 3'd0;
  reg  [9:0]   write_address = 10'd0;
  reg  [33:0]  write_data = 34'd0;
  reg          complete = 1'b0;
  reg  [2:0]   complete_stream = 3'd0;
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

  // profile unit model
  reg  [63:0]  slot_busy = 64'd0;
  wire [3:0]   acc_valid;
  wire [15:0]  acc_slot;
  wire [39:0]  acc_addr;
  wire [71:0]  acc_power;
  wire [3:0]   acc_first;
  wire [7:0]   acc_record;
  wire [3:0]   acc_end;
  wire [3:0]   occ_end;
  wire [7:0]   occ_end_record;

  engine_array #(.OFFSETS(OFFSETS)) dut (
    .clk(clk),
    .rst(rst),
    .engine_rst({4{rst}}),
    .bins_ready(bins_ready),
    .bins_record(bins_record),
    .bins_valid(bins_valid),
    .bins_last_rep(bins_last_rep),
    .bins_release(bins_release),
    .rd_stream(rd_stream),
    .rd_addr(rd_addr),
    .rd_active(rd_active),
    .rd_data(rd_data),
    .rec_v0(rec_v0),
    .rec_v1(rec_v1),
    .rec_step(rec_step),
    .rec_power_shift(rec_power_shift),
    .slot_busy(slot_busy),
    .acc_valid(acc_valid),
    .acc_slot(acc_slot),
    .acc_addr(acc_addr),
    .acc_power(acc_power),
    .acc_first(acc_first),
    .acc_record(acc_record),
    .acc_end(acc_end),
    .occ_end(occ_end),
    .occ_end_record(occ_end_record)
  );

  // files
  reg [35:0] set_bins [0:SETS_MAX*1024-1];
  integer    set_stream [0:SETS_MAX-1];
  integer    set_record [0:SETS_MAX-1];
  integer    set_valid [0:SETS_MAX-1];
  integer    set_last [0:SETS_MAX-1];
  integer    set_delay [0:SETS_MAX-1];
  integer    sets;
  integer    hold;
  integer    max_cycles;
  integer    acc_file;
  integer    event_file;
  string     folder;

  integer file, count, r, v0, v1, step, shift;

  initial begin
    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("hold=%d", hold) ||
        !$value$plusargs("max_cycles=%d", max_cycles)) begin
      $display("tb_engine_store: +folder, +hold and +max_cycles are required");
      $fatal(1);
    end

    file = $fopen({folder, "/records.txt"}, "r");
    if (file == 0) begin
      $display("tb_engine_store: no records.txt in %s", folder);
      $fatal(1);
    end
    for (r = 0; r < 4; r = r + 1) begin
      count = $fscanf(file, "%d %d %d %d\n", v0, v1, step, shift);
      if (count != 4) begin
        $display("tb_engine_store: record %0d unparsed", r);
        $fatal(1);
      end
      rec_v0[10*r +: 10] = v0[9:0];
      rec_v1[10*r +: 10] = v1[9:0];
      rec_step[4*r +: 4] = step[3:0];
      rec_power_shift[5*r +: 5] = shift[4:0];
    end
    $fclose(file);

    file = $fopen({folder, "/schedule.txt"}, "r");
    if (file == 0) begin
      $display("tb_engine_store: no schedule.txt in %s", folder);
      $fatal(1);
    end
    sets = 0;
    while (!$feof(file) && sets < SETS_MAX) begin
      count = $fscanf(file, "%d %d %d %d %d\n", set_stream[sets], set_record[sets], set_valid[sets],
                      set_last[sets], set_delay[sets]);
      if (count == 5)
        sets = sets + 1;
      else if (count > 0) begin
        $display("tb_engine_store: schedule line %0d unparsed", sets);
        $fatal(1);
      end
      else
        break;
    end
    $fclose(file);
    $readmemh({folder, "/bins.hex"}, set_bins, 0, sets * 1024 - 1);

    acc_file = $fopen({folder, "/acc.log"}, "w");
    event_file = $fopen({folder, "/events.log"}, "w");
    if (acc_file == 0 || event_file == 0) begin
      $display("tb_engine_store: cannot write the logs in %s", folder);
      $fatal(1);
    end
    $fdisplay(event_file, "P %0d %0d", OFFSETS, sets);
  end

  // bin sets written in schedule order, one bin a cycle, into streams that are free
  integer cycle = -8;
  integer sample = 0;
  integer next_set = 0;
  integer wait_count = 0;
  integer writing = -1;
  integer address = 0;
  integer quiet = 0;
  integer errors = 0;
  integer e, s;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1)
      rst <= 1'b0;
  end

  reg [7:0] ready_seen = 8'd0;
  integer   set_of [0:STREAMS-1];

  always @(posedge clk) begin
    if (!rst) begin
      sample <= sample + 1;
      claim <= 1'b0;
      write <= 1'b0;
      complete <= 1'b0;

      for (s = 0; s < STREAMS; s = s + 1) begin
        if (bins_release[s])
          $fdisplay(event_file, "L %0d %0d", sample, s);
        if (bins_ready[s] && !ready_seen[s])
          $fdisplay(event_file, "Y %0d %0d %0d", sample, s, set_of[s]);
      end
      ready_seen <= bins_ready;

      if (writing >= 0) begin
        write <= 1'b1;
        write_stream <= set_stream[writing][2:0];
        write_address <= address[9:0];
        write_data <= set_bins[writing * 1024 + address][33:0];
        if (address == 1023) begin
          writing = -1;
        end
        address = address + 1;
      end else if (write) begin
        complete <= 1'b1;
        complete_stream <= write_stream;
      end else if (next_set < sets && !claim && !complete) begin
        s = set_stream[next_set];
        if (wait_count > 0)
          wait_count = wait_count - 1;
        else if (!bins_held[s]) begin
          claim <= 1'b1;
          claim_stream <= s[2:0];
          claim_record <= set_record[next_set][1:0];
          claim_valid <= set_valid[next_set] != 0;
          claim_last_rep <= set_last[next_set] != 0;
          set_of[s] = next_set;
          if (set_valid[next_set] != 0) begin
            writing = next_set;
            address = 0;
          end else begin
            complete <= 1'b1;
            complete_stream <= s[2:0];
          end
          next_set = next_set + 1;
          if (next_set < sets)
            wait_count = set_delay[next_set];
        end
      end

      // accumulation stream
      for (e = 0; e < 4; e = e + 1) begin
        if (acc_valid[e])
          $fdisplay(acc_file, "%0d %0d %0d %0d %0d %0d %0d", e, sample, acc_slot[4*e +: 4],
                    acc_addr[10*e +: 10], acc_power[18*e +: 18], acc_first[e], acc_record[2*e +: 2]);
        if (acc_end[e])
          $fdisplay(event_file, "E %0d %0d %0d %0d %0d %0d", e, sample, acc_slot[4*e +: 4], acc_first[e],
                    acc_record[2*e +: 2], acc_valid[e]);
        if (occ_end[e])
          $fdisplay(event_file, "Q %0d %0d %0d", e, sample, occ_end_record[2*e +: 2]);
      end

      if (acc_valid != 4'd0 || bins_ready != 8'd0 || next_set < sets || writing >= 0)
        quiet = 0;
      else
        quiet = quiet + 1;
      if (quiet == QUIET_END || sample == max_cycles) begin
        if (sample == max_cycles) begin
          $fdisplay(event_file, "ERROR no end after %0d cycles", sample);
          errors = errors + 1;
        end
        $fdisplay(event_file, "END cycles=%0d sets=%0d errors=%0d", sample, next_set, errors);
        $fclose(acc_file);
        $fclose(event_file);
        $finish;
      end
    end
  end

  // profile unit model: the slots of an occasion are busy from the cycle
  // after its occ_end for a while, one after another
  reg  [1:0] filled_record [0:63];
  reg [63:0] filled = 64'd0;
  integer    busy_until [0:63];
  integer    j;

  initial
    for (j = 0; j < 64; j = j + 1)
      busy_until[j] = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (e = 0; e < 4; e = e + 1) begin
        if (acc_valid[e] && acc_first[e]) begin
          filled[16*e + acc_slot[4*e +: 4]] <= 1'b1;
          filled_record[16*e + acc_slot[4*e +: 4]] <= acc_record[2*e +: 2];
        end
        if (occ_end[e])
          for (j = 0; j < 16; j = j + 1)
            if (filled[16*e + j] && filled_record[16*e + j] == occ_end_record[2*e +: 2]) begin
              filled[16*e + j] <= 1'b0;
              busy_until[16*e + j] = sample + hold + 97 * j;
              slot_busy[16*e + j] <= 1'b1;
            end
      end
      for (j = 0; j < 64; j = j + 1)
        if (slot_busy[j] && sample >= busy_until[j]) begin
          slot_busy[j] <= 1'b0;
          $fdisplay(event_file, "B %0d %0d %0d", j / 16, sample, j % 16);
        end
    end
  end

endmodule
