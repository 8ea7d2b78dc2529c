`timescale 1ns/1ps

module rgmii_rx_model #(
    parameter      PAYLOAD_FILE = "payloads.hex",
    parameter      FRAME_FILE   = "",
    parameter real SETUP        = 1.0,
    parameter real HOLD         = 1.0,
    parameter      MIN_GAP      = 12
) (
    input  wire        rgmii_txc,
    input  wire        rgmii_tx_ctl,
    input  wire [3:0]  rgmii_txd,
    output reg  [31:0] frames,
    output reg  [31:0] good_frames,
    output reg  [31:0] fcs_errors,
    output reg  [31:0] format_errors,
    output reg  [31:0] checksum_errors,
    output reg  [31:0] length_errors,
    output reg  [31:0] coding_errors,
    output reg  [31:0] gap_errors,
    output reg  [31:0] timing_errors,
    output reg  [31:0] unknown_errors
);

    localparam MAX_BYTES = 2048;

    localparam [7:0] BAD_FCS      = 8'h01;
    localparam [7:0] BAD_FORMAT   = 8'h02;
    localparam [7:0] BAD_CHECKSUM = 8'h04;
    localparam [7:0] BAD_LENGTH   = 8'h08;
    localparam [7:0] BAD_CODING   = 8'h10;
    localparam [7:0] BAD_GAP      = 8'h20;
    localparam [7:0] BAD_TIMING   = 8'h40;
    localparam [7:0] BAD_UNKNOWN  = 8'h80;

    reg [7:0] buffer [0:MAX_BYTES-1];
    integer   count;
    integer   gap;
    integer   payload_fd, frame_fd;
    reg       in_frame;
    reg [7:0] status;
    reg [3:0] rise_nibble;
    reg       rise_ctl;
    realtime  last_change, last_edge;
    reg       clock_seen;
    reg       clock_level;

    initial begin
        frames          = 0;
        good_frames     = 0;
        fcs_errors      = 0;
        format_errors   = 0;
        checksum_errors = 0;
        length_errors   = 0;
        coding_errors   = 0;
        gap_errors      = 0;
        timing_errors   = 0;
        unknown_errors  = 0;
        count           = 0;
        gap             = MIN_GAP;
        in_frame        = 1'b0;
        status          = 8'h00;
        rise_nibble     = 4'h0;
        rise_ctl        = 1'b0;
        last_change     = -1000.0;
        last_edge       = -1000.0;
        clock_seen      = 1'b0;
        clock_level     = 1'bx;
        payload_fd      = $fopen(PAYLOAD_FILE, "w");
        frame_fd        = 0;
        if (FRAME_FILE != "")
            frame_fd = $fopen(FRAME_FILE, "w");
    end

    function integer word_at;
        input integer index;
        word_at = {16'd0, buffer[index], buffer[index + 1]};
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                if (crc_byte[0] ^ data[i])
                    crc_byte = (crc_byte >> 1) ^ 32'hEDB88320;
                else
                    crc_byte = crc_byte >> 1;
        end
    endfunction

    // setup and hold around both clock edges, once the clock has left its unknown start
    always @(rgmii_txd or rgmii_tx_ctl) begin
        if (clock_seen && $realtime - last_edge < HOLD) begin
            timing_errors = timing_errors + 1;
            status        = status | BAD_TIMING;
        end
        last_change = $realtime;
    end

    task check_setup;
        begin
            if (clock_seen && $realtime - last_change < SETUP) begin
                timing_errors = timing_errors + 1;
                status        = status | BAD_TIMING;
            end
            clock_seen  = clock_level === 1'b0 || clock_level === 1'b1;
            clock_level = rgmii_txc;
            last_edge   = $realtime;
        end
    endtask

    always @(posedge rgmii_txc) begin
        check_setup;
        rise_nibble = rgmii_txd;
        rise_ctl    = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        check_setup;
        receive_byte({rgmii_txd, rise_nibble}, rise_ctl, rise_ctl ^ rgmii_tx_ctl);
    end

    task receive_byte;
        input [7:0] data;
        input       enable;
        input       error;
        begin
            if (^{data, enable, error} === 1'bx) begin
                unknown_errors = unknown_errors + 1;
                status         = status | BAD_UNKNOWN;
            end else if (enable) begin
                if (!in_frame) begin
                    in_frame = 1'b1;
                    count    = 0;
                    if (gap < MIN_GAP)
                        status = status | BAD_GAP;
                end
                if (error)
                    status = status | BAD_CODING;
                if (count < MAX_BYTES)
                    buffer[count] = data;
                else
                    status = status | BAD_LENGTH;
                count = count + 1;
            end else begin
                if (in_frame) begin
                    in_frame = 1'b0;
                    finish_frame;
                    status = 8'h00;
                    gap    = 0;
                end
                gap = gap + 1;
            end
        end
    endtask

    task finish_frame;
        integer    length, i, payload_start, payload_length;
        reg [31:0] crc;
        integer    sum, ip_length, udp_length;
        begin
            frames = frames + 1;
            length = count - 8;

            // preamble and start delimiter
            for (i = 0; i < 7 && i < count; i = i + 1)
                if (buffer[i] != 8'h55)
                    status = status | BAD_FORMAT;
            if (count < 8 || buffer[7] != 8'hD5)
                status = status | BAD_FORMAT;

            // minimum size, then the frame check sequence
            if (length < 64 || count > MAX_BYTES) begin
                status = status | BAD_LENGTH;
            end else begin
                crc = 32'hFFFFFFFF;
                for (i = 8; i < count - 4; i = i + 1)
                    crc = crc_byte(crc, buffer[i]);
                if (~crc != {buffer[count-1], buffer[count-2], buffer[count-3], buffer[count-4]})
                    status = status | BAD_FCS;
            end

            // ipv4 and udp headers
            if ((status & (BAD_LENGTH | BAD_FORMAT)) == 8'h00) begin
                if (word_at(20) != 32'h0800 || buffer[22] != 8'h45 || buffer[31] != 8'd17)
                    status = status | BAD_FORMAT;
                sum = 0;
                for (i = 22; i < 42; i = i + 2)
                    sum = sum + word_at(i);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                if (sum != 32'hFFFF)
                    status = status | BAD_CHECKSUM;
                ip_length  = word_at(24);
                udp_length = word_at(46);
                payload_start  = 8 + 42;
                payload_length = udp_length - 8;
                // padding is allowed only up to the minimum frame
                if (ip_length < 28 || udp_length != ip_length - 20 ||
                    ip_length > length - 18 || (length > 64 && ip_length != length - 18))
                    status = status | BAD_LENGTH;
                else if (word_at(48) != 0 &&
                         !udp_checksum_good(udp_length))
                    status = status | BAD_CHECKSUM;
            end else begin
                payload_start  = 0;
                payload_length = 0;
            end

            if ((status & BAD_FCS) != 0)      fcs_errors      = fcs_errors + 1;
            if ((status & BAD_FORMAT) != 0)   format_errors   = format_errors + 1;
            if ((status & BAD_CHECKSUM) != 0) checksum_errors = checksum_errors + 1;
            if ((status & BAD_LENGTH) != 0)   length_errors   = length_errors + 1;
            if ((status & BAD_CODING) != 0)   coding_errors   = coding_errors + 1;
            if ((status & BAD_GAP) != 0)      gap_errors      = gap_errors + 1;

            if (status == 8'h00) begin
                good_frames = good_frames + 1;
                for (i = 0; i < payload_length; i = i + 1)
                    $fwrite(payload_fd, "%02x", buffer[payload_start + i]);
                $fwrite(payload_fd, "\n");
                $fflush(payload_fd);
            end

            if (frame_fd != 0) begin
                $fwrite(frame_fd, "%02x ", status);
                for (i = 8; i < count && i < MAX_BYTES; i = i + 1)
                    $fwrite(frame_fd, "%02x", buffer[i]);
                $fwrite(frame_fd, "\n");
                $fflush(frame_fd);
            end
        end
    endtask

    // ones' complement sum over the pseudo header and the datagram
    function udp_checksum_good;
        input integer udp_length;
        integer       sum, i;
        begin
            sum = word_at(34) + word_at(36) + word_at(38) + word_at(40) + 17 + udp_length;
            for (i = 0; i < udp_length; i = i + 2)
                if (i + 1 < udp_length)
                    sum = sum + word_at(42 + i);
                else
                    sum = sum + {16'd0, buffer[42 + i], 8'h00};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            udp_checksum_good = sum == 32'hFFFF;
        end
    endfunction

endmodule
