module profile_bank #(
  parameter ENGINE = 0,
  parameter OFFSETS = 21
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        acc_valid,
  input  wire [3:0]  acc_slot,
  input  wire [9:0]  acc_addr,
  input  wire [17:0] acc_power,
  input  wire        acc_first,
  input  wire [1:0]  acc_record,
  input  wire        acc_end,
  input  wire        occ_end,
  input  wire [1:0]  occ_end_record,
  output wire [15:0] slot_busy,

  output wire        occ_valid,
  output wire [1:0]  occ_record,
  output wire [15:0] occ_slots,
  input  wire        occ_pop,

  input  wire        rd_en,
  input  wire [3:0]  rd_slot,
  input  wire [15:0] rd_slot_select,
  input  wire [9:0]  rd_addr,
  output reg  [17:0] rd_data,

  input  wire        slot_done,
  input  wire [3:0]  slot_done_index
);

  localparam HYPOTHESES = 2 * OFFSETS;
  localparam SLOTS = (HYPOTHESES - ENGINE + 3) / 4;

  // accumulation pipeline
  reg        acc_valid_1, acc_valid_2, acc_valid_3, acc_valid_4, acc_valid_5, acc_valid_6;
  reg [3:0]  acc_slot_1, acc_slot_2, acc_slot_3, acc_slot_4, acc_slot_5, acc_slot_6;
  reg [9:0]  acc_addr_1, acc_addr_2, acc_addr_3, acc_addr_4, acc_addr_5, acc_addr_6;
  reg [17:0] acc_power_1, acc_power_2, acc_power_3, acc_power_4, acc_power_5;
  reg        acc_first_1, acc_first_2, acc_first_3, acc_first_4, acc_first_5;
  reg [17:0] acc_old;
  reg [17:0] acc_sum;

  // search reads
  reg        rd_en_1, rd_en_2;
  reg [3:0]  rd_slot_1, rd_slot_2;
  reg [9:0]  rd_addr_1;
  reg [SLOTS-1:0] search_select;

  wire [18*16-1:0] search_words;
  wire [18*16-1:0] acc_words;
  reg  [17:0]      search_any;
  reg  [17:0]      acc_any;
  integer          k;

  // one slot at most is selected on each side, and the OR passes it on
  always @* begin
    search_any = 18'd0;
    acc_any = 18'd0;
    for (k = 0; k < 16; k = k + 1) begin
      search_any = search_any | search_words[18*k +: 18];
      acc_any = acc_any | acc_words[18*k +: 18];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      acc_valid_1 <= 1'b0;
      acc_valid_2 <= 1'b0;
      acc_valid_3 <= 1'b0;
      acc_valid_4 <= 1'b0;
      acc_valid_5 <= 1'b0;
      acc_valid_6 <= 1'b0;
      rd_en_1 <= 1'b0;
      rd_en_2 <= 1'b0;
    end else begin
      acc_valid_1 <= acc_valid;
      acc_valid_2 <= acc_valid_1;
      acc_valid_3 <= acc_valid_2;
      acc_valid_4 <= acc_valid_3;
      acc_valid_5 <= acc_valid_4;
      acc_valid_6 <= acc_valid_5;
      rd_en_1 <= rd_en;
      rd_en_2 <= rd_en_1;
    end

    acc_slot_1 <= acc_slot;
    acc_addr_1 <= acc_addr;
    acc_power_1 <= acc_power;
    acc_first_1 <= acc_first;

    acc_slot_2 <= acc_slot_1;
    acc_addr_2 <= acc_addr_1;
    acc_power_2 <= acc_power_1;
    acc_first_2 <= acc_first_1;

    acc_slot_3 <= acc_slot_2;
    acc_addr_3 <= acc_addr_2;
    acc_power_3 <= acc_power_2;
    acc_first_3 <= acc_first_2;

    acc_slot_4 <= acc_slot_3;
    acc_addr_4 <= acc_addr_3;
    acc_power_4 <= acc_power_3;
    acc_first_4 <= acc_first_3;

    acc_slot_5 <= acc_slot_4;
    acc_addr_5 <= acc_addr_4;
    acc_power_5 <= acc_power_4;
    acc_first_5 <= acc_first_4;
    acc_old <= acc_any;

    acc_slot_6 <= acc_slot_5;
    acc_addr_6 <= acc_addr_5;
    acc_sum <= acc_first_5 ? acc_power_5 : saturate(acc_old, acc_power_5);

    // The search is far away, so it sends the slot decoded and each select meets one
    // gate here. Loading only with a read keeps the copies of the four banks apart.
    if (rd_en) begin
      rd_slot_1 <= rd_slot;
      rd_addr_1 <= rd_addr;
    end
    search_select <= rd_en ? rd_slot_select[SLOTS-1:0] : {SLOTS{1'b0}};
    rd_slot_2 <= rd_slot_1;
    rd_data <= search_any;
  end

  function [17:0] saturate;
    input [17:0] old;
    input [17:0] power;
    reg   [18:0] sum;
    begin
      sum = {1'b0, old} + {1'b0, power};
      saturate = sum[18] ? 18'h3ffff : sum[17:0];
    end
  endfunction

  // one EBR per slot, read through its output register
  genvar j;
  generate
    for (j = 0; j < SLOTS; j = j + 1) begin : slot
      localparam [3:0] INDEX = j;
      wire        write = acc_valid_6 && acc_slot_6 == INDEX;
      wire [9:0]  read_addr = search_select[j] ? rd_addr_1 : acc_addr_1;
      wire [17:0] word;
      reg         search_pick;
      reg         acc_pick;
      reg  [17:0] search_word;
      reg  [17:0] acc_word;

      // No collision logic: a read never meets a write of the same address, since an
      // address comes back only after 9,216 cycles and the search reads busy slots only.
`ifdef SYNTHESIS
      // Yosys maps no block RAM output register, and the RAM's own clock-to-out of
      // 4.3 ns leaves too little of the cycle to reach the fabric, so the RAM is
      // instantiated with REGMODE_B set and its output register is the word stage.
      DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("AUTO")
      ) profile (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(write),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(acc_addr_6[9]), .ADA12(acc_addr_6[8]), .ADA11(acc_addr_6[7]), .ADA10(acc_addr_6[6]),
        .ADA9(acc_addr_6[5]), .ADA8(acc_addr_6[4]), .ADA7(acc_addr_6[3]), .ADA6(acc_addr_6[2]),
        .ADA5(acc_addr_6[1]), .ADA4(acc_addr_6[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(acc_sum[17]), .DIA16(acc_sum[16]), .DIA15(acc_sum[15]), .DIA14(acc_sum[14]),
        .DIA13(acc_sum[13]), .DIA12(acc_sum[12]), .DIA11(acc_sum[11]), .DIA10(acc_sum[10]),
        .DIA9(acc_sum[9]), .DIA8(acc_sum[8]), .DIA7(acc_sum[7]), .DIA6(acc_sum[6]),
        .DIA5(acc_sum[5]), .DIA4(acc_sum[4]), .DIA3(acc_sum[3]), .DIA2(acc_sum[2]),
        .DIA1(acc_sum[1]), .DIA0(acc_sum[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_addr[9]), .ADB12(read_addr[8]), .ADB11(read_addr[7]), .ADB10(read_addr[6]),
        .ADB9(read_addr[5]), .ADB8(read_addr[4]), .ADB7(read_addr[3]), .ADB6(read_addr[2]),
        .ADB5(read_addr[1]), .ADB4(read_addr[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(word[17]), .DOB16(word[16]), .DOB15(word[15]), .DOB14(word[14]),
        .DOB13(word[13]), .DOB12(word[12]), .DOB11(word[11]), .DOB10(word[10]),
        .DOB9(word[9]), .DOB8(word[8]), .DOB7(word[7]), .DOB6(word[6]),
        .DOB5(word[5]), .DOB4(word[4]), .DOB3(word[3]), .DOB2(word[2]),
        .DOB1(word[1]), .DOB0(word[0])
      );
`else
      (* no_rw_check *)
      reg  [17:0] profile [0:1023];
      reg  [17:0] ebr_data;
      reg  [17:0] output_register;

      always @(posedge clk) begin
        if (write)
          profile[acc_addr_6] <= acc_sum;
        ebr_data <= profile[read_addr];
        output_register <= ebr_data;
      end

      assign word = output_register;
`endif

      // slot decoded a cycle ahead, so the RAM output meets a single gate
      always @(posedge clk) begin
        search_pick <= rd_en_2 && rd_slot_2 == INDEX;
        acc_pick <= acc_slot_2 == INDEX;
        search_word <= search_pick ? word : 18'd0;
        acc_word <= acc_pick ? word : 18'd0;
      end

      assign search_words[18*j +: 18] = search_word;
      assign acc_words[18*j +: 18] = acc_word;
    end
    for (j = SLOTS; j < 16; j = j + 1) begin : spare
      assign search_words[18*j +: 18] = 18'd0;
      assign acc_words[18*j +: 18] = 18'd0;
    end
  endgenerate

  // slot flags: accumulated in a record, then busy until searched
  reg [1:0]  acc_record_1;
  reg [15:0] filled;
  reg [1:0]  filled_record [0:15];
  reg [15:0] ended;
  reg [15:0] done_mask;
  reg        done;
  reg [3:0]  done_index;
  reg        end_strobe;
  reg [1:0]  end_record;
  reg [15:0] busy;
  integer s;

  always @* begin
    for (s = 0; s < 16; s = s + 1) begin
      ended[s] = (s < SLOTS) && filled[s] && filled_record[s] == end_record;
      done_mask[s] = done && done_index == s[3:0];
    end
  end

  // The engine's occ_end is registered here, so slot_busy is held in busy from the
  // next cycle on and passes the ending slots straight through for one cycle. The
  // engine needs the slots busy in the cycle after its occ_end.
  wire [15:0] ending = end_strobe ? ended : 16'd0;

  assign slot_busy = busy | ending;

  always @(posedge clk) begin
    end_strobe <= occ_end && !rst;
    end_record <= occ_end_record;
  end

  always @(posedge clk) begin
    done <= slot_done && !rst;
    done_index <= slot_done_index;
  end

  always @(posedge clk) begin
    acc_record_1 <= acc_record;
    if (rst) begin
      filled <= 16'd0;
      busy <= 16'd0;
    end else begin
      filled <= filled & ~done_mask;
      if (acc_valid_1 && acc_first_1)
        filled[acc_slot_1] <= 1'b1;
      busy <= (busy & ~done_mask) | ending;
    end
  end

  always @(posedge clk)
    if (acc_valid_1 && acc_first_1)
      filled_record[acc_slot_1] <= acc_record_1;

  // ended occasions waiting for the search
  reg [17:0] queue [0:3];
  reg [2:0]  queue_write;
  reg [2:0]  queue_read;

  assign occ_valid = (queue_write != queue_read);
  assign occ_record = queue[queue_read[1:0]][17:16];
  assign occ_slots = queue[queue_read[1:0]][15:0];

  always @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if (end_strobe)
        queue_write <= queue_write + 1'b1;
      if (occ_pop && occ_valid)
        queue_read <= queue_read + 1'b1;
    end
  end

  always @(posedge clk)
    if (end_strobe)
      queue[queue_write[1:0]] <= {end_record, ended};

`ifndef SYNTHESIS
  // an address comes back only after the other hypotheses of the engine
  localparam REVISIT = 9216;
  integer last_visit [0:16*1024-1];
  integer cycle;
  integer a;

  initial begin
    cycle = 0;
    for (a = 0; a < 16 * 1024; a = a + 1)
      last_visit[a] = -REVISIT;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (acc_valid) begin
        if ({28'd0, acc_slot} >= SLOTS) begin
          $display("%m: accumulation into slot %0d of %0d at %0t", acc_slot, SLOTS, $time);
          $fatal(1);
        end
        if (cycle - last_visit[{acc_slot, acc_addr}] < REVISIT) begin
          $display("%m: slot %0d address %0d revisited after %0d cycles at %0t", acc_slot,
                   acc_addr, cycle - last_visit[{acc_slot, acc_addr}], $time);
          $fatal(1);
        end
        last_visit[{acc_slot, acc_addr}] <= cycle;
        if (slot_busy[acc_slot]) begin
          $display("%m: accumulation into busy slot %0d at %0t", acc_slot, $time);
          $fatal(1);
        end
        if (!acc_first && (!filled[acc_slot] || filled_record[acc_slot] != acc_record)) begin
          $display("%m: slot %0d added to without a first write of record %0d at %0t",
                   acc_slot, acc_record, $time);
          $fatal(1);
        end
      end
      if (rd_en && !slot_busy[rd_slot]) begin
        $display("%m: search read of slot %0d, which is not busy, at %0t", rd_slot, $time);
        $fatal(1);
      end
      if (rd_en_1 && acc_valid_1 && rd_slot_1 == acc_slot_1) begin
        $display("%m: slot %0d read by the search during accumulation at %0t", rd_slot_1, $time);
        $fatal(1);
      end
      if (end_strobe && queue_write - queue_read == 3'd4) begin
        $display("%m: occasion queue overflow at %0t", $time);
        $fatal(1);
      end
      if (done && !slot_busy[done_index]) begin
        $display("%m: slot %0d released while not busy at %0t", done_index, $time);
        $fatal(1);
      end
    end
  end
`endif

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = acc_end;
  wire [15:0] unused_select = rd_slot_select;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
