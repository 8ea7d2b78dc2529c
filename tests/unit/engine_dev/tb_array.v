`timescale 1ns / 1ps
module tb_array;

  parameter OFFSETS = 21;
  parameter SETS = 40;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #5 clk = ~clk;

  reg  [7:0]   bins_ready = 8'd0;
  reg  [15:0]  bins_record = 16'd0;
  reg  [7:0]   bins_valid = 8'd0;
  reg  [7:0]   bins_last_rep = 8'd0;
  wire [7:0]   bins_release;
  wire [11:0]  rd_stream;
  wire [39:0]  rd_addr;
  reg  [135:0] rd_data;
  reg  [39:0]  rec_v0;
  reg  [39:0]  rec_v1;
  reg  [15:0]  rec_step;
  reg  [19:0]  rec_power_shift;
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
    .clk(clk), .rst(rst), .engine_rst({4{rst}}),
    .bins_ready(bins_ready), .bins_record(bins_record), .bins_valid(bins_valid),
    .bins_last_rep(bins_last_rep), .bins_release(bins_release),
    .rd_stream(rd_stream), .rd_addr(rd_addr), .rd_data(rd_data),
    .rec_v0(rec_v0), .rec_v1(rec_v1), .rec_step(rec_step), .rec_power_shift(rec_power_shift),
    .slot_busy(slot_busy),
    .acc_valid(acc_valid), .acc_slot(acc_slot), .acc_addr(acc_addr), .acc_power(acc_power),
    .acc_first(acc_first), .acc_record(acc_record), .acc_end(acc_end),
    .occ_end(occ_end), .occ_end_record(occ_end_record)
  );

  integer out_file;
  integer seed;
  reg [63:0] cycle = 64'd0;
  always @(posedge clk) cycle <= cycle + 1'b1;

  // bin store, four read ports with a four-cycle read, the memory read in
  // the third cycle
  reg [33:0] store [0:8*1024-1];
  reg [33:0] sets [0:SETS*1024-1];
  reg [51:0] read_address [0:1];
  reg [135:0] read_stage;
  integer p;
  always @(posedge clk) begin
    read_address[0] <= {rd_stream[2:0], rd_addr[9:0], rd_stream[5:3], rd_addr[19:10],
                        rd_stream[8:6], rd_addr[29:20], rd_stream[11:9], rd_addr[39:30]};
    read_address[1] <= read_address[0];
    for (p = 0; p < 4; p = p + 1)
      read_stage[34*p +: 34] <= store[read_address[1][13*(3-p) +: 13]];
    rd_data <= read_stage;
  end

  // ready drops in the cycle after the release strobe, and the released bins
  // are overwritten at once so that a late read returns wrong data
  reg [7:0] released_seen = 8'd0;
  integer t, a;
  always @(posedge clk) begin
    for (t = 0; t < 8; t = t + 1)
      if (bins_release[t]) begin
        if (!bins_ready[t] || released_seen[t])
          $fwrite(out_file, "X %0d release of stream %0d that is not ready\n", cycle, t);
        $fwrite(out_file, "R %0d %0d\n", cycle, t);
        released_seen[t] = 1'b1;
        bins_ready[t] <= 1'b0;
        for (a = 0; a < 1024; a = a + 1)
          store[t * 1024 + a] = {cycle[16:0] ^ a[16:0], ~a[16:0]};
      end
  end

  // extraction: bin sets in case order, each once its stream is free
  integer jobs_file, records_file;
  integer field [0:7];
  integer fields_read, set_count, w, r;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("sets.hex", sets);
    out_file = $fopen("engine.out", "w");
    records_file = $fopen("records.txt", "r");
    if (records_file == 0)
      $fatal(1, "records.txt missing");
    for (r = 0; r < 4; r = r + 1) begin
      if ($fscanf(records_file, "%d %d %d %d", field[0], field[1], field[2], field[3]) != 4)
        $fatal(1, "records.txt: record %0d unparsed", r);
      rec_v0[10*r +: 10] = field[0];
      rec_v1[10*r +: 10] = field[1];
      rec_step[4*r +: 4] = field[2];
      rec_power_shift[5*r +: 5] = field[3];
    end
    jobs_file = $fopen("jobs.txt", "r");
    if (jobs_file == 0)
      $fatal(1, "jobs.txt missing");
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    set_count = 0;
    fields_read = $fscanf(jobs_file, "%d %d %d %d %d %d %d %d",
                          field[0], field[1], field[2], field[3],
                          field[4], field[5], field[6], field[7]);
    while (fields_read == 8) begin
      @(negedge clk);
      while (bins_ready[field[0]])
        @(negedge clk);
      repeat (1 + ($random(seed) & 255)) @(negedge clk);
      for (w = 0; w < 1024; w = w + 1)
        store[field[0] * 1024 + w] = sets[set_count * 1024 + w];
      bins_record[2*field[0] +: 2] = field[1];
      bins_valid[field[0]] = field[2];
      bins_last_rep[field[0]] = field[3];
      released_seen[field[0]] = 1'b0;
      bins_ready[field[0]] = 1'b1;
      $fwrite(out_file, "P %0d %0d\n", cycle, field[0]);
      set_count = set_count + 1;
      fields_read = $fscanf(jobs_file, "%d %d %d %d %d %d %d %d",
                            field[0], field[1], field[2], field[3],
                            field[4], field[5], field[6], field[7]);
    end
    if (fields_read > 0 || !$feof(jobs_file))
      $fatal(1, "jobs.txt: unparsed line after set %0d", set_count);
    @(negedge clk);
    while (bins_ready != 8'd0 || dut.engine_ready != 4'b1111)
      @(negedge clk);
    repeat (3000) @(posedge clk);
    $fwrite(out_file, "D %0d\n", cycle);
    $fclose(out_file);
    $finish;
  end

  // profile units: slot j of an engine is busy for 1000 + 1100 j cycles after
  // its occ_end, with random pulses in between
  integer busy_hold [0:63];
  integer b;
  always @(posedge clk) begin
    if (rst) begin
      for (b = 0; b < 64; b = b + 1)
        busy_hold[b] = 0;
    end else begin
      for (b = 0; b < 64; b = b + 1) begin
        if (occ_end[b / 16] && (b % 16) < 12)
          busy_hold[b] = 1000 + (b % 16) * 1100 + ($random(seed) & 255);
        else if (busy_hold[b] == 0 && ($random(seed) & 255) == 0)
          busy_hold[b] = 1 + ($random(seed) & 255);
        else if (busy_hold[b] > 0)
          busy_hold[b] = busy_hold[b] - 1;
        slot_busy[b] <= (busy_hold[b] > 0);
      end
    end
  end

  // readers: a read whose data is used must hit a ready, unreleased stream,
  // at most two engines read one stream, and never one of each pair
  reg [63:0] busy_seen;
  reg [63:0] busy_before;
  reg [3:0]  reading;
  reg [2:0]  read_stream [0:3];
  integer e, f;

  always @(posedge clk) begin
    busy_seen <= slot_busy;
    busy_before <= busy_seen;
    if (!rst) begin
      reading[0] = dut.engine[0].unit.valid_line[0];
      reading[1] = dut.engine[1].unit.valid_line[0];
      reading[2] = dut.engine[2].unit.valid_line[0];
      reading[3] = dut.engine[3].unit.valid_line[0];
      for (e = 0; e < 4; e = e + 1) begin
        read_stream[e] = rd_stream[3*e +: 3];
        if (reading[e] && (!bins_ready[read_stream[e]] || released_seen[read_stream[e]]))
          $fwrite(out_file, "X %0d engine %0d reads stream %0d that is not ready\n",
                  cycle, e, read_stream[e]);
      end
      for (e = 0; e < 2; e = e + 1)
        for (f = 2; f < 4; f = f + 1)
          if (reading[e] && reading[f] && read_stream[e] == read_stream[f])
            $fwrite(out_file, "X %0d engines %0d and %0d read stream %0d together\n",
                    cycle, e, f, read_stream[e]);
    end
  end

  // transform starts and accumulation stream of every engine
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : log
      reg  held = 1'b0;
      wire holding = dut.engine[n].unit.state == 3'd2 && dut.engine[n].unit.first &&
                     dut.engine[n].unit.ends_settled &&
                     dut.engine[n].unit.busy[dut.engine[n].unit.slot];
      always @(posedge clk) begin
        held <= holding;
        if (!rst) begin
          if (holding && !held)
            $fwrite(out_file, "H %0d %0d %0d\n", n, cycle, dut.engine[n].unit.slot);
          if (dut.engine[n].unit.state == 3'd2 && dut.engine[n].unit.start_allowed) begin
            $fwrite(out_file, "S %0d %0d %0d %0d %0d\n", n, cycle, dut.engine[n].unit.slot,
                    dut.engine[n].unit.first, dut.engine[n].unit.record);
            if (dut.engine[n].unit.first && busy_before[16*n + dut.engine[n].unit.slot])
              $fwrite(out_file, "X %0d engine %0d slot %0d started while busy\n", cycle, n,
                      dut.engine[n].unit.slot);
          end
          if (acc_valid[n])
            $fwrite(out_file, "A %0d %0d %0d %0d %0d %0d\n", n, acc_slot[4*n +: 4],
                    acc_addr[10*n +: 10], acc_power[18*n +: 18], acc_first[n], acc_record[2*n +: 2]);
          if (acc_end[n])
            $fwrite(out_file, "E %0d %0d %0d %0d\n", n, cycle, acc_slot[4*n +: 4], acc_record[2*n +: 2]);
          if (occ_end[n])
            $fwrite(out_file, "O %0d %0d %0d\n", n, cycle, occ_end_record[2*n +: 2]);
        end
      end
    end
  endgenerate

endmodule
