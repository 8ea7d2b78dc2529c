module readout_tx (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    input  wire [67:0] desc,
    input  wire        desc_empty,
    output wire        desc_read,
    input  wire [33:0] data,
    input  wire        data_empty,
    output wire        data_read,

    output wire        rdo_valid,
    input  wire        rdo_ready,
    output wire [31:0] rdo_data,
    output reg         rdo_last,
    output reg  [8:0]  rdo_words,
    output reg  [31:0] rdo_block,
    output reg  [15:0] rdo_first_sample,
    output reg  [7:0]  rdo_stream_mask,
    output reg  [7:0]  rdo_flags
);

    localparam [12:0] BUCKET_SIZE = 13'd4096;

    // Output stages: one descriptor and two words. The FIFOs are read
    // whenever a place is free, so their read enables come from flops alone.
    // The stages keep their words through an eth_tx_clk reset, as the FIFOs do.
    reg  [67:0] head;
    reg         head_held;
    reg  [33:0] entry0, entry1;
    reg         write_select, read_select;
    reg  [1:0]  held;

    wire        head_drop;
    wire        word_take;
    wire [33:0] word = read_select ? entry1 : entry0;

    assign desc_read = !desc_empty && !head_held;
    assign data_read = !data_empty && !held[1];

    always @(posedge clk) begin
        if (desc_read)
            head <= desc;
        if (data_read && !write_select)
            entry0 <= data;
        if (data_read && write_select)
            entry1 <= data;
    end

    always @(posedge clk)
        if (flush) begin
            head_held    <= 1'b0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
            held         <= 2'd0;
        end else begin
            head_held <= desc_read || (head_held && !head_drop);
            if (data_read)
                write_select <= !write_select;
            if (word_take)
                read_select <= !read_select;
            held <= held + {1'b0, data_read} - {1'b0, word_take};
        end

    // descriptor fields
    wire [2:0]  head_copy    = head[67:65];
    wire [1:0]  head_seq     = head[64:63];
    wire [1:0]  head_flags   = head[62:61];
    wire [8:0]  head_words   = head[60:52];
    wire [11:0] head_sample  = head[51:40];
    wire [7:0]  head_mask    = head[39:32];
    wire [31:0] head_block   = head[31:0];

    // Each descriptor is written five times and only its first copy is
    // offered. The other copies are removed wherever they turn up, which also
    // clears the copies of a datagram cut by a reset.
    wire        spare_copy   = head_held && head_copy != 3'd0;
    wire        head_here    = head_held && head_copy == 3'd0;
    wire        word_here    = held != 2'd0;
    wire        word_matches = word_here && word[33:32] == head_seq;
    wire        complete     = head_here && (head_words == 9'd0 || word_matches);

    reg         offered;
    reg         first_beat;
    reg  [8:0]  remaining;
    reg  [12:0] bucket;
    reg  [12:0] payload;
    reg  [12:0] payload_less_two;
    reg  [12:0] taken;
    reg  [12:0] taken_less_two;
    reg         taking;
    reg  [2:0]  tick;
    reg         settled;
    reg         settled_longer;
    reg         candidate;
    reg         with_words;

    // Words of an older datagram ahead of the one at the descriptor head.
    // A stale word is taken a cycle after it is seen, so stale_due is
    // cleared in the cycle of a take, and the next word is judged afresh.
    wire        stale = !offered && head_here && head_words != 9'd0 && word_here && !word_matches;
    wire        offer = !offered && candidate;
    wire        beat  = offered && rdo_ready;
    reg         stale_due;

    // The payload is taken from the bucket a cycle after the offer, which is
    // safe because no other offer can follow within three cycles.
    wire        gain = tick == 3'd4;
    wire [12:0] less = bucket - taken;
    wire [12:0] less_plus_two = bucket - taken_less_two;
    wire [12:0] plus_two = bucket + 13'd2;
    wire        at_top = bucket >= BUCKET_SIZE - 13'd2;

    // The bucket counts the bytes that readout reads from the SDRAM, whole
    // sample times of every half the mask touches, because the SDRAM budget
    // is what the cap protects. A datagram of S sample times costs 16 S
    // bytes per half, and one without samples costs its 16 header bytes.
    // The mask is counted in one cycle and priced in the next.
    reg  [3:0]  mask_count;
    reg  [3:0]  mask_streams;
    reg         both_halves;
    reg         no_samples;
    reg  [12:0] cost;
    integer     stream;

    always @(*) begin
        mask_count = 4'd0;
        for (stream = 0; stream < 8; stream = stream + 1)
            mask_count = mask_count + {3'd0, head_mask[stream]};
    end

    always @(posedge clk) begin
        mask_streams <= mask_count;
        both_halves  <= |head_mask[3:0] && |head_mask[7:4];
        no_samples   <= head_words == 9'd0;
    end

    always @(*) begin
        case (mask_streams)
            4'd1:                cost = 13'd4096;
            4'd2:                cost = 13'd2048;
            4'd3, 4'd4, 4'd5:    cost = 13'd1024;
            default:             cost = 13'd512;
        endcase
        if (both_halves)
            cost = cost << 1;
        if (no_samples)
            cost = 13'd16;
    end

    // The output stages are outside rst, which can assert between clock edges, so
    // their pops are held by a copy of it taken at an edge.
    reg paused;

    always @(posedge clk)
        paused <= rst;

    assign rdo_valid = offered && !rst;
    assign rdo_data  = word[31:0];
    assign head_drop = !paused && (spare_copy || (beat && first_beat));
    assign word_take = !paused && (stale_due || (beat && with_words));

    always @(posedge clk)
        if (flush)
            stale_due <= 1'b0;
        else
            stale_due <= stale && !word_take;

    always @(posedge clk)
        if (rst) begin
            offered          <= 1'b0;
            first_beat       <= 1'b0;
            remaining        <= 9'd0;
            bucket           <= 13'd0;
            payload          <= 13'd0;
            payload_less_two <= 13'd0;
            taken            <= 13'd0;
            taken_less_two   <= 13'd0;
            taking           <= 1'b0;
            tick             <= 3'd0;
            settled          <= 1'b0;
            settled_longer   <= 1'b0;
            candidate        <= 1'b0;
            with_words       <= 1'b0;
            rdo_last         <= 1'b1;
            rdo_words        <= 9'd0;
            rdo_block        <= 32'd0;
            rdo_first_sample <= 16'd0;
            rdo_stream_mask  <= 8'd0;
            rdo_flags        <= 8'd0;
        end else begin
            // 2 bytes every 5 cycles, 50 MB/s of SDRAM reads at 125 MHz
            tick   <= gain ? 3'd0 : tick + 3'd1;
            taking <= offer;
            if (offer) begin
                taken          <= payload;
                taken_less_two <= payload_less_two;
            end
            if (taking)
                bucket <= gain ? less_plus_two : less;
            else if (gain)
                bucket <= at_top ? BUCKET_SIZE : plus_two;

            // The offer is decided from flops over three cycles, which the
            // price of the head takes to reach payload. A head that was
            // complete in all three cannot have changed, because nothing is
            // popped while it is complete.
            payload          <= cost;
            payload_less_two <= cost - 13'd2;
            settled          <= !offered && complete;
            settled_longer   <= !offered && complete && settled;
            candidate        <= !offered && !offer && settled_longer && complete && !taking && bucket >= payload;

            if (offer) begin
                offered          <= 1'b1;
                first_beat       <= 1'b1;
                with_words       <= head_words != 9'd0;
                rdo_last         <= head_words <= 9'd1;
                remaining        <= head_words;
                rdo_words        <= head_words;
                rdo_block        <= head_block;
                rdo_first_sample <= {4'd0, head_sample};
                rdo_stream_mask  <= head_mask;
                rdo_flags        <= {6'd0, head_flags};
            end else if (beat) begin
                first_beat <= 1'b0;
                rdo_last   <= !with_words || remaining == 9'd2;
                remaining  <= remaining - 9'd1;
                if (rdo_last)
                    offered <= 1'b0;
            end
        end

endmodule
