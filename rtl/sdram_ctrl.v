module sdram_ctrl #(
  parameter integer INIT_CYCLES      = 20000,
  parameter integer REFRESH_INTERVAL = 780
) (
  input         clk,
  input         clk_out,
  input         rst,
  input         warm,

  // requests
  input         req_valid,
  output        req_ready,
  input         req_write,
  input  [1:0]  req_bank,
  input  [12:0] req_row,
  input  [8:0]  req_column,
  input  [9:0]  req_length,

  output        wr_next,
  input  [31:0] wr_data,
  output        rd_valid,
  output [31:0] rd_data,

  output reg        ready,
  output reg [31:0] refreshes,

  // memory
  output        sdram_ck,
  output        sdram_cke,
  output        sdram_cs_n,
  output        sdram_ras_n,
  output        sdram_cas_n,
  output        sdram_we_n,
  output [1:0]  sdram_ba,
  output [12:0] sdram_a,
  output [3:0]  sdram_dqm,
  inout  [31:0] sdram_dq
);

  // cycles at 100 MHz
  localparam [14:0] T_RCD = 15'd2;
  localparam [14:0] T_RP  = 15'd2;
  localparam [14:0] T_RFC = 15'd7;
  localparam [14:0] T_MRD = 15'd2;
  localparam [3:0]  INIT_REFRESHES = 4'd8;

  localparam [14:0] INIT_WAIT = INIT_CYCLES[14:0] - 15'd1;
  localparam [9:0]  REFRESH_WAIT = REFRESH_INTERVAL[9:0] - 10'd1;

  // Launch edge of a read column to the input register edge that takes its
  // word, for the forwarded clock phase derived in the implementation document.
  localparam integer READ_CAPTURE = 3;

  // full page, sequential, CAS latency 2, programmed burst write
  localparam [12:0] MODE = 13'b000_0_00_010_0_111;

  // {cs_n, ras_n, cas_n, we_n}
  localparam [3:0] CMD_INHIBIT   = 4'b1111;
  localparam [3:0] CMD_NOP       = 4'b0111;
  localparam [3:0] CMD_ACTIVE    = 4'b0011;
  localparam [3:0] CMD_READ      = 4'b0101;
  localparam [3:0] CMD_WRITE     = 4'b0100;
  localparam [3:0] CMD_TERMINATE = 4'b0110;
  localparam [3:0] CMD_PRECHARGE = 4'b0010;
  localparam [3:0] CMD_REFRESH   = 4'b0001;
  localparam [3:0] CMD_MODE      = 4'b0000;

  localparam [2:0] S_POWER_UP  = 3'd0,
                   S_INIT      = 3'd1,
                   S_SETTLE    = 3'd2,
                   S_IDLE      = 3'd3,
                   S_ACTIVATE  = 3'd4,
                   S_BURST     = 3'd5,
                   S_TERMINATE = 3'd6;

  reg  [2:0]  state;
  reg  [14:0] timer;
  reg  [3:0]  init_refreshes;

  // latched request
  reg         write;
  reg  [1:0]  bank;
  reg  [8:0]  column;
  reg  [9:0]  burst_left;
  reg         single;

  // next values for the pad registers
  reg  [3:0]  command;
  reg  [1:0]  pad_bank;
  reg  [12:0] pad_address;
  reg  [3:0]  pad_mask;
  reg  [31:0] pad_data;
  reg         pad_drive;
  reg         read_column;

  // refresh schedule
  reg  [9:0]  refresh_timer;
  reg  [2:0]  refresh_owed;

  // write word fetch
  reg  [9:0]  fetch_left;
  reg         fetch;

  wire        idle = state == S_IDLE;

  assign req_ready = idle & (refresh_owed == 3'd0) & ~rst;
  assign wr_next   = fetch;

  wire        accept = req_valid & req_ready & (req_length != 10'd0);
  wire [9:0]  fetch_after = fetch_left - {9'd0, fetch};

  always @(posedge clk)
    if (rst) begin
      state          <= S_POWER_UP;
      timer          <= warm ? 15'd0 : INIT_WAIT;
      init_refreshes <= 4'd0;
      ready          <= 1'b0;
      refreshes      <= 32'd0;
      write          <= 1'b0;
      bank           <= 2'd0;
      column         <= 9'd0;
      burst_left     <= 10'd0;
      single         <= 1'b0;
      command        <= CMD_INHIBIT;
      pad_bank       <= 2'd0;
      pad_address    <= 13'd0;
      pad_mask       <= 4'hf;
      pad_drive      <= 1'b0;
      read_column    <= 1'b0;
    end else begin
      command     <= CMD_NOP;
      pad_mask    <= 4'hf;
      pad_drive   <= 1'b0;
      read_column <= 1'b0;

      case (state)
        // power-up wait, then precharge all. After a reset of this domain
        // alone a row may still be open, so the banks are closed at once
        // to keep within the row's longest active time.
        S_POWER_UP:
          if (timer == 15'd0) begin
            command         <= CMD_PRECHARGE;
            pad_address[10] <= 1'b1;
            timer           <= T_RP - 15'd1;
            init_refreshes  <= INIT_REFRESHES;
            state           <= S_INIT;
          end else
            timer <= timer - 15'd1;

        // eight refreshes, then the mode register
        S_INIT:
          if (timer != 15'd0)
            timer <= timer - 15'd1;
          else if (init_refreshes != 4'd0) begin
            command        <= CMD_REFRESH;
            refreshes      <= refreshes + 32'd1;
            init_refreshes <= init_refreshes - 4'd1;
            timer          <= T_RFC - 15'd1;
          end else begin
            command     <= CMD_MODE;
            pad_bank    <= 2'd0;
            pad_address <= MODE;
            timer       <= T_MRD - 15'd2;
            state       <= S_SETTLE;
          end

        // The wait is two cycles short of the command spacing, because a
        // command chosen in idle is one cycle later in the pad registers.
        S_SETTLE:
          if (timer == 15'd0) begin
            state <= S_IDLE;
            ready <= 1'b1;
          end else
            timer <= timer - 15'd1;

        S_IDLE:
          if (refresh_owed != 3'd0) begin
            command   <= CMD_REFRESH;
            refreshes <= refreshes + 32'd1;
            timer     <= T_RFC - 15'd2;
            state     <= S_SETTLE;
          end else if (accept) begin
            command     <= CMD_ACTIVE;
            pad_bank    <= req_bank;
            pad_address <= req_row;
            write       <= req_write;
            bank        <= req_bank;
            column      <= req_column;
            burst_left  <= req_length - 10'd1;
            single      <= req_length == 10'd1;
            timer       <= T_RCD - 15'd1;
            state       <= S_ACTIVATE;
          end

        // first column
        S_ACTIVATE:
          if (timer == 15'd0) begin
            command     <= write ? CMD_WRITE : CMD_READ;
            pad_address <= {4'd0, column};
            pad_mask    <= 4'h0;
            pad_drive   <= write;
            read_column <= ~write;
            state       <= S_BURST;
          end else
            timer <= timer - 15'd1;

        // The full-page burst runs on by itself. The terminate comes one
        // cycle after the last column, and its data cycle is masked.
        S_BURST:
          if (burst_left != 10'd0) begin
            burst_left  <= burst_left - 10'd1;
            pad_mask    <= 4'h0;
            pad_drive   <= write;
            read_column <= ~write;
          end else begin
            command <= CMD_TERMINATE;
            timer   <= single ? 15'd1 : 15'd0;
            state   <= S_TERMINATE;
          end

        // A one-word burst waits a cycle more here to meet tRAS. tWR is met
        // for every length.
        S_TERMINATE:
          if (timer == 15'd0) begin
            command         <= CMD_PRECHARGE;
            pad_bank        <= bank;
            pad_address[10] <= 1'b0;
            timer           <= T_RP - 15'd2;
            state           <= S_SETTLE;
          end else
            timer <= timer - 15'd1;

        default:
          state <= S_POWER_UP;
      endcase
    end

  // One refresh is owed every REFRESH_INTERVAL cycles once initialized. A
  // request holds the controller for at most 517 cycles, so at most one is
  // owed at a request boundary.
  always @(posedge clk)
    if (rst) begin
      refresh_timer <= REFRESH_WAIT;
      refresh_owed  <= 3'd0;
    end else if (ready) begin
      refresh_timer <= refresh_timer == 10'd0 ? REFRESH_WAIT : refresh_timer - 10'd1;
      refresh_owed  <= refresh_owed + {2'd0, refresh_timer == 10'd0}
                                    - {2'd0, idle && refresh_owed != 3'd0};
    end

  // Write words are taken two cycles ahead of their column: one cycle into
  // pad_data, one into the output register.
  always @(posedge clk)
    if (rst) begin
      fetch_left <= 10'd0;
      fetch      <= 1'b0;
      pad_data   <= 32'd0;
    end else begin
      if (fetch)
        pad_data <= wr_data;

      if (accept && req_write) begin
        fetch_left <= req_length;
        fetch      <= 1'b0;
      end else begin
        fetch_left <= fetch_after;
        fetch      <= fetch_after != 10'd0;
      end
    end

  // read words, READ_CAPTURE + 1 cycles behind the pad register stage
  reg  [READ_CAPTURE:0] read_pipe;
  reg                   read_valid;
  reg  [31:0]           read_word;
  wire [31:0]           pad_read;

  always @(posedge clk)
    if (rst) begin
      read_pipe  <= {(READ_CAPTURE + 1){1'b0}};
      read_valid <= 1'b0;
      read_word  <= 32'd0;
    end else begin
      read_pipe  <= {read_pipe[READ_CAPTURE-1:0], read_column};
      read_valid <= read_pipe[READ_CAPTURE];
      read_word  <= pad_read;
    end

  assign rd_valid = read_valid & ~rst;
  assign rd_data  = read_word;

  sdram_pads pads (
    .clk         (clk),
    .clk_out     (clk_out),
    .rst         (rst),
    .command     (command),
    .bank        (pad_bank),
    .address     (pad_address),
    .mask        (pad_mask),
    .write_data  (pad_data),
    .drive       (pad_drive),
    .read_data   (pad_read),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

endmodule

// Every pad register is an ECP5 I/O cell flop with a synchronous set or
// clear. The flops of one data pin share the clock, the clear and the
// enable, so all three use rst and a constant enable.
module sdram_pads (
  input         clk,
  input         clk_out,
  input         rst,
  input  [3:0]  command,
  input  [1:0]  bank,
  input  [12:0] address,
  input  [3:0]  mask,
  input  [31:0] write_data,
  input         drive,
  output [31:0] read_data,
  output        sdram_ck,
  output        sdram_cke,
  output        sdram_cs_n,
  output        sdram_ras_n,
  output        sdram_cas_n,
  output        sdram_we_n,
  output [1:0]  sdram_ba,
  output [12:0] sdram_a,
  output [3:0]  sdram_dqm,
  inout  [31:0] sdram_dq
);

  genvar i;

  // forwarded clock, kept out of reset so that no pulse is cut short
  ODDRX1F clock_ddr (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (clk_out),
    .RST  (1'b0),
    .Q    (sdram_ck)
  );

  assign sdram_cke = 1'b1;

  // command, inhibit in reset
  wire [3:0] command_pins;

  generate
    for (i = 0; i < 4; i = i + 1) begin : command_out
      OFS1P3JX #(.GSR("DISABLED")) register (
        .D (command[i]), .SP (1'b1), .SCLK (clk), .PD (rst), .Q (command_pins[i])
      );
    end
  endgenerate

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pins;

  // address and bank
  generate
    for (i = 0; i < 13; i = i + 1) begin : address_out
      OFS1P3IX #(.GSR("DISABLED")) register (
        .D (address[i]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (sdram_a[i])
      );
    end

    for (i = 0; i < 2; i = i + 1) begin : bank_out
      OFS1P3IX #(.GSR("DISABLED")) register (
        .D (bank[i]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (sdram_ba[i])
      );
    end
  endgenerate

  // masks, set in reset so that a burst left running writes nothing
  generate
    for (i = 0; i < 4; i = i + 1) begin : mask_out
      OFS1P3JX #(.GSR("DISABLED")) register (
        .D (mask[i]), .SP (1'b1), .SCLK (clk), .PD (rst), .Q (sdram_dqm[i])
      );
    end
  endgenerate

  // data: output, tristate and input registers in each pin's cell
  generate
    for (i = 0; i < 32; i = i + 1) begin : data_pin
      wire out_bit, tristate, in_bit;

      OFS1P3IX #(.GSR("DISABLED")) out_register (
        .D (write_data[i]), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (out_bit)
      );

      OFS1P3JX #(.GSR("DISABLED")) tristate_register (
        .D (~drive), .SP (1'b1), .SCLK (clk), .PD (rst), .Q (tristate)
      );

      IFS1P3IX #(.GSR("DISABLED")) in_register (
        .D (in_bit), .SP (1'b1), .SCLK (clk), .CD (rst), .Q (read_data[i])
      );

      BB buffer (.I (out_bit), .T (tristate), .O (in_bit), .B (sdram_dq[i]));
    end
  endgenerate

endmodule
