`timescale 1ns/1ps

module tb_engine_array;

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

  // bin store model
  reg  [7:0]   bins_ready = 8'd0;
  reg  [15:0]  bins_record = 16'd0;
  reg  [7:0]   bins_valid = 8'd0;
  reg  [7:0]   bins_last_rep = 8'd0;
  wire [7:0]   bins_release;
  wire [11:0]  rd_stream;
  wire [39:0]  rd_addr;
  reg  [135:0] rd_first;
  reg  [135:0] rd_data;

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
      $display("tb_engine_array: +folder, +hold and +max_cycles are required");
      $fatal(1);
    end

    file = $fopen({folder, "/records.txt"}, "r");
    if (file == 0) begin
      $display("tb_engine_array: no records.txt in %s", folder);
      $fatal(1);
    end
    for (r = 0; r < 4; r = r + 1) begin
      count = $fscanf(file, "%d %d %d %d\n", v0, v1, step, shift);
      if (count != 4) begin
        $display("tb_engine_array: record %0d unparsed", r);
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
      $display("tb_engine_array: no schedule.txt in %s", folder);
      $fatal(1);
    end
    sets = 0;
    while (!$feof(file) && sets < SETS_MAX) begin
      count = $fscanf(file, "%d %d %d %d %d\n", set_stream[sets], set_record[sets], set_valid[sets],
                      set_last[sets], set_delay[sets]);
      if (count == 5)
        sets = sets + 1;
      else if (count > 0) begin
        $display("tb_engine_array: schedule line %0d unparsed", sets);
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
      $display("tb_engine_array: cannot write the logs in %s", folder);
      $fatal(1);
    end
    $fdisplay(event_file, "P %0d %0d", OFFSETS, sets);
  end

  // stream memories, read data four cycles after the address, the memory
  // read in the third cycle as in the bin store
  reg [33:0] memory [0:STREAMS*1024-1];
  reg [51:0] rd_address [0:1];
  integer e, s, a;

  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      rd_address[0][13*e +: 13] <= {rd_stream[3*e +: 3], rd_addr[10*e +: 10]};
      rd_first[34*e +: 34] <= memory[rd_address[1][13*e +: 13]];
    end
    rd_address[1] <= rd_address[0];
    rd_data <= rd_first;
  end

  // bin sets, presented in schedule order on streams that are free
  integer cycle = -8;
  integer sample = 0;
  integer next_set = 0;
  integer wait_count = 0;
  integer free_at [0:STREAMS-1];
  integer quiet = 0;
  integer errors = 0;
  integer poison;

  initial
    for (s = 0; s < STREAMS; s = s + 1)
      free_at[s] = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1)
      rst <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      sample <= sample + 1;

      // release, ready falls in the next cycle and the bins are overwritten
      for (s = 0; s < STREAMS; s = s + 1)
        if (bins_release[s]) begin
          $fdisplay(event_file, "L %0d %0d", sample, s);
          if (!bins_ready[s]) begin
            $fdisplay(event_file, "ERROR release of stream %0d without ready bins at %0d", s, sample);
            errors = errors + 1;
          end
          bins_ready[s] <= 1'b0;
          free_at[s] = sample + 3 + (sample % 3);
          poison = sample;
          for (a = 0; a < 1024; a = a + 1)
            memory[s * 1024 + a] <= {poison[16:0] ^ a[16:0], ~a[16:0]};
        end

      if (next_set < sets) begin
        s = set_stream[next_set];
        if (wait_count > 0)
          wait_count = wait_count - 1;
        else if (!bins_ready[s] && !bins_release[s] && sample >= free_at[s]) begin
          for (a = 0; a < 1024; a = a + 1)
            memory[s * 1024 + a] <= set_bins[next_set * 1024 + a][33:0];
          bins_ready[s] <= 1'b1;
          bins_record[2*s +: 2] <= set_record[next_set][1:0];
          bins_valid[s] <= set_valid[next_set] != 0;
          bins_last_rep[s] <= set_last[next_set] != 0;
          $fdisplay(event_file, "Y %0d %0d %0d", sample + 1, s, next_set);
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

      if (acc_valid != 4'd0 || bins_ready != 8'd0 || next_set < sets)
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
