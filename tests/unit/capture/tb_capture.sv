`timescale 1ns / 1ps

module tb_capture;

`include "capture_bench.svh"

    string scenario = "capture";

    // group 1 locks after group 0 has its number, so it takes the nearest occasion_ms
    task automatic start_groups(input longint number, input integer skew);
        ms_cycle[0] = MS_CYCLES - 1 - 3000;
        ms_cycle[1] = MS_CYCLES - 1 - 3000 - skew;
        power_up();
        sync_group(0, number);
        wait_header(0);
        sync_group(1, -1);
    endtask

    task automatic wait_block(input integer group, input logic [31:0] block);
        realtime started;
        started = $realtime;
        while (!(headers_seen[group] > 0 && last_header_block[group] == block)) begin
            @(posedge dsp_clk);
            if ($realtime - started > 20.0e6) begin
                fail($sformatf("group %0d never reached block %0d", group, block));
                finish_run();
            end
        end
    endtask

    task automatic readout(input logic [31:0] first, input logic [9:0] count, input logic [7:0] mask,
                           input integer mode);
        ready_mode = mode;
        request(first, count, mask);
        wait_last_datagram(30000.0);
        wait_us(5.0);
    endtask

    // masks of 1, 2, 3, 5 and 8 streams, a group invalid for part of a block,
    // a refused request and back-to-back readout at the bucket rate
    task automatic run_capture();
        start_groups(1000, 70875);
        wait_block(1, 1003);
        set_valid(1, 1'b0, 1234);
        wait_block(1, 1004);
        set_valid(1, 1'b1, 0);
        wait_block(1, 1006);

        readout(1001, 2, 8'h01, READY_ALWAYS);
        readout(1002, 2, 8'h30, READY_RANDOM);
        readout(1003, 2, 8'h83, READY_MAC);
        readout(1002, 1, 8'hb5, READY_RANDOM);

        ready_mode = READY_MAC;
        request(1003, 1, 8'hff);
        wait (readout_busy);
        wait_us(200.0);
        request(1000, 1, 8'h01);
        wait_last_datagram(30000.0);
        wait_quiet(200.0);

        phase("rate_start");
        ready_mode = READY_ALWAYS;
        request(1004, 2, 8'hff);
        wait (readout_busy);
        wait_quiet(200.0);
        phase("rate_end");

        phase("rate_one_start");
        request(1006, 2, 8'h04);
        wait (readout_busy);
        wait_quiet(200.0);
        phase("rate_one_end");
        wait_us(20.0);
    endtask

    // overwritten, never written and incomplete blocks, empty requests
    task automatic run_flags();
        start_groups(2000, 40000);
        wait_block(1, 2003);
        wait_sample(1, 1500);
        lose_group(1);
        wait_block(0, 2006);
        wait_sample(0, 1300);

        readout(2001, 1, 8'h11, READY_ALWAYS);
        readout(2003, 1, 8'h10, READY_ALWAYS);
        readout(2003, 1, 8'h01, READY_RANDOM);
        readout(2004, 2, 8'h22, READY_ALWAYS);
        readout(9999, 1, 8'h01, READY_ALWAYS);
        readout(2001, 0, 8'hff, READY_ALWAYS);
        readout(2002, 3, 8'h00, READY_RANDOM);

        wait_header(0);
        readout(last_header_block[0], 2, 8'h01, READY_ALWAYS);

        // the slot of block 2001 is taken by block 2820
        renumber_group(0, 2820);
        wait_block(0, 2821);
        wait_us(300.0);
        readout(2001, 1, 8'h11, READY_ALWAYS);
        readout(2820, 1, 8'h11, READY_ALWAYS);
        readout(2002, 1, 8'h01, READY_ALWAYS);
        wait_us(20.0);
    endtask

    // block numbers across the 32-bit wrap
    task automatic run_wrap();
        ms_cycle[0] = MS_CYCLES - 1 - 3000;
        ms_cycle[1] = MS_CYCLES - 1 - 3000 - 90000;
        power_up();
        @(posedge dsp_clk);
        occasion_ms <= 32'hffff_fff0;
        sync_group(0, 64'hffff_fffd);
        sync_group(1, 64'hffff_fffd);
        wait_block(1, 32'd2);
        readout(32'hffff_fffd, 4, 8'h81, READY_ALWAYS);
        readout(32'hffff_ffff, 2, 8'h18, READY_ALWAYS);
        wait_us(20.0);
    endtask

    // no block is overwritten while frozen, and a block overwritten after the release is flagged
    task automatic run_freeze();
        start_groups(3000, 50000);
        wait_block(0, 3004);
        wait_sample(0, 1000);
        set_freeze(1'b1);
        renumber_group(0, 3817);
        renumber_group(1, 3818);
        wait_us(1500.0);

        phase("frozen_readout");
        readout(3000, 3, 8'h11, READY_ALWAYS);
        readout(3819, 1, 8'h01, READY_ALWAYS);
        phase("frozen_end");

        ready_mode = READY_ALWAYS;
        request(3000, 8, 8'h11);
        wait_us(200.0);
        renumber_group(0, 3822);
        renumber_group(1, 3822);
        set_freeze(1'b0);
        wait_last_datagram(30000.0);
        wait_us(1500.0);
        readout(last_header_block[0] - 1, 1, 8'h11, READY_ALWAYS);

        // block 3820 takes the slot of block 3001 while a request for both runs
        wait_header(0);
        renumber_group(0, 3820);
        readout(3000, 2, 8'h01, READY_ALWAYS);
        wait_us(20.0);
    endtask

    // sdram_clk reset during a readout and capture, then a request in the first cycle after it
    task automatic run_reset_sdram();
        logic [31:0] fresh;
        start_groups(4000, 30000);
        wait_block(1, 4003);
        wait_us(200.0);
        ready_mode = READY_ALWAYS;
        request(4000, 3, 8'hff);
        wait_us(1000.0);
        pulse_sdram_reset(14, 1'b1);
        request(4000, 2, 8'h03);
        wait (!readout_busy);
        wait_us(50.0);
        readout(4000, 2, 8'h03, READY_ALWAYS);

        wait_us(1200.0);
        wait_header(0);
        fresh = last_header_block[0];
        wait_block(1, fresh + 1);
        wait_us(200.0);
        readout(fresh, 1, 8'h11, READY_ALWAYS);
        wait_us(20.0);
    endtask

    // dsp_clk reset in mid-capture, with requests in its first cycle and in the first cycle after it
    task automatic run_reset_dsp();
        logic [31:0] cut_block;
        start_groups(5000, 60000);
        wait_block(1, 5003);
        readout(5001, 1, 8'h01, READY_ALWAYS);
        wait_block(0, 5004);
        wait_sample(0, 700);
        cut_block = last_header_block[0];
        fork
            request(5002, 1, 8'h01);
            pulse_dsp_reset(16);
        join
        raise_request(5002, 1, 8'h01, readout_busy);
        wait_last_datagram(30000.0);
        wait_us(5.0);

        wait_us(150.0);
        sync_group(0, 5100);
        wait_header(0);
        sync_group(1, -1);
        wait_block(1, 5102);
        wait_us(100.0);
        readout(5100, 1, 8'h81, READY_ALWAYS);
        readout(cut_block, 1, 8'h11, READY_ALWAYS);
        wait_us(20.0);
    endtask

    // eth_tx_clk resets inside a datagram and inside a frame header, the MAC ready right after each
    task automatic run_reset_eth();
        start_groups(6000, 20000);
        wait_block(1, 6002);
        wait_us(200.0);
        ready_mode = READY_ALWAYS;
        request(6000, 2, 8'hff);
        wait_us(300.0);
        while (!(in_datagram && beats == 100))
            @(posedge eth_clk);
        pulse_eth_reset(16);
        wait_last_datagram(30000.0);

        ready_mode = READY_MAC;
        request(6001, 1, 8'h0f);
        wait_us(100.0);
        while (!(in_datagram && beats == 0 && mac_in_frame))
            @(posedge eth_clk);
        pulse_eth_reset(16);
        wait_last_datagram(30000.0);
        wait_us(20.0);
    endtask

    initial begin
        void'($value$plusargs("scenario=%s", scenario));
        case (scenario)
            "capture":     run_capture();
            "flags":       run_flags();
            "wrap":        run_wrap();
            "freeze":      run_freeze();
            "reset_sdram": run_reset_sdram();
            "reset_dsp":   run_reset_dsp();
            "reset_eth":   run_reset_eth();
            default: begin
                $display("unknown scenario %s", scenario);
                $finish;
            end
        endcase
        finish_run();
    end

endmodule
