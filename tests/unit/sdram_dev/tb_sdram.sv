`timescale 1ps/1ps
module tb_sdram;

  // forwarded clock phase and board delays, in ps
  parameter integer PHASE     = 6000;
  parameter integer CK_DELAY  = 3247;
  parameter integer OUT_DELAY = 3524;
  parameter integer IN_DELAY  = 1445;
  parameter integer SEED      = 1;
  parameter integer REQUESTS  = 40;

  localparam integer ROWS = 8;
  localparam integer QUEUE = 1 << 16;

  // input register setup and hold, ps
  localparam integer CAPTURE_SETUP = 317;
  localparam integer CAPTURE_HOLD  = 258;

  reg clk = 1'b0;
  reg clk_out = 1'b0;

  always #5000 clk = ~clk;

  initial begin
    #(PHASE);
    forever #5000 clk_out = ~clk_out;
  end

  reg         rst = 1'b1;
  reg         req_valid = 1'b0;
  reg         req_write = 1'b0;
  reg  [1:0]  req_bank = 2'd0;
  reg  [12:0] req_row = 13'd0;
  reg  [8:0]  req_column = 9'd0;
  reg  [9:0]  req_length = 10'd0;
  wire        req_ready, wr_next, rd_valid, ready;
  wire [31:0] wr_data, rd_data, refreshes;

  wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  sdram_ctrl dut (
    .clk         (clk),
    .clk_out     (clk_out),
    .rst         (rst),
    .warm        (1'b0),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .req_row     (req_row),
    .req_column  (req_column),
    .req_length  (req_length),
    .wr_next     (wr_next),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .ready       (ready),
    .refreshes   (refreshes),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // board: pad and trace delays each way
  wire        #(CK_DELAY)  mem_ck = sdram_ck;
  wire        #(OUT_DELAY) mem_cke = sdram_cke;
  wire [3:0]  #(OUT_DELAY) mem_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [1:0]  #(OUT_DELAY) mem_ba = sdram_ba;
  wire [12:0] #(OUT_DELAY) mem_a = sdram_a;
  wire [3:0]  #(OUT_DELAY) mem_dqm = sdram_dqm;

  reg power_up = 1'b0;

`ifdef SDRAM_MODEL
  // The model drives dq itself, so the far end sees only the FPGA's own
  // drive, taken from the pad cells.
  wire [31:0] fpga_drive;
  wire [31:0] mem_dq;
  wire [31:0] #(IN_DELAY) back_data = memory.dq_out;
  wire        back_drive = back_data !== 32'bz;

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : drive_bit
      assign fpga_drive[g] = dut.pads.data_pin[g].tristate ? 1'bz : dut.pads.data_pin[g].out_bit;
    end
  endgenerate

  wire [31:0] #(OUT_DELAY) fpga_drive_late = fpga_drive;

  assign mem_dq   = fpga_drive_late;
  assign sdram_dq = back_data;

  wire memory_ready;
  integer memory_errors, memory_refreshes;

  sdram_model memory (
    .ck            (mem_ck),
    .cke           (mem_cke),
    .cs_n          (mem_command[3]),
    .ras_n         (mem_command[2]),
    .cas_n         (mem_command[1]),
    .we_n          (mem_command[0]),
    .ba            (mem_ba),
    .a             (mem_a),
    .dqm           (mem_dqm),
    .dq            (mem_dq),
    .error_count   (memory_errors),
    .refresh_count (memory_refreshes),
    .initialized   (memory_ready)
  );
