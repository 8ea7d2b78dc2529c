`timescale 1ns/1ps

package tb_log;
    int fd = 0;
endpackage

// set by a probe in the SDRAM pads while the design drives sdram_dq
package tb_board;
    bit sdram_dq_driven = 1'b0;
endpackage

module tb_top;

    parameter int OFFSETS = 21;
    parameter logic [15:0] IDENTITY_VERSION = 16'd0;
    parameter logic [31:0] IDENTITY_COMMIT  = 32'd0;
    parameter logic [15:0] IDENTITY_IMAGE   = 16'd0;

    localparam logic [14:0] ADDR_RESET       = 15'h0003;
    localparam logic [14:0] ADDR_OCCASION_MS = 15'h0006;

    // board clock
    logic ref_clk = 1'b0;

    always #20.0 ref_clk = ~ref_clk;

    // pins
    wire        link_a_fclk, link_a_frame, link_b_fclk, link_b_frame;
    wire [7:0]  link_a_data, link_b_data;
    wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc, rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        mdc, mdio, phy_reset_n, phy_int_n;
    wire        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
    wire        host_irq_n;
    wire [3:0]  led;
    wire        flash_cs_n, flash_mosi, flash_miso;
    logic       hold_release = 1'b0;

    // the flash clock leaves through USRMCLK, which has no port
    wire        flash_clk = dut.flash_clock.MCLK;
    wire [5:0]  domain_pulse = dut.domain_reset;

`ifdef NETLIST_SMOKE
    // the netlist is flat, so the tristate register of the first data pad is found by its net name
    pad_probe dq_probe (.tristate(dut.\sdram.pads.data_pin[0].tristate ));
