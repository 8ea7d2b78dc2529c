`timescale 1ns/1ps

module tb_rgmii_rx_model;

    // one entry per byte time: bit 8 enable, 9 error, 10 late data edge, 11 unknown data
    reg [11:0] stream [0:16383];
    integer    length, i;

    reg        txc = 1'b0;
    reg        tx_ctl = 1'b0;
    reg  [3:0] txd = 4'd0;

    wire [31:0] frames, good, fcs, format, checksum, size, coding, gap, timing, unknown;

    rgmii_rx_model #(
        .PAYLOAD_FILE ("payloads.hex"),
        .FRAME_FILE   ("frames.hex")
    ) receiver (
        .rgmii_txc       (txc),
        .rgmii_tx_ctl    (tx_ctl),
        .rgmii_txd       (txd),
        .frames          (frames),
        .good_frames     (good),
        .fcs_errors      (fcs),
        .format_errors   (format),
        .checksum_errors (checksum),
        .length_errors   (size),
        .coding_errors   (coding),
        .gap_errors      (gap),
        .timing_errors   (timing),
        .unknown_errors  (unknown)
    );

    integer log;

    initial begin
        $readmemh("stream.hex", stream);
        length = 0;
        while (length < 16384 && stream[length] !== 12'hxxx)
            length = length + 1;
        log = $fopen("counts.log", "w");

        for (i = 0; i < length; i = i + 1) begin
            txd    = stream[i][11] ? 4'bxxxx : stream[i][3:0];
            tx_ctl = stream[i][8];
            if (stream[i][10]) begin
                // right value, but too close to the edge
                txd = ~txd;
                #1.6 txd = stream[i][3:0];
                #0.4 txc = 1'b1;
            end else begin
                #2 txc = 1'b1;
            end
            #2 txd = stream[i][11] ? 4'bxxxx : stream[i][7:4];
            tx_ctl = stream[i][8] ^ stream[i][9];
            #2 txc = 1'b0;
            #2;
        end
        #20;
        $fdisplay(log, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                  frames, good, fcs, format, checksum, size, coding, gap, timing, unknown);
        $fclose(log);
        $finish;
    end

endmodule
