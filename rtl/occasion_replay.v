module occasion_replay (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  replay_req,
    input  wire [1:0]  cur_valid,
    input  wire [63:0] cur_freq,
    input  wire [63:0] cur_drift,
    input  wire [63:0] cur_retune_ms,
    input  wire [23:0] cur_retune_index,
    input  wire [63:0] now_ms,
    output reg  [1:0]  replay_valid,
    output reg  [63:0] replay_freq,
    output reg  [63:0] replay_drift
);

    localparam [2:0] IDLE    = 3'd0,
                     DELTA   = 3'd1,
                     ELAPSED = 3'd2,
                     TRIM    = 3'd3,
                     MULTIPLY = 3'd4,
                     SUM     = 3'd5;

    reg [2:0]  state;
    reg [1:0]  pending;
    reg        group;

    reg        valid;
    reg [31:0] freq;
    reg [31:0] drift;
    reg [31:0] delta;
    reg [11:0] index;
    reg [15:0] delta_ms;
    reg [31:0] elapsed_raw;
    reg [15:0] index_samples;

    reg [32:0] acc_high;
    reg [31:0] acc_low;
    reg [5:0]  count;
    integer    g;

    wire        pick = pending[0] ? 1'b0 : 1'b1;
    wire [32:0] partial = acc_low[0] ? acc_high + {drift[31], drift} : acc_high;
    wire [31:0] advance = {acc_high[23:0], acc_low[31:24]};

    // the arithmetic is loaded in IDLE before every use and carries no reset
    always @(posedge clk) begin
        case (state)
            IDLE: begin
                freq  <= cur_freq[pick*32 +: 32];
                drift <= cur_drift[pick*32 +: 32];
                delta <= now_ms[pick*32 +: 32] - cur_retune_ms[pick*32 +: 32];
                index <= cur_retune_index[pick*12 +: 12];
            end

            // elapsed time saturates at 65,535 ms
            DELTA: begin
                if (delta[31])
                    delta_ms <= 16'd0;
                else if (delta[31:16] != 16'd0)
                    delta_ms <= 16'hffff;
                else
                    delta_ms <= delta[15:0];
                index_samples <= {1'b0, index, 3'b000} + {2'b00, index, 2'b00};
            end

            ELAPSED: elapsed_raw <= {1'b0, delta_ms, 15'd0} - {5'd0, delta_ms, 11'd0};

            // 30,720 link samples per ms, 12 per decimated index
            TRIM: begin
                if (elapsed_raw < {16'd0, index_samples})
                    acc_low <= 32'd0;
                else
                    acc_low <= elapsed_raw - {16'd0, index_samples};
                acc_high <= 33'd0;
                if (!valid) begin
                    freq  <= 32'd0;
                    drift <= 32'd0;
                end
            end

            MULTIPLY: begin
                acc_high <= {partial[32], partial[32:1]};
                acc_low  <= {partial[0], acc_low[31:1]};
            end

            // one enable per group rather than an index, which cost a multiplexer per bit
            SUM: begin
                for (g = 0; g < 2; g = g + 1) begin
                    if (group == g[0]) begin
                        replay_freq[g*32 +: 32]  <= freq + advance;
                        replay_drift[g*32 +: 32] <= drift;
                    end
                end
            end

            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            pending      <= 2'b00;
            group        <= 1'b0;
            valid        <= 1'b0;
            count        <= 6'd0;
            replay_valid <= 2'b00;
        end else begin
            replay_valid <= 2'b00;

            case (state)
                IDLE: begin
                    if (pending != 2'b00) begin
                        group   <= pick;
                        valid   <= cur_valid[pick];
                        pending[pick] <= 1'b0;
                        state   <= DELTA;
                    end
                end

                DELTA: state <= ELAPSED;

                ELAPSED: state <= TRIM;

                TRIM: begin
                    count <= 6'd0;
                    state <= MULTIPLY;
                end

                MULTIPLY: begin
                    count <= count + 6'd1;
                    if (count == 6'd31)
                        state <= SUM;
                end

                SUM: begin
                    replay_valid[group] <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase

            if (replay_req[0])
                pending[0] <= 1'b1;
            if (replay_req[1])
                pending[1] <= 1'b1;
        end
    end

endmodule
