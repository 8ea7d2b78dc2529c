module fft_delay #(
  parameter DEPTH = 1,
  parameter WIDTH = 35
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] in_data,
  output wire [WIDTH-1:0] out_data,
  output wire             primed
);

  generate
    if (DEPTH <= 2) begin : registers

      reg [WIDTH-1:0] chain [0:DEPTH-1];
      integer k;

      always @(posedge clk) begin
        if (rst) begin
          for (k = 0; k < DEPTH; k = k + 1)
            chain[k] <= {WIDTH{1'b0}};
        end else begin
          chain[0] <= in_data;
          for (k = 1; k < DEPTH; k = k + 1)
            chain[k] <= chain[k-1];
        end
      end

      assign out_data = chain[DEPTH-1];
      assign primed = 1'b1;

    end else begin : memory

      localparam ADDRESS_BITS = $clog2(DEPTH);
      localparam SIZE = 1 << ADDRESS_BITS;
      // distributed RAM reads asynchronously, block RAM adds its own register
      // and a register in front of its data input
      localparam BLOCK = DEPTH > 64;
      localparam READ_AHEAD = BLOCK ? 3 : 1;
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

        localparam LOW_BITS = (ADDRESS_BITS > 4) ? 4 : ADDRESS_BITS;
        localparam BANKS = SIZE >> LOW_BITS;

        wire [WIDTH-1:0] bank_data [0:BANKS-1];
        reg  [WIDTH-1:0] line_q;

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
              cells[write_address[LOW_BITS-1:0]] <= in_data;

          assign bank_data[bank] = cells[bank_read];

        end

        if (BANKS == 1) begin : single
          always @(posedge clk)
            line_q <= bank_data[0];
        end else begin : several

          // The bank is chosen by a one-hot register that follows the read
          // address, so the choice is an AND-OR of two LUT levels.
          localparam integer FIRST_BANK = READ_START >> LOW_BITS;

          reg [BANKS-1:0] bank_hot;
          reg [WIDTH-1:0] bank_word;
          integer         choice;

          always @(posedge clk)
            if (rst)
              bank_hot <= {{(BANKS-1){1'b0}}, 1'b1} << FIRST_BANK;
            else if (&read_address[LOW_BITS-1:0])
              bank_hot <= {bank_hot[BANKS-2:0], bank_hot[BANKS-1]};

          always @(*) begin
            bank_word = {WIDTH{1'b0}};
            for (choice = 0; choice < BANKS; choice = choice + 1)
              bank_word = bank_word | (bank_data[choice] & {WIDTH{bank_hot[choice]}});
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
