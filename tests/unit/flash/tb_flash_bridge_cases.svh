  // working areas inside the slot
  localparam [23:0] READ_AREA    = SLOT_FIRST + 24'h000010;
  localparam [23:0] PAGE_AREA    = SLOT_FIRST + 24'h123400;
  localparam [23:0] COPY_AREA    = SLOT_FIRST + 24'h124500;
  localparam [23:0] ERASE_AREA   = SLOT_FIRST + 24'h130000;
  localparam [23:0] CROSS_AREA   = SLOT_FIRST + 24'h200000;
  localparam [23:0] OTHER_AREA   = SLOT_FIRST + 24'h300000;
  localparam [23:0] CUT_AREA     = SLOT_FIRST + 24'h400000;
  localparam [23:0] CUT_SECTOR   = SLOT_FIRST + 24'h410000;
  localparam [23:0] CRC_ADDRESS  = GOLDEN_FIRST + 24'd3;
  localparam int    CRC_LENGTH   = 3001;
  localparam [23:0] MATCH_ADDRESS = GOLDEN_FIRST + 24'h400;

  task automatic case_reset_values();
    logic [31:0] value;
    begin_case("reset_values");
    for (int i = 0; i <= 8; i = i + 1) begin
      bus_read(A_COMMAND + 15'(i), value);
      expect_value($sformatf("register %04x after reset", A_COMMAND + 15'(i)), value, 32'd0);
    end
    bus_read(A_DATA, value);
    expect_value("FLASH_DATA[0] after reset", value, 32'd0);
    bus_read(15'h0509, value);
    bus_read(15'h053F, value);
    bus_read(15'h0580, value);
    bus_read(15'h04FF, value);

    bus_write(A_ADDRESS, 32'hFFFF_FFFF);
    bus_read(A_ADDRESS, value);
    expect_value("FLASH_ADDRESS", value, 32'h00FF_FFFF);
    bus_write(A_LENGTH, 32'hFFFF_FFFF);
    bus_read(A_LENGTH, value);
    expect_value("FLASH_LENGTH", value, 32'h0000_01FF);
    bus_write(A_CRC_LENGTH, 32'hFFFF_FFFF);
    bus_read(A_CRC_LENGTH, value);
    expect_value("CRC_LENGTH", value, 32'h00FF_FFFF);
    bus_write(A_CRC_EXPECT, 32'h1234_5678);
    bus_read(A_CRC_EXPECT, value);
    expect_value("CRC_EXPECT", value, 32'h1234_5678);
    bus_write(A_DATA + 15'd63, 32'h89AB_CDEF);
    bus_read(A_DATA + 15'd63, value);
    expect_value("FLASH_DATA[63]", value, 32'h89AB_CDEF);
    for (int i = 0; i < 3; i = i + 1) begin
      bus_write(i == 0 ? A_STATUS : i == 1 ? A_REFUSED : A_CRC_RESULT, 32'hFFFF_FFFF);
      bus_read(i == 0 ? A_STATUS : i == 1 ? A_REFUSED : A_CRC_RESULT, value);
      expect_value("read-only register after a write", value, 32'd0);
    end
    bus_write(A_CRC_START, 32'h0000_0002);
    repeat (40) @(posedge clk);
    bus_read(A_REFUSED, value);
    expect_value("FLASH_REFUSED after CRC_START without bit 0", value, 32'd0);
    expect_value("selections", selections, 0);
    check_pins();
  endtask

  task automatic case_read();
    logic [7:0] value;
    int wrong;
    begin_case("read");
    run(8'h03, READ_AREA, 200, 32 + 8 * 200);
    wrong = 0;
    for (int i = 0; i < 200; i = i + 1) begin
      buffer_byte(i, value);
      if (value !== pattern(READ_AREA + 24'(i)))
        wrong = wrong + 1;
    end
    if (wrong != 0)
      fail($sformatf("%0d of 200 bytes read from %06x wrong", wrong, READ_AREA));

    // bytes past the length keep their values
    load_buffer(24'h5A5A00, 256);
    run(8'h03, GOLDEN_FIRST + 24'h101, 5, 32 + 8 * 5);
    for (int i = 0; i < 12; i = i + 1) begin
      buffer_byte(i, value);
      expect_value($sformatf("buffer byte %0d after a 5-byte read", i), value,
                   i < 5 ? pattern(GOLDEN_FIRST + 24'h101 + 24'(i)) : pattern(24'h5A5A00 + 24'(i)));
    end
    buffer_byte(255, value);
    expect_value("buffer byte 255 after a 5-byte read", value, pattern(24'h5A5A00 + 24'd255));

    run(8'h03, JUMP_FIRST, 256, 32 + 8 * 256);
    wrong = 0;
    for (int i = 0; i < 256; i = i + 1) begin
      buffer_byte(i, value);
      if (value !== pattern(JUMP_FIRST + 24'(i)))
        wrong = wrong + 1;
    end
    if (wrong != 0)
      fail($sformatf("%0d of 256 bytes read from %06x wrong", wrong, JUMP_FIRST));
    run(8'h03, GOLDEN_FIRST, 1, 32 + 8);
    buffer_byte(0, value);
    expect_value("one byte read", value, pattern(GOLDEN_FIRST));

    // data valid only 5.5 ns before the rising edge that samples it
    flash.output_delay = 30.0;
    run(8'h03, GOLDEN_FIRST + 24'h333, 16, 32 + 8 * 16);
    flash.output_delay = 6.0;
    for (int i = 0; i < 16; i = i + 1) begin
      buffer_byte(i, value);
      expect_value($sformatf("byte %0d read with late flash data", i), value, pattern(GOLDEN_FIRST + 24'h333 + 24'(i)));
    end
    check_pins();
  endtask

  task automatic case_write_enable_and_status();
    logic [7:0] value;
    begin_case("write_enable_and_status");
    read_status_register(value);
    expect_value("status register", value, 8'h00);
    run(8'h06, 24'd0, 1, 8);
    read_status_register(value);
    expect_value("status register after write enable", value, 8'h02);
    check_pins();
  endtask

  task automatic check_programmed(input string name, input logic [23:0] address, input logic [23:0] seed,
                                  input int length);
    int wrong;
    wrong = 0;
    for (int i = 0; i < length; i = i + 1)
      if (flash.peek(address + 24'(i)) !== pattern(seed + 24'(i)))
        wrong = wrong + 1;
    if (wrong != 0)
      fail($sformatf("%s: %0d of %0d bytes at %06x not programmed", name, wrong, length, address));
  endtask

  task automatic program_page(input logic [23:0] address, input logic [23:0] seed, input int length);
    load_buffer(seed, length);
    run(8'h06, 24'd0, 1, 8);
    run(8'h02, address, length, 32 + 8 * length);
    wait_flash_ready();
    check_programmed($sformatf("page program of %0d bytes", length), address, seed, length);
  endtask

  task automatic case_program();
    logic [31:0] value, status;
    logic [7:0]  byte_value;
    int records;
    begin_case("program");
    program_page(PAGE_AREA, PAGE_AREA, 256);
    program_page(PAGE_AREA + 24'h1FF, 24'h777700, 1);
    program_page(SLOT_LAST - 24'd15, 24'h888800, 16);
    program_page(SLOT_FIRST + 24'h140080, 24'h999900, 128);

    // registers written during the program: the address and length were copied, data writes are ignored
    load_buffer(COPY_AREA, 256);
    run(8'h06, 24'd0, 1, 8);
    set_address(COPY_AREA, 256);
    records = flash.record_count;
    bus_write(A_COMMAND, 32'h0000_0002);
    bus_write(A_DATA, 32'h0000_0000);
    bus_write(A_ADDRESS, 32'h0000_FF00);
    bus_write(A_LENGTH, 32'd3);
    wait_idle(status);
    expect_value("records of the program", flash.record_count - records, 1);
    expect_value("programmed address", flash.record_address[records], COPY_AREA);
    expect_value("programmed bits", flash.record_bits[records], 32 + 8 * 256);
    bus_read(A_ADDRESS, value);
    expect_value("FLASH_ADDRESS written during the program", value, 32'h0000_FF00);
    buffer_byte(0, byte_value);
    expect_value("FLASH_DATA byte 0 written during the program", byte_value, pattern(COPY_AREA));
    wait_flash_ready();
    check_programmed("program with register writes", COPY_AREA, COPY_AREA, 256);
    check_pins();
  endtask

  task automatic case_erase();
    logic [31:0] status;
    int records;
    begin_case("erase");
    program_page(ERASE_AREA + 24'h4321, 24'h4321, 64);
    run(8'h06, 24'd0, 1, 8);
    set_address(ERASE_AREA + 24'h5678, 0);
    records = flash.record_count;
    bus_write(A_COMMAND, 32'h0000_00D8);
    wait_idle(status);
    expect_value("erase refused with FLASH_LENGTH 0", status[1], 1'b0);
    expect_value("erase selections", flash.record_count - records, 1);
    expect_value("erase address", flash.record_address[records], ERASE_AREA + 24'h5678);
    expect_value("erase bits", flash.record_bits[records], 32);
    wait_flash_ready();
    for (int i = 0; i < 64; i = i + 1)
      expect_value("byte after erase", flash.peek(ERASE_AREA + 24'h4321 + 24'(i)), 8'hFF);
    run(8'h06, 24'd0, 1, 8);
    run(8'hD8, SLOT_FIRST, 256, 32);
    wait_flash_ready();
    expect_value("first slot byte after erase", flash.peek(SLOT_FIRST), 8'hFF);
    run(8'h06, 24'd0, 1, 8);
    run(8'hD8, {SLOT_LAST[23:16], 16'hFFFF}, 1, 32);
    wait_flash_ready();
    expect_value("last slot byte after erase", flash.peek(SLOT_LAST), 8'hFF);
    check_protected_intact("erase");
    check_pins();
  endtask

  // each refusal follows a write enable, so a command that slipped through would change the flash
  task automatic refuse_enabled(input logic [31:0] command, input logic [23:0] address, input int length);
    run(8'h06, 24'd0, 1, 8);
    refuse(command, address, length);
  endtask

  task automatic case_refusals_layout();
    begin_case("refusals_layout");
    load_buffer(24'h000000, 256);
    refuse_enabled(32'h02, GOLDEN_FIRST, 1);
    refuse_enabled(32'h02, GOLDEN_FIRST + 24'h1000, 256);
    refuse_enabled(32'h02, GOLDEN_LAST - 24'd255, 256);
    refuse_enabled(32'h02, SLOT_LAST + 24'd1, 1);
    refuse_enabled(32'hD8, GOLDEN_FIRST, 1);
    refuse_enabled(32'hD8, GOLDEN_FIRST + 24'h345678, 1);
    refuse_enabled(32'hD8, GOLDEN_LAST, 1);
    refuse_enabled(32'hD8, SLOT_LAST + 24'd1, 1);

    // the boot jump and the top sector
    refuse_enabled(32'h02, JUMP_FIRST, 256);
    refuse_enabled(32'h02, JUMP_SECTOR, 1);
    refuse_enabled(32'h02, 24'hFFFFFF, 1);
    refuse_enabled(32'hD8, JUMP_SECTOR, 1);
    refuse_enabled(32'hD8, JUMP_FIRST, 1);
    wait_flash_ready();
    check_protected_intact("refusals_layout");
    check_pins();
  endtask

  task automatic case_refusals_rules();
    logic [7:0] opcode;
    begin_case("refusals_rules");
    refuse_enabled(32'h02, CROSS_AREA + 24'h80, 256);
    refuse_enabled(32'h02, CROSS_AREA + 24'hFF, 2);
    refuse_enabled(32'h02, CROSS_AREA + 24'h01, 256);
    refuse_enabled(32'h02, CROSS_AREA, 0);
    refuse_enabled(32'h02, CROSS_AREA, 257);
    refuse_enabled(32'h02, CROSS_AREA, 511);
    refuse(32'h03, CROSS_AREA, 0);
    refuse(32'h03, CROSS_AREA, 257);
    refuse(32'h03, CROSS_AREA, 511);
    refuse_enabled(32'h01, OTHER_AREA, 1);
    refuse_enabled(32'hC7, OTHER_AREA, 1);
    refuse_enabled(32'h60, OTHER_AREA, 1);
    refuse_enabled(32'h20, OTHER_AREA, 1);
    refuse_enabled(32'hFFFF_FF01, OTHER_AREA, 1);
    refuse_enabled(32'h0000_0120, OTHER_AREA, 1);

    // every other opcode
    for (int i = 0; i < 256; i = i + 1) begin
      opcode = 8'(i);
      if (opcode != 8'h02 && opcode != 8'h03 && opcode != 8'h05 && opcode != 8'h06 && opcode != 8'hD8)
        refuse({24'd0, opcode}, OTHER_AREA, 1);
    end
    wait_flash_ready();
    check_protected_intact("refusals_rules");
    check_pins();
  endtask

  task automatic case_busy_refusal();
    logic [31:0] status, refused;
    logic [7:0]  value;
    int records, dones, wrong;
    begin_case("busy_refusal");
    set_address(GOLDEN_FIRST + 24'h200, 256);
    records = flash.record_count;
    dones   = done_events;
    bus_write(A_COMMAND, 32'h03);
    repeat (100) @(posedge clk);
    bus_write(A_COMMAND, 32'h06);
    bus_read(A_STATUS, status);
    expect_value("FLASH_STATUS busy and refused", status[1:0], 2'b11);
    bus_write(A_CRC_LENGTH, 32'd16);
    bus_write(A_CRC_START, 32'h1);
    refused_total = refused_total + 2;
    wait_idle(status);
    bus_read(A_REFUSED, refused);
    expect_value("FLASH_REFUSED after two commands while busy", refused, refused_total);
    expect_value("selections of the running read", flash.record_count - records, 1);
    expect_value("done events", done_events - dones, 3);
    wrong = 0;
    for (int i = 0; i < 256; i = i + 1) begin
      buffer_byte(i, value);
      if (value !== pattern(GOLDEN_FIRST + 24'h200 + 24'(i)))
        wrong = wrong + 1;
    end
    if (wrong != 0)
      fail($sformatf("%0d of 256 bytes of the running read wrong", wrong));
    check_pins();
  endtask

  // one read command, logged with the bytes the flash holds for the zlib check
  task automatic crc_run(input logic [23:0] address, input int length, input logic [31:0] expect_word,
                         output logic [31:0] result, output logic [31:0] status);
    int records, polls;
    logic [31:0] early;
    bus_write(A_ADDRESS, {8'd0, address});
    bus_write(A_CRC_LENGTH, length);
    bus_write(A_CRC_EXPECT, expect_word);
    records = flash.record_count;
    bus_write(A_CRC_START, 32'h1);
    bus_read(A_STATUS, early);
    if (early[2] !== 1'b1 || early[3] !== 1'b0)
      fail($sformatf("FLASH_STATUS %08x after CRC_START, expected CRC running and no match", early));
    wait_idle(status);
    polls = 0;
    while (status[2] === 1'b1 && polls < 100) begin
      bus_read(A_STATUS, status);
      polls = polls + 1;
    end
    bus_read(A_CRC_RESULT, result);
    $fwrite(log_file, "CRC %06x %0d %08x ", address, length, result);
    for (int i = 0; i < length; i = i + 1)
      $fwrite(log_file, "%02x", flash.peek(address + 24'(i)));
    $fwrite(log_file, "\n");
    if (flash.record_count != records + 1)
      fail($sformatf("CRC used %0d read commands", flash.record_count - records));
    else if (flash.record_opcode[records] !== 8'h03 || flash.record_address[records] !== address ||
             flash.record_bits[records] != 32 + 8 * length)
      fail($sformatf("CRC read: opcode %02x address %06x after %0d bits", flash.record_opcode[records],
                     flash.record_address[records], flash.record_bits[records]));
  endtask

  task automatic case_crc();
    logic [31:0] result, first, status;
    int dones;
    begin_case("crc");
    dones = done_events;
    crc_run(CRC_ADDRESS, CRC_LENGTH, 32'd0, first, status);
    $fdisplay(log_file, "MEASURE crc_done_events %0d", done_events - dones);
    crc_run(MATCH_ADDRESS, 200, 32'd0, first, status);
    crc_run(MATCH_ADDRESS, 200, first, result, status);
    expect_value("CRC_RESULT of the same range", result, first);
    expect_value("match bit with the right expected value", status[3], 1'b1);
    crc_run(MATCH_ADDRESS, 200, first ^ 32'h1, result, status);
    expect_value("match bit with a wrong expected value", status[3], 1'b0);
    crc_run(JUMP_FIRST + 24'd255, 1, 32'd0, result, status);
    crc_run(PAGE_AREA, 300, 32'd0, result, status);
    bus_write(A_CRC_LENGTH, 32'd0);
    bus_write(A_CRC_START, 32'h1);
    refused_total = refused_total + 1;
    wait_idle(status);
    bus_read(A_REFUSED, result);
    expect_value("FLASH_REFUSED after a CRC of length 0", result, refused_total);
    check_pins();
  endtask

  // the select rises, and the clock and data fall, without waiting for a clock edge
  task automatic check_reset_pins(input string name);
    #(0.5);
    if (flash_cs_n !== 1'b1 || flash_clk !== 1'b0 || flash_mosi !== 1'b0)
      fail($sformatf("%s: flash_cs_n %b flash_clk %b flash_mosi %b 0.5 ns into the reset", name, flash_cs_n,
                     flash_clk, flash_mosi));
  endtask

  task automatic release_with_status_read();
    logic [7:0] value;
    logic [31:0] status;
    int records;
    @(posedge clk);
    #(1.0);
    records   = flash.record_count;
    rst       = 1'b0;
    bus_addr  = A_COMMAND;
    bus_wdata = 32'h05;
    bus_we    = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_we = 1'b0;
    @(posedge clk);
    wait_idle(status);
    if (status[1] !== 1'b0 || flash.record_count != records + 1 || flash.record_opcode[records] !== 8'h05)
      fail($sformatf("status read in the first cycle after the reset: FLASH_STATUS %08x, %0d selections", status,
                     flash.record_count - records));
  endtask

  // a reset of 16 cycles, and a register access in the first cycle after it
  task automatic pulse_reset_then(input logic write, input logic [14:0] address, input logic [31:0] value);
    @(posedge clk);
    #(1.0);
    rst = 1'b1;
    repeat (16) @(posedge clk);
    #(1.0);
    rst       = 1'b0;
    bus_addr  = address;
    bus_wdata = value;
    bus_we    = write;
    bus_re    = !write;
    @(posedge clk);
    #(1.0);
    bus_we = 1'b0;
    bus_re = 1'b0;
  endtask

  task automatic case_reset_mid_program();
    logic [31:0] value;
    int records;
    begin_case("reset_mid_program");
    preload(CUT_SECTOR, 256);
    load_buffer(CUT_AREA, 256);
    run(8'h06, 24'd0, 1, 8);
    set_address(CUT_AREA, 256);
    records = flash.record_count;
    bus_write(A_COMMAND, 32'h02);
    repeat (32 + 100) @(posedge flash_clk);
    repeat (3) @(posedge clk);
    #(2.1);
    rst = 1'b1;
    check_reset_pins("page program");
    repeat (16) @(posedge clk);
    release_with_status_read();
    $fdisplay(log_file, "MEASURE cut_program_result %0d", flash.record_result[records]);
    check_protected_intact("reset_mid_program");
    bus_read(A_REFUSED, value);
    refused_total = 0;
    expect_value("FLASH_REFUSED after the reset", value, 32'd0);

    // an erase cut inside its address, by a reset of one cycle
    begin_case("reset_mid_erase");
    run(8'h06, 24'd0, 1, 8);
    set_address(CUT_SECTOR, 1);
    records = flash.record_count;
    bus_write(A_COMMAND, 32'hD8);
    repeat (20) @(posedge flash_clk);
    #(50.0);
    rst = 1'b1;
    check_reset_pins("sector erase");
    release_with_status_read();
    if (flash.record_result[records] != flash.INCOMPLETE)
      fail($sformatf("the cut erase ended with result %0d at the flash, after %0d bits", flash.record_result[records],
                     flash.record_bits[records]));
    check_contents("sector of the cut erase", CUT_SECTOR, 256);
    wait_flash_ready();
    check_protected_intact("reset_mid_erase");

    begin_case("read_after_reset");
    @(posedge clk);
    #(1.0);
    rst = 1'b1;
    repeat (16) @(posedge clk);
    #(1.0);
    rst      = 1'b0;
    bus_addr = A_STATUS;
    bus_re   = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_re = 1'b0;
    expect_value("FLASH_STATUS in the first cycle after the reset", unit_rdata, 32'd0);

    // the data buffer in the first cycle after a reset: a read returns zero and a write is kept
    bus_write(A_DATA + 15'd63, 32'h1122_3344);
    pulse_reset_then(1'b0, A_DATA + 15'd63, 32'd0);
    expect_value("FLASH_DATA[63] in the first cycle after the reset", unit_rdata, 32'd0);
    pulse_reset_then(1'b1, A_DATA + 15'd5, 32'hCAFE_F00D);
    repeat (100) @(posedge clk);
    bus_read(A_DATA + 15'd5, value);
    expect_value("FLASH_DATA[5] written in the first cycle after the reset", value, 32'hCAFE_F00D);
    run(8'h03, GOLDEN_FIRST + 24'h40, 4, 32 + 32);
    bus_read(A_DATA, value);
    expect_value("read after the reset", value, {pattern(GOLDEN_FIRST + 24'h40), pattern(GOLDEN_FIRST + 24'h41),
                                                  pattern(GOLDEN_FIRST + 24'h42), pattern(GOLDEN_FIRST + 24'h43)});
    check_pins();
  endtask

  task automatic case_final();
    logic [31:0] value;
    begin_case("final");
    bus_read(A_REFUSED, value);
    expect_value("FLASH_REFUSED", value, refused_total);
    check_protected_intact("final");
    $fdisplay(log_file, "MEASURE shortest_deselect_ns %0.3f", shortest_deselect);
    $fdisplay(log_file, "MEASURE selections %0d", selections);
    check_pins();
  endtask

  // a read straight after a write, which the host port never issues
  task automatic case_close_access();
    begin_case("close_access");
    @(posedge clk);
    #(1.0);
    bus_addr  = A_ADDRESS;
    bus_wdata = 32'h0000_1234;
    bus_we    = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_we = 1'b0;
    bus_re = 1'b1;
    @(posedge clk);
    #(1.0);
    bus_re = 1'b0;
  endtask

  task automatic run_cases();
    case_reset_values();
    case_read();
    case_write_enable_and_status();
    case_program();
    case_erase();
    case_refusals_layout();
    case_refusals_rules();
    case_busy_refusal();
    case_crc();
    case_reset_mid_program();
    case_final();
  endtask
