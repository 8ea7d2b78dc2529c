module readout_reader (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    input  wire        start,
    input  wire [31:0] first,
    input  wire [9:0]  count,
    input  wire [7:0]  mask,
    output reg         busy,
    output reg         finished,

    output reg         read_ready,
    output reg  [1:0]  read_bank,
    output reg  [12:0] read_row,
    output reg  [8:0]  read_column,
    output reg  [9:0]  read_length,
    input  wire        read_taken,
    input  wire        rd_valid,
    input  wire [31:0] rd_data,

    output wire        tag_read,
    output wire [10:0] tag_address,
    input  wire [32:0] tag_data,
    input  wire        tag_clash,

    output wire        data_write,
    output wire [33:0] data_word,
    input  wire        data_full,
    output wire        desc_write,
    output wire [67:0] desc_word,
    input  wire        desc_full
);

    localparam [3:0] IDLE    = 4'd0,
                     SETUP   = 4'd1,
                     EMPTY   = 4'd2,
                     NEXT    = 4'd3,
                     CHECK   = 4'd4,
                     READ    = 4'd5,
                     DRAIN   = 4'd6,
                     RECHECK = 4'd7,
                     HAND    = 4'd8,
                     FINISH  = 4'd9;

    localparam [11:0] BLOCK_SAMPLES = 12'd2560;
    localparam [9:0]  LAST_SLOT     = 10'd818;

    function [3:0] ones;
        input [7:0] bits;
        integer b;
        begin
            ones = 4'd0;
            for (b = 0; b < 8; b = b + 1)
                ones = ones + {3'd0, bits[b]};
        end
    endfunction

    reg  [3:0]  state;

    // request
    reg  [31:0] block;
    reg  [9:0]  blocks_left;
    reg  [7:0]  stream_mask;
    reg  [3:0]  streams;
    reg  [1:0]  size;
    reg         need_low, need_high;
    reg  [8:0]  datagram_words;
    reg  [9:0]  high_base;
    reg  [23:0] stream_list;
    reg  [3:0]  list_step;
    reg  [3:0]  list_fill;

    // position
    reg  [11:0] sample;
    reg  [9:0]  slot;
    reg         slot_wrap;
    reg  [12:0] slot_rows;
    reg         overwritten;

    // S = 32 << size sample times, 4 S words of a half
    wire [8:0]  step_samples = 9'd32 << size;
    wire [10:0] half_words   = 11'd128 << size;
    wire [10:0] total_words  = need_low && need_high ? {half_words[9:0], 1'b0} : half_words;
    wire [11:0] next_sample  = sample + {3'd0, step_samples};

    // Registered a cycle after the position moves, long before the hand-over.
    // Block 0 lies in slot 0, so the slot starts again after the last slot and
    // also after block 0xFFFFFFFF, whose slot is not the last one.
    reg         block_end;
    reg         request_end;
    reg  [10:0] request_words;

    always @(posedge clk) begin
        block_end     <= next_sample == BLOCK_SAMPLES;
        request_end   <= blocks_left == 10'd1;
        slot_wrap     <= slot == LAST_SLOT || block == 32'hFFFF_FFFF;
        request_words <= total_words;
    end

    wire        slot_done;
    wire [9:0]  slot_value;

    capture_slot divider (
        .clk   (clk),
        .rst   (rst),
        .start (start && !busy),
        .block (first),
        .done  (slot_done),
        .slot  (slot_value)
    );

    // ping-pong buffer of two datagrams, 1,024 words each
    reg  [1:0]  buffer_full;
    reg         fill_side, copy_side;
    (* no_rw_check *)
    reg  [31:0] buffer [0:2047];

    reg  [31:0] held_block  [0:1];
    reg  [11:0] held_sample [0:1];
    reg  [8:0]  held_words  [0:1];
    reg  [1:0]  held_flags  [0:1];

    // read words, registered on entry
    reg         word_valid;
    reg  [31:0] word_data;
    reg  [10:0] received;

    always @(posedge clk) begin
        word_data <= rd_data;
        if (word_valid)
            buffer[{fill_side, received[9:0]}] <= word_data;
    end

    // tag checks: two reads, each compared two cycles later and registered
    reg  [2:0]  check_phase;
    reg         tag_mismatch;
    wire        checking = state == CHECK || state == RECHECK;
    wire        tag_wrong = tag_clash || tag_data != {1'b1, block};

    assign tag_read    = checking && ((check_phase == 3'd0 && need_low) || (check_phase == 3'd1 && need_high));
    assign tag_address = {check_phase[0], slot};

    always @(posedge clk)
        tag_mismatch <= tag_wrong;

    // Burst order: low half first, two rows each when S is 256. The row
    // address of a burst is summed over two cycles.
    reg         burst_high;
    reg         burst_second;
    reg         burst_loaded;
    reg         burst_summed;
    reg         burst_more;
    reg  [4:0]  half_row;
    reg  [12:0] half_base;

    always @(posedge clk)
        burst_more <= (size == 2'd3 && !burst_second) || (!burst_high && need_high);

    wire        hand = state == HAND || (state == EMPTY && !buffer_full[fill_side]);
    wire        last = state == EMPTY || (request_end && block_end);

    wire        release_side;

    always @(posedge clk)
        if (hand) begin
            held_block[fill_side]  <= block;
            held_sample[fill_side] <= state == EMPTY ? 12'd0 : sample;
            held_words[fill_side]  <= state == EMPTY ? 9'd0 : datagram_words;
            held_flags[fill_side]  <= {last, overwritten};
        end

    always @(posedge clk)
        if (rst) begin
            state          <= IDLE;
            busy           <= 1'b0;
            block          <= 32'd0;
            blocks_left    <= 10'd0;
            stream_mask    <= 8'd0;
            streams        <= 4'd0;
            size           <= 2'd0;
            need_low       <= 1'b0;
            need_high      <= 1'b0;
            datagram_words <= 9'd0;
            high_base      <= 10'd0;
            stream_list    <= 24'd0;
            list_step      <= 4'd0;
            list_fill      <= 4'd0;
            sample         <= 12'd0;
            slot           <= 10'd0;
            slot_rows      <= 13'd0;
            overwritten    <= 1'b0;
            check_phase    <= 3'd0;
            burst_high     <= 1'b0;
            burst_second   <= 1'b0;
            burst_loaded   <= 1'b0;
            burst_summed   <= 1'b0;
            half_row       <= 5'd0;
            half_base      <= 13'd0;
            read_ready     <= 1'b0;
            read_bank      <= 2'd0;
            read_row       <= 13'd0;
            read_column    <= 9'd0;
            read_length    <= 10'd0;
            word_valid     <= 1'b0;
            received       <= 11'd0;
            fill_side      <= 1'b0;
            buffer_full    <= 2'b00;
        end else begin
            word_valid <= rd_valid;
            if (word_valid)
                received <= received + 11'd1;

            if (release_side)
                buffer_full[copy_side] <= 1'b0;
            if (hand) begin
                buffer_full[fill_side] <= 1'b1;
                fill_side              <= !fill_side;
            end

            case (state)
                IDLE:
                    if (start) begin
                        busy        <= 1'b1;
                        block       <= first;
                        blocks_left <= count;
                        stream_mask <= mask;
                        streams     <= ones(mask);
                        need_low    <= mask[3:0] != 4'd0;
                        need_high   <= mask[7:4] != 4'd0;
                        list_step   <= 4'd0;
                        list_fill   <= 4'd0;
                        overwritten <= 1'b0;
                        state       <= (count == 10'd0 || mask == 8'd0) ? EMPTY : SETUP;
                    end

                // the slot of the first block and the list of streams in the mask
                SETUP: begin
                    case (streams)
                        4'd1:    size <= 2'd3;
                        4'd2:    size <= 2'd2;
                        4'd3, 4'd4, 4'd5:
                                 size <= 2'd1;
                        default: size <= 2'd0;
                    endcase
                    if (!list_step[3]) begin
                        list_step <= list_step + 4'd1;
                        if (stream_mask[list_step[2:0]]) begin
                            stream_list[3*list_fill[2:0] +: 3] <= list_step[2:0];
                            list_fill <= list_fill + 4'd1;
                        end
                    end
                    datagram_words <= {5'd0, streams} << (5 + size);
                    high_base      <= need_low ? half_words[9:0] : 10'd0;
                    if (slot_done) begin
                        slot      <= slot_value;
                        slot_rows <= {slot_value, 3'b000} + {2'b00, slot_value, 1'b0};
                        sample    <= 12'd0;
                        state     <= NEXT;
                    end
                end

                EMPTY:
                    if (hand)
                        state <= FINISH;

                NEXT:
                    if (!buffer_full[fill_side]) begin
                        overwritten <= 1'b0;
                        check_phase <= 3'd0;
                        received    <= 11'd0;
                        state       <= CHECK;
                    end

                CHECK, RECHECK: begin
                    check_phase <= check_phase + 3'd1;
                    if ((check_phase == 3'd3 && need_low) || (check_phase == 3'd4 && need_high))
                        if (tag_mismatch)
                            overwritten <= 1'b1;
                    if (check_phase == 3'd4) begin
                        burst_high   <= !need_low;
                        burst_second <= 1'b0;
                        burst_loaded <= 1'b0;
                        burst_summed <= 1'b0;
                        state        <= state == CHECK ? READ : HAND;
                    end
                end

                READ:
                    if (!burst_summed) begin
                        half_row     <= sample[11:7] + {4'd0, burst_second};
                        half_base    <= slot_rows + (burst_high ? 13'd5 : 13'd0);
                        burst_summed <= 1'b1;
                    end else if (!burst_loaded) begin
                        read_ready   <= 1'b1;
                        read_bank    <= half_row[1:0];
                        read_row     <= half_base + {10'd0, half_row[4:2]};
                        read_column  <= size == 2'd3 ? 9'd0 : {sample[6:0], 2'b00};
                        read_length  <= size == 2'd3 ? 10'd512 : half_words[9:0];
                        burst_loaded <= 1'b1;
                    end else if (read_taken) begin
                        read_ready   <= 1'b0;
                        burst_loaded <= 1'b0;
                        burst_summed <= 1'b0;
                        if (size == 2'd3 && !burst_second) begin
                            burst_second <= 1'b1;
                        end else if (!burst_high && need_high) begin
                            burst_high   <= 1'b1;
                            burst_second <= 1'b0;
                        end
                        if (!burst_more)
                            state <= DRAIN;
                    end

                DRAIN:
                    if (received == request_words) begin
                        check_phase <= 3'd0;
                        state       <= RECHECK;
                    end

                HAND: begin
                    if (block_end) begin
                        sample      <= 12'd0;
                        block       <= block + 32'd1;
                        blocks_left <= blocks_left - 10'd1;
                        slot        <= slot_wrap ? 10'd0 : slot + 10'd1;
                        slot_rows   <= slot_wrap ? 13'd0 : slot_rows + 13'd10;
                    end else begin
                        sample <= next_sample;
                    end
                    state <= last ? FINISH : NEXT;
                end

                FINISH:
                    if (finished) begin
                        busy  <= 1'b0;
                        state <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end

    // copy into the readout FIFO in datagram order
    localparam [1:0] COPY_IDLE = 2'd0,
                     COPY_ROOM = 2'd1,
                     COPY_WORD = 2'd2,
                     COPY_DESC = 2'd3;

    // Every descriptor is written five times. When its FIFO shows room, at
    // most eight entries are held between its RAM and the output stage of
    // readout_tx, so one whole datagram at most waits there besides the one
    // on the wire, and the new one fits the 1,024 words (3 x 320).
    localparam [2:0] LAST_COPY = 3'd4;

    reg  [1:0]  copy_state;
    reg  [31:0] copy_block;
    reg  [11:0] copy_sample;
    reg  [8:0]  copy_words;
    reg  [1:0]  copy_flags;
    reg  [1:0]  copy_seq;
    reg  [2:0]  copy_index;
    reg  [8:0]  issue_left;
    reg         issuing;
    reg  [8:0]  push_left;
    reg         push_last;
    reg  [7:0]  time_index;
    reg  [23:0] stream_queue;
    reg  [2:0]  stream_left;
    reg  [2:0]  last_stream;

    always @(posedge clk)
        last_stream <= streams[2:0] - 3'd1;

    // datagram number, kept through an sdram_clk reset together with the
    // readout FIFO, whose queued words it labels
    reg  [1:0]  datagram_number;

    // Words run from the RAM into a four-word output queue without a stop.
    // An issued word takes one of four credits, which comes back when the
    // word is written into the readout FIFO, so the FIFO's full flag never
    // reaches the address logic.
    reg         address_valid;
    reg  [10:0] address;
    reg         fetched_valid;
    reg  [31:0] fetched;
    reg  [31:0] out0, out1, out2, out3;
    reg  [2:0]  out_count;
    reg         out_valid;
    reg  [2:0]  credits;
    reg         credit;

    wire        push     = out_valid && !data_full;
    wire        issue    = issuing && credit;
    wire [2:0]  out_keep = out_count - {2'b00, push};
    wire [2:0]  out_next = out_keep + {2'b00, fetched_valid};
    wire [2:0]  credits_next = credits - {2'b00, issue} + {2'b00, push};
    wire [2:0]  stream   = stream_queue[2:0];
    wire [9:0]  location = {time_index, stream[1:0]} + (stream[2] ? high_base : 10'd0);
    wire        copy_go  = copy_state == COPY_ROOM && !desc_full && !data_full;

    assign release_side = copy_state == COPY_DESC && !desc_full && copy_index == LAST_COPY;

    always @(posedge clk)
        if (address_valid)
            fetched <= buffer[address];

    always @(posedge clk) begin
        if (push) begin
            out0 <= out1;
            out1 <= out2;
            out2 <= out3;
        end
        if (fetched_valid)
            case (out_keep)
                3'd0:    out0 <= fetched;
                3'd1:    out1 <= fetched;
                3'd2:    out2 <= fetched;
                default: out3 <= fetched;
            endcase
    end

    always @(posedge clk)
        if (flush)
            datagram_number <= 2'd0;
        else if (copy_go)
            datagram_number <= datagram_number + 2'd1;

    always @(posedge clk)
        if (rst) begin
            copy_state    <= COPY_IDLE;
            copy_side     <= 1'b0;
            copy_block    <= 32'd0;
            copy_sample   <= 12'd0;
            copy_words    <= 9'd0;
            copy_flags    <= 2'd0;
            copy_seq      <= 2'd0;
            copy_index    <= 3'd0;
            issue_left    <= 9'd0;
            issuing       <= 1'b0;
            push_left     <= 9'd0;
            push_last     <= 1'b0;
            time_index    <= 8'd0;
            stream_queue  <= 24'd0;
            stream_left   <= 3'd0;
            address_valid <= 1'b0;
            address       <= 11'd0;
            fetched_valid <= 1'b0;
            out_count     <= 3'd0;
            out_valid     <= 1'b0;
            credits       <= 3'd4;
            credit        <= 1'b1;
            finished      <= 1'b0;
        end else begin
            finished <= release_side && copy_flags[1];

            address_valid <= issue;
            fetched_valid <= address_valid;
            out_count     <= out_next;
            out_valid     <= out_next != 3'd0;
            credits       <= credits_next;
            credit        <= credits_next != 3'd0;

            // the streams of the mask leave the queue in turn, then the next sample time
            if (issue) begin
                address    <= {copy_side, location};
                issue_left <= issue_left - 9'd1;
                if (issue_left == 9'd1)
                    issuing <= 1'b0;
                if (stream_left == 3'd0) begin
                    stream_left  <= last_stream;
                    stream_queue <= stream_list;
                    time_index   <= time_index + 8'd1;
                end else begin
                    stream_left  <= stream_left - 3'd1;
                    stream_queue <= {3'd0, stream_queue[23:3]};
                end
            end
            if (push) begin
                push_left <= push_left - 9'd1;
                push_last <= push_left == 9'd2;
            end

            case (copy_state)
                COPY_IDLE:
                    if (buffer_full[copy_side]) begin
                        copy_block  <= held_block[copy_side];
                        copy_sample <= held_sample[copy_side];
                        copy_words  <= held_words[copy_side];
                        copy_flags  <= held_flags[copy_side];
                        copy_state  <= COPY_ROOM;
                    end

                // a datagram is written only while the descriptor FIFO has room
                COPY_ROOM:
                    if (copy_go) begin
                        copy_seq     <= datagram_number;
                        copy_index   <= 3'd0;
                        issue_left   <= copy_words;
                        issuing      <= copy_words != 9'd0;
                        push_left    <= copy_words;
                        push_last    <= copy_words == 9'd1;
                        time_index   <= 8'd0;
                        stream_queue <= stream_list;
                        stream_left  <= last_stream;
                        copy_state   <= copy_words == 9'd0 ? COPY_DESC : COPY_WORD;
                    end

                COPY_WORD:
                    if (push && push_last)
                        copy_state <= COPY_DESC;

                COPY_DESC:
                    if (!desc_full) begin
                        copy_index <= copy_index + 3'd1;
                        if (copy_index == LAST_COPY) begin
                            copy_side  <= !copy_side;
                            copy_state <= COPY_IDLE;
                        end
                    end
            endcase
        end

    // The writes come from flops that rst clears at a clock edge. rst itself is
    // kept out of them, because it can assert between edges and the FIFO and
    // datagram_number are outside it.
    assign data_write = push;
    assign data_word  = {copy_seq, out0};
    assign desc_write = copy_state == COPY_DESC && !desc_full;
    assign desc_word  = {copy_index, copy_seq, copy_flags, copy_words, copy_sample, stream_mask, copy_block};

endmodule
