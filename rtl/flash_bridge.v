module flash_bridge #(
    parameter [23:0] SLOT_FIRST = 24'h000000,
    parameter [23:0] SLOT_LAST  = 24'h7FFFFF
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [14:0] bus_addr,
    input  wire [31:0] bus_wdata,
    input  wire        bus_we,
    input  wire        bus_re,
    output wire [31:0] unit_rdata,
    output reg         command_done,

    output wire        flash_cs_n,
    output wire        flash_clk,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    localparam [14:0] A_COMMAND    = 15'h0500,
                      A_ADDRESS    = 15'h0501,
                      A_LENGTH     = 15'h0502,
                      A_STATUS     = 15'h0503,
                      A_REFUSED    = 15'h0504,
                      A_CRC_START  = 15'h0505,
                      A_CRC_LENGTH = 15'h0506,
                      A_CRC_EXPECT = 15'h0507,
                      A_CRC_RESULT = 15'h0508;

    localparam [7:0] OP_PROGRAM      = 8'h02,
                     OP_READ         = 8'h03,
                     OP_READ_STATUS  = 8'h05,
                     OP_WRITE_ENABLE = 8'h06,
                     OP_ERASE        = 8'hD8;

    // one-hot rules of the commands
    localparam [4:0] RULE_NONE    = 5'b00000,
                     RULE_FREE    = 5'b00001,
                     RULE_READ    = 5'b00010,
                     RULE_PROGRAM = 5'b00100,
                     RULE_ERASE   = 5'b01000,
                     RULE_CRC     = 5'b10000;

    localparam [2:0] IDLE  = 3'd0,
                     WAIT  = 3'd1,
                     SHIFT = 3'd2,
                     CLOSE = 3'd3;

    localparam [1:0] STAGE_OPCODE  = 2'd0,
                     STAGE_ADDRESS = 2'd1,
                     STAGE_OUT     = 2'd2,
                     STAGE_IN      = 2'd3;

    // host registers
    reg  [23:0] address;
    reg  [8:0]  length;
    reg  [23:0] crc_length;
    reg  [31:0] crc_expect;
    reg  [31:0] crc_result;
    reg  [31:0] refused_count;
    reg  [7:0]  status_byte;
    reg         busy;
    reg         refused;
    reg         crc_running;
    reg         crc_match;

    wire data_area     = bus_addr[14:6] == 9'h015;
    wire register_area = bus_addr[14:4] == 11'h050;

    // The bus copy arrives from the far side of the die, so a write is taken
    // into flops here and decoded a cycle later. A read then sees a command
    // as busy only from the third cycle after its write, which the host port
    // never comes near because the next frame needs 16 address bits first.
    reg         write_strobe;
    reg  [14:0] write_address;
    reg  [31:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_strobe <= 1'b0;
        else
            write_strobe <= bus_we;
        write_address <= bus_addr;
        write_data    <= bus_wdata;
    end

    wire write_area = write_address[14:6] == 9'h015;

    // opcode rule, decoded while the command is written
    reg  [4:0] opcode_rule;

    always @(*)
        case (write_data[7:0])
            OP_READ:         opcode_rule = RULE_READ;
            OP_WRITE_ENABLE: opcode_rule = RULE_FREE;
            OP_READ_STATUS:  opcode_rule = RULE_FREE;
            OP_PROGRAM:      opcode_rule = RULE_PROGRAM;
            OP_ERASE:        opcode_rule = RULE_ERASE;
            default:         opcode_rule = RULE_NONE;
        endcase

    // command requests are judged a cycle after the write
    reg        request;
    reg        request_crc;
    reg        request_status;
    reg  [7:0] request_opcode;
    reg  [4:0] request_rule;

    wire crc_start = write_strobe && write_address == A_CRC_START && write_data[0];

    always @(posedge clk)
        if (rst) begin
            request        <= 1'b0;
            request_crc    <= 1'b0;
            request_rule   <= RULE_NONE;
        end else begin
            request        <= write_strobe && (write_address == A_COMMAND || crc_start);
            request_crc    <= crc_start;
            request_rule   <= crc_start ? RULE_CRC : write_strobe && write_address == A_COMMAND ? opcode_rule : RULE_NONE;
        end

    // read only at take, which needs a rule bit
    always @(posedge clk) begin
        request_status <= write_data[7:0] == OP_READ_STATUS && !crc_start;
        request_opcode <= write_data[7:0];
    end

    // whitelist, the lower bound is constant while the slot starts at zero
    wire [24:0] last_byte      = {1'b0, address} + {16'd0, length} - 25'd1;
    wire        length_ok      = length != 9'd0 && length <= 9'd256;
    wire        in_page        = {1'b0, address[7:0]} + {1'b0, length} <= 10'd256;
    /* verilator lint_off UNSIGNED */
    wire        in_slot        = address >= SLOT_FIRST && last_byte <= {1'b0, SLOT_LAST};
    wire        sector_in_slot = {address[23:16], 16'h0000} >= SLOT_FIRST &&
                                 {address[23:16], 16'hFFFF} <= SLOT_LAST;
    /* verilator lint_on UNSIGNED */

    // the rules are registered every cycle, which is in time because a register write and the
    // command that uses it are at least two cycles apart once the request is delayed
    reg read_ok;
    reg program_ok;
    reg erase_ok;
    reg crc_ok;

    // A rule bit is raised two cycles after reset at the earliest, so the
    // results, taken from reset host registers, need no reset of their own.
    always @(posedge clk) begin
        read_ok    <= length_ok;
        program_ok <= length_ok && in_slot && in_page;
        erase_ok   <= sector_in_slot;
        crc_ok     <= crc_length != 24'd0;
    end

    // A rule bit is set only with a request. The two halves are kept, so
    // that the rule lookup stays two LUTs deep in front of take.
    (* keep *) wire allowed_low  = (request_rule[1] && read_ok) || (request_rule[2] && program_ok);
    (* keep *) wire allowed_high = (request_rule[3] && erase_ok) || (request_rule[4] && crc_ok);

    wire allowed = allowed_low || allowed_high || request_rule[0];
    wire take   = !busy && allowed;
    wire refuse = request && (busy || !allowed);

    // spi engine
    reg  [2:0]  state;
    reg  [1:0]  stage;
    reg  [2:0]  phase;
    reg  [2:0]  bit_index;
    reg  [1:0]  address_byte;
    reg  [7:0]  shift;
    reg  [7:0]  shift_next;
    reg         miso_bit;
    reg  [23:0] data_left;
    reg         data_last;
    reg  [7:0]  data_index;
    reg  [7:0]  opcode;
    reg  [23:0] command_address;
    reg         is_crc;
    reg         has_address;
    reg         has_data_in;
    reg         is_program;
    reg  [3:0]  quiet;
    reg  [1:0]  close_count;
    reg         byte_end;
    reg         cs_n_q;
    reg         sck_q;
    reg         mosi_q;
    reg  [7:0]  rx_byte;
    reg  [7:0]  rx_index;
    reg         rx_valid;
    reg         rx_to_buffer;
    reg         fills_buffer;
    reg  [31:0] crc;

    wire [7:0]  rx_next = {shift[6:0], miso_bit};

    // the reset reaches the pins without waiting for a clock edge. dsp_rst asserts asynchronously,
    // also when the pll loses lock and the clock may stop, and a cut command must not go on.
    assign flash_cs_n = cs_n_q | rst;
    assign flash_clk  = sck_q & ~rst;
    assign flash_mosi = mosi_q & ~rst;

    // buffer fetch for page program
    reg  [5:0]  fetch_index;
    reg         fetch_pending;
    reg  [31:0] fetch_word;
    wire [31:0] fetch_read;

    wire [1:0]  lane = data_index[1:0];
    reg  [7:0]  data_byte;

    wire [31:0] crc_next;

    crc32_d8 crc_step (
        .crc  (crc),
        .data (rx_byte),
        .next (crc_next)
    );

    // The byte shifted after the current one is chosen while the current one
    // is on the wire, which keeps the stage decisions off the shift register.
    // A program sends byte 0 of the fetched word after the address, and then
    // the byte that follows the lane on the wire.
    always @(posedge clk)
        case (stage == STAGE_OUT ? lane : 2'd3)
            2'd0:    data_byte <= fetch_word[23:16];
            2'd1:    data_byte <= fetch_word[15:8];
            2'd2:    data_byte <= fetch_word[7:0];
            default: data_byte <= fetch_word[31:24];
        endcase

    // the stage after the current byte, and whether the command ends with it
    reg  [1:0]  next_stage;
    reg         command_end;

    always @(posedge clk)
        case (stage)
            STAGE_OPCODE: begin
                next_stage  <= has_address ? STAGE_ADDRESS : has_data_in ? STAGE_IN : STAGE_OPCODE;
                command_end <= !has_address && !has_data_in;
            end
            STAGE_ADDRESS: begin
                next_stage  <= address_byte != 2'd2 ? STAGE_ADDRESS : is_program ? STAGE_OUT :
                               has_data_in ? STAGE_IN : STAGE_ADDRESS;
                command_end <= address_byte == 2'd2 && !is_program && !has_data_in;
            end
            default: begin
                next_stage  <= stage;
                command_end <= data_last;
            end
        endcase

    always @(posedge clk)
        case (stage)
            STAGE_OPCODE:  shift_next <= has_address ? command_address[23:16] : 8'd0;
            STAGE_ADDRESS: shift_next <= address_byte == 2'd0 ? command_address[15:8] :
                                         address_byte == 2'd1 ? command_address[7:0] :
                                         is_program ? data_byte : 8'd0;
            STAGE_OUT:     shift_next <= data_byte;
            default:       shift_next <= 8'd0;
        endcase

    always @(posedge clk)
        if (rst) begin
            state           <= IDLE;
            stage           <= STAGE_OPCODE;
            phase           <= 3'd0;
            bit_index       <= 3'd0;
            address_byte    <= 2'd0;
            quiet           <= 4'd0;
            close_count     <= 2'd0;
            byte_end        <= 1'b0;
            cs_n_q          <= 1'b1;
            sck_q           <= 1'b0;
            mosi_q          <= 1'b0;
            rx_valid        <= 1'b0;
            rx_to_buffer    <= 1'b0;
            fetch_pending   <= 1'b0;
        end else begin
            rx_valid     <= 1'b0;
            rx_to_buffer <= 1'b0;

            if (!cs_n_q)
                quiet <= 4'd0;
            else if (quiet != 4'd8)
                quiet <= quiet + 4'd1;

            // set for the last phase of the last bit of a byte
            byte_end <= state == SHIFT && phase == 3'd6 && bit_index == 3'd7;

            if (fetch_pending)
                fetch_pending <= 1'b0;

            // busy is clear only in IDLE, so a command is taken there
            if (take) begin
                state         <= WAIT;
                fetch_pending <= 1'b1;
            end

            case (state)
                WAIT:
                    if (quiet == 4'd8) begin
                        state     <= SHIFT;
                        stage     <= STAGE_OPCODE;
                        cs_n_q    <= 1'b0;
                        phase     <= 3'd0;
                        bit_index <= 3'd0;
                    end

                SHIFT: begin
                    phase <= phase + 3'd1;

                    // mode 0, mosi moves a cycle after the falling edge and miso is taken as the clock rises
                    if (phase == 3'd0)
                        mosi_q <= shift[7];
                    if (phase == 3'd3)
                        sck_q <= 1'b1;
                    if (phase == 3'd7) begin
                        sck_q     <= 1'b0;
                        bit_index <= bit_index + 3'd1;
                    end

                    if (byte_end) begin
                        if (stage == STAGE_IN) begin
                            rx_valid     <= 1'b1;
                            rx_to_buffer <= fills_buffer;
                        end

                        stage <= next_stage;
                        if (command_end)
                            state <= CLOSE;
                        address_byte <= stage == STAGE_ADDRESS ? address_byte + 2'd1 : 2'd0;

                        // the next word is fetched once the last byte of the current one is loaded
                        if (stage == STAGE_OUT && lane == 2'd2)
                            fetch_pending <= 1'b1;
                    end
                end

                CLOSE: begin
                    mosi_q      <= 1'b0;
                    close_count <= close_count + 2'd1;
                    if (close_count == 2'd1) begin
                        cs_n_q      <= 1'b1;
                        close_count <= 2'd0;
                        state       <= IDLE;
                    end
                end

                default: ;
            endcase
        end

    // The command fields, the shift register, the received byte, the CRC
    // and the fetch word keep no reset, because take loads or restarts each
    // of them before a command reads it.
    always @(posedge clk) begin
        data_last <= data_left == 24'd1;

        if (fetch_pending)
            fetch_word <= fetch_read;

        if (take) begin
            opcode          <= request_crc ? OP_READ : request_opcode;
            is_crc          <= request_crc;
            has_address     <= !request_rule[0];
            has_data_in     <= request_rule[1] || request_rule[4] || request_status;
            is_program      <= request_rule[2];
            fills_buffer    <= request_rule[1];
            command_address <= address;
            data_left       <= request_crc ? crc_length : request_status ? 24'd1 : {15'd0, length};
            data_index      <= 8'd0;
            crc             <= 32'hFFFFFFFF;
            fetch_index     <= 6'd0;
        end

        if (state == WAIT && quiet == 4'd8)
            shift <= opcode;

        if (state == SHIFT) begin
            if (phase == 3'd3)
                miso_bit <= flash_miso;
            if (phase == 3'd7)
                shift <= rx_next;

            if (byte_end) begin
                if (stage == STAGE_IN) begin
                    rx_byte  <= rx_next;
                    rx_index <= data_index;
                end
                shift <= shift_next;
                if (stage[1]) begin
                    data_left  <= data_left - 24'd1;
                    data_index <= data_index + 8'd1;
                end
                if (stage == STAGE_OUT && lane == 2'd2)
                    fetch_index <= fetch_index + 6'd1;
            end
        end

        if (rx_valid && is_crc)
            crc <= crc_next;
    end

    // status, counters and the done event
    wire finish = state == CLOSE && close_count == 2'd1;

    always @(posedge clk)
        if (rst) begin
            busy          <= 1'b0;
            refused       <= 1'b0;
            crc_running   <= 1'b0;
            crc_match     <= 1'b0;
            crc_result    <= 32'd0;
            refused_count <= 32'd0;
            status_byte   <= 8'd0;
            command_done  <= 1'b0;
        end else begin
            command_done <= refuse || finish;

            if (take) begin
                busy    <= 1'b1;
                refused <= 1'b0;
                if (request_crc) begin
                    crc_running <= 1'b1;
                    crc_match   <= 1'b0;
                end
            end
            if (refuse) begin
                refused       <= 1'b1;
                refused_count <= refused_count + 32'd1;
            end

            if (rx_valid && opcode == OP_READ_STATUS)
                status_byte <= rx_byte;

            if (finish) begin
                busy        <= 1'b0;
                crc_running <= 1'b0;
                if (is_crc) begin
                    crc_result <= ~crc;
                    crc_match  <= ~crc == crc_expect;
                end
            end
        end

    // host registers
    always @(posedge clk)
        if (rst) begin
            address    <= 24'd0;
            length     <= 9'd0;
            crc_length <= 24'd0;
            crc_expect <= 32'd0;
        end else if (write_strobe) begin
            case (write_address)
                A_ADDRESS:    address    <= write_data[23:0];
                A_LENGTH:     length     <= write_data[8:0];
                A_CRC_LENGTH: crc_length <= write_data[23:0];
                A_CRC_EXPECT: crc_expect <= write_data;
                default: ;
            endcase
        end

    // Writes to the data buffer are chosen a cycle ahead and reach the RAM
    // from the port registers. A host write waits a further cycle in
    // host_pending, so a read looks at both stages for a word not yet in
    // the RAM.
    wire        host_write = write_strobe && write_area && !busy;
    reg         host_pending;
    reg  [5:0]  host_address;
    reg  [31:0] host_data;

    always @(posedge clk)
        if (rst)
            host_pending <= 1'b0;
        else
            host_pending <= host_write;

    always @(posedge clk) begin
        host_address <= write_address[5:0];
        host_data    <= write_data;
    end

    // Data buffer, byte 4 i of the page in bits 31:24 of word i. It is kept
    // twice with the same writes, so that the host read and the program fetch
    // each have a read port and the host address reaches its RAM without logic.
    // Each copy has a single reader, whose register yosys would fold into a
    // block RAM, so both are held to distributed RAM.
    (* ram_style = "distributed" *) reg [31:0] buffer [0:63];
    (* ram_style = "distributed" *) reg [31:0] host_copy [0:63];
    reg  [6:0]  sweep;
    wire        sweeping = ~sweep[6];
    reg  [63:0] kept;
    reg  [63:0] kept_mark;
    reg  [3:0]  buffer_we;
    reg  [5:0]  buffer_waddr;
    reg  [31:0] buffer_wdata;
    reg  [3:0]  port_we;
    reg  [5:0]  port_address;
    reg  [31:0] port_data;

    always @(*) begin
        buffer_we    = 4'd0;
        buffer_waddr = host_address;
        buffer_wdata = host_data;
        if (host_pending)
            buffer_we = 4'hF;
        else if (sweeping) begin
            buffer_we    = {4{~kept[0]}};
            buffer_waddr = sweep[5:0];
            buffer_wdata = 32'd0;
        end else if (rx_to_buffer) begin
            buffer_we    = 4'b1000 >> rx_index[1:0];
            buffer_waddr = rx_index[7:2];
            buffer_wdata = {4{rx_byte}};
        end
    end

    always @(posedge clk) begin
        if (rst)
            port_we <= 4'd0;
        else
            port_we <= buffer_we;
        port_address <= buffer_waddr;
        port_data    <= buffer_wdata;
    end

    always @(posedge clk) begin
        if (port_we[3]) buffer[port_address][31:24] <= port_data[31:24];
        if (port_we[2]) buffer[port_address][23:16] <= port_data[23:16];
        if (port_we[1]) buffer[port_address][15:8]  <= port_data[15:8];
        if (port_we[0]) buffer[port_address][7:0]   <= port_data[7:0];
    end

    always @(posedge clk) begin
        if (port_we[3]) host_copy[port_address][31:24] <= port_data[31:24];
        if (port_we[2]) host_copy[port_address][23:16] <= port_data[23:16];
        if (port_we[1]) host_copy[port_address][15:8]  <= port_data[15:8];
        if (port_we[0]) host_copy[port_address][7:0]   <= port_data[7:0];
    end

    assign fetch_read = buffer[fetch_index];
    wire [31:0] host_read  = host_copy[bus_addr[5:0]];

    // A host write during the sweep takes the port, and its word is then
    // skipped by the sweep, so an access in the first cycle after a reset
    // is kept. The sweep waits a cycle for each such write. Bit 0 of kept
    // stands for the word at the sweep and the bits move down as it advances,
    // so kept_offset is the written word less the sweep in the cycle in which
    // the write takes the port. A word the sweep has passed lands at 64 or
    // above and is never reached.
    // The offset is decoded into kept_mark in the same cycle, because the
    // decode after a register reached the far bits of kept in 8.4 ns.
    wire [5:0] kept_offset = write_address[5:0] - sweep[5:0] - {5'd0, sweeping && !host_pending};

    always @(posedge clk)
        kept_mark <= 64'd1 << kept_offset;

    always @(posedge clk)
        if (rst) begin
            sweep <= 7'd0;
            kept  <= 64'd0;
        end else if (sweeping) begin
            if (host_pending)
                kept <= kept | kept_mark;
            else begin
                sweep <= sweep + 7'd1;
                kept  <= {1'b0, kept[63:1]};
            end
        end

    // a read of a word still on its way to the RAM takes the bytes from the write stages
    wire        host_hit = host_pending && host_address == bus_addr[5:0];
    wire        port_hit = port_address == bus_addr[5:0];
    wire [3:0]  bypass   = ({4{host_hit}} | (port_we & {4{port_hit}})) & {4{data_area && !sweeping}};

    // Register reads. The buffer word, the bytes still in the write stages
    // and the register word are each taken at the strobe and chosen after
    // their flops, so the host address meets only one mux on each path.
    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        case (bus_addr[3:0])
            A_ADDRESS[3:0]:    read_value = {8'd0, address};
            A_LENGTH[3:0]:     read_value = {23'd0, length};
            A_STATUS[3:0]:     read_value = {16'd0, status_byte, 4'd0, crc_match, crc_running, refused, busy};
            A_REFUSED[3:0]:    read_value = refused_count;
            A_CRC_LENGTH[3:0]: read_value = {8'd0, crc_length};
            A_CRC_EXPECT[3:0]: read_value = crc_expect;
            A_CRC_RESULT[3:0]: read_value = crc_result;
            default: ;
        endcase
    end

    // Both write stages are taken, and the host stage is chosen after the
    // flops, so the address compare does not reach 32 data enables.
    reg [31:0] register_read;
    reg [31:0] host_stage_read;
    reg [31:0] port_stage_read;
    reg        host_stage_chosen;
    reg [31:0] buffer_read;
    reg [3:0]  buffer_selected;
    reg [3:0]  recent_selected;

    always @(posedge clk)
        if (rst) begin
            register_read     <= 32'd0;
            host_stage_chosen <= 1'b0;
            buffer_selected   <= 4'd0;
            recent_selected   <= 4'd0;
        end else if (bus_re) begin
            register_read     <= register_area ? read_value : 32'd0;
            host_stage_chosen <= host_hit;
            buffer_selected   <= {4{data_area && !sweeping}} & ~bypass;
            recent_selected   <= bypass;
        end

    // The buffer and stage words keep no reset. They reach unit_rdata only
    // through the select flags, which are reset and loaded with them, so
    // unit_rdata stays zero until this unit is read.
    always @(posedge clk)
        if (bus_re) begin
            host_stage_read <= host_data;
            port_stage_read <= port_data;
            buffer_read     <= host_read;
        end

    // buffer_selected and recent_selected are never both set
    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : read_lane
            wire [7:0] recent_byte = host_stage_chosen ? host_stage_read[8 * byte_lane +: 8] :
                                                         port_stage_read[8 * byte_lane +: 8];
            wire [7:0] other_byte  = buffer_selected[byte_lane] ? buffer_read[8 * byte_lane +: 8] :
                                                                  register_read[8 * byte_lane +: 8];
            assign unit_rdata[8 * byte_lane +: 8] = recent_selected[byte_lane] ? recent_byte : other_byte;
        end
    endgenerate

endmodule
