module eth_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire        enable,
    input  wire [47:0] board_mac,
    input  wire [47:0] host_mac,
    input  wire [31:0] board_ip,
    input  wire [31:0] host_ip,
    input  wire [15:0] report_port,
    input  wire [15:0] readout_port,

    input  wire        report_available,
    input  wire [7:0]  report_words,
    input  wire        report_valid,
    input  wire [31:0] report_data,
    input  wire        report_last,
    output wire        report_ready,
    output reg         report_open,
    output reg         report_sent,

    input  wire        rdo_valid,
    input  wire [31:0] rdo_data,
    input  wire        rdo_last,
    output wire        rdo_ready,
    input  wire [8:0]  rdo_words,
    input  wire [31:0] rdo_block,
    input  wire [15:0] rdo_first_sample,
    input  wire [7:0]  rdo_stream_mask,
    input  wire [7:0]  rdo_flags,

    input  wire        arp_request,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    output wire        arp_sent,

    output reg         tx_en,
    output reg         tx_er,
    output reg  [7:0]  tx_data
);

    localparam [1:0] IDLE = 2'd0, FRAME = 2'd1, GAP = 2'd2, DISCARD = 2'd3;

    localparam [9:0] REPORT_HEADER_END  = 10'd25;
    localparam [9:0] READOUT_HEADER_END = 10'd33;
    localparam [9:0] MIN_DATA_END       = 10'd34;

    // enable resampling
    wire enable_sync;

    sync_bits enable_bits (
        .clk (clk),
        .rst (rst),
        .in  (enable),
        .out (enable_sync)
    );

    // arbitration
    reg [1:0] state;
    reg       source_report, source_arp, source_readout;
    reg       phase;

    // requests are registered first. none is withdrawn once raised, except a report by a flush,
    // and that frame then ends at the underrun check.
    reg want_report, want_arp, want_readout;

    always @(posedge clk)
        if (rst) begin
            want_report  <= 1'b0;
            want_arp     <= 1'b0;
            want_readout <= 1'b0;
        end else begin
            want_report  <= report_available;
            want_arp     <= arp_request;
            want_readout <= rdo_valid;
        end

    // The choice is registered as well, so a frame starts from flops. The
    // gap before every return to IDLE gives the choice time to follow the
    // requests of the frame just sent.
    reg pick_report, pick_drop, pick_arp, pick_readout;

    always @(posedge clk)
        if (rst) begin
            pick_report  <= 1'b0;
            pick_drop    <= 1'b0;
            pick_arp     <= 1'b0;
            pick_readout <= 1'b0;
        end else begin
            pick_report  <= want_report && enable_sync;
            pick_drop    <= want_report && !enable_sync;
            pick_arp     <= !want_report && want_arp && enable_sync;
            pick_readout <= !want_report && !want_arp && want_readout && enable_sync;
        end

    wire arbitrate     = state == IDLE;
    wire start_report  = arbitrate && pick_report;
    wire drop_report   = arbitrate && pick_drop;
    wire start_arp     = arbitrate && pick_arp;
    wire start_readout = arbitrate && pick_readout;
    wire start         = arbitrate && (pick_report || pick_arp || pick_readout);

    // slot decode, registered on phase 0
    reg [9:0]  half_index;
    reg [9:0]  payload_end;
    reg [9:0]  data_end, fcs_end;
    reg        slot_preamble, slot_payload, slot_pad, slot_fcs, slot_end;
    reg        payload_high;

    wire [9:0] header_end = source_readout ? READOUT_HEADER_END : REPORT_HEADER_END;

    // the take strobes are registered a cycle ahead, so that the fifo pops start from flops
    reg        take_report, take_readout;
    wire       payload_next = (half_index == header_end || slot_payload) && half_index != payload_end;
    wire       pad_next     = (half_index == payload_end || slot_pad) && half_index != data_end;

    // A readout datagram without samples is one beat, taken when its frame starts.
    // The accepts come from flops that the reset clears at a clock edge. The reset
    // itself is kept out of them, because it can assert between edges and the report
    // and readout stages that take them are outside it.
    assign report_ready = take_report;
    assign rdo_ready    = take_readout || (start_readout && rdo_words == 9'd0);

    wire        source_valid = source_report ? report_valid : rdo_valid;
    wire        source_last  = source_report ? report_last  : rdo_last;
    wire [31:0] source_data  = source_report ? report_data  : rdo_data;

    // lengths and header checksum
    reg [10:0] payload_bytes;
    reg [10:0] ip_total, udp_length;
    reg [16:0] board_ip_sum, host_ip_sum;
    reg [18:0] static_sum, checksum_sum;
    reg [16:0] checksum_fold;
    reg [15:0] ip_checksum;
    reg [31:0] block;
    reg [15:0] first_sample;
    reg [7:0]  stream_mask, readout_flags;

    always @(posedge clk)
        if (rst) begin
            ip_total      <= 11'd0;
            udp_length    <= 11'd0;
            board_ip_sum  <= 17'd0;
            host_ip_sum   <= 17'd0;
            static_sum    <= 19'd0;
            checksum_sum  <= 19'd0;
            checksum_fold <= 17'd0;
            ip_checksum   <= 16'd0;
            data_end      <= MIN_DATA_END;
            fcs_end       <= MIN_DATA_END + 10'd1;
        end else begin
            ip_total      <= payload_bytes + 11'd28;
            udp_length    <= payload_bytes + 11'd8;
            board_ip_sum  <= board_ip[31:16] + board_ip[15:0];
            host_ip_sum   <= host_ip[31:16] + host_ip[15:0];
            // C511 is the sum of the fixed words 4500, 4000 and 4011
            static_sum    <= {2'd0, board_ip_sum} + {2'd0, host_ip_sum} + 19'h0C511;
            checksum_sum  <= static_sum + {8'd0, ip_total};
            checksum_fold <= {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
            ip_checksum   <= ~(checksum_fold[15:0] + checksum_fold[16]);
            data_end      <= payload_end > MIN_DATA_END ? payload_end : MIN_DATA_END;
            fcs_end       <= data_end + 10'd1;
        end

    // header halfwords, preamble included, picked in two registered steps.
    // lane runs one halfword ahead of half_index, so each group holds its word when the index reaches it.
    // an ARP reply shares the preamble and the source address and takes other words from halfword 10.
    wire [15:0] udp_port = source_report ? report_port : readout_port;
    reg  [1:0]  lane_next;
    wire [1:0]  lane_now;
    wire [143:0] groups;
    reg  [15:0] header_word;
    reg  [47:0] destination;

    function [15:0] pick;
        input [1:0]  select;
        input [15:0] word0, word1, word2, word3;
        case (select)
            2'd0: pick = word0;
            2'd1: pick = word1;
            2'd2: pick = word2;
            default: pick = word3;
        endcase
    endfunction

    always @* begin
        lane_next = lane_now;
        case (state)
            IDLE:    lane_next = start ? 2'd1 : 2'd0;
            FRAME:   if (phase) lane_next = lane_now + 2'd1;
            GAP:     lane_next = 2'd0;
            default: ;
        endcase
        if (rst)
            lane_next = 2'd0;
    end

    // Every group has its own copy of the lane counter, because one counter
    // for all groups drove over a hundred multiplexer inputs. keep stops
    // yosys from merging the copies.
    genvar number;
    generate
        for (number = 0; number <= 8; number = number + 1) begin : group
            reg [1:0]  lane;
            reg [15:0] word;

            (* keep *)
            always @(posedge clk)
                lane <= lane_next;

            always @(posedge clk)
                case (number)
                    0: word <= pick(lane, 16'h5555, 16'h5555, 16'h5555, 16'h55D5);
                    1: word <= pick(lane, destination[47:32], destination[31:16], destination[15:0], board_mac[47:32]);
                    2: word <= source_arp ?
                              pick(lane, board_mac[31:16], board_mac[15:0], 16'h0806, 16'h0001) :
                              pick(lane, board_mac[31:16], board_mac[15:0], 16'h0800, 16'h4500);
                    3: word <= source_arp ?
                              pick(lane, 16'h0800, 16'h0604, 16'h0002, 16'h0000) :
                              pick(lane, {5'd0, ip_total}, 16'h0000, 16'h4000, 16'h4011);
                    4: word <= source_arp ?
                              pick(lane, board_mac[31:16], board_mac[15:0], board_ip[31:16], board_ip[15:0]) :
                              pick(lane, ip_checksum, board_ip[31:16], board_ip[15:0], host_ip[31:16]);
                    5: word <= source_arp ?
                              pick(lane, destination[47:32], destination[31:16], destination[15:0], arp_ip[31:16]) :
                              pick(lane, host_ip[15:0], udp_port, udp_port, {5'd0, udp_length});
                    6: word <= source_arp ?
                              pick(lane, arp_ip[15:0], 16'h0000, 16'h0000, 16'h0000) :
                              pick(lane, 16'h0000, 16'h5052, 16'h4352, 16'h0102);
                    7: word <= pick(lane, {5'd0, payload_bytes}, block[31:16], block[15:0], first_sample);
                    default: word <= pick(lane, {stream_mask, readout_flags}, 16'h0000, 16'h0000, 16'h0000);
                endcase

            assign groups[16*number +: 16] = word;

            if (number == 0) begin : first
                assign lane_now = lane;
            end
        end
    endgenerate

    // The high word of the ARP sender address joins at this step. In group 3 it would be the only
    // data on some bits, and synthesis would then load a group bit straight from the register
    // file, which the crossing check cannot tell from a synchronizer of one flop.
    // The word is chosen by a one-hot register. Bits 0 to 8 follow
    // half_index[5:2] and pick a group, and bit 9 takes the place of group 3
    // at halfword 15 of a reply, so the choice is one AND-OR behind flops.
    reg [9:0] header_select;
    integer   word;

    always @* begin
        header_word = {16{header_select[9]}} & board_mac[47:32];
        for (word = 0; word <= 8; word = word + 1)
            header_word = header_word | ({16{header_select[word]}} & groups[16*word +: 16]);
    end

    // halfword stage
    reg [15:0] header_half;
    reg [15:0] low_hold;
    reg [15:0] half;
    reg        half_en, half_crc, half_fcs, half_err;
    reg [3:0]  gap_count;
    reg        discard_after_gap;
    reg        arp_end;

    always @(posedge clk)
        if (rst) begin
            // a reset may cut a frame, so the interframe gap is kept after it as well
            state             <= GAP;
            source_report     <= 1'b0;
            source_arp        <= 1'b0;
            source_readout    <= 1'b0;
            destination       <= 48'd0;
            phase             <= 1'b0;
            half_index        <= 10'd0;
            header_select     <= 10'd1;
            payload_end       <= 10'd0;
            payload_bytes     <= 11'd0;
            block             <= 32'd0;
            first_sample      <= 16'd0;
            stream_mask       <= 8'd0;
            readout_flags     <= 8'd0;
            slot_preamble     <= 1'b0;
            slot_payload      <= 1'b0;
            slot_pad          <= 1'b0;
            slot_fcs          <= 1'b0;
            slot_end          <= 1'b0;
            payload_high      <= 1'b0;
            header_half       <= 16'd0;
            low_hold          <= 16'd0;
            half              <= 16'd0;
            half_en           <= 1'b0;
            half_crc          <= 1'b0;
            half_fcs          <= 1'b0;
            half_err          <= 1'b0;
            gap_count         <= 4'd0;
            discard_after_gap <= 1'b0;
            report_open       <= 1'b0;
            report_sent       <= 1'b0;
            arp_end           <= 1'b0;
            take_report       <= 1'b0;
            take_readout      <= 1'b0;
        end else begin
            report_sent <= 1'b0;
            arp_end     <= 1'b0;
            phase       <= ~phase;

            case (state)
                // The frame registers are loaded in every idle cycle, from the
                // registered choice, and hold the values of the cycle that
                // starts the frame. Only the state and the source flags wait
                // for the start, which keeps it off the wide load enables.
                IDLE: begin
                    phase         <= 1'b0;
                    destination   <= pick_arp ? arp_mac : host_mac;
                    half_index    <= 10'd0;
                    header_select <= 10'd1;
                    slot_payload  <= 1'b0;
                    slot_pad      <= 1'b0;
                    payload_high  <= 1'b1;
                    if (pick_report) begin
                        payload_bytes <= {1'b0, report_words, 2'b00};
                        payload_end   <= REPORT_HEADER_END + {1'b0, report_words, 1'b0};
                    end else if (pick_arp) begin
                        payload_bytes <= 11'd0;
                        payload_end   <= REPORT_HEADER_END;
                    end else begin
                        payload_bytes <= {rdo_words, 2'b00} + 11'd16;
                        payload_end   <= READOUT_HEADER_END + {rdo_words, 1'b0};
                    end
                    block         <= rdo_block;
                    first_sample  <= rdo_first_sample;
                    stream_mask   <= rdo_stream_mask;
                    readout_flags <= rdo_flags;
                    if (start) begin
                        state          <= FRAME;
                        source_report  <= start_report;
                        source_arp     <= start_arp;
                        source_readout <= start_readout;
                        report_open    <= start_report;
                    end else if (drop_report) begin
                        state          <= DISCARD;
                        source_report  <= 1'b1;
                        source_arp     <= 1'b0;
                        source_readout <= 1'b0;
                        report_open    <= 1'b1;
                        take_report    <= 1'b1;
                    end
                end

                FRAME:
                    if (!phase) begin
                        header_half   <= header_word;
                        slot_preamble <= half_index < 10'd4;
                        slot_payload  <= payload_next;
                        take_report   <= source_report && payload_next && payload_high;
                        take_readout  <= source_readout && payload_next && payload_high;
                        slot_pad      <= pad_next;
                        slot_fcs      <= half_index == data_end || half_index == fcs_end;
                        slot_end      <= half_index == fcs_end;
                    end else begin
                        take_report  <= 1'b0;
                        take_readout <= 1'b0;
                        half_index   <= half_index + 10'd1;
                        if (half_index[1:0] == 2'd3)
                            header_select <= {1'b0, header_select[7:4], header_select[3] | header_select[9],
                                              header_select[2:0], 1'b0};
                        else if (source_arp && half_index == 10'd14) begin
                            header_select[3] <= 1'b0;
                            header_select[9] <= 1'b1;
                        end
                        half_en    <= 1'b1;
                        half_crc   <= !slot_preamble && !slot_fcs;
                        half_fcs   <= slot_fcs;
                        half_err   <= 1'b0;

                        if (slot_payload && payload_high) begin
                            if (source_valid) begin
                                half         <= source_data[31:16];
                                low_hold     <= source_data[15:0];
                                payload_high <= 1'b0;
                            end else begin
                                // an underrun ends the frame with an error code, and the rest of a readout datagram is dropped
                                half              <= 16'd0;
                                half_crc          <= 1'b0;
                                half_err          <= 1'b1;
                                state             <= GAP;
                                gap_count         <= 4'd0;
                                discard_after_gap <= source_readout;
                                report_open       <= 1'b0;
                            end
                        end else if (slot_payload) begin
                            half         <= low_hold;
                            payload_high <= 1'b1;
                        end else if (slot_pad || slot_fcs) begin
                            half <= 16'd0;
                        end else begin
                            half <= header_half;
                        end

                        if (slot_end) begin
                            state       <= GAP;
                            gap_count   <= 4'd0;
                            report_open <= 1'b0;
                            report_sent <= source_report;
                            arp_end     <= source_arp;
                        end
                    end

                GAP: begin
                    if (phase) begin
                        half_en  <= 1'b0;
                        half_crc <= 1'b0;
                        half_fcs <= 1'b0;
                        half_err <= 1'b0;
                    end
                    gap_count <= gap_count + 4'd1;
                    // eleven cycles here and the arbitration cycle make the twelve idle bytes at tx_en
                    if (gap_count == 4'd10) begin
                        state             <= discard_after_gap ? DISCARD : IDLE;
                        take_readout      <= discard_after_gap;
                        discard_after_gap <= 1'b0;
                    end
                end

                // a whole report is queued before it is taken, so a missing word means the fifo was flushed
                DISCARD:
                    if ((source_valid && source_last) || (source_report && !report_valid)) begin
                        state        <= GAP;
                        gap_count    <= 4'd0;
                        report_open  <= 1'b0;
                        take_report  <= 1'b0;
                        take_readout <= 1'b0;
                    end
            endcase
        end

    // byte stage
    reg [7:0] byte_data;
    reg       byte_en, byte_crc, byte_fcs, byte_err;

    always @(posedge clk)
        if (rst) begin
            byte_data <= 8'd0;
            byte_en   <= 1'b0;
            byte_crc  <= 1'b0;
            byte_fcs  <= 1'b0;
            byte_err  <= 1'b0;
        end else begin
            byte_data <= phase ? half[7:0] : half[15:8];
            byte_en   <= half_en;
            byte_crc  <= half_crc;
            byte_fcs  <= half_fcs;
            byte_err  <= half_err;
        end

    // the reply is reported done in the cycle after its last check byte leaves tx_data
    reg [3:0] arp_tail;

    always @(posedge clk)
        if (rst)
            arp_tail <= 4'd0;
        else
            arp_tail <= {arp_tail[2:0], arp_end};

    assign arp_sent = arp_tail[3] && !rst;

    // frame check sequence
    reg  [31:0] crc;
    wire [31:0] crc_next;

    crc32_d8 crc_step (
        .crc  (crc),
        .data (byte_data),
        .next (crc_next)
    );

    always @(posedge clk)
        if (rst) begin
            crc     <= 32'hFFFFFFFF;
            tx_en   <= 1'b0;
            tx_er   <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            tx_en <= byte_en;
            tx_er <= byte_err;
            if (byte_fcs) begin
                tx_data <= ~crc[7:0];
                crc     <= {8'hFF, crc[31:8]};
            end else begin
                tx_data <= byte_data;
                crc     <= byte_crc ? crc_next : 32'hFFFFFFFF;
            end
        end

endmodule
