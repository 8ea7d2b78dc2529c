module stream_summary (
    input  wire        clk,
    input  wire        rst,
    input  wire        rec_fill,
    input  wire [1:0]  rec_fill_id,
    input  wire        claim,
    input  wire [2:0]  claim_stream,
    input  wire [1:0]  claim_record,
    input  wire        claim_valid,
    output reg  [31:0] rec_streams_all,
    output reg  [3:0]  rec_streams_any_invalid
);

    // every window of a record passes one claim, valid or not
    always @(posedge clk) begin
        if (rst) begin
            rec_streams_all <= 32'd0;
            rec_streams_any_invalid <= 4'd0;
        end else begin
            if (claim && !claim_valid) begin
                rec_streams_all[{claim_record, claim_stream}] <= 1'b0;
                rec_streams_any_invalid[claim_record] <= 1'b1;
            end

            // a record is filled before any of its windows is claimed
            if (rec_fill) begin
                rec_streams_all[8*rec_fill_id +: 8] <= 8'hff;
                rec_streams_any_invalid[rec_fill_id] <= 1'b0;
            end
        end
    end

endmodule
