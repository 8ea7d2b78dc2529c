module mdio_master (
    input  wire        clk,
    input  wire        rst,

    input  wire [14:0] bus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        bus_we,
    input  wire        bus_re,
    output reg  [31:0] unit_rdata,
    output reg         phy_event,
    output reg         done_event,

    output reg         mdc,
    inout  wire        mdio,
    output reg         phy_reset_n,
    input  wire        phy_int_n
);

    localparam [14:0] A_MDIO_COMMAND = 15'h0310,
                      A_MDIO_STATUS  = 15'h0311,
                      A_PHY_CTRL     = 15'h0312;

    // mdc is dsp_clk / 48, low in phases 0 to 23 and high in 24 to 47
    localparam [5:0] LAST_PHASE = 6'd47;
    localparam [5:0] RISE_PHASE = 6'd24;

    // The pin passes a two-flop synchronizer, so the value it had one cycle
    // before the rising edge of mdc reaches its output in the first high cycle.
    localparam [5:0] SAMPLE_PHASE = 6'd24;

    // the master drives 46 bits of a read and all 64 of a write
    localparam [5:0] READ_RELEASE = 6'd46;
    localparam [5:0] FIRST_DATA   = 6'd48;

    wire mdio_sync;
    wire int_sync;

    sync_bits mdio_bits (
        .clk (clk),
        .rst (rst),
        .in  (mdio),
        .out (mdio_sync)
    );

    sync_bits int_bits (
        .clk (clk),
        .rst (rst),
        .in  (phy_int_n),
        .out (int_sync)
    );

    // writes, registered where they arrive and decoded into one-hot selects
    reg        write_strobe;
    reg        command_select;
    reg        control_select;
    reg [26:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_strobe <= 1'b0;
        else
            write_strobe <= bus_we;
        command_select <= bus_addr == A_MDIO_COMMAND;
        control_select <= bus_addr == A_PHY_CTRL;
        write_data     <= bus_wdata[26:0];
    end

    // registers
    reg        busy;
    reg        refused;
    reg        phy_hold;
    reg [15:0] read_data;

    wire command_write = write_strobe && command_select;
    wire control_write = write_strobe && control_select;
    wire start         = command_write && !busy;

    always @(posedge clk)
        if (rst) begin
            unit_rdata <= 32'd0;
            refused    <= 1'b0;
            phy_hold   <= 1'b0;
        end else begin
            if (bus_re)
                case (bus_addr)
                    A_MDIO_STATUS: unit_rdata <= {read_data, 14'd0, refused, busy};
                    A_PHY_CTRL:    unit_rdata <= {31'd0, phy_hold};
                    default:       unit_rdata <= 32'd0;
                endcase
            if (command_write)
                refused <= busy;
            if (control_write)
                phy_hold <= write_data[0];
        end

    // frame
    reg [62:0] shift;
    reg        read;
    reg [5:0]  bit_count;
    reg [5:0]  phase;
    reg        drive;
    reg        mdio_out;

    assign mdio = drive ? mdio_out : 1'bz;

    wire last_phase = phase == LAST_PHASE;

    always @(posedge clk)
        if (rst) begin
            busy       <= 1'b0;
            read       <= 1'b0;
            bit_count  <= 6'd0;
            phase      <= 6'd0;
            shift      <= 63'd0;
            read_data  <= 16'd0;
            mdc        <= 1'b0;
            drive      <= 1'b0;
            mdio_out   <= 1'b1;
            done_event <= 1'b0;
        end else begin
            done_event <= 1'b0;

            if (start) begin
                busy      <= 1'b1;
                read      <= write_data[26];
                bit_count <= 6'd0;
                phase     <= 6'd0;
                // the frame after its first bit: preamble, start 01, op 10 read or 01 write,
                // addresses, turnaround 10 and data
                shift     <= {31'h7FFFFFFF, 2'b01, write_data[26], ~write_data[26], write_data[25:21],
                              write_data[20:16], 2'b10, write_data[15:0]};
                drive     <= 1'b1;
                mdio_out  <= 1'b1;
            end else if (busy) begin
                phase <= last_phase ? 6'd0 : phase + 6'd1;
                mdc   <= phase + 6'd1 >= RISE_PHASE && !last_phase;

                if (phase == SAMPLE_PHASE && read && bit_count >= FIRST_DATA)
                    read_data <= {read_data[14:0], mdio_sync};

                if (last_phase) begin
                    bit_count <= bit_count + 6'd1;
                    shift     <= {shift[61:0], 1'b0};
                    mdio_out  <= shift[62];
                    if (read && bit_count + 6'd1 == READ_RELEASE)
                        drive <= 1'b0;
                    if (bit_count == 6'd63) begin
                        busy       <= 1'b0;
                        drive      <= 1'b0;
                        mdio_out   <= 1'b1;
                        done_event <= 1'b1;
                    end
                end
            end
        end

    // The interrupt synchronizer clears to zero, which reads as a low line,
    // so events wait until it has filled after a reset.
    reg [1:0] int_settle;

    always @(posedge clk)
        if (rst) begin
            phy_reset_n <= 1'b0;
            int_settle  <= 2'd0;
            phy_event   <= 1'b0;
        end else begin
            // a write reaches the pin in the same cycle as phy_hold
            if (control_write)
                phy_reset_n <= !write_data[0];
            else
                phy_reset_n <= !phy_hold;
            if (int_settle != 2'd3)
                int_settle <= int_settle + 2'd1;
            phy_event <= int_settle == 2'd3 && !int_sync;
        end

endmodule
