`timescale 1ns / 1ps
module tb_engine;

  parameter ENGINE = 0;
  parameter OFFSETS = 21;
  parameter SETS = 48;

  localparam COUNT = (2 * OFFSETS - ENGINE + 3) / 4;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #5 clk = ~clk;

  reg         job_start = 1'b0;
  wire        job_ready;
  reg  [2:0]  job_stream;
  reg  [1:0]  job_record;
  reg         job_valid;
  reg         job_last_rep;
  reg  [9:0]  job_v0;
  reg  [9:0]  job_v1;
  reg  [3:0]  job_step;
  reg  [4:0]  job_power_shift;
  wire [2:0]  rd_stream;
  wire [9:0]  rd_addr;
  reg  [33:0] rd_data;
  reg  [15:0] slot_busy = 16'd0;
  wire        acc_valid;
  wire [3:0]  acc_slot;
  wire [9:0]  acc_addr;
  wire [17:0] acc_power;
  wire        acc_first;
  wire [1:0]  acc_record;
  wire        acc_end;
  wire        occ_end;
  wire [1:0]  occ_end_record;

  corr_engine #(.ENGINE(ENGINE), .OFFSETS(OFFSETS)) dut (
    .clk(clk), .rst(rst),
    .job_start(job_start), .job_ready(job_ready), .job_stream(job_stream),
    .job_record(job_record), .job_valid(job_valid), .job_last_rep(job_last_rep),
    .job_v0(job_v0), .job_v1(job_v1), .job_step(job_step),
    .job_power_shift(job_power_shift),
    .rd_stream(rd_stream), .rd_addr(rd_addr), .rd_data(rd_data),
    .slot_busy(slot_busy),
    .acc_valid(acc_valid), .acc_slot(acc_slot), .acc_addr(acc_addr),
    .acc_power(acc_power), .acc_first(acc_first), .acc_record(acc_record),
    .acc_end(acc_end), .occ_end(occ_end), .occ_end_record(occ_end_record)
  );

  // bin store, four-cycle read with the memory read in the third cycle
  reg [33:0] store [0:8*1024-1];
  reg [33:0] sets [0:SETS*1024-1];
  reg [12:0] read_address [0:1];
  reg [33:0] read_stage;
  always @(posedge clk) begin
    read_address[0] <= {rd_stream, rd_addr};
    read_address[1] <= read_address[0];
    read_stage <= store[read_address[1]];
    rd_data <= read_stage;
  end

  integer out_file;
  integer seed;
  reg [63:0] cycle = 64'd0;
  always @(posedge clk) cycle <= cycle + 1'b1;

  // jobs
  integer jobs_file;
  integer field [0:7];
  integer job_count;
  integer fields_read;
  integer busy_hold [0:15];
  integer busy_start [0:15];
  integer s;
  integer w;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("sets.hex", sets);
    out_file = $fopen("engine.out", "w");
    jobs_file = $fopen("jobs.txt", "r");
    if (jobs_file == 0)
      $fatal(1, "jobs.txt missing");
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    job_count = 0;
    fields_read = $fscanf(jobs_file, "%d %d %d %d %d %d %d %d",
                          field[0], field[1], field[2], field[3],
                          field[4], field[5], field[6], field[7]);
    while (fields_read == 8) begin
      repeat ($random(seed) & 15) @(posedge clk);
      @(negedge clk);
      while (!job_ready)
        @(negedge clk);
      for (w = 0; w < 1024; w = w + 1)
        store[field[0] * 1024 + w] = sets[job_count * 1024 + w];
      job_stream <= field[0];
      job_record <= field[1];
      job_valid <= field[2];
      job_last_rep <= field[3];
      job_v0 <= field[4];
      job_v1 <= field[5];
      job_step <= field[6];
      job_power_shift <= field[7];
      job_start <= 1'b1;
      @(posedge clk);
      job_start <= 1'b0;
      job_stream <= 3'bx;
      job_record <= 2'bx;
      job_valid <= 1'bx;
      job_last_rep <= 1'bx;
      job_v0 <= 10'bx;
      job_v1 <= 10'bx;
      job_step <= 4'bx;
      job_power_shift <= 5'bx;
      $fwrite(out_file, "J %0d\n", cycle);
      job_count = job_count + 1;
      fields_read = $fscanf(jobs_file, "%d %d %d %d %d %d %d %d",
                            field[0], field[1], field[2], field[3],
                            field[4], field[5], field[6], field[7]);
    end
    if (fields_read > 0 || !$feof(jobs_file))
      $fatal(1, "jobs.txt: unparsed line after job %0d", job_count);
    @(negedge clk);
    while (!job_ready)
      @(negedge clk);
    repeat (3000) @(posedge clk);
    $fwrite(out_file, "D %0d\n", cycle);
    $fclose(out_file);
    $finish;
  end

  // profile unit model: slot j is busy for 1000 + 1100 j cycles after occ_end,
  // long enough to hold back the next occasion, with random pulses in between
  always @(posedge clk) begin
    if (rst) begin
      for (s = 0; s < 16; s = s + 1)
        busy_hold[s] = 0;
      slot_busy <= 16'd0;
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        if (occ_end && s < COUNT)
          busy_hold[s] = 1000 + s * 1100 + ($random(seed) & 255);
        else if (busy_hold[s] == 0 && ($random(seed) & 255) == 0)
          busy_hold[s] = 1 + ($random(seed) & 255);
        else if (busy_hold[s] > 0)
          busy_hold[s] = busy_hold[s] - 1;
        slot_busy[s] <= (busy_hold[s] > 0);
      end
    end
  end

  // start of every transform, stalls on slot_busy, and slot_busy as the
  // engine saw it
  reg [15:0] busy_seen;
  reg        held = 1'b0;
  wire       holding = dut.state == 3'd2 && dut.first && dut.ends_settled && dut.busy[dut.slot];
  always @(posedge clk) begin
    busy_seen <= slot_busy;
    held <= holding;
    if (!rst && holding && !held)
      $fwrite(out_file, "H %0d %0d %0d\n", ENGINE, cycle, dut.slot);
    if (!rst && dut.state == 3'd2 && dut.start_allowed) begin
      $fwrite(out_file, "S %0d %0d %0d %0d %0d\n", ENGINE, cycle, dut.slot, dut.first, dut.record);
      if (dut.first && busy_seen[dut.slot])
        $fwrite(out_file, "X %0d slot %0d started while busy\n", cycle, dut.slot);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (acc_valid)
        $fwrite(out_file, "A %0d %0d %0d %0d %0d %0d\n", ENGINE, acc_slot, acc_addr, acc_power, acc_first, acc_record);
      if (acc_end)
        $fwrite(out_file, "E %0d %0d %0d %0d\n", ENGINE, cycle, acc_slot, acc_record);
      if (occ_end)
        $fwrite(out_file, "O %0d %0d %0d\n", ENGINE, cycle, occ_end_record);
    end
  end

endmodule