`else
  wire [31:0] #(OUT_DELAY) mem_dq_in = sdram_dq;
  wire [31:0] mem_dq_out;
  wire        mem_dq_drive;
  wire [31:0] #(IN_DELAY)  back_data = mem_dq_out;
  wire        #(IN_DELAY)  back_drive = mem_dq_drive;

  assign sdram_dq = back_drive ? back_data : 32'bz;

  wire [31:0] memory_errors = memory.errors;
  wire [31:0] memory_refreshes = memory.refreshes;

  sdram_behav memory (
    .power_up (power_up),
    .ck       (mem_ck),
    .cke      (mem_cke),
    .cs_n     (mem_command[3]),
    .ras_n    (mem_command[2]),
    .cas_n    (mem_command[1]),
    .we_n     (mem_command[0]),
    .ba       (mem_ba),
    .a        (mem_a),
    .dqm      (mem_dqm),
    .dq_in    (mem_dq_in),
    .dq_out   (mem_dq_out),
    .dq_drive (mem_dq_drive)
  );
`endif

  integer errors = 0;
  integer seed = SEED;

  task automatic fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      $display("FAIL tb %0s at %0t ps", what, $time);
    end
  endtask

  // rows under test and their expected content
  reg  [1:0]  row_bank [0:ROWS-1];
  reg  [12:0] row_number [0:ROWS-1];
  reg  [31:0] shadow [0:ROWS*512-1];

  // write words waiting for wr_next, read words waiting for rd_valid
  reg  [31:0] write_words [0:QUEUE-1];
  reg  [31:0] read_words [0:QUEUE-1];
  integer write_head = 0, write_tail = 0;
  integer read_head = 0, read_tail = 0;
  integer fetched = 0, delivered = 0;

  // the reset as the design took it at the previous edge
  reg rst_seen = 1'b0;

  always @(posedge clk)
    rst_seen <= rst;

  // reads go to this buffer instead of the queue while capturing
  reg         capturing = 1'b0;
  reg  [31:0] captured [0:511];
  integer     captured_count = 0;

  assign wr_data = write_words[write_head % QUEUE];

  always @(posedge clk) begin
    if (wr_next) begin
      if (write_head == write_tail)
        fail("wr_next with no word left");
      write_head <= write_head + 1;
      fetched <= fetched + 1;
    end

    if (rd_valid) begin
      delivered <= delivered + 1;
      if (capturing) begin
        captured[captured_count % 512] <= rd_data;
        captured_count <= captured_count + 1;
      end else if (read_head == read_tail)
        fail("rd_valid with no word expected");
      else begin
        if (rd_data !== read_words[read_head % QUEUE]) begin
          errors = errors + 1;
          $display("FAIL tb read word %0d is %h, expected %h at %0t ps", read_head, rd_data,
                   read_words[read_head % QUEUE], $time);
        end
        read_head <= read_head + 1;
      end
    end

    if (!rst && ((^{req_ready, wr_next, rd_valid, ready, refreshes}) === 1'bx))
      fail("unknown control output");
    // wr_next comes from a flop, which still shows its state at the first edge of the reset
    if ((rst && (req_ready || rd_valid)) || (rst_seen && wr_next))
      fail("transfer offered in reset");
  end

  // Each read word must be steady around its capture edge at the input
  // register. read_pipe[2] marks the edge that takes a read word.
  time dq_change = 0;
  time capture_edge = 0;
  reg  capture_pending = 1'b0;

  always @(sdram_dq) begin
    dq_change = $time;
    if (capture_pending && $time - capture_edge < CAPTURE_HOLD)
      fail("read capture hold");
  end

  always @(posedge clk) begin
    capture_pending = dut.read_pipe[2];
    if (capture_pending) begin
      capture_edge = $time;
      if ($time - dq_change < CAPTURE_SETUP)
        fail("read capture setup");
      if ((^sdram_dq) === 1'bx)
        fail("read capture in the changing window");
    end
  end

  // pins in reset: inhibit, masks high, data released
  always @(negedge clk)
    if (rst_seen) begin
      if (sdram_cs_n !== 1'b1 || sdram_dqm !== 4'hf)
        fail("pins not idle in reset");
      if (!back_drive && sdram_dq !== 32'bz)
        fail("data driven in reset");
    end

  // request helpers
  task automatic request(input write, input integer index, input integer column, input integer length,
                         input integer pattern);
    integer k;
    begin
      @(negedge clk);
      req_valid  = 1'b1;
      req_write  = write;
      req_bank   = row_bank[index];
      req_row    = row_number[index];
      req_column = column;
      req_length = length;
      while (!req_ready)
        @(negedge clk);
      for (k = 0; k < length; k = k + 1)
        if (write) begin
          write_words[write_tail % QUEUE] = pattern == 0 ? $random(seed) : pattern + column + k;
          shadow[index * 512 + column + k] = write_words[write_tail % QUEUE];
          write_tail = write_tail + 1;
        end else begin
          read_words[read_tail % QUEUE] = shadow[index * 512 + column + k];
          read_tail = read_tail + 1;
        end
      @(posedge clk);
      #1 req_valid = 1'b0;
    end
  endtask

  // the last request ends within 530 cycles of its acceptance
  task automatic drain;
    integer waited;
    begin
      waited = 0;
      while ((read_head != read_tail || write_head != write_tail) && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited == 2000)
        fail("words missing");
      repeat (20) @(posedge clk);
    end
  endtask

  task automatic reset_for(input integer cycles);
    integer k;
    begin
      @(negedge clk);
      rst = 1'b1;
      repeat (cycles) @(negedge clk);
      rst = 1'b0;
      power_up = 1'b1;
      #1 power_up = 1'b0;
`ifdef SDRAM_MODEL
      // that model drops its contents after the refresh lapse of a reset
      for (k = 0; k < ROWS * 512; k = k + 1)
        shadow[k] = 32'bx;
`endif
    end
  endtask

  // rows written again after a reset, for the model that drops its contents
  task automatic refill;
    integer r;
    begin
`ifdef SDRAM_MODEL
      for (r = 0; r < ROWS; r = r + 1)
        request(1, r, 0, 512, 0);
`endif
    end
  endtask

  // each word of the row of a cut-off write is new or untouched, new words first
  task automatic check_cut(input integer old_base, input integer new_base, output integer cut);
    integer k;
    begin
      cut = 0;
      while (cut < 512 && captured[cut] === new_base + cut)
        cut = cut + 1;
      for (k = cut; k < 512; k = k + 1)
        if (captured[k] !== old_base + k) begin
          errors = errors + 1;
          $display("FAIL tb cut write: word %0d is %h after %0d new words", k, captured[k], cut);
          k = 512;
        end
    end
  endtask

  integer n, index, column, length, cut;
  integer cycle_count = 0;
  integer mark_cycle, mark_model, mark_dut;

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  task automatic mark;
    begin
      mark_cycle = cycle_count;
      mark_model = memory_refreshes;
      mark_dut   = refreshes;
    end
  endtask

  // refreshes since the mark against one per 780 cycles
  task automatic check_refreshes(input [8*32-1:0] window, input integer slack);
    integer expected, model, seen;
    begin
      expected = (cycle_count - mark_cycle) / 780;
      model = memory_refreshes - mark_model;
      seen = refreshes - mark_dut;
      $display("refreshes %0s: %0d in %0d cycles, counter %0d", window, model,
               cycle_count - mark_cycle, seen);
      if (model != seen)
        fail("refresh counter differs from the commands");
      if (model < expected - slack || model > expected + slack + 1)
        fail("refresh rate");
    end
  endtask

  initial begin
    for (n = 0; n < ROWS; n = n + 1) begin
      row_bank[n]   = n % 4;
      row_number[n] = 13'd8100 * (n % 2) + 37 * n;
    end
    for (n = 0; n < ROWS * 512; n = n + 1)
      shadow[n] = 32'bx;

    power_up = 1'b1;
    #1 power_up = 1'b0;

    // a request waits through reset and initialization, full row written and read back
    fork
      request(1, 1, 0, 512, 0);
      begin
        repeat (15) @(negedge clk);
        rst = 1'b0;
      end
    join
    if (memory_refreshes != 8 || refreshes != 8)
      fail("initialization refreshes");
    if (cycle_count < 20000)
      fail("ready before 200 us");
    request(0, 1, 0, 512, 0);
    drain;
    $display("full row: %0d words fetched, %0d delivered", fetched, delivered);

    // random traffic on eight rows, including one-word bursts
    mark;
    for (n = 0; n < ROWS; n = n + 1)
      request(1, n, 0, 512, 0);
    for (n = 0; n < REQUESTS; n = n + 1) begin
      index = ($random(seed) & 32'h7fffffff) % ROWS;
      length = n % 5 == 0 ? 1 : (($random(seed) & 32'h7fffffff) % 512) + 1;
      column = ($random(seed) & 32'h7fffffff) % (513 - length);
      request($random(seed) & 1, index, column, length, 0);
    end
    for (n = 0; n < ROWS; n = n + 1)
      request(0, n, 0, 512, 0);
    drain;
    check_refreshes("under traffic", 2);
    if (fetched != write_tail || delivered != read_tail)
      fail("word counts");
    $display("traffic: %0d words written, %0d read", write_tail, read_tail);

    // idle refresh rate
    mark;
    repeat (100000) @(posedge clk);
    check_refreshes("idle", 1);

    // reset in the middle of a write burst
    request(1, 2, 0, 512, 32'h1000_0000);
    drain;
    mark_cycle = fetched;
    request(1, 2, 0, 512, 32'h2000_0000);
    wait (fetched >= mark_cycle + 200);
    reset_for(3);
    write_head = write_tail;
    @(posedge ready);
    refill;
    capturing = 1'b1;
    captured_count = 0;
    request(0, 2, 0, 512, 0);
    read_tail = read_head;
    wait (captured_count == 512);
    capturing = 1'b0;
`ifndef SDRAM_MODEL
    check_cut(32'h1000_0000, 32'h2000_0000, cut);
    $display("write cut after %0d of 512 words", cut);
    if (cut == 0 || cut == 512)
      fail("cut write not inside the burst");
    for (n = 0; n < 512; n = n + 1)
      shadow[2 * 512 + n] = captured[n];
`endif

    // reset in the middle of a read burst, then an access on the first ready cycle
    request(0, 3, 0, 512, 0);
    wait (read_head > read_tail - 400);
    reset_for(2);
    read_head = read_tail;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = 1'b0;
    if (req_ready)
      fail("request taken before initialization");
    refill;
    request(0, 3, 0, 512, 0);
    request(1, 4, 100, 300, 0);
    request(0, 4, 0, 512, 0);
    drain;

`ifdef SDRAM_MODEL
    memory.final_check();
`endif
    if (memory_errors != 0)
      errors = errors + memory_errors;
    if (errors == 0)
      $display("PASS tb_sdram %0d words read", delivered);
    $finish;
  end

  always @(posedge clk)
    if (errors + memory_errors > 20) begin
      $display("FAIL tb stopped after %0d faults", errors + memory_errors);
      $finish;
    end

  initial begin
    #5_000_000_000;
    fail("time-out");
    $finish;
  end

endmodule
