module regfile #(
    parameter integer OFFSETS = 21
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         por_rst,

    input  wire [14:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    input  wire         bus_we,
    input  wire         bus_re,
    output reg  [31:0]  bus_rdata,

    input  wire [1:0]   link_locked,
    input  wire [1:0]   group_valid,
    input  wire [1:0]   pll_locked,
    input  wire         schedule_running,
    input  wire [31:0]  occasion_ms,

    input  wire [31:0]  link_a_errors,
    input  wire [31:0]  link_a_resyncs,
    input  wire [31:0]  link_b_errors,
    input  wire [31:0]  link_b_resyncs,
    input  wire [31:0]  reports_sent,
    input  wire [31:0]  dropped_count,

    input  wire         report_sent,
    input  wire         commit_done,
    input  wire [1:0]   link_lost,
    input  wire         occasion_dropped,
    input  wire [3:0]   unit_events,
    output reg          host_irq,

    output wire [5:0]   domain_reset,

    output reg  [10:0]  sched_period,
    output reg  [31:0]  sched_start,
    output reg  [4:0]   sched_length,
    output wire [63:0]  sched_sequence,
    output reg          commit_req,
    input  wire         commit_busy,
    input  wire [31:0]  commit_status,
    input  wire [7:0]   shadow_addr,
    output wire         shadow_stall,
    output wire [31:0]  shadow_data,

    output wire [62:0]  lane_delay_a,
    output wire [62:0]  lane_delay_b,
    output reg  [1:0]   lane_delay_write,
    output reg  [15:0]  lane_pattern,
    output reg  [1:0]   lane_check_start,
    output reg  [15:0]  lane_check_length,
    input  wire [1:0]   lane_check_running,
    input  wire [1:0]   lane_check_valid,
    input  wire [31:0]  lane_counts_a,
    input  wire [31:0]  lane_counts_b,

    output reg          mac_enable,
    output reg  [47:0]  board_mac,
    output reg  [47:0]  host_mac,
    output reg  [31:0]  board_ip,
    output reg  [31:0]  host_ip,
    output reg  [15:0]  report_port,
    output reg  [15:0]  readout_port,

    output reg  [31:0]  readout_first,
    output reg  [9:0]   readout_count,
    output reg  [7:0]   readout_mask,
    output reg          capture_freeze,
    output reg          readout_req,
    input  wire         readout_busy,
    input  wire         readout_cut,

    output reg  [59:0]  unit_addr,
    output reg  [31:0]  unit_wdata,
    output reg  [1:0]   unit_we,
    output reg  [2:0]   unit_re,
    input  wire [31:0]  unit_rdata
);

    localparam [31:0] ID_VALUE    = 32'h50524348;
    localparam [7:0]  BUILD_OFFSETS = OFFSETS[7:0];
    localparam [7:0]  FORMAT      = 8'd1;

    localparam [14:0] A_ID            = 15'h0000,
                      A_BUILD         = 15'h0001,
                      A_STATUS        = 15'h0002,
                      A_RESET         = 15'h0003,
                      A_IRQ_STATUS    = 15'h0004,
                      A_IRQ_ENABLE    = 15'h0005,
                      A_OCCASION_MS   = 15'h0006,
                      A_SCHED_PERIOD  = 15'h0010,
                      A_SCHED_START   = 15'h0011,
                      A_SCHED_LENGTH  = 15'h0012,
                      A_COMMIT        = 15'h0013,
                      A_COMMIT_STATUS = 15'h0014,
                      A_DROPPED       = 15'h0015,
                      A_LINK_A_ERRORS = 15'h0220,
                      A_LINK_A_RESYNC = 15'h0221,
                      A_LINK_B_ERRORS = 15'h0222,
                      A_LINK_B_RESYNC = 15'h0223,
                      A_LANE_PATTERN  = 15'h0224,
                      A_LANE_CHECK    = 15'h0225,
                      A_LANE_STATUS   = 15'h0226,
                      A_LANE_COUNTS_A = 15'h0227,
                      A_LANE_COUNTS_B = 15'h0228,
                      A_MAC_CTRL      = 15'h0300,
                      A_BOARD_MAC_HI  = 15'h0301,
                      A_BOARD_MAC_LO  = 15'h0302,
                      A_HOST_MAC_HI   = 15'h0303,
                      A_HOST_MAC_LO   = 15'h0304,
                      A_BOARD_IP      = 15'h0305,
                      A_HOST_IP       = 15'h0306,
                      A_PORTS         = 15'h0307,
                      A_REPORTS_SENT  = 15'h0308,
                      A_READOUT_FIRST = 15'h0400,
                      A_READOUT_COUNT = 15'h0401,
                      A_READOUT_MASK  = 15'h0402,
                      A_READOUT_CTRL  = 15'h0403,
                      A_READOUT_START = 15'h0404,
                      A_READOUT_STATE = 15'h0405;

    // bus inputs, registered where they arrive. keep on this process and on
    // the unit copies below holds the copies apart: yosys merges two
    // registers of the same input unless both carry keep.
    reg         write_strobe;
    reg         read_strobe;
    reg  [14:0] address_in;
    reg  [31:0] write_data;

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
        end else begin
            write_strobe <= bus_we;
            read_strobe  <= bus_re;
        end
        address_in <= bus_addr;
        write_data <= bus_wdata;
    end

    // The four register units (MDIO, flash, receive, identity) take the bus
    // from registers, because they sit far from the host port, so their read
    // data arrives two cycles after bus_re. Each unit has its own copy, which
    // keep holds apart, so that synthesis shares no address decode between
    // units placed apart. The receive and identity units take no writes and
    // the identity unit no strobe.
    reg [59:0] unit_address_copy;
    reg [2:0]  unit_read_copy;
    reg [1:0]  unit_write_copy;

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            unit_read_copy  <= 3'd0;
            unit_write_copy <= 2'd0;
        end else begin
            unit_read_copy  <= {3{bus_re}};
            unit_write_copy <= {2{bus_we}};
        end
        unit_address_copy <= {4{bus_addr}};
        unit_wdata        <= bus_wdata;
    end

    always @(*) begin
        unit_addr = unit_address_copy;
        unit_re   = unit_read_copy;
        unit_we   = unit_write_copy;
    end

    // The address leads the read strobe by a cycle, so the selects below are
    // registered in the cycle in which read_strobe is set.
    wire beam_area     = (address_in[14:8] == 7'h01) && (address_in[3:0] < 4'd10);
    wire sequence_area = (address_in[14:4] == 11'h002);
    wire lane_a_area   = (address_in[14:4] == 11'h020) && (address_in[3:0] < 4'd9);
    wire lane_b_area   = (address_in[14:4] == 11'h021) && (address_in[3:0] < 4'd9);
    wire shadow_area   = beam_area || sequence_area || address_in == A_SCHED_PERIOD ||
                         address_in == A_SCHED_START || address_in == A_SCHED_LENGTH;
    wire network_area  = (address_in[14:4] == 11'h030) && (address_in[3:0] >= 4'd1) && (address_in[3:0] <= 4'd7);
    wire shadow_open   = ~commit_busy;
    wire net_open      = ~mac_enable;

    // host-written registers keep a copy in the RAM, which serves their reads
    reg [2:0] copy_page;
    reg       copy_hit;
    always @(*) begin
        copy_page = 3'd0;
        copy_hit  = 1'b0;
        case (address_in[14:4])
            11'h001: begin copy_page = 3'd1; copy_hit = (address_in[3:0] == 4'h0) || (address_in[3:0] == 4'h1) || (address_in[3:0] == 4'h2); end
            11'h002: begin copy_page = 3'd2; copy_hit = 1'b1; end
            11'h020: begin copy_page = 3'd3; copy_hit = lane_a_area; end
            11'h021: begin copy_page = 3'd4; copy_hit = lane_b_area; end
            11'h030: begin copy_page = 3'd5; copy_hit = (address_in[3:0] <= 4'd7); end
            11'h040: begin copy_page = 3'd6; copy_hit = (address_in[3:0] <= 4'd3); end
            11'h000: begin copy_page = 3'd7; copy_hit = (address_in[3:0] == 4'h5); end
            11'h022: begin copy_page = 3'd0; copy_hit = (address_in[3:0] == 4'h4); end
            default: ;
        endcase
    end

    // Stored values keep only their own bits. The mask is decoded from a
    // registered page, a cycle later than the selects, because in one cycle
    // the decode took seven logic levels. A host write reaches the EBR a
    // cycle later to match, as the bus sets the address only a cycle ahead.
    wire [3:0] field = address_in[3:0];
    reg        mask_beam;
    reg  [2:0] mask_page;
    reg  [3:0] mask_field;

    always @(posedge clk) begin
        mask_beam  <= beam_area;
        mask_page  <= copy_page;
        mask_field <= field;
    end

    reg [31:0] field_bits;
    always @(*) begin
        field_bits = 32'hffffffff;
        if (mask_beam) begin
            case (mask_field)
                4'd2:    field_bits = 32'h00000fff;
                4'd3:    field_bits = 32'h03ff03ff;
                4'd4:    field_bits = 32'h000003ff;
                4'd5:    field_bits = 32'h0000000f;
                4'd6:    field_bits = 32'h0000001f;
                4'd7:    field_bits = 32'h0000ffff;
                default: ;
            endcase
        end else begin
            case (mask_page)
                3'd1: field_bits = (mask_field == 4'h0) ? 32'h000007ff :
                                   (mask_field == 4'h2) ? 32'h0000001f : 32'hffffffff;
                3'd2: field_bits = 32'h0000000f;
                3'd3, 3'd4: field_bits = 32'h0000007f;
                3'd5: field_bits = (mask_field == 4'h0) ? 32'h00000001 :
                                   (mask_field == 4'h1 || mask_field == 4'h3) ? 32'h0000ffff : 32'hffffffff;
                3'd6: field_bits = (mask_field == 4'h1) ? 32'h000003ff :
                                   (mask_field == 4'h2) ? 32'h000000ff :
                                   (mask_field == 4'h3) ? 32'h00000001 : 32'hffffffff;
                3'd7: field_bits = 32'h000000ff;
                3'd0: field_bits = 32'h0000ffff;
                default: ;
            endcase
        end
    end

    // registered selects
    reg         in_ram;
    reg         in_sequence;
    reg         in_lane_a;
    reg         in_lane_b;
    reg         in_shadow;
    reg         in_network;
    reg  [15:0] entry;
    reg  [8:0]  ram_address;
    reg  [31:0] field_mask;
    reg  w_reset;
    reg  w_irq_status;
    reg  w_irq_enable;
    reg  w_period;
    reg  w_start;
    reg  w_length;
    reg  w_commit;
    reg  w_mac_ctrl;
    reg  w_board_mac_hi;
    reg  w_board_mac_lo;
    reg  w_host_mac_hi;
    reg  w_host_mac_lo;
    reg  w_board_ip;
    reg  w_host_ip;
    reg  w_ports;
    reg  w_readout_first;
    reg  w_readout_count;
    reg  w_readout_mask;
    reg  w_readout_ctrl;
    reg  w_readout_start;
    reg  w_lane_pattern;
    reg  w_lane_check;
    reg  r_id;
    reg  r_build;
    reg  r_status;
    reg  r_irq_status;
    reg  r_occasion_ms;
    reg  r_commit_status;
    reg  r_dropped;
    reg  r_link_a_errors;
    reg  r_link_a_resync;
    reg  r_link_b_errors;
    reg  r_link_b_resync;
    reg  r_reports_sent;
    reg  r_readout_state;
    reg  r_lane_status;
    reg  r_lane_counts_a;
    reg  r_lane_counts_b;

    always @(posedge clk) begin
        in_ram      <= beam_area || copy_hit;
        in_sequence <= sequence_area;
        in_lane_a   <= lane_a_area;
        in_lane_b   <= lane_b_area;
        in_shadow   <= shadow_area;
        in_network  <= network_area;
        entry       <= 16'd1 << field;
        ram_address <= beam_area ? {1'b0, address_in[7:0]} : {2'b10, copy_page, field};
        field_mask  <= field_bits;
        w_reset <= (address_in == A_RESET);
        w_irq_status <= (address_in == A_IRQ_STATUS);
        w_irq_enable <= (address_in == A_IRQ_ENABLE);
        w_period <= (address_in == A_SCHED_PERIOD);
        w_start <= (address_in == A_SCHED_START);
        w_length <= (address_in == A_SCHED_LENGTH);
        w_commit <= (address_in == A_COMMIT);
        w_mac_ctrl <= (address_in == A_MAC_CTRL);
        w_board_mac_hi <= (address_in == A_BOARD_MAC_HI);
        w_board_mac_lo <= (address_in == A_BOARD_MAC_LO);
        w_host_mac_hi <= (address_in == A_HOST_MAC_HI);
        w_host_mac_lo <= (address_in == A_HOST_MAC_LO);
        w_board_ip <= (address_in == A_BOARD_IP);
        w_host_ip <= (address_in == A_HOST_IP);
        w_ports <= (address_in == A_PORTS);
        w_readout_first <= (address_in == A_READOUT_FIRST);
        w_readout_count <= (address_in == A_READOUT_COUNT);
        w_readout_mask <= (address_in == A_READOUT_MASK);
        w_readout_ctrl <= (address_in == A_READOUT_CTRL);
        w_readout_start <= (address_in == A_READOUT_START);
        w_lane_pattern <= (address_in == A_LANE_PATTERN);
        w_lane_check <= (address_in == A_LANE_CHECK);
        r_id <= (address_in == A_ID);
        r_build <= (address_in == A_BUILD);
        r_status <= (address_in == A_STATUS);
        r_irq_status <= (address_in == A_IRQ_STATUS);
        r_occasion_ms <= (address_in == A_OCCASION_MS);
        r_commit_status <= (address_in == A_COMMIT_STATUS);
        r_dropped <= (address_in == A_DROPPED);
        r_link_a_errors <= (address_in == A_LINK_A_ERRORS);
        r_link_a_resync <= (address_in == A_LINK_A_RESYNC);
        r_link_b_errors <= (address_in == A_LINK_B_ERRORS);
        r_link_b_resync <= (address_in == A_LINK_B_RESYNC);
        r_reports_sent <= (address_in == A_REPORTS_SENT);
        r_readout_state <= (address_in == A_READOUT_STATE);
        r_lane_status <= (address_in == A_LANE_STATUS);
        r_lane_counts_a <= (address_in == A_LANE_COUNTS_A);
        r_lane_counts_b <= (address_in == A_LANE_COUNTS_B);
    end

    wire write_taken = write_strobe && in_ram && (shadow_open || !in_shadow) && (net_open || !in_network);

    // beam shadow and register copies, cleared after reset
    reg  [31:0] shadow [0:511];
    reg  [9:0]  sweep;
    wire        sweeping  = ~sweep[9];
    reg         port_we;
    reg  [8:0]  port_address;
    reg  [31:0] port_data;
    wire [8:0]  ram_raddr = read_strobe ? ram_address : {1'b0, shadow_addr};
    reg  [31:0] ram_rdata;
    reg  [31:0] ram_data;

    // the host read takes the port, the commit checker repeats its read
    assign shadow_stall = read_strobe;
    assign shadow_data  = ram_data;

    // the write port is driven from registers, because the EBR sits apart from the decode
    reg         host_write;
    reg  [8:0]  host_address;
    reg  [31:0] host_data;

    always @(posedge clk) begin
        host_write   <= write_taken;
        host_address <= ram_address;
        host_data    <= write_data;
        port_we      <= sweeping | host_write;
        port_address <= sweeping ? sweep[8:0] : host_address;
        port_data    <= sweeping ? 32'd0 : (host_data & field_mask);
    end

    // the EBR output is registered again in the fabric, it is too slow to feed logic
    always @(posedge clk) begin
        if (port_we)
            shadow[port_address] <= port_data;
        ram_rdata <= shadow[ram_raddr];
        ram_data  <= ram_rdata;
    end

    always @(posedge clk) begin
        if (rst)
            sweep <= 10'd0;
        else if (sweeping)
            sweep <= sweep + 10'd1;
    end

    // domain reset pulses live outside the dsp reset
    reg [3:0] pulse_count [0:5];
    reg [5:0] pulse;
    wire      reset_write = write_strobe && w_reset;
    integer   d;

    always @(posedge clk) begin
        if (por_rst) begin
            for (d = 0; d < 6; d = d + 1)
                pulse_count[d] <= 4'd0;
            pulse <= 6'd0;
        end else begin
            for (d = 0; d < 6; d = d + 1) begin
                if (reset_write && write_data[d])
                    pulse_count[d] <= 4'd15;
                else if (pulse_count[d] != 4'd0)
                    pulse_count[d] <= pulse_count[d] - 4'd1;
                pulse[d] <= (reset_write && write_data[d]) || (pulse_count[d] != 4'd0);
            end
        end
    end

    assign domain_reset = pulse;

    reg [7:0]  irq_status;
    reg [7:0]  irq_enable;
    reg        write_refused;
    reg        readout_refused;
    reg [6:0]  lane_a [0:8];
    reg [6:0]  lane_b [0:8];
    reg [3:0]  sequence_entry [0:15];
    integer    l;

    genvar e;
    generate
        for (e = 0; e < 9; e = e + 1) begin : export_lane
            assign lane_delay_a[e*7 +: 7] = lane_a[e];
            assign lane_delay_b[e*7 +: 7] = lane_b[e];
        end
        for (e = 0; e < 16; e = e + 1) begin : export_sequence
            assign sched_sequence[e*4 +: 4] = sequence_entry[e];
        end
    endgenerate

    wire [7:0] irq_events = {unit_events, occasion_dropped, |link_lost, commit_done, report_sent};

    always @(posedge clk) begin
        if (rst) begin
            irq_status       <= 8'd0;
            irq_enable       <= 8'd0;
            host_irq         <= 1'b0;
            sched_period     <= 11'd0;
            sched_start      <= 32'd0;
            sched_length     <= 5'd0;
            for (l = 0; l < 16; l = l + 1)
                sequence_entry[l] <= 4'd0;
            commit_req       <= 1'b0;
            write_refused    <= 1'b0;
            lane_delay_write <= 2'b00;
            lane_pattern     <= 16'd0;
            lane_check_start <= 2'b00;
            lane_check_length <= 16'd0;
            for (l = 0; l < 9; l = l + 1) begin
                lane_a[l] <= 7'd0;
                lane_b[l] <= 7'd0;
            end
            mac_enable       <= 1'b0;
            board_mac        <= 48'd0;
            host_mac         <= 48'd0;
            board_ip         <= 32'd0;
            host_ip          <= 32'd0;
            report_port      <= 16'd0;
            readout_port     <= 16'd0;
            readout_first    <= 32'd0;
            readout_count    <= 10'd0;
            readout_mask     <= 8'd0;
            capture_freeze   <= 1'b0;
            readout_req      <= 1'b0;
            readout_refused  <= 1'b0;
        end else begin
            commit_req       <= 1'b0;
            lane_delay_write <= 2'b00;
            lane_check_start <= 2'b00;
            readout_req      <= 1'b0;
            host_irq         <= |(irq_status & irq_enable);

            if (write_strobe) begin
                if (w_irq_enable)
                    irq_enable <= write_data[7:0];
                if (w_period && shadow_open)
                    sched_period <= write_data[10:0];
                if (w_start && shadow_open)
                    sched_start <= write_data;
                if (w_length && shadow_open)
                    sched_length <= write_data[4:0];
                if (w_commit && write_data[0] && !commit_busy) begin
                    commit_req    <= 1'b1;
                    write_refused <= 1'b0;
                end
                if (w_mac_ctrl)
                    mac_enable <= write_data[0];
                if (w_board_mac_hi && net_open)
                    board_mac[47:32] <= write_data[15:0];
                if (w_board_mac_lo && net_open)
                    board_mac[31:0] <= write_data;
                if (w_host_mac_hi && net_open)
                    host_mac[47:32] <= write_data[15:0];
                if (w_host_mac_lo && net_open)
                    host_mac[31:0] <= write_data;
                if (w_board_ip && net_open)
                    board_ip <= write_data;
                if (w_host_ip && net_open)
                    host_ip <= write_data;
                if (w_ports && net_open) begin
                    report_port  <= write_data[15:0];
                    readout_port <= write_data[31:16];
                end
                if (w_readout_first)
                    readout_first <= write_data;
                if (w_readout_count)
                    readout_count <= write_data[9:0];
                if (w_readout_mask)
                    readout_mask <= write_data[7:0];
                if (w_readout_ctrl)
                    capture_freeze <= write_data[0];
                if (w_readout_start && write_data[0]) begin
                    readout_req     <= ~readout_busy;
                    readout_refused <= readout_busy;
                end
                if (w_lane_pattern)
                    lane_pattern <= write_data[15:0];
                if (w_lane_check) begin
                    lane_check_start  <= write_data[1:0];
                    lane_check_length <= write_data[31:16];
                end

                if (in_shadow && !shadow_open)
                    write_refused <= 1'b1;
                if (in_lane_a)
                    lane_delay_write[0] <= 1'b1;
                if (in_lane_b)
                    lane_delay_write[1] <= 1'b1;
            end

            // one enable per entry, from registered one-hot selects
            for (l = 0; l < 16; l = l + 1)
                if (write_strobe && in_sequence && shadow_open && entry[l])
                    sequence_entry[l] <= write_data[3:0];
            for (l = 0; l < 9; l = l + 1) begin
                if (write_strobe && in_lane_a && entry[l])
                    lane_a[l] <= write_data[6:0];
                if (write_strobe && in_lane_b && entry[l])
                    lane_b[l] <= write_data[6:0];
            end

            // An event in the cycle of its clear stays set. The clear takes the
            // strobe as it arrives rather than from the input stage, so that it
            // still falls in the cycle of the port's write.
            if (bus_we && w_irq_status)
                irq_status <= (irq_status & ~bus_wdata[7:0]) | irq_events;
            else
                irq_status <= irq_status | irq_events;
        end
    end

    // Read latency of four cycles. The read-only registers are gathered in
    // four groups at the strobe and ORed a cycle later, and the units' words
    // are registered before they meet the RAM word.
    reg [31:0] read_group [0:3];
    reg [31:0] read_word;
    reg [31:0] unit_word;
    reg        read_ram;
    reg        read_ram_next;
    reg        read_next;
    reg        read_last;

    always @(posedge clk) begin
        if (rst) begin
            read_ram      <= 1'b0;
            read_ram_next <= 1'b0;
            read_next     <= 1'b0;
            read_last     <= 1'b0;
        end else begin
            if (read_strobe)
                read_ram <= in_ram && !sweeping;
            read_next     <= read_strobe;
            read_last     <= read_next;
            read_ram_next <= read_ram;
        end
    end

    // The read words carry no reset. Every read loads all four groups at its
    // strobe, and bus_rdata is loaded only in the last cycle of a read.
    always @(posedge clk) begin
        if (read_strobe) begin
            read_group[0] <= ({32{r_id}}            & ID_VALUE) |
                             ({32{r_build}}         & {16'd0, FORMAT, BUILD_OFFSETS}) |
                             ({32{r_status}}        & {25'd0, schedule_running, pll_locked, group_valid, link_locked}) |
                             ({32{r_irq_status}}    & {24'd0, irq_status});
            read_group[1] <= ({32{r_occasion_ms}}   & occasion_ms) |
                             ({32{r_commit_status}} & {commit_status[31:4], commit_status[3] | write_refused,
                                                       commit_status[2:0]}) |
                             ({32{r_dropped}}       & dropped_count) |
                             ({32{r_readout_state}} & {29'd0, readout_cut, readout_refused, readout_busy});
            read_group[2] <= ({32{r_link_a_errors}} & link_a_errors) |
                             ({32{r_link_a_resync}} & link_a_resyncs) |
                             ({32{r_link_b_errors}} & link_b_errors) |
                             ({32{r_link_b_resync}} & link_b_resyncs);
            read_group[3] <= ({32{r_reports_sent}}  & reports_sent) |
                             ({32{r_lane_status}}   & {28'd0, lane_check_valid, lane_check_running}) |
                             ({32{r_lane_counts_a}} & lane_counts_a) |
                             ({32{r_lane_counts_b}} & lane_counts_b);
        end
        read_word <= read_group[0] | read_group[1] | read_group[2] | read_group[3];
        unit_word <= unit_rdata;
        if (read_last)
            bus_rdata <= (read_ram_next ? ram_data : read_word) | unit_word;
    end

endmodule
