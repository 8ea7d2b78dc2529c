module capture_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    // bits 34:33 of each entry are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0] entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]  entry_empty,
    output wire [1:0]  entry_read,

    input  wire        command_valid,
    input  wire [51:0] command,
    input  wire        freeze,
    output wire        done_request,
    input  wire        done_busy,

    input  wire        ctrl_ready,
    output wire        req_valid,
    input  wire        req_ready,
    output reg         req_write,
    output reg  [1:0]  req_bank,
    output reg  [12:0] req_row,
    output reg  [8:0]  req_column,
    output reg  [9:0]  req_length,
    input  wire        wr_next,
    output wire [31:0] wr_data,
    input  wire        rd_valid,
    input  wire [31:0] rd_data,

    output wire        data_write,
    output wire [33:0] data_word,
    input  wire        data_full,
    output wire        desc_write,
    output wire [67:0] desc_word,
    input  wire        desc_full
);

    // command fields
    wire        command_sync    = command[51];
    wire        command_request = command[50];

    reg         synced;
    reg         swept;
    reg  [10:0] sweep_address;
    reg         queued;
    reg  [31:0] queued_first;
    reg  [9:0]  queued_count;
    reg  [7:0]  queued_mask;
    reg         orphan;
    reg         done_due;

    // The controller's ready is registered before any use, and so is the
    // run flag of the writers, to keep both off the FIFO read enables.
    reg         controller_ready;
    reg         capture_on;

    wire        reader_busy;
    wire        reader_finished;
    wire        enabled      = synced && swept && controller_ready;
    wire        capture_run  = enabled && !freeze;
    wire        reader_start = queued && !reader_busy && enabled;

    always @(posedge clk)
        if (rst) begin
            controller_ready <= 1'b0;
            capture_on       <= 1'b0;
        end else begin
            controller_ready <= ctrl_ready;
            capture_on       <= capture_run;
        end

    // after a reset of this side every command is ignored until one marked sync arrives
    wire        accepted     = command_valid && (command_sync || synced);

    assign done_request = done_due;

    always @(posedge clk)
        if (rst) begin
            synced        <= 1'b0;
            swept         <= 1'b0;
            sweep_address <= 11'd0;
            queued        <= 1'b0;
            queued_first  <= 32'd0;
            queued_count  <= 10'd0;
            queued_mask   <= 8'd0;
            orphan        <= 1'b0;
            done_due      <= 1'b0;
        end else begin
            if (!swept) begin
                sweep_address <= sweep_address + 11'd1;
                if (sweep_address == 11'd2047)
                    swept <= 1'b1;
            end

            if (reader_start)
                queued <= 1'b0;
            if (accepted) begin
                synced <= 1'b1;
                if (command_request) begin
                    queued       <= 1'b1;
                    queued_first <= command[31:0];
                    queued_count <= command[41:32];
                    queued_mask  <= command[49:42];
                end
            end

            // a readout that outlives a dsp_clk reset runs on, but reports no done
            if (done_due && !done_busy)
                done_due <= 1'b0;
            if (reader_finished) begin
                if (!orphan)
                    done_due <= 1'b1;
                orphan <= 1'b0;
            end else if (accepted && command_sync && reader_busy) begin
                orphan <= 1'b1;
            end
        end

    // writers
    wire        tag_write0, tag_write1;
    wire [9:0]  tag_slot0, tag_slot1;
    wire [32:0] tag_value0, tag_value1;
    wire        want0, want1, ready0, ready1;
    wire [1:0]  bank0, bank1;
    wire [12:0] row0, row1;
    wire        open0, open1;
    wire [31:0] word0, word1;
    wire        pick0, pick1;
    reg         write_owner;

    wire        tag_taken0 = swept && tag_write0;
    wire        tag_taken1 = swept && tag_write1 && !tag_write0;

    capture_writer #(.GROUP(0)) writer0 (
        .clk         (clk),
        .rst         (rst),
        .run         (capture_on),
        .entry       ({entry[35], entry[32:0]}),
        .entry_empty (entry_empty[0]),
        .entry_read  (entry_read[0]),
        .tag_write   (tag_write0),
        .tag_slot    (tag_slot0),
        .tag_value   (tag_value0),
        .tag_taken   (tag_taken0),
        .burst_want  (want0),
        .burst_ready (ready0),
        .burst_bank  (bank0),
        .burst_row   (row0),
        .burst_taken (pick0),
        .burst_open  (open0),
        .word_next   (wr_next && !write_owner),
        .word        (word0)
    );

    capture_writer #(.GROUP(1)) writer1 (
        .clk         (clk),
        .rst         (rst),
        .run         (capture_on),
        .entry       ({entry[71], entry[68:36]}),
        .entry_empty (entry_empty[1]),
        .entry_read  (entry_read[1]),
        .tag_write   (tag_write1),
        .tag_slot    (tag_slot1),
        .tag_value   (tag_value1),
        .tag_taken   (tag_taken1),
        .burst_want  (want1),
        .burst_ready (ready1),
        .burst_bank  (bank1),
        .burst_row   (row1),
        .burst_taken (pick1),
        .burst_open  (open1),
        .word_next   (wr_next && write_owner),
        .word        (word1)
    );

    // readout
    wire        read_ready;
    wire [1:0]  read_bank;
    wire [12:0] read_row;
    wire [8:0]  read_column;
    wire [9:0]  read_length;
    wire        pick_read;
    wire        tag_read;
    wire [10:0] tag_read_address;
    reg  [32:0] tag_out;
    reg         clash_out;

    readout_reader reader (
        .clk         (clk),
        .rst         (rst),
        .flush       (flush),
        .start       (reader_start),
        .first       (queued_first),
        .count       (queued_count),
        .mask        (queued_mask),
        .busy        (reader_busy),
        .finished    (reader_finished),
        .read_ready  (read_ready),
        .read_bank   (read_bank),
        .read_row    (read_row),
        .read_column (read_column),
        .read_length (read_length),
        .read_taken  (pick_read),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .tag_read    (tag_read),
        .tag_address (tag_read_address),
        .tag_data    (tag_out),
        .tag_clash   (clash_out),
        .data_write  (data_write),
        .data_word   (data_word),
        .data_full   (data_full),
        .desc_write  (desc_write),
        .desc_word   (desc_word),
        .desc_full   (desc_full)
    );

    // Tags, {complete, block} per half and slot, cleared by the sweep after a
    // reset. A read that meets a write is flagged by clash, so the RAM may
    // return anything then.
    (* no_rw_check *)
    reg  [32:0] tags [0:2047];
    reg  [32:0] tag_word;
    reg         clash;

    wire        tag_enable  = !rst && (!swept || tag_taken0 || tag_taken1);
    wire [10:0] tag_address = !swept ? sweep_address : tag_taken0 ? {1'b0, tag_slot0} : {1'b1, tag_slot1};
    wire [32:0] tag_value   = !swept ? 33'd0 : tag_taken0 ? tag_value0 : tag_value1;

    // A tag reaches the RAM a cycle after it is taken, from registers. The
    // writers wait far longer than that before the first or after the last
    // row of a half, and the reader checks the tags before and after its
    // rows, so the delay changes no flag.
    reg         tag_store;
    reg  [10:0] tag_store_address;
    reg  [32:0] tag_store_value;

    always @(posedge clk) begin
        tag_store         <= tag_enable;
        tag_store_address <= tag_address;
        tag_store_value   <= tag_value;
    end

    // a read of the address written in the same cycle counts as a mismatch
    always @(posedge clk) begin
        if (tag_store)
            tags[tag_store_address] <= tag_store_value;
        if (tag_read)
            tag_word <= tags[tag_read_address];
        tag_out   <= tag_word;
        clash     <= tag_read && tag_store && tag_store_address == tag_read_address;
        clash_out <= clash;
    end

    // Requests. Capture goes first whenever a writer wants a burst, and the
    // two writers take turns, so that a zero half of one group cannot hold
    // back the rows of the other.
    reg  request;
    reg  last_writer;

    // A read is chosen only while the controller stands idle with nothing
    // asked of it, which also means that it is ready. A read chosen during a
    // burst would be taken at its end ahead of a row that became ready in the
    // meantime.
    reg  port_idle;

    always @(posedge clk)
        if (rst)
            port_idle <= 1'b0;
        else
            port_idle <= req_ready && !request;

    // The writers' offers are registered, so an offer is a cycle old when it
    // is picked. A writer withdraws its offer in the cycle in which it would
    // leave the row, and it leaves only when it is not picked then, so a
    // picked offer is always still open.
    reg         offer0, offer1;
    reg         wants0, wants1;
    reg  [1:0]  offer_bank0, offer_bank1;
    reg  [12:0] offer_row0, offer_row1;

    always @(posedge clk) begin
        if (rst) begin
            offer0 <= 1'b0;
            offer1 <= 1'b0;
            wants0 <= 1'b0;
            wants1 <= 1'b0;
        end else begin
            offer0 <= ready0 && !pick0;
            offer1 <= ready1 && !pick1;
            wants0 <= want0 && !pick0;
            wants1 <= want1 && !pick1;
        end
        offer_bank0 <= bank0;
        offer_bank1 <= bank1;
        offer_row0  <= row0;
        offer_row1  <= row1;
    end

    wire free    = !request && controller_ready && !rst;
    wire writing = open0 || open1;

    // An offer implies a want, so a read is never picked beside an offer,
    // and the fields below are chosen from the offers alone to keep the
    // picks out of their data paths.
    wire offered = offer0 || offer1;
    wire second  = offer1 && (!offer0 || !last_writer);

    assign pick0     = free && !writing && offer0 && !second;
    assign pick1     = free && !writing && second;
    assign pick_read = !request && port_idle && read_ready && !wants0 && !wants1;

    assign req_valid = request && !rst;
    assign wr_data   = write_owner ? word1 : word0;

    always @(posedge clk)
        if (rst) begin
            request     <= 1'b0;
            req_write   <= 1'b0;
            req_bank    <= 2'd0;
            req_row     <= 13'd0;
            req_column  <= 9'd0;
            req_length  <= 10'd0;
            last_writer <= 1'b0;
            write_owner <= 1'b0;
        end else if (request) begin
            if (req_ready)
                request <= 1'b0;
        end else if (pick0 || pick1 || pick_read) begin
            request    <= 1'b1;
            req_write  <= offered;
            req_bank   <= !offered ? read_bank : second ? offer_bank1 : offer_bank0;
            req_row    <= !offered ? read_row : second ? offer_row1 : offer_row0;
            req_column <= offered ? 9'd0 : read_column;
            req_length <= offered ? 10'd512 : read_length;
            if (offered) begin
                last_writer <= second;
                write_owner <= second;
            end
        end

endmodule
