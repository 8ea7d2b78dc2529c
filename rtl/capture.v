module capture (
    input  wire        dsp_clk,
    input  wire        dsp_rst,

    input  wire [1:0]  tap_valid,
    input  wire [3:0]  tap_stream,
    input  wire [23:0] tap_index,
    input  wire [63:0] tap_data,
    input  wire [1:0]  tap_group_valid,
    input  wire [63:0] group_ms,
    input  wire [1:0]  numbered,
    input  wire [31:0] occasion_ms,
    input  wire        ms_tick,

    input  wire [31:0] readout_first,
    input  wire [9:0]  readout_count,
    input  wire [7:0]  readout_mask,
    input  wire        capture_freeze,
    input  wire        readout_req,
    output wire        readout_busy,
    output wire        readout_cut,
    output wire        readout_done,

    input  wire        sdram_clk,
    input  wire        sdram_rst,
    input  wire        ctrl_ready,
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [1:0]  req_bank,
    output wire [12:0] req_row,
    output wire [8:0]  req_column,
    output wire [9:0]  req_length,
    input  wire        wr_next,
    output wire [31:0] wr_data,
    input  wire        rd_valid,
    input  wire [31:0] rd_data,

    input  wire        eth_clk,
    input  wire        eth_rst,
    output wire        rdo_valid,
    input  wire        rdo_ready,
    output wire [31:0] rdo_data,
    output wire        rdo_last,
    output wire [8:0]  rdo_words,
    output wire [31:0] rdo_block,
    output wire [15:0] rdo_first_sample,
    output wire [7:0]  rdo_stream_mask,
    output wire [7:0]  rdo_flags
);

    // The millisecond numbers are registered on the way in, because they
    // come from the far side of the die. The feed holds its taps a cycle
    // longer to match.
    reg  [63:0] group_ms_in;
    reg  [1:0]  numbered_in;
    reg  [31:0] occasion_ms_in;
    reg         ms_tick_in;

    always @(posedge dsp_clk) begin
        if (dsp_rst)
            ms_tick_in <= 1'b0;
        else
            ms_tick_in <= ms_tick;
        group_ms_in    <= group_ms;
        numbered_in    <= numbered;
        occasion_ms_in <= occasion_ms;
    end

    // capture feed, one FIFO per group into sdram_clk
    wire [1:0]  entry_write;
    wire [71:0] entry_data;
    wire [1:0]  entry_full;
    wire [1:0]  entry_read;
    wire [71:0] entry_head;
    wire [1:0]  entry_empty;

    capture_feed feed (
        .clk             (dsp_clk),
        .rst             (dsp_rst),
        .tap_valid       (tap_valid),
        .tap_stream      (tap_stream),
        .tap_index       (tap_index),
        .tap_data        (tap_data),
        .tap_group_valid (tap_group_valid),
        .group_ms        (group_ms_in),
        .numbered        (numbered_in),
        .occasion_ms     (occasion_ms_in),
        .ms_tick         (ms_tick_in),
        .entry_write     (entry_write),
        .entry_data      (entry_data),
        .entry_full      (entry_full)
    );

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : group
            async_fifo #(.WIDTH(36), .LOG2DEPTH(10)) samples (
                .wr_clk   (dsp_clk),
                .wr_rst   (dsp_rst),
                .wr_en    (entry_write[g]),
                .wr_data  (entry_data[36*g +: 36]),
                .wr_full  (entry_full[g]),
                .rd_clk   (sdram_clk),
                .rd_rst   (sdram_rst),
                .rd_en    (entry_read[g]),
                .rd_data  (entry_head[36*g +: 36]),
                .rd_empty (entry_empty[g])
            );
        end
    endgenerate

    // readout command and freeze into sdram_clk, readout done back
    wire        command_request;
    wire [51:0] command;
    wire        command_busy;
    wire        command_ack;
    wire        command_valid;
    wire [51:0] command_word;
    wire        done_request;
    wire        done_busy;
    wire        done_valid;
    wire        freeze_level;
    wire        freeze;

    readout_command requests (
        .clk             (dsp_clk),
        .rst             (dsp_rst),
        .readout_req     (readout_req),
        .readout_first   (readout_first),
        .readout_count   (readout_count),
        .readout_mask    (readout_mask),
        .capture_freeze  (capture_freeze),
        .readout_busy    (readout_busy),
        .readout_cut     (readout_cut),
        .readout_done    (readout_done),
        .freeze          (freeze_level),
        .command_request (command_request),
        .command         (command),
        .command_busy    (command_busy),
        .command_ack     (command_ack),
        .done_valid      (done_valid)
    );

    cdc_handshake #(.WIDTH(52)) command_link (
        .src_clk   (dsp_clk),
        .src_rst   (dsp_rst),
        .src_req   (command_request),
        .src_data  (command),
        .src_busy  (command_busy),
        .src_ack   (command_ack),
        .dst_clk   (sdram_clk),
        .dst_rst   (sdram_rst),
        .dst_valid (command_valid),
        .dst_data  (command_word)
    );

    sync_bits #(.WIDTH(1)) freeze_bits (
        .clk (sdram_clk),
        .rst (sdram_rst),
        .in  (freeze_level),
        .out (freeze)
    );

    cdc_handshake #(.WIDTH(1)) done_link (
        .src_clk   (sdram_clk),
        .src_rst   (sdram_rst),
        .src_req   (done_request),
        .src_data  (1'b1),
        .src_busy  (done_busy),
        .src_ack   (),
        .dst_clk   (dsp_clk),
        .dst_rst   (dsp_rst),
        .dst_valid (done_valid),
        .dst_data  ()
    );

    // The readout FIFOs keep their datagrams through a reset of either side
    // alone and are flushed only while both sides are in reset. The output
    // stages of readout_tx follow the flush.
    wire eth_running;
    wire flush_done;
    reg  readout_flush;

    sync_bits #(.WIDTH(1)) eth_reset_bits (
        .clk (sdram_clk),
        .rst (eth_rst),
        .in  (1'b1),
        .out (eth_running)
    );

    always @(posedge sdram_clk)
        readout_flush <= sdram_rst && !eth_running;

    sync_bits #(.WIDTH(1)) flush_bits (
        .clk (eth_clk),
        .rst (readout_flush),
        .in  (1'b1),
        .out (flush_done)
    );

    // controller, tags and readout
    wire        data_write;
    wire [33:0] data_word;
    wire        data_full;
    wire        desc_write;
    wire [67:0] desc_word;
    wire        desc_full;

    capture_store store (
        .clk            (sdram_clk),
        .rst            (sdram_rst),
        .flush          (readout_flush),
        .entry          (entry_head),
        .entry_empty    (entry_empty),
        .entry_read     (entry_read),
        .command_valid  (command_valid),
        .command        (command_word),
        .freeze         (freeze),
        .done_request   (done_request),
        .done_busy      (done_busy),
        .ctrl_ready     (ctrl_ready),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_write      (req_write),
        .req_bank       (req_bank),
        .req_row        (req_row),
        .req_column     (req_column),
        .req_length     (req_length),
        .wr_next        (wr_next),
        .wr_data        (wr_data),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .data_write     (data_write),
        .data_word      (data_word),
        .data_full      (data_full),
        .desc_write     (desc_write),
        .desc_word      (desc_word),
        .desc_full      (desc_full)
    );

    // readout FIFO, words and the descriptors written after them
    wire [33:0] data_head;
    wire        data_empty;
    wire        data_read;
    wire [67:0] desc_head;
    wire        desc_empty;
    wire        desc_read;

    async_fifo #(.WIDTH(34), .LOG2DEPTH(10)) readout_words (
        .wr_clk   (sdram_clk),
        .wr_rst   (readout_flush),
        .wr_en    (data_write),
        .wr_data  (data_word),
        .wr_full  (data_full),
        .rd_clk   (eth_clk),
        .rd_rst   (1'b0),
        .rd_en    (data_read),
        .rd_data  (data_head),
        .rd_empty (data_empty)
    );

    async_fifo #(.WIDTH(68), .LOG2DEPTH(2)) readout_descriptors (
        .wr_clk   (sdram_clk),
        .wr_rst   (readout_flush),
        .wr_en    (desc_write),
        .wr_data  (desc_word),
        .wr_full  (desc_full),
        .rd_clk   (eth_clk),
        .rd_rst   (1'b0),
        .rd_en    (desc_read),
        .rd_data  (desc_head),
        .rd_empty (desc_empty)
    );

    readout_tx transmit (
        .clk              (eth_clk),
        .rst              (eth_rst),
        .flush            (!flush_done),
        .desc             (desc_head),
        .desc_empty       (desc_empty),
        .desc_read        (desc_read),
        .data             (data_head),
        .data_empty       (data_empty),
        .data_read        (data_read),
        .rdo_valid        (rdo_valid),
        .rdo_ready        (rdo_ready),
        .rdo_data         (rdo_data),
        .rdo_last         (rdo_last),
        .rdo_words        (rdo_words),
        .rdo_block        (rdo_block),
        .rdo_first_sample (rdo_first_sample),
        .rdo_stream_mask  (rdo_stream_mask),
        .rdo_flags        (rdo_flags)
    );

endmodule
