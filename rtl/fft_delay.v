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
      localparam BLOCK = DEPTH > 64;
      localparam READ_AHEAD = BLOCK ? 2 : 1;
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

        (* ram_style = "distributed", no_rw_check *)
        reg [WIDTH-1:0] cells [0:SIZE-1];
        reg [WIDTH-1:0] line_q;

        always @(posedge clk) begin
          cells[write_address] <= in_data;
          line_q <= cells[read_address];
        end

        assign out_data = line_q;

      end else begin : block

        (* ram_style = "block", no_rw_check *)
        reg [WIDTH-1:0] cells [0:SIZE-1];
        reg [WIDTH-1:0] line_read;
        reg [WIDTH-1:0] line_q;

        always @(posedge clk) begin
          cells[write_address] <= in_data;
          line_read <= cells[read_address];
          line_q <= line_read;
        end

        assign out_data = line_q;

      end

    end
  endgenerate

endmodule