`endif

    // open-drain lines
    pullup (mdio);
    pullup (host_irq_n);

    link_source #(.NAME("a")) link_a (
        .fclk (link_a_fclk),
        .frame(link_a_frame),
        .data (link_a_data)
    );

    link_source #(.NAME("b")) link_b (
        .fclk (link_b_fclk),
        .frame(link_b_frame),
        .data (link_b_data)
    );

    spi_host spi (
        .sclk        (spi_sclk),
        .cs_n        (spi_cs_n),
        .mosi        (spi_mosi),
        .miso        (spi_miso),
        .hold_release(hold_release)
    );

    wire [31:0] frames, good_frames, fcs_errors, format_errors, checksum_errors, length_errors;
    wire [31:0] coding_errors, gap_errors, timing_errors, unknown_errors;

    rgmii_rx_model #(
        .PAYLOAD_FILE("payloads.hex"),
        .FRAME_FILE  ("frames.hex")
    ) phy (
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .frames         (frames),
        .good_frames    (good_frames),
        .fcs_errors     (fcs_errors),
        .format_errors  (format_errors),
        .checksum_errors(checksum_errors),
        .length_errors  (length_errors),
        .coding_errors  (coding_errors),
        .gap_errors     (gap_errors),
        .timing_errors  (timing_errors),
        .unknown_errors (unknown_errors)
    );

    // SDRAM lines, delayed as on the board with the typical figures of the interface budget
    localparam real SDRAM_CLOCK_DELAY  = 3.25;
    localparam real SDRAM_OUTPUT_DELAY = 3.52;
    localparam real SDRAM_INPUT_DELAY  = 1.45;

    logic        chip_ck = 1'b0, chip_cke = 1'b0, chip_cs_n = 1'b1, chip_ras_n = 1'b1, chip_cas_n = 1'b1;
    logic        chip_we_n = 1'b1;
    logic [1:0]  chip_ba = 2'd0;
    logic [12:0] chip_a = 13'd0;
    logic [3:0]  chip_dqm = 4'hf;
    wire  [31:0] chip_dq;
    logic [31:0] forwarded = 32'd0, returning = 32'd0;
    logic        forwarding = 1'b0;

    always @(sdram_ck) chip_ck <= #(SDRAM_CLOCK_DELAY) sdram_ck;
    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or
             sdram_dqm) begin
        chip_cke   <= #(SDRAM_OUTPUT_DELAY) sdram_cke;
        chip_cs_n  <= #(SDRAM_OUTPUT_DELAY) sdram_cs_n;
        chip_ras_n <= #(SDRAM_OUTPUT_DELAY) sdram_ras_n;
        chip_cas_n <= #(SDRAM_OUTPUT_DELAY) sdram_cas_n;
        chip_we_n  <= #(SDRAM_OUTPUT_DELAY) sdram_we_n;
        chip_ba    <= #(SDRAM_OUTPUT_DELAY) sdram_ba;
        chip_a     <= #(SDRAM_OUTPUT_DELAY) sdram_a;
        chip_dqm   <= #(SDRAM_OUTPUT_DELAY) sdram_dqm;
    end

    // Two-state simulation cannot tell a released line, so the direction of each side
    // comes from the design's pad enable, and the part is taken to drive at all other times.
    always @(sdram_dq or tb_board::sdram_dq_driven) begin
        forwarded  <= #(SDRAM_OUTPUT_DELAY) sdram_dq;
        forwarding <= #(SDRAM_OUTPUT_DELAY) tb_board::sdram_dq_driven;
    end

    always @(chip_dq) returning <= #(SDRAM_INPUT_DELAY) chip_dq;

    assign chip_dq  = forwarding ? forwarded : 32'bz;
    assign sdram_dq = tb_board::sdram_dq_driven ? 32'bz : returning;

    // board parts
    integer     sdram_errors, sdram_refreshes;
    wire        sdram_initialized;

    sdram_model sdram (
        .ck           (chip_ck),
        .cke          (chip_cke),
        .cs_n         (chip_cs_n),
        .ras_n        (chip_ras_n),
        .cas_n        (chip_cas_n),
        .we_n         (chip_we_n),
        .ba           (chip_ba),
        .a            (chip_a),
        .dqm          (chip_dqm),
        .dq           (chip_dq),
        .error_count  (sdram_errors),
        .refresh_count(sdram_refreshes),
        .initialized  (sdram_initialized)
    );

    rgmii_source rx_source (
        .rgmii_rxc   (rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd   (rgmii_rxd)
    );

    mdio_phy_model phy_model (
        .mdc        (mdc),
        .mdio       (mdio),
        .phy_reset_n(phy_reset_n),
        .phy_int_n  (phy_int_n)
    );

    // Two-state start values can select the flash for no time at all before the power-on reset
    // is applied, so the part sees its select from 1 ns on.
    logic powered = 1'b0;

    initial #1.0 powered = 1'b1;

    flash_model flash (
        .cs_n(flash_cs_n | !powered),
        .clk (flash_clk),
        .mosi(flash_mosi),
        .miso(flash_miso)
    );

    prach_top #(
        .OFFSETS         (OFFSETS),
        .IDENTITY_VERSION(IDENTITY_VERSION),
        .IDENTITY_COMMIT (IDENTITY_COMMIT),
        .IDENTITY_IMAGE  (IDENTITY_IMAGE)
    ) dut (
        .link_a_fclk (link_a_fclk),
        .link_a_frame(link_a_frame),
        .link_a_data (link_a_data),
        .link_b_fclk (link_b_fclk),
        .link_b_frame(link_b_frame),
        .link_b_data (link_b_data),
        .ref_clk     (ref_clk),
        .sdram_ck    (sdram_ck),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq),
        .rgmii_txc   (rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd   (rgmii_txd),
        .rgmii_rxc   (rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd   (rgmii_rxd),
        .mdc         (mdc),
        .mdio        (mdio),
        .phy_reset_n (phy_reset_n),
        .phy_int_n   (phy_int_n),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .host_irq_n  (host_irq_n),
        .led         (led),
        .flash_cs_n  (flash_cs_n),
        .flash_mosi  (flash_mosi),
        .flash_miso  (flash_miso)
    );

    // event log
    int      log_fd;
    logic [31:0] base = 32'h0;
    int      failures = 0;

    always @(frames) if (frames != 0) begin
        $fwrite(log_fd, "%0.3f frame %0d %0d %0d %0d\n", $realtime, frames, good_frames,
                timing_errors, unknown_errors);
        $fflush(log_fd);
    end

    // frames on the receive pins, from the first to the last byte time with RX_DV
    realtime rx_start = 0.0;
    bit      rx_active = 1'b0;

    always @(posedge rgmii_rxc) begin
        if (rgmii_rx_ctl && !rx_active)
            rx_start = $realtime;
        if (!rgmii_rx_ctl && rx_active) begin
            $fwrite(log_fd, "%0.3f rx_dv %0.3f\n", $realtime, rx_start);
            $fflush(log_fd);
        end
        rx_active = rgmii_rx_ctl;
    end

    // management frames as the PHY saw them
    always @(phy_model.frames or phy_model.other_address)
        if (phy_model.frames != 0 || phy_model.other_address != 0)
            $fwrite(log_fd, "%0.3f mdio_frame %0d %0d %0d %h\n", $realtime, phy_model.last_read,
                    phy_model.last_phy, phy_model.last_register, phy_model.last_data);

    // link selection
    task automatic link_config(input string group, input string file, input int ppm_milli,
                               input int swing_milli);
        if (group == "a") begin
            link_a.file_name = file;
            link_a.ppm = real'(ppm_milli) / 1000.0;
            link_a.swing = real'(swing_milli) / 1000.0;
        end else begin
            link_b.file_name = file;
            link_b.ppm = real'(ppm_milli) / 1000.0;
            link_b.swing = real'(swing_milli) / 1000.0;
        end
    endtask

    task automatic link_start(input string group, input realtime when);
        if (group == "a")
            link_a.start_time = when;
        else
            link_b.start_time = when;
    endtask

    task automatic link_stop(input string group, input bit stop);
        if (group == "a")
            link_a.stopped = stop;
        else
            link_b.stopped = stop;
        $fwrite(log_fd, "%0.3f %s %s\n", $realtime, stop ? "stop" : "resume", group);
    endtask

    task automatic wait_marker(input string group, input longint index, input longint offset_ps);
        realtime target;
        if (group == "a") begin
            wait (link_a.markers > index);
            target = (link_a.markers == index + 1) ? link_a.marker_time : $realtime;
        end else begin
            wait (link_b.markers > index);
            target = (link_b.markers == index + 1) ? link_b.marker_time : $realtime;
        end
        target = target + real'(offset_ps) / 1000.0;
        if (target < $realtime)
            $fwrite(log_fd, "%0.3f late %s %0d %0d\n", $realtime, group, index, offset_ps);
        else
            #(target - $realtime);
    endtask

    // occasion_ms read in the middle of a link A millisecond, so that the marker count is unambiguous
    task automatic capture_ms();
        longint      index;
        logic [31:0] value;
        index = link_a.markers;
        if (index == 0 || $realtime - link_a.marker_time > 600000.0)
            wait (link_a.markers > index);
        if ($realtime < link_a.marker_time + 300000.0)
            #(link_a.marker_time + 300000.0 - $realtime);
        index = link_a.markers - 1;
        spi.read(ADDR_OCCASION_MS, value);
        if (link_a.markers - 1 != index || $realtime - link_a.marker_time > 900000.0)
            $fwrite(log_fd, "%0.3f error capture crossed a marker\n", $realtime);
        base = value - 32'(index);
        $fwrite(log_fd, "%0.3f base %0d %0d\n", $realtime, value, index);
    endtask

    // With no link running, occasion_ms is read until it steps, and the new value is the base.
    // The step is logged halfway between the register samples of the last two reads.
    realtime step_time = -1.0;

    task automatic capture_step(input longint timeout_ns);
        logic [31:0] first_value, value;
        realtime     limit, sampled, last_sampled;
        limit = $realtime + real'(timeout_ns);
        sampled = $realtime + 48.0 * spi.half_period;
        spi.read(ADDR_OCCASION_MS, first_value);
        value = first_value;
        while (value == first_value && $realtime < limit) begin
            last_sampled = sampled;
            sampled = $realtime + 48.0 * spi.half_period;
            spi.read(ADDR_OCCASION_MS, value);
        end
        if (value == first_value) begin
            $fwrite(log_fd, "%0.3f error occasion_ms did not step\n", $realtime);
            failures++;
        end
        step_time = (last_sampled + sampled) / 2.0;
        base = value;
        $fwrite(log_fd, "%0.3f base %0d 0\n", step_time, value);
    endtask

    // a time on the free-running millisecond grid of capture_step
    task automatic wait_ms(input longint ms, input longint offset_ps);
        realtime target;
        target = step_time + real'(ms) * 1.0e6 + real'(offset_ps) / 1000.0;
        if (step_time < 0.0 || target < $realtime)
            $fwrite(log_fd, "%0.3f late ms %0d %0d\n", $realtime, ms, offset_ps);
        else
            #(target - $realtime);
    endtask

    task automatic poll(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] value,
                        input longint timeout_ns);
        logic [31:0] data;
        realtime     limit;
        limit = $realtime + real'(timeout_ns);
        forever begin
            spi.read(address, data);
            if ((data & mask) == value) begin
                $fwrite(log_fd, "%0.3f poll ok %h %h\n", $realtime, address, data);
                return;
            end
            if ($realtime > limit) begin
                $fwrite(log_fd, "%0.3f poll timeout %h %h\n", $realtime, address, data);
                failures++;
                return;
            end
            #(1000.0);
        end
    endtask

    // a write whose last rising edge falls a set time into the next frame on the RGMII pins
    task automatic write_on_frame(input logic [14:0] address, input logic [31:0] data,
                                  input longint delay_ps);
        logic [31:0] unused;
        fork
            spi.transfer(1'b0, address, data, unused, 1'b1);
            begin
                fork
                    @(posedge rgmii_tx_ctl);
                    #(3.0e6);
                join_any
                disable fork;
                if (rgmii_tx_ctl !== 1'b1)
                    $fwrite(log_fd, "%0.3f error no frame started within 3 ms\n", $realtime);
                #(real'(delay_ps) / 1000.0);
                hold_release = 1'b1;
                $fwrite(log_fd, "%0.3f write_on_frame %h %h\n", $realtime, address, data);
            end
        join
        hold_release = 1'b0;
    endtask

    // reset pulse, then an access started a set time after the pulse write, read back later
    task automatic reset_sweep(input int domain, input logic [14:0] address, input logic [31:0] data,
                               input longint start_ps, input longint step_ps, input int count);
        logic [31:0] readback;
        realtime     edge_time;
        real         saved_gap;
        saved_gap = spi.gap;
        for (int trial = 0; trial < count; trial++) begin
            spi.gap = 0.0;
            spi.write(ADDR_RESET, 32'h1 << domain);
            // chip select stays high for at least half an SPI period
            edge_time = $realtime - spi.half_period * 2.0;
            #(spi.half_period);
            if (edge_time + real'(start_ps + trial * step_ps) / 1000.0 > $realtime)
                #(edge_time + real'(start_ps + trial * step_ps) / 1000.0 - $realtime);
            spi.gap = saved_gap;
            spi.write(address, data);
            #(2000.0);
            spi.read(address, readback);
            $fwrite(log_fd, "%0.3f sweep %0d %0d %0d %h\n", $realtime, domain, trial,
                    start_ps + trial * step_ps, readback);
        end
        spi.gap = saved_gap;
    endtask

    // a frame for the receive pins, given as hex bytes from the destination address on
    task automatic queue_frame(input string frame, input int fcs_mode, input int gap, input int error_index);
        rx_source.clear();
        for (int i = 0; i + 1 < frame.len(); i += 2)
            rx_source.add(8'(frame.substr(i, i + 1).atohex()));
        if (error_index >= 0)
            rx_source.add_error(error_index);
        rx_source.fcs_mode = fcs_mode;
        rx_source.gap_length = gap;
        rx_source.queue_frame();
        rx_source.defaults();
    endtask

    // options: bit 0 returns once the frame is queued, bit 1 waits for a transmit frame to start
    task automatic send_frame(input string frame, input int fcs_mode, input int error_index, input int options);
        if (options[1])
            @(posedge rgmii_tx_ctl);
        queue_frame(frame, fcs_mode, 12, error_index);
        if (!options[0])
            while (rx_source.line.size() != 0)
                @(posedge rgmii_rxc);
        $fwrite(log_fd, "%0.3f rx_frame %0d %0d %0d\n", $realtime, frame.len() / 2, fcs_mode, error_index);
    endtask

    // A reset pulse that lands a set number of bytes before the end of a first frame, then a
    // second frame queued a set number of receive clock cycles after the pulse starts or ends.
    task automatic reset_between_frames(input int domain, input int lead, input int cycles, input bit in_reset,
                                        input string first_frame, input string second_frame);
        logic [31:0] unused;
        realtime     released, rise, fall;
        fork
            spi.transfer(1'b0, ADDR_RESET, 32'h1 << domain, unused, 1'b1);
            begin
                wait (spi.holding);
                queue_frame(first_frame, 0, 1, -1);
                while (rx_source.line.size() > lead + 1)
                    @(posedge rgmii_rxc);
                hold_release = 1'b1;
                released = $realtime;
                for (int wait_cycles = 0; wait_cycles < 250 && !domain_pulse[domain]; wait_cycles++)
                    @(posedge rgmii_rxc);
                if (!domain_pulse[domain])
                    $fwrite(log_fd, "%0.3f error no reset pulse of domain %0d\n", $realtime, domain);
                rise = $realtime;
                if (in_reset) begin
                    repeat (cycles) @(posedge rgmii_rxc);
                    queue_frame(second_frame, 0, 12, -1);
                end
                wait (!domain_pulse[domain]);
                fall = $realtime;
                if (!in_reset) begin
                    repeat (cycles) @(posedge rgmii_rxc);
                    queue_frame(second_frame, 0, 12, -1);
                end
            end
        join
        hold_release = 1'b0;
        while (rx_source.line.size() != 0)
            @(posedge rgmii_rxc);
        $fwrite(log_fd, "%0.3f rx_reset %0d %0.3f %0.3f %0.3f %0d\n", $realtime, domain, released, rise, fall,
                cycles);
    endtask

    // a command repeated until its status matches, each time once the unit is no longer busy
    task automatic command_poll(input logic [14:0] command_address, input logic [31:0] command,
                                input logic [14:0] status_address, input logic [31:0] busy,
                                input logic [31:0] mask, input logic [31:0] value, input longint timeout_ns);
        logic [31:0] data;
        realtime     limit;
        limit = $realtime + real'(timeout_ns);
        forever begin
            spi.write(command_address, command);
            do
                spi.read(status_address, data);
            while ((data & busy) != 0 && $realtime < limit);
            if ((data & busy) == 0 && (data & mask) == value) begin
                $fwrite(log_fd, "%0.3f poll ok %h %h\n", $realtime, status_address, data);
                return;
            end
            if ($realtime > limit) begin
                $fwrite(log_fd, "%0.3f poll timeout %h %h\n", $realtime, status_address, data);
                failures++;
                return;
            end
        end
    endtask

    // state of the board parts at the end
    task automatic part_results();
        sdram.final_check();
        $fwrite(log_fd, "%0.3f sdram %0d %0d %0d\n", $realtime, sdram_errors, sdram_refreshes, sdram_initialized);
        $fwrite(log_fd, "%0.3f mdio_phy %0d %0d %0d %0d %0d %0d %0d\n", $realtime, phy_model.frames,
                phy_model.reads, phy_model.writes, phy_model.other_address, phy_model.errors(),
                phy_model.reset_pulses, phy_model.edges_in_reset);
        $fwrite(log_fd, "%0.3f flash_model %0d %0d %0d %0d %0d\n", $realtime, flash.record_count,
                flash.programs, flash.erases, flash.status_writes, flash.errors());
        for (int i = 0; i < flash.record_count && i < flash.RECORD_DEPTH; i++)
            $fwrite(log_fd, "%0.3f flash_record %0d %h %h %0d %0d\n", flash.record_time[i], i,
                    flash.record_opcode[i], flash.record_address[i], flash.record_bits[i],
                    flash.record_result[i]);
    endtask

    // command interpreter
    initial begin
        string       command_file, line, command, group, file, first_frame, second_frame;
        int          fd, count;
        logic [31:0] address, data, mask, value;
        longint      first, second, third, fourth;
        longint      timeout_ms;

        if (!$value$plusargs("commands=%s", command_file))
            command_file = "commands.txt";
        log_fd = $fopen("events.log", "w");
        tb_log::fd = log_fd;
        link_a.log_fd = log_fd;
        link_b.log_fd = log_fd;
        fd = $fopen(command_file, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s", command_file);

        if ($value$plusargs("timeout_ms=%d", timeout_ms))
            fork
                begin
                    #(real'(timeout_ms) * 1.0e6);
                    $fwrite(log_fd, "%0.3f timeout\n", $realtime);
                    $fflush(log_fd);
                    $fatal(1, "simulation timed out after %0d ms", timeout_ms);
                end
            join_none

        while ($fgets(line, fd)) begin
            if (line.len() < 2 || line.substr(0, 0) == "#")
                continue;
            count = $sscanf(line, "%s", command);
            case (command)
                "config": begin
                    count = $sscanf(line, "%s %s %s %d %d", command, group, file, first, second);
                    link_config(group, file, int'(first), int'(second));
                end
                "start": begin
                    count = $sscanf(line, "%s %s %d", command, group, first);
                    link_start(group, real'(first) / 1000.0);
                end
                "start_after": begin
                    // group starts so that its first marker comes a skew after marker j of link a
                    realtime target, quarter;
                    count = $sscanf(line, "%s %s %d %d %d %d", command, group, first, second, third,
                                    fourth);
                    target = link_a.planned_time(third + first * 30720) + real'(second) / 1000.0;
                    quarter = 1000.0 / 245.76 / 4.0 / (1.0 + real'(fourth) / 1.0e9);
                    link_start(group, target - real'(third * 32 + 1) * quarter);
                    $fwrite(log_fd, "%0.3f start_after %s %0.3f\n", $realtime, group, target);
                end
                "wait": begin
                    count = $sscanf(line, "%s %d", command, first);
                    #(real'(first));
                end
                "until": begin
                    count = $sscanf(line, "%s %d", command, first);
                    if (real'(first) > $realtime)
                        #(real'(first) - $realtime);
                end
                "at_marker": begin
                    count = $sscanf(line, "%s %s %d %d", command, group, first, second);
                    wait_marker(group, first, second);
                end
                "write": begin
                    count = $sscanf(line, "%s %h %h", command, address, data);
                    spi.write(address[14:0], data);
                    $fwrite(log_fd, "%0.3f write %h %h\n", $realtime, address[14:0], data);
                end
                "write_ms": begin
                    count = $sscanf(line, "%s %h %d", command, address, first);
                    data = base + 32'(first);
                    spi.write(address[14:0], data);
                    $fwrite(log_fd, "%0.3f write %h %h\n", $realtime, address[14:0], data);
                end
                "read": begin
                    count = $sscanf(line, "%s %h", command, address);
                    spi.read(address[14:0], data);
                    $fwrite(log_fd, "%0.3f read %h %h\n", $realtime, address[14:0], data);
                end
                "expect": begin
                    count = $sscanf(line, "%s %h %h %h", command, address, mask, value);
                    spi.read(address[14:0], data);
                    $fwrite(log_fd, "%0.3f read %h %h\n", $realtime, address[14:0], data);
                    if ((data & mask) != value) begin
                        $fwrite(log_fd, "%0.3f mismatch %h %h %h %h\n", $realtime, address[14:0], data,
                                mask, value);
                        failures++;
                    end
                end
                "poll": begin
                    count = $sscanf(line, "%s %h %h %h %d", command, address, mask, value, first);
                    poll(address[14:0], mask, value, first);
                end
                "capture_ms":
                    capture_ms();
                "capture_step": begin
                    count = $sscanf(line, "%s %d", command, first);
                    capture_step(first);
                end
                "at_ms": begin
                    count = $sscanf(line, "%s %d %d", command, first, second);
                    wait_ms(first, second);
                end
                "stop", "resume": begin
                    count = $sscanf(line, "%s %s", command, group);
                    link_stop(group, command == "stop");
                end
                "dropout": begin
                    count = $sscanf(line, "%s %s %d", command, group, first);
                    link_stop(group, 1'b1);
                    #(real'(first));
                    link_stop(group, 1'b0);
                end
                "flip": begin
                    count = $sscanf(line, "%s %s %d %h", command, group, first, mask);
                    if (group == "a") begin
                        link_a.flip_sample = first;
                        link_a.flip_mask = mask[15:0];
                    end else begin
                        link_b.flip_sample = first;
                        link_b.flip_mask = mask[15:0];
                    end
                end
                "slip": begin
                    count = $sscanf(line, "%s %s %d %d", command, group, first, second);
                    if (group == "a") begin
                        link_a.slip_sample = first;
                        link_a.slip_bits = int'(second);
                    end else begin
                        link_b.slip_sample = first;
                        link_b.slip_bits = int'(second);
                    end
                end
                "pattern": begin
                    count = $sscanf(line, "%s %s %d %h", command, group, first, mask);
                    if (group == "a") begin
                        link_a.pattern_word = mask[15:0];
                        link_a.pattern_on = first != 0;
                    end else begin
                        link_b.pattern_word = mask[15:0];
                        link_b.pattern_on = first != 0;
                    end
                end
                "write_on_frame": begin
                    count = $sscanf(line, "%s %h %h %d", command, address, data, first);
                    write_on_frame(address[14:0], data, first);
                end
                "reset_sweep": begin
                    count = $sscanf(line, "%s %d %h %h %d %d %d", command, first, address, data, second,
                                    third, fourth);
                    reset_sweep(int'(first), address[14:0], data, second, third, int'(fourth));
                end
                "rx_frame": begin
                    count = $sscanf(line, "%s %d %d %d %s", command, first, second, third, first_frame);
                    send_frame(first_frame, int'(first), int'(second), int'(third));
                end
                "rx_reset": begin
                    count = $sscanf(line, "%s %d %d %d %d %s %s", command, first, second, third, fourth,
                                    first_frame, second_frame);
                    reset_between_frames(int'(first), int'(second), int'(third), fourth != 0, first_frame,
                                         second_frame);
                end
                "phy_interrupt": begin
                    count = $sscanf(line, "%s %d", command, first);
                    phy_model.interrupt = first != 0;
                    $fwrite(log_fd, "%0.3f phy_interrupt %0d\n", $realtime, first);
                end
                "command_poll": begin
                    logic [31:0] status_address, busy, expected;
                    count = $sscanf(line, "%s %h %h %h %h %h %h %d", command, address, data, status_address,
                                    busy, mask, expected, first);
                    command_poll(address[14:0], data, status_address[14:0], busy, mask, expected, first);
                end
                "mark": begin
                    $fwrite(log_fd, "%0.3f mark %s", $realtime, line.substr(5, line.len() - 1));
                end
                "end": begin
                    part_results();
                    $fwrite(log_fd, "%0.3f end %0d\n", $realtime, failures);
                    $fflush(log_fd);
                    $finish;
                    break;
                end
                default: begin
                    $fwrite(log_fd, "%0.3f error unknown command %s\n", $realtime, command);
                    $fflush(log_fd);
                    $fatal(1, "unknown command %s", command);
                end
            endcase
            $fflush(log_fd);
        end
        if (command != "end") begin
            $fwrite(log_fd, "%0.3f error command file ended without end\n", $realtime);
            $fflush(log_fd);
            $fatal(1, "command file ended without end");
        end
    end

endmodule
