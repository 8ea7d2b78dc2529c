module readout_command (
    input  wire        clk,
    input  wire        rst,

    input  wire        readout_req,
    input  wire [31:0] readout_first,
    input  wire [9:0]  readout_count,
    input  wire [7:0]  readout_mask,
    input  wire        capture_freeze,
    output reg         readout_busy,
    output reg         readout_cut,
    output reg         readout_done,
    output reg         freeze,

    output wire        command_request,
    output wire [51:0] command,
    input  wire        command_busy,
    input  wire        command_ack,

    input  wire        done_valid
);

    reg        sync_due;
    reg        request_due;
    reg        in_flight;
    reg [49:0] request_fields;

    // An sdram_clk reset resets both sides of the handshake, so it shows as
    // busy with nothing sent, or as a command that left without an answer.
    // Nothing is sent in that cycle, so that the next command carries the sync.
    wire peer_reset = (command_busy && !in_flight) || (in_flight && !command_busy && !command_ack);

    assign command_request = (sync_due || request_due) && !peer_reset;
    assign command         = {sync_due, request_due, request_fields};

    wire sent = command_request && !command_busy;

    always @(posedge clk)
        if (rst) begin
            sync_due       <= 1'b1;
            request_due    <= 1'b0;
            in_flight      <= 1'b0;
            request_fields <= 50'd0;
            readout_busy   <= 1'b0;
            readout_cut    <= 1'b0;
            readout_done   <= 1'b0;
            freeze         <= 1'b0;
        end else begin
            readout_done <= 1'b0;

            // The freeze is a level of its own, and a synchronizer carries it
            // into sdram_clk, so a release never waits for a command.
            freeze <= capture_freeze;

            if (sent) begin
                sync_due    <= 1'b0;
                request_due <= 1'b0;
                in_flight   <= 1'b1;
            end else if (command_ack || peer_reset) begin
                in_flight <= 1'b0;
            end

            // a readout already sent is cut, one not yet sent goes out after the sync
            if (peer_reset) begin
                sync_due <= 1'b1;
                if (readout_busy && !request_due) begin
                    readout_busy <= 1'b0;
                    readout_cut  <= 1'b1;
                end
            end else if (done_valid && readout_busy && !request_due) begin
                readout_busy <= 1'b0;
                readout_done <= 1'b1;
            end

            // a request during a readout is refused, as at the register port
            if (readout_req && !readout_busy) begin
                request_due    <= 1'b1;
                request_fields <= {readout_mask, readout_count, readout_first};
                readout_busy   <= 1'b1;
                readout_cut    <= 1'b0;
            end
        end

endmodule
