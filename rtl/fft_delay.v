module fft_delay #(
  parameter DEPTH = 1,
  parameter WIDTH = 35,
  // lines longer than this many words go to block RAM
  parameter BLOCK_ABOVE = 32
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] in_data,
  output wire [WIDTH-1:0] out_data,
  output wire             primed
);

  generate
    if (DEPTH <= 2) begin : registers

      localparam [DEPTH-1:0] FIRST = 1;

      reg [WIDTH-1:0] chain [0:DEPTH-1];
      reg [DEPTH-1:0] written;
      integer k;

      always @(posedge clk) begin
        chain[0] <= in_data;
        for (k = 1; k < DEPTH; k = k + 1)
          chain[k] <= chain[k-1];
      end

      // The chain keeps no reset, so its words count as stale until every
      // register has been written once after reset, as in a memory line.
      always @(posedge clk) begin
        if (rst)
          written <= {DEPTH{1'b0}};
        else
          written <= (written << 1) | FIRST;
      end

      assign out_data = chain[DEPTH-1];
      assign primed = written[DEPTH-1];

    end else begin : memory

      localparam ADDRESS_BITS = $clog2(DEPTH);
      localparam SIZE = 1 << ADDRESS_BITS;
      // Distributed RAM reads asynchronously. A line of one 16-word bank is
      // read straight into the output register; a line of several banks
      // registers each bank's word before the bank multiplexer, so that the
      // RAM cells, which the placer may put apart at the device's LUT use,
      // are never on the same path as the multiplexer. Both kinds register
      // their write data, because the butterfly's subtract, saturation and
      // select end at the line input. Lines longer than BLOCK_ABOVE words go
      // to block RAM, which adds its own output register.
      localparam BLOCK = DEPTH > BLOCK_ABOVE;
      localparam LOW_BITS = (ADDRESS_BITS > 4) ? 4 : ADDRESS_BITS;
      localparam BANKS = SIZE >> LOW_BITS;
      localparam READ_AHEAD = BLOCK ? 3 : (BANKS > 1) ? 3 : 2;
      localparam integer READ_START = SIZE - DEPTH + READ_AHEAD;

      reg [ADDRESS_BITS-1:0] write_address;
      reg [ADDRESS_BITS-1:0] read_address;
      reg          filled;

      always @(posedge clk) begin
        if (rst) begin
          write_address <= {ADDRESS_BITS{1'b0}};
          read_address <= READ_START[ADDRESS_BITS-1:0];
          filled <= 1'b0;
        end else begin
          write_address <= write_address + 1'b1;
          read_address <= read_address + 1'b1;
          if (&write_address)
            filled <= 1'b1;
        end
      end

      // entries written before reset are stale, so nothing is trusted until
      // the memory has been written through once
      assign primed = filled;

      // the read address is never the one being written, so the memories
      // need no collision logic
      if (!BLOCK) begin : distributed

        wire [WIDTH-1:0] bank_data [0:BANKS-1];
        reg  [WIDTH-1:0] line_write;
        reg  [WIDTH-1:0] line_q;

        always @(posedge clk)
          line_write <= in_data;

        // Every bank of 16 words counts its own read address, so that no
        // register drives the address of the whole line. The copies are
        // separate counters, which synthesis does not merge.
        genvar bank;
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks

          (* ram_style = "distributed", no_rw_check *)
          reg [WIDTH-1:0]    cells [0:(1 << LOW_BITS)-1];
          reg [LOW_BITS-1:0] bank_read;

          always @(posedge clk) begin
            if (rst)
              bank_read <= READ_START[LOW_BITS-1:0];
            else
              bank_read <= bank_read + 1'b1;
          end

          always @(posedge clk)
            if ((write_address >> LOW_BITS) == bank)
              cells[write_address[LOW_BITS-1:0]] <= line_write;

          assign bank_data[bank] = cells[bank_read];

        end

        if (BANKS == 1) begin : single
          always @(posedge clk)
            line_q <= bank_data[0];
        end else begin : several

          // The bank is chosen by a one-hot register that follows the read
          // address a cycle late, in step with the registered bank words, so
          // the choice is an AND-OR of one or two LUT levels between registers.
          localparam integer FIRST_BANK = READ_START >> LOW_BITS;

          reg [BANKS-1:0] bank_hot;
          reg [BANKS-1:0] bank_hot_q;
          reg [WIDTH-1:0] bank_q [0:BANKS-1];
          reg [WIDTH-1:0] bank_word;
          integer         choice;

          always @(posedge clk)
            if (rst) begin
              bank_hot <= {{(BANKS-1){1'b0}}, 1'b1} << FIRST_BANK;
              bank_hot_q <= {{(BANKS-1){1'b0}}, 1'b1} << FIRST_BANK;
            end else begin
              if (&read_address[LOW_BITS-1:0])
                bank_hot <= {bank_hot[BANKS-2:0], bank_hot[BANKS-1]};
              bank_hot_q <= bank_hot;
            end

          genvar held;
          for (held = 0; held < BANKS; held = held + 1) begin : hold_words
            always @(posedge clk)
              bank_q[held] <= bank_data[held];
          end

          always @(*) begin
            bank_word = {WIDTH{1'b0}};
            for (choice = 0; choice < BANKS; choice = choice + 1)
              bank_word = bank_word | (bank_q[choice] & {WIDTH{bank_hot_q[choice]}});
          end

          always @(posedge clk)
            line_q <= bank_word;

        end

        assign out_data = line_q;

      end else begin : block

        (* ram_style = "block", no_rw_check *)
        reg [WIDTH-1:0] cells [0:SIZE-1];
        reg [WIDTH-1:0] line_write;
        reg [WIDTH-1:0] line_read;
        reg [WIDTH-1:0] line_q;

        always @(posedge clk) begin
          line_write <= in_data;
          cells[write_address] <= line_write;
          line_read <= cells[read_address];
          line_q <= line_read;
        end

        assign out_data = line_q;

      end

    end
  endgenerate

endmodule
