`timescale 1ns/1ps

module tb_flash_bridge;

  localparam real DSP_PERIOD = 8.8889;
  localparam SPI_DIVIDER = 8;

  // flash layout, the only place the bench holds it
  localparam [23:0] SLOT_FIRST   = 24'h000000;
  localparam [23:0] SLOT_LAST    = 24'h7FFFFF;
  localparam [23:0] GOLDEN_FIRST = 24'h800000;
  localparam [23:0] GOLDEN_LAST  = 24'hFEFFFF;
  localparam [23:0] JUMP_SECTOR  = 24'hFF0000;
  localparam [23:0] JUMP_FIRST   = 24'hFFFF00;

  localparam [14:0] A_COMMAND    = 15'h0500;
  localparam [14:0] A_ADDRESS    = 15'h0501;
  localparam [14:0] A_LENGTH     = 15'h0502;
  localparam [14:0] A_STATUS     = 15'h0503;
  localparam [14:0] A_REFUSED    = 15'h0504;
  localparam [14:0] A_CRC_START  = 15'h0505;
  localparam [14:0] A_CRC_LENGTH = 15'h0506;
  localparam [14:0] A_CRC_EXPECT = 15'h0507;
  localparam [14:0] A_CRC_RESULT = 15'h0508;
  localparam [14:0] A_DATA       = 15'h0540;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    #(2.9);
    forever #(DSP_PERIOD / 2.0) clk = ~clk;
  end

  logic [14:0] bus_addr = 15'd0;
  logic [31:0] bus_wdata = 32'd0;
  logic        bus_we = 1'b0;
  logic        bus_re = 1'b0;
  wire  [31:0] unit_rdata;
  wire         command_done;
  wire         flash_cs_n, flash_clk, flash_mosi, flash_miso;

  flash_bridge dut (
    .clk         (clk),
    .rst         (rst),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_we      (bus_we),
    .bus_re      (bus_re),
    .unit_rdata  (unit_rdata),
    .command_done(command_done),
    .flash_cs_n  (flash_cs_n),
    .flash_clk   (flash_clk),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso)
  );

  flash_model flash (
    .cs_n(flash_cs_n),
    .clk (flash_clk),
    .mosi(flash_mosi),
    .miso(flash_miso)
  );

  // log
  integer log_file;
  string  log_name;
  string  case_name = "start";
  int     failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $fdisplay(log_file, "ERROR %0.1f %s %s", $realtime, case_name, message);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    $fdisplay(log_file, "CASE %s", name);
  endtask

  task automatic expect_value(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s %h, expected %h", name, seen, wanted));
  endtask

  // layout rules
  function automatic logic writable(input logic [23:0] address, input int length);
    writable = address >= SLOT_FIRST && int'(address) + length - 1 <= int'(SLOT_LAST);
  endfunction

  function automatic logic [7:0] pattern(input logic [23:0] address);
    pattern = 8'((address * 37) ^ (address >> 8) ^ (address >> 16));
  endfunction

  // register unit port
  logic [14:0] last_read_address = 15'h7FFF;
  int          cycles_since_read = 0;

  function automatic logic unit_address(input logic [14:0] address);
    unit_address = (address >= A_COMMAND && address <= A_CRC_RESULT) || (address >= A_DATA && address <= A_DATA + 63);
  endfunction

  always @(posedge clk) begin
    if (bus_re) begin
      last_read_address <= bus_addr;
      cycles_since_read <= 0;
    end else
      cycles_since_read <= cycles_since_read + 1;
    if (!rst && !unit_address(last_read_address) && cycles_since_read >= 1 && unit_rdata !== 32'd0)
      fail($sformatf("unit_rdata %08x after a read of %04x", unit_rdata, last_read_address));
  end

  // The bridge applies a write a cycle late, so a command shows busy only to
  // a read three or more cycles after its write. The host port leaves far
  // more. Writes keep their order and spacing, so they may follow closer.
  int cycles_since_write = 3;

  always @(posedge clk) begin
    if (bus_re && cycles_since_write < 3)
      fail($sformatf("read of %04x %0d cycles after a write", bus_addr, cycles_since_write));
    cycles_since_write <= bus_we ? 1 : cycles_since_write < 3 ? cycles_since_write + 1 : 3;
  end

  task automatic bus_read(input logic [14:0] address, output logic [31:0] value);
    @(posedge clk);
    #(1.0);
    bus_addr = address;
    bus_re   = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_re   = 1'b0;
    bus_addr = 15'h0000;
    value    = unit_rdata;
  endtask

  task automatic bus_write(input logic [14:0] address, input logic [31:0] value);
    @(posedge clk);
    #(1.0);
    bus_addr  = address;
    bus_wdata = value;
    bus_we    = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_we    = 1'b0;
    bus_addr  = 15'h0000;
    bus_wdata = 32'hDEAD_BEEF;
    @(posedge clk);
  endtask

  // pins
  int      selections = 0, done_events = 0;
  realtime last_rise = 0, last_deselect = -1.0e6;
  int      clock_errors = 0, mosi_errors = 0, deselect_errors = 0;
  real     shortest_deselect = 1.0e9;

  int rises_in_select = 0;

  always @(negedge flash_cs_n) begin
    selections = selections + 1;
    rises_in_select = 0;
    if ($realtime - last_deselect < shortest_deselect)
      shortest_deselect = $realtime - last_deselect;
    if ($realtime - last_deselect < SPI_DIVIDER * DSP_PERIOD - 0.5) begin
      deselect_errors = deselect_errors + 1;
      fail($sformatf("flash_cs_n high for %0.1f ns between commands", $realtime - last_deselect));
    end
  end

  always @(posedge flash_cs_n)
    last_deselect = $realtime;

  always @(posedge flash_clk)
    if (flash_cs_n === 1'b0) begin
      if (rises_in_select > 0 && ($realtime - last_rise < SPI_DIVIDER * DSP_PERIOD - 0.5 ||
                                  $realtime - last_rise > SPI_DIVIDER * DSP_PERIOD + 0.5))
        clock_errors = clock_errors + 1;
      last_rise = $realtime;
      rises_in_select = rises_in_select + 1;
    end

  always @(flash_mosi)
    if (flash_cs_n === 1'b0 && flash_clk !== 1'b0)
      mosi_errors = mosi_errors + 1;

  always @(posedge clk)
    if (!rst && command_done === 1'b1)
      done_events = done_events + 1;

  // bridge commands
  int refused_total = 0;

  task automatic set_address(input logic [23:0] address, input int length);
    bus_write(A_ADDRESS, {8'd0, address});
    bus_write(A_LENGTH, length);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    bus_read(A_STATUS, status);
    while (status[0] === 1'b1 && polls < 8000) begin
      repeat (64) @(posedge clk);
      bus_read(A_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("FLASH_STATUS %08x, busy never cleared", status));
  endtask

  // a command the bridge must pass: one selection with the expected opcode, address and bit count
  task automatic run(input logic [7:0] opcode, input logic [23:0] address, input int length, input int bits);
    logic [31:0] status, refused;
    int records, dones, index;
    set_address(address, length);
    records = flash.record_count;
    dones   = done_events;
    bus_write(A_COMMAND, {24'd0, opcode});
    wait_idle(status);
    bus_read(A_REFUSED, refused);
    if (status[1] !== 1'b0)
      fail($sformatf("opcode %02x at %06x length %0d refused, FLASH_STATUS %08x", opcode, address, length, status));
    expect_value("FLASH_REFUSED", refused, refused_total);
    expect_value($sformatf("done events of opcode %02x", opcode), done_events - dones, 1);
    if (flash.record_count != records + 1)
      fail($sformatf("opcode %02x: %0d selections at the flash, expected 1", opcode, flash.record_count - records));
    else begin
      index = records;
      if (flash.record_opcode[index] !== opcode || flash.record_bits[index] != bits ||
          (bits >= 32 && flash.record_address[index] !== address) || flash.record_result[index] != flash.EXECUTED)
        fail($sformatf("flash saw opcode %02x address %06x after %0d bits with result %0d, expected %02x %06x %0d bits",
                       flash.record_opcode[index], flash.record_address[index], flash.record_bits[index],
                       flash.record_result[index], opcode, address, bits));
    end
  endtask

  // a command the bridge must refuse without a selection
  task automatic refuse(input logic [31:0] command, input logic [23:0] address, input int length);
    logic [31:0] status, refused;
    int records, dones, selected;
    set_address(address, length);
    records  = flash.record_count;
    selected = selections;
    dones    = done_events;
    bus_write(A_COMMAND, command);
    wait_idle(status);
    refused_total = refused_total + 1;
    bus_read(A_REFUSED, refused);
    if (status[1] !== 1'b1)
      fail($sformatf("command %08x at %06x length %0d not refused, FLASH_STATUS %08x", command, address, length,
                     status));
    expect_value($sformatf("FLASH_REFUSED after command %08x", command), refused, refused_total);
    expect_value($sformatf("done events of refused command %08x", command), done_events - dones, 1);
    if (flash.record_count != records || selections != selected)
      fail($sformatf("refused command %08x at %06x reached the pins", command, address));
  endtask

  task automatic read_status_register(output logic [7:0] value);
    logic [31:0] status;
    run(8'h05, 24'd0, 1, 16);
    bus_read(A_STATUS, status);
    value = status[15:8];
  endtask

  task automatic wait_flash_ready();
    logic [7:0] value;
    int polls;
    polls = 0;
    read_status_register(value);
    while (value[0] === 1'b1 && polls < 500) begin
      read_status_register(value);
      polls = polls + 1;
    end
    if (value[0] !== 1'b0)
      fail("write in progress never cleared");
  endtask

  task automatic load_buffer(input logic [23:0] seed, input int length);
    for (int i = 0; i < (length + 3) / 4; i = i + 1)
      bus_write(A_DATA + 15'(i), {pattern(seed + 24'(4 * i)), pattern(seed + 24'(4 * i + 1)),
                                  pattern(seed + 24'(4 * i + 2)), pattern(seed + 24'(4 * i + 3))});
  endtask

  task automatic buffer_byte(input int index, output logic [7:0] value);
    logic [31:0] word;
    bus_read(A_DATA + 15'(index / 4), word);
    value = word[31 - 8 * (index % 4) -: 8];
  endtask

  task automatic preload(input logic [23:0] first, input int length);
    for (int i = 0; i < length; i = i + 1)
      flash.poke(first + 24'(i), pattern(first + 24'(i)));
  endtask

  task automatic check_contents(input string name, input logic [23:0] first, input int length);
    int wrong;
    wrong = 0;
    for (int i = 0; i < length; i = i + 1)
      if (flash.peek(first + 24'(i)) !== pattern(first + 24'(i)))
        wrong = wrong + 1;
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d bytes from %06x changed", name, wrong, length, first));
  endtask

  // nothing outside the slot was programmed or erased
  task automatic check_protected_intact(input string name);
    for (int s = 0; s < 256; s = s + 1)
      if (flash.sector_written[s] && !writable(24'(s) << 16, 65536))
        fail($sformatf("%s: sector %06x outside the slot was programmed or erased", name, s << 16));
    check_contents({name, ", golden start"}, GOLDEN_FIRST, 4096);
    check_contents({name, ", golden end"}, GOLDEN_LAST - 24'd255, 256);
    check_contents({name, ", jump sector start"}, JUMP_SECTOR, 256);
    check_contents({name, ", boot jump"}, JUMP_FIRST, 256);
  endtask

  task automatic check_pins();
    if (flash.errors() != 0)
      fail($sformatf("flash model errors: timing %0d mode %0d unknown %0d overflow %0d", flash.timing_errors,
                     flash.mode_errors, flash.unknown_errors, flash.overflow_errors));
    if (clock_errors != 0)
      fail($sformatf("%0d flash_clk periods other than %0d dsp_clk cycles", clock_errors, SPI_DIVIDER));
    if (mosi_errors != 0)
      fail($sformatf("flash_mosi changed %0d times while flash_clk was high", mosi_errors));
    if (selections != flash.record_count)
      fail($sformatf("%0d selections, the flash recorded %0d", selections, flash.record_count));
    clock_errors = 0;
    mosi_errors  = 0;
    flash.timing_errors = 0;
    flash.mode_errors = 0;
    flash.unknown_errors = 0;
  endtask

  `include "tb_flash_bridge_cases.svh"

  initial begin
    if (!$value$plusargs("log=%s", log_name))
      log_name = "flash.log";
    log_file = $fopen(log_name, "w");
    preload(SLOT_FIRST, 1024);
    preload(GOLDEN_FIRST, 4096);
    preload(GOLDEN_LAST - 24'd255, 256);
    preload(JUMP_SECTOR, 256);
    preload(JUMP_FIRST, 256);
    #(100.0);
    if (flash_cs_n !== 1'b1)
      fail($sformatf("flash_cs_n %b during the reset", flash_cs_n));
    @(posedge clk);
    #(1.0);
    rst = 1'b0;
    #(200.0);

    if ($test$plusargs("close_access"))
      case_close_access();
    else
      run_cases();

    $fdisplay(log_file, "END errors %0d", failures);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #(1.0e7);
    fail("time-out");
    $fdisplay(log_file, "END errors %0d", failures);
    $fclose(log_file);
    $finish;
  end

endmodule
