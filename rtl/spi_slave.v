module spi_slave #(
    parameter integer READ_LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    output wire        spi_miso_oe,

    output reg  [14:0] bus_addr,
    output reg  [31:0] bus_wdata,
    output reg         bus_we,
    output reg         bus_re,
    input  wire [31:0] bus_rdata
);

    localparam [1:0] WAIT_HIGH = 2'd0,
                     IDLE      = 2'd1,
                     SHIFT     = 2'd2,
                     HOLD      = 2'd3;

    // pin synchronizers carry no reset, so the pins are seen true at release
    reg [2:0] sclk_sync;
    reg [2:0] cs_sync;
    reg [2:0] mosi_sync;
    reg       sclk_last;

    always @(posedge clk) begin
        sclk_sync <= {sclk_sync[1:0], spi_sclk};
        cs_sync   <= {cs_sync[1:0], spi_cs_n};
        mosi_sync <= {mosi_sync[1:0], spi_mosi};
        sclk_last <= sclk_sync[2];
    end

    wire sclk_rise = sclk_sync[2] & ~sclk_last;
    wire cs_high   = cs_sync[2];

    assign spi_miso_oe = ~spi_cs_n;

    reg [1:0]  state;
    reg [5:0]  count;
    reg [30:0] shift_in;
    reg        read;
    reg [31:0] read_hold;
    reg [31:0] read_shift;
    reg [READ_LATENCY-1:0] read_wait;
    reg        read_issue;

    // decisions for the next rising edge, kept with the count
    reg        next_is_address;
    reg        next_is_first_data;
    reg        next_is_data;
    reg        next_is_last;

    wire [5:0] count_next = count + 6'd1;

    // The shift registers carry no reset. A frame shifts in its own address
    // before it is decoded, and read data goes out only with the read bit.
    always @(posedge clk) begin
        if (read_wait[READ_LATENCY-1])
            read_hold <= bus_rdata;
        if (state == SHIFT && !cs_high && sclk_rise) begin
            shift_in <= {shift_in[29:0], mosi_sync[2]};
            if (next_is_first_data)
                read_shift <= {read_hold[30:0], 1'b0};
            else if (next_is_data)
                read_shift <= {read_shift[30:0], 1'b0};
            if (next_is_last)
                bus_wdata <= {shift_in[30:0], mosi_sync[2]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state      <= WAIT_HIGH;
            count      <= 6'd0;
            read       <= 1'b0;
            read_wait  <= {READ_LATENCY{1'b0}};
            read_issue <= 1'b0;
            next_is_address    <= 1'b0;
            next_is_first_data <= 1'b0;
            next_is_data       <= 1'b0;
            next_is_last       <= 1'b0;
            spi_miso   <= 1'b0;
            bus_addr   <= 15'd0;
            bus_we     <= 1'b0;
            bus_re     <= 1'b0;
        end else begin
            bus_we     <= 1'b0;
            read_issue <= 1'b0;
            bus_re     <= read_issue;
            read_wait  <= {read_wait[READ_LATENCY-2:0], bus_re};

            case (state)
                // a frame that began in reset is skipped whole
                WAIT_HIGH: begin
                    if (cs_high)
                        state <= IDLE;
                end

                IDLE: begin
                    count    <= 6'd0;
                    spi_miso <= 1'b0;
                    next_is_address    <= 1'b0;
                    next_is_first_data <= 1'b0;
                    next_is_data       <= 1'b0;
                    next_is_last       <= 1'b0;
                    if (!cs_high)
                        state <= SHIFT;
                end

                SHIFT: begin
                    if (cs_high) begin
                        spi_miso <= 1'b0;
                        state    <= IDLE;
                    end else if (sclk_rise) begin
                        count    <= count_next;
                        next_is_address    <= count_next == 6'd15;
                        next_is_first_data <= count_next == 6'd23;
                        next_is_data       <= count_next >= 6'd24 && count_next <= 6'd54;
                        next_is_last       <= count_next == 6'd55;

                        // the address leads the read strobe by a cycle so it can be decoded ahead
                        if (next_is_address) begin
                            read       <= shift_in[14];
                            bus_addr   <= {shift_in[13:0], mosi_sync[2]};
                            read_issue <= shift_in[14];
                        end

                        // miso moves on the rising edge, half a period ahead of the host sample
                        if (next_is_first_data)
                            spi_miso <= read & read_hold[31];
                        else if (next_is_data)
                            spi_miso <= read & read_shift[31];
                        else
                            spi_miso <= 1'b0;

                        if (next_is_last) begin
                            bus_we <= ~read;
                            state  <= HOLD;
                        end
                    end
                end

                HOLD: begin
                    spi_miso <= 1'b0;
                    if (cs_high)
                        state <= IDLE;
                end

                default: state <= WAIT_HIGH;
            endcase
        end
    end

endmodule
