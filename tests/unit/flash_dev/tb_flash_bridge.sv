`timescale 1ps/1ps
module tb_flash_bridge;

    localparam integer CLOCK_PS = 8888;

    localparam [14:0] A_COMMAND    = 15'h0500,
                      A_ADDRESS    = 15'h0501,
                      A_LENGTH     = 15'h0502,
                      A_STATUS     = 15'h0503,
                      A_REFUSED    = 15'h0504,
                      A_CRC_START  = 15'h0505,
                      A_CRC_LENGTH = 15'h0506,
                      A_CRC_EXPECT = 15'h0507,
                      A_CRC_RESULT = 15'h0508,
                      A_DATA       = 15'h0540;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [14:0] bus_addr = 15'd0;
    reg  [31:0] bus_wdata = 32'd0;
    reg         bus_we = 1'b0;
    reg         bus_re = 1'b0;
    wire [31:0] unit_rdata;
    wire        command_done;
    wire        flash_cs_n;
    wire        flash_clk;
    wire        flash_mosi;
    wire        flash_miso;

    always #(CLOCK_PS / 2) clk = ~clk;

    flash_bridge dut (
        .clk          (clk),
        .rst          (rst),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_we       (bus_we),
        .bus_re       (bus_re),
        .unit_rdata   (unit_rdata),
        .command_done (command_done),
        .flash_cs_n   (flash_cs_n),
        .flash_clk    (flash_clk),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso)
    );

    flash_stub #(.CLOCK_PS(CLOCK_PS)) flash (
        .cs_n (flash_cs_n),
        .sck  (flash_clk),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    integer errors = 0;
    integer checks = 0;
    integer done_count = 0;
    integer done_wide = 0;
    reg     done_last = 1'b0;

    always @(posedge clk) begin
        if (command_done)
            done_count = done_count + 1;
        if (command_done && done_last)
            done_wide = done_wide + 1;
        done_last = command_done;
    end

    task automatic check(input condition, input [8*80-1:0] text);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", text, $time);
            end
        end
    endtask

    // bus
    task automatic write(input [14:0] a, input [31:0] d);
        begin
            @(negedge clk);
            bus_addr  = a;
            bus_wdata = d;
            bus_we    = 1'b1;
            @(negedge clk);
            bus_we    = 1'b0;
            @(negedge clk);
        end
    endtask

    task automatic read(input [14:0] a, output [31:0] d);
        begin
            @(negedge clk);
            bus_addr = a;
            bus_re   = 1'b1;
            @(negedge clk);
            bus_re   = 1'b0;
            d = unit_rdata;
        end
    endtask

    // a register write and the command in consecutive cycles
    task automatic write_then_command(input [14:0] a, input [31:0] d, input [14:0] c, input [31:0] op);
        begin
            @(negedge clk);
            bus_addr  = a;
            bus_wdata = d;
            bus_we    = 1'b1;
            @(negedge clk);
            bus_addr  = c;
            bus_wdata = op;
            @(negedge clk);
            bus_we    = 1'b0;
            @(negedge clk);
        end
    endtask

    task automatic wait_idle;
        reg [31:0] s;
        integer n;
        begin
            n = 0;
            s = 32'd1;
            while (s[0] && n < 100000) begin
                repeat (50) @(negedge clk);
                read(A_STATUS, s);
                n = n + 1;
            end
            check(!s[0], "bridge still busy");
        end
    endtask

    task automatic command(input [7:0] op, input [23:0] a, input [8:0] n);
        begin
            write(A_ADDRESS, {8'd0, a});
            write(A_LENGTH, {23'd0, n});
            write(A_COMMAND, {24'd0, op});
        end
    endtask

    task automatic expect_refused(input [7:0] op, input [23:0] a, input [8:0] n, input [8*40-1:0] text);
        reg [31:0] refused_before, refused_after, s;
        integer t0, d0;
        begin
            read(A_REFUSED, refused_before);
            t0 = flash.transactions;
            d0 = done_count;
            command(op, a, n);
            repeat (4) @(negedge clk);
            read(A_REFUSED, refused_after);
            read(A_STATUS, s);
            check(refused_after == refused_before + 1, {"refusal not counted: ", text});
            check(s[1] && !s[0], {"refusal not flagged: ", text});
            check(flash.transactions == t0, {"refused command reached the pins: ", text});
            check(done_count == d0 + 1, {"refusal without one done event: ", text});
        end
    endtask

    task automatic expect_taken(input [7:0] op, input [23:0] a, input [8:0] n, input [8*40-1:0] text);
        reg [31:0] s;
        integer t0, d0;
        begin
            t0 = flash.transactions;
            d0 = done_count;
            command(op, a, n);
            @(negedge clk);
            read(A_STATUS, s);
            check(s[0] && !s[1], {"command not taken: ", text});
            wait_idle;
            check(flash.transactions == t0 + 1, {"no single transaction: ", text});
            check(done_count == d0 + 1, {"command without one done event: ", text});
            check(flash.opcode == op, {"opcode on the wire: ", text});
        end
    endtask

    // reference crc-32, reflected, as for the ethernet frame check sequence
    function automatic [31:0] crc_byte(input [31:0] c, input [7:0] b);
        integer i;
        begin
            crc_byte = c;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ b[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    function automatic [31:0] crc_range(input [23:0] a, input integer n);
        integer i;
        reg [31:0] c;
        begin
            c = 32'hFFFFFFFF;
            for (i = 0; i < n; i = i + 1)
                c = crc_byte(c, flash.pattern(a + i));
            crc_range = ~c;
        end
    endfunction

    function automatic [31:0] word_of(input integer i);
        word_of = 32'hA0000000 + i * 32'h01030507;
    endfunction

    reg  [31:0] value, other, s;
    reg  [31:0] c;
    integer     i, t0, d0;
    reg  [7:0]  expected;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_flash_bridge.vcd");
            $dumpvars(0, tb_flash_bridge);
        end

        repeat (5) @(negedge clk);
        rst = 1'b0;

        // reset values, buffer cleared by the sweep
        check(flash_cs_n && !flash_clk, "pins idle after reset");
        repeat (70) @(negedge clk);
        for (i = 0; i < 9; i = i + 1) begin
            read(A_COMMAND + i, value);
            check(value == 32'd0, "register not zero after reset");
        end
        for (i = 0; i < 64; i = i + 1) begin
            read(A_DATA + i, value);
            check(value == 32'd0, "buffer not zero after reset");
        end
        read(15'h0509, value);
        check(value == 32'd0, "unmapped address read");

        // register widths and unit read data
        write(A_ADDRESS, 32'hFFFFFFFF);
        write(A_LENGTH, 32'hFFFFFFFF);
        write(A_CRC_LENGTH, 32'hFFFFFFFF);
        write(A_CRC_EXPECT, 32'hDEADBEEF);
        read(A_ADDRESS, value);
        check(value == 32'h00FFFFFF, "FLASH_ADDRESS width");
        read(A_LENGTH, value);
        check(value == 32'h000001FF, "FLASH_LENGTH width");
        read(A_CRC_LENGTH, value);
        check(value == 32'h00FFFFFF, "CRC_LENGTH width");
        read(A_CRC_EXPECT, value);
        check(value == 32'hDEADBEEF, "CRC_EXPECT");
        write(A_CRC_EXPECT, 32'h12345678);
        repeat (3) @(negedge clk);
        check(unit_rdata == 32'hDEADBEEF, "unit read data not held until the next read");
        read(15'h0004, value);
        check(value == 32'd0, "unit read data not zero for a foreign address");
        read(A_DATA + 5, value);
        write(A_DATA + 5, 32'h01020304);
        repeat (2) @(negedge clk);
        check(unit_rdata == 32'd0, "buffer read data not held");
        read(A_DATA + 5, value);
        check(value == 32'h01020304, "buffer write and read back");

        // simple commands
        expect_taken(8'h06, 24'h0, 9'd0, "write enable");
        check(flash.bits == 8, "write enable is 8 bits");
        flash.status_value = 8'hA5;
        expect_taken(8'h05, 24'h0, 9'd0, "read status");
        check(flash.bits == 16, "read status is 16 bits");
        read(A_STATUS, value);
        check(value[15:8] == 8'hA5, "status byte");

        // read into the buffer, bytes past the length keep their values
        for (i = 0; i < 64; i = i + 1)
            write(A_DATA + i, word_of(i));
        expect_taken(8'h03, 24'h123456, 9'd13, "read 13 bytes");
        check(flash.bits == 8 * (4 + 13) && flash.address == 24'h123456, "read 13 bytes on the wire");
        for (i = 0; i < 4; i = i + 1) begin
            read(A_DATA + i, value);
            c = {flash.pattern(24'h123456 + 4 * i), flash.pattern(24'h123457 + 4 * i),
                 flash.pattern(24'h123458 + 4 * i), flash.pattern(24'h123459 + 4 * i)};
            other = word_of(3);
            if (i == 3)
                c = {c[31:24], other[23:0]};
            check(value == c, "read 13 bytes data");
        end
        read(A_DATA + 4, value);
        check(value == word_of(4), "read 13 bytes wrote past its length");

        expect_taken(8'h03, 24'hFFFF80, 9'd256, "read 256 bytes over the top");
        for (i = 0; i < 64; i = i + 1) begin
            read(A_DATA + i, value);
            c = {flash.pattern(24'hFFFF80 + 4 * i), flash.pattern(24'hFFFF81 + 4 * i),
                 flash.pattern(24'hFFFF82 + 4 * i), flash.pattern(24'hFFFF83 + 4 * i)};
            check(value == c, "read 256 bytes data");
        end

        // page program sends the buffer in page order
        for (i = 0; i < 64; i = i + 1)
            write(A_DATA + i, word_of(i));
        expect_taken(8'h02, 24'h012300, 9'd256, "program a page");
        check(flash.bits == 8 * (4 + 256) && flash.address == 24'h012300, "program a page on the wire");
        for (i = 0; i < 256; i = i + 1) begin
            value = word_of(i / 4);
            expected = value[31 - 8 * (i % 4) -: 8];
            check(flash.written[i] == expected, "program data");
        end
        expect_taken(8'h02, 24'h7FFFFB, 9'd5, "program the last bytes of the slot");
        check(flash.written_count == 5 && flash.written[4] == word_of(1) >> 24, "program 5 bytes");
        expect_taken(8'h02, 24'h000000, 9'd1, "program the first byte of the slot");
        expect_taken(8'hD8, 24'h7F1234, 9'd0, "erase the last slot sector");
        check(flash.bits == 32 && flash.address == 24'h7F1234, "erase on the wire");
        expect_taken(8'hD8, 24'h000000, 9'd0, "erase the first slot sector");

        // whitelist
        expect_refused(8'h02, 24'h7FFFFC, 9'd5, "program past the slot");
        expect_refused(8'h02, 24'h800000, 9'd1, "program in the golden image");
        expect_refused(8'h02, 24'hFFFF00, 9'd16, "program the boot jump");
        expect_refused(8'h02, 24'h0000F0, 9'd32, "program across a page");
        expect_refused(8'h02, 24'h001000, 9'd0, "program of no bytes");
        expect_refused(8'h02, 24'h001000, 9'd257, "program of 257 bytes");
        expect_refused(8'h03, 24'h001000, 9'd0, "read of no bytes");
        expect_refused(8'h03, 24'h001000, 9'd511, "read of 511 bytes");
        expect_refused(8'hD8, 24'h800000, 9'd0, "erase of the golden image");
        expect_refused(8'hD8, 24'hFF0000, 9'd0, "erase of the boot jump sector");
        expect_refused(8'hD8, 24'hFFFFFF, 9'd0, "erase at the last byte");
        expect_refused(8'hC7, 24'h000000, 9'd0, "chip erase");
        expect_refused(8'h60, 24'h000000, 9'd0, "chip erase 60");
        expect_refused(8'h20, 24'h000000, 9'd0, "4 KB erase");
        expect_refused(8'h52, 24'h000000, 9'd0, "32 KB erase");
        expect_refused(8'h01, 24'h000000, 9'd0, "status register write");
        expect_refused(8'h0B, 24'h000000, 9'd16, "fast read");
        expect_refused(8'hB9, 24'h000000, 9'd0, "power down");
        expect_refused(8'h00, 24'h000000, 9'd0, "opcode zero");
        expect_taken(8'h06, 24'h0, 9'd0, "accepted command clears the refused flag");

        // busy: later commands are refused, buffer writes ignored, and the first command completes
        t0 = flash.transactions;
        read(A_REFUSED, other);
        command(8'h03, 24'h000100, 9'd16);
        repeat (20) @(negedge clk);
        write(A_COMMAND, 32'h06);
        write(A_CRC_START, 32'h1);
        write(A_DATA + 10, 32'hCAFEF00D);
        repeat (3) @(negedge clk);
        read(A_STATUS, s);
        check(s[0] && s[1], "refused while busy and still running");
        read(A_REFUSED, value);
        check(value == other + 2, "refusals while busy counted");
        wait_idle;
        check(flash.transactions == t0 + 1 && flash.bits == 8 * 20, "running command completed");
        read(A_STATUS, s);
        check(s[1], "refused flag kept after the running command");
        read(A_DATA + 10, value);
        check(value == word_of(10), "buffer write while busy not ignored");
        read(A_DATA + 3, value);
        check(value == {flash.pattern(24'h10C), flash.pattern(24'h10D), flash.pattern(24'h10E),
                        flash.pattern(24'h10F)}, "read while refusals came in");

        // the rules see a register written in the cycle before the command
        write(A_ADDRESS, 32'h000200);
        write(A_LENGTH, 32'd0);
        t0 = flash.transactions;
        read(A_REFUSED, other);
        write_then_command(A_LENGTH, 32'd8, A_COMMAND, 32'h03);
        wait_idle;
        read(A_REFUSED, value);
        check(value == other && flash.transactions == t0 + 1 && flash.bits == 8 * 12,
              "length written just before the read");
        write_then_command(A_LENGTH, 32'd0, A_COMMAND, 32'h03);
        repeat (4) @(negedge clk);
        read(A_REFUSED, value);
        check(value == other + 1 && flash.transactions == t0 + 1, "length of 0 written just before the read");
        write(A_LENGTH, 32'd8);
        write_then_command(A_ADDRESS, 32'h800000, A_COMMAND, 32'h02);
        repeat (4) @(negedge clk);
        read(A_REFUSED, value);
        check(value == other + 2 && flash.transactions == t0 + 1, "golden address written just before the program");

        // a command written as soon as the last one ends still waits out the deselect time
        write(A_COMMAND, 32'h06);
        s = 32'd1;
        while (s[0])
            read(A_STATUS, s);
        t0 = flash.transactions;
        write(A_COMMAND, 32'h05);
        wait_idle;
        check(flash.transactions == t0 + 1 && flash.opcode == 8'h05, "back-to-back command");

        // crc, checked against the reference and the reference against the known check value
        c = 32'hFFFFFFFF;
        c = crc_byte(c, "1"); c = crc_byte(c, "2"); c = crc_byte(c, "3");
        c = crc_byte(c, "4"); c = crc_byte(c, "5"); c = crc_byte(c, "6");
        c = crc_byte(c, "7"); c = crc_byte(c, "8"); c = crc_byte(c, "9");
        check(~c == 32'hCBF43926, "reference crc check value");

        c = crc_range(24'h000100, 1000);
        write(A_CRC_EXPECT, c);
        write(A_CRC_LENGTH, 32'd1000);
        write(A_ADDRESS, 32'h000100);
        t0 = flash.transactions;
        d0 = done_count;
        write(A_CRC_START, 32'h1);
        repeat (3) @(negedge clk);
        read(A_STATUS, s);
        check(s[0] && s[2] && !s[3] && !s[1], "crc running flags");
        wait_idle;
        read(A_STATUS, s);
        check(!s[2] && s[3], "crc match flag");
        read(A_CRC_RESULT, value);
        check(value == c, "crc result");
        check(flash.transactions == t0 + 1 && flash.opcode == 8'h03 && flash.address == 24'h000100 &&
              flash.bits == 8 * 1004, "crc is one read command");
        check(done_count == d0 + 1, "crc done event");

        write(A_CRC_EXPECT, c ^ 32'h1);
        write(A_CRC_START, 32'h1);
        wait_idle;
        read(A_STATUS, s);
        check(!s[3], "crc mismatch flag");

        write(A_CRC_LENGTH, 32'd0);
        read(A_REFUSED, other);
        write(A_CRC_START, 32'h1);
        repeat (3) @(negedge clk);
        read(A_REFUSED, value);
        check(value == other + 1, "crc of no bytes refused");
        write(A_CRC_START, 32'h2);
        repeat (3) @(negedge clk);
        read(A_REFUSED, value);
        read(A_STATUS, s);
        check(value == other + 1 && !s[0], "crc start without bit 0 ignored");

        check(done_wide == 0, "done event longer than one cycle");

        // a reset cuts a page program and raises chip select without a clock edge
        command(8'h02, 24'h020000, 9'd256);
        repeat (400 * 8) @(negedge clk);
        check(!flash_cs_n, "program running before the reset");
        flash.checks_on = 1'b0;
        @(posedge clk);
        #(CLOCK_PS / 4);
        rst = 1'b1;
        #1;
        check(flash_cs_n && !flash_clk && !flash_mosi, "pins not released at once by the reset");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        flash.checks_on = 1'b1;
        repeat (70) @(negedge clk);
        read(A_STATUS, s);
        check(s == 32'd0, "status after the reset");
        read(A_DATA + 1, value);
        check(value == 32'd0, "buffer after the reset");
        expect_taken(8'h05, 24'h0, 9'd0, "command after the reset");

        check(flash.violations == 0, "pin timing");
        if (errors == 0)
            $display("PASS tb_flash_bridge checks=%0d transactions=%0d", checks, flash.transactions);
        else
            $display("FAIL tb_flash_bridge errors=%0d checks=%0d", errors, checks);
        $finish;
    end

    initial begin
        #(2.0e9);
        $display("FAIL tb_flash_bridge timeout");
        $finish;
    end

endmodule
