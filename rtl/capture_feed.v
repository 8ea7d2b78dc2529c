module capture_feed (
    input  wire        clk,
    input  wire        rst,

    input  wire [1:0]  tap_valid,
    input  wire [3:0]  tap_stream,
    input  wire [23:0] tap_index,
    input  wire [63:0] tap_data,
    input  wire [1:0]  tap_group_valid,

    input  wire [63:0] group_ms,
    input  wire [1:0]  numbered,
    input  wire [31:0] occasion_ms,
    input  wire        ms_tick,

    output wire [1:0]  entry_write,
    output wire [71:0] entry_data,
    input  wire [1:0]  entry_full
);

    localparam [13:0] LAST_WORD = 14'd10239;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : group

            // Taps are held three cycles, because group_ms takes the number of
            // a millisecond two cycles after the tap of its first word and
            // capture registers it once more on the way in. The compares are
            // made on the way.
            reg        valid_1, valid_2;
            reg [13:0] position_1;
            reg [13:0] successor_2, successor_3;
            reg [31:0] word_1, word_2, word_3;
            reg        first_2, later_2, last_2, last_3;

            // sample at the decision: the first word, a word in order, or a
            // word out of order
            reg        first_3, in_order_3, out_of_order_3;

            // block framing, expected is the layout word 4 n + s of the next sample
            reg        open;
            reg [13:0] expected;

            wire first_word  = first_3;
            wire start_block = first_word && numbered[g];
            wire take_sample = start_block || (open && in_order_3);
            wire zero_header = ms_tick && !numbered[g];

            // The word after the decision is compared with the expected word
            // as it will be then. The 14-bit compares are made a cycle early
            // for every outcome of the decision and registered, so the
            // decision only selects among one-bit flags.
            reg  matches_next;
            reg  matches_successor;
            reg  matches_held;
            reg  taken_1;

            wire matches_expected = taken_1 ? matches_successor : matches_held;
            wire in_order_next    = take_sample ? matches_next : matches_expected;

            always @(posedge clk) begin
                if (rst) begin
                    valid_1        <= 1'b0;
                    valid_2        <= 1'b0;
                    first_3        <= 1'b0;
                    in_order_3     <= 1'b0;
                    out_of_order_3 <= 1'b0;
                    later_2        <= 1'b0;
                    taken_1        <= 1'b0;
                end else begin
                    valid_1        <= tap_valid[g];
                    valid_2        <= valid_1;
                    later_2        <= valid_1 && position_1 != 14'd0;
                    first_3        <= valid_2 && first_2;
                    in_order_3     <= later_2 && in_order_next;
                    out_of_order_3 <= later_2 && !in_order_next;
                    taken_1        <= take_sample;
                end
                position_1  <= {tap_index[12*g +: 12], tap_stream[2*g +: 2]};
                word_1      <= tap_group_valid[g] ? tap_data[32*g +: 32] : 32'd0;
                word_2      <= word_1;
                first_2     <= position_1 == 14'd0;
                last_2      <= position_1 == LAST_WORD;
                successor_2 <= position_1 + 14'd1;
                successor_3 <= successor_2;
                word_3      <= word_2;
                last_3      <= last_2;

                matches_next      <= position_1 == successor_2;
                matches_successor <= position_1 == successor_3;
                matches_held      <= position_1 == expected;
            end

            wire [35:0] header_entry = {1'b1, 3'b000, group_ms[32*g +: 32]};
            wire [35:0] zero_entry   = {1'b1, 3'b001, occasion_ms};
            wire [35:0] sample_entry = {1'b0, 3'b000, word_3};

            // A header and a sample, or a sample and a zero header, can arrive
            // together. Both are queued here in FIFO order.
            wire        push_one     = take_sample || zero_header;
            wire        push_two     = start_block || (take_sample && zero_header);
            wire [35:0] first_entry  = start_block ? header_entry : take_sample ? sample_entry : zero_entry;
            wire [35:0] second_entry = start_block ? sample_entry : zero_entry;

            // The entries are registered before they are written, sorted by
            // the parity of the slot they go to, so each slot of the queue
            // takes one register. Room for two is judged a cycle ahead from
            // the count and the writes on their way, and the queue can grow
            // by at most two in between. The write pointer is one-hot.
            reg  [35:0] queue [0:7];
            reg  [7:0]  write_slot;
            reg         write_odd;
            reg  [7:0]  read_slot;
            reg  [3:0]  queued;
            reg         stored;
            reg         room;
            reg         even_write, odd_write;
            reg  [35:0] even_entry, odd_entry;
            wire [3:0]  coming = {3'd0, even_write} + {3'd0, odd_write};

            // An entry that finds no room closes the block, so that the writer
            // never places a later sample at the wrong word.
            wire        lost = push_one && !room;

            // the first entry goes to an odd slot when the pointer will be odd
            wire        odd_first = write_odd ^ (even_write ^ odd_write);

            always @(posedge clk) begin
                even_entry <= odd_first ? second_entry : first_entry;
                odd_entry  <= odd_first ? first_entry : second_entry;
            end

            wire [7:0]  slot_before = {write_slot[6:0], write_slot[7]};

            integer slot;
            always @(posedge clk)
                for (slot = 0; slot < 8; slot = slot + 1)
                    if ((slot % 2 == 0 ? even_write : odd_write) && (write_slot[slot] || slot_before[slot]))
                        queue[slot] <= slot % 2 == 0 ? even_entry : odd_entry;

            // output register, which drives the FIFO write enable
            reg         out_valid;
            reg  [35:0] out_entry;

            wire        out_free = !out_valid || !entry_full[g];
            wire        pop      = out_free && stored;
            wire [3:0]  queued_next = queued + coming - {3'd0, pop};

            // one-hot read select, so the head is an AND-OR of two levels
            reg  [35:0] head_entry;
            integer     pick;

            always @(*) begin
                head_entry = 36'd0;
                for (pick = 0; pick < 8; pick = pick + 1)
                    head_entry = head_entry | (queue[pick] & {36{read_slot[pick]}});
            end

            always @(posedge clk)
                if (pop)
                    out_entry <= head_entry;

            always @(posedge clk)
                if (rst) begin
                    write_slot    <= 8'd1;
                    write_odd     <= 1'b0;
                    read_slot     <= 8'd1;
                    queued        <= 4'd0;
                    stored        <= 1'b0;
                    room          <= 1'b1;
                    even_write    <= 1'b0;
                    odd_write     <= 1'b0;
                    out_valid     <= 1'b0;
                    open          <= 1'b0;
                    expected      <= 14'd0;
                end else begin
                    room       <= queued + coming <= 4'd4;
                    even_write <= room && (odd_first ? push_two : push_one);
                    odd_write  <= room && (odd_first ? push_one : push_two);
                    queued     <= queued_next;
                    stored     <= queued_next != 4'd0;

                    write_odd <= odd_first;
                    if (even_write && odd_write)
                        write_slot <= {write_slot[5:0], write_slot[7:6]};
                    else if (even_write || odd_write)
                        write_slot <= {write_slot[6:0], write_slot[7]};

                    if (pop)
                        read_slot <= {read_slot[6:0], read_slot[7]};
                    if (out_free)
                        out_valid <= stored;

                    if (take_sample)
                        expected <= successor_3;

                    if (lost || zero_header)
                        open <= 1'b0;
                    else if (start_block)
                        open <= 1'b1;
                    else if (first_word || out_of_order_3 || (take_sample && last_3))
                        open <= 1'b0;
                end

            assign entry_write[g]          = out_valid;
            assign entry_data[36*g +: 36]  = out_entry;

        end
    endgenerate

endmodule
