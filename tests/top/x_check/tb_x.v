`timescale 1ns/1ps

module tb_x;

    parameter LIMIT_US = 300;
    parameter RUN_US = 60;

    reg ref_clk = 1'b0;
    reg rgmii_rxc = 1'b0;

    always #20 ref_clk = ~ref_clk;
    always #4 rgmii_rxc = ~rgmii_rxc;

    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        rgmii_txc, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc, mdio, phy_reset_n, host_irq_n;
    wire [3:0]  led;
    wire        flash_cs_n, flash_mosi;

    // open-drain and bidirectional lines are pulled up as on the board
    pullup (mdio);
    pullup (host_irq_n);

    prach_top dut (
        .link_a_fclk (1'b0), .link_a_frame(1'b0), .link_a_data(8'h00),
        .link_b_fclk (1'b0), .link_b_frame(1'b0), .link_b_data(8'h00),
        .ref_clk     (ref_clk),
        .sdram_ck    (sdram_ck), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n (sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba    (sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .rgmii_txc   (rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rgmii_rxc   (rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
        .mdc         (mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
        .spi_sclk    (spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .host_irq_n  (host_irq_n), .led(led),
        .flash_cs_n  (flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1)
    );

    // control outputs; the SDRAM data bus is left out, and spi_miso is checked while selected
    wire [36:0] control = {sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                           sdram_ba, sdram_a, sdram_dqm, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio,
                           phy_reset_n, host_irq_n, led, flash_cs_n, flash_mosi};

    integer unknown = 0;
    integer checks = 0;
    reg     armed = 1'b0;

    task report_unknown;
        input [8*16-1:0] name;
        input [63:0]     value;
        begin
            if (unknown < 20)
                $display("x_check: %0s unknown (%b) at %0t", name, value, $time);
            unknown = unknown + 1;
        end
    endtask

    always @(control or armed)
        if (armed) begin
            checks = checks + 1;
            if (^sdram_ck === 1'bx || ^sdram_cke === 1'bx || ^sdram_cs_n === 1'bx ||
                ^sdram_ras_n === 1'bx || ^sdram_cas_n === 1'bx || ^sdram_we_n === 1'bx)
                report_unknown("sdram control", {sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n,
                                                 sdram_cas_n, sdram_we_n});
            if (^sdram_ba === 1'bx) report_unknown("sdram_ba", sdram_ba);
            if (^sdram_a === 1'bx) report_unknown("sdram_a", sdram_a);
            if (^sdram_dqm === 1'bx) report_unknown("sdram_dqm", sdram_dqm);
            if (^rgmii_txc === 1'bx) report_unknown("rgmii_txc", rgmii_txc);
            if (^rgmii_tx_ctl === 1'bx) report_unknown("rgmii_tx_ctl", rgmii_tx_ctl);
            if (^rgmii_txd === 1'bx) report_unknown("rgmii_txd", rgmii_txd);
            if (^mdc === 1'bx) report_unknown("mdc", mdc);
            if (^mdio === 1'bx) report_unknown("mdio", mdio);
            if (^phy_reset_n === 1'bx) report_unknown("phy_reset_n", phy_reset_n);
            if (^host_irq_n === 1'bx) report_unknown("host_irq_n", host_irq_n);
            if (^led === 1'bx) report_unknown("led", led);
            if (^flash_cs_n === 1'bx) report_unknown("flash_cs_n", flash_cs_n);
            if (^flash_mosi === 1'bx) report_unknown("flash_mosi", flash_mosi);
        end

    // reads of ID until the register port answers, then one more with spi_miso checked at every sampling edge
    reg [31:0] data;
    integer    bit_index;
    reg        checking = 1'b0;

    task read_id;
        reg [55:0] word;
        begin
            word = {1'b1, 15'h0000, 8'h00, 32'h0};
            spi_cs_n = 1'b0;
            for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = word[bit_index];
                #50;
                spi_sclk = 1'b1;
                if (bit_index < 32) begin
                    if (checking && spi_miso !== 1'b0 && spi_miso !== 1'b1)
                        report_unknown("spi_miso", spi_miso);
                    data[bit_index] = spi_miso;
                end
                #50;
                spi_sclk = 1'b0;
            end
            #50;
            spi_cs_n = 1'b1;
            #200;
        end
    endtask

    initial begin
        data = 32'h0;
        while (data !== 32'h50524348 && $time < LIMIT_US * 1000)
            read_id;
        if (data === 32'h50524348)
            $display("x_check: register port answered at %0t", $time);
        else
            $display("x_check: register port did not answer by %0t", $time);
        armed = 1'b1;
        checking = 1'b1;
        read_id;
        #(RUN_US * 1000);
        $display("x_check: ID read %h", data);
        $display("x_check: %0d unknown values in %0d checks of the control outputs", unknown, checks);
        $display("x_check: %0s", unknown == 0 && checks > 0 && data === 32'h50524348 ? "pass" : "fail");
        $finish;
    end

endmodule
