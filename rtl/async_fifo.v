module async_fifo #(
  parameter WIDTH     = 32,
  parameter LOG2DEPTH = 4
) (
  input              wr_clk,
  input              wr_rst,
  input              wr_en,
  input  [WIDTH-1:0] wr_data,
  output             wr_full,
  input              rd_clk,
  input              rd_rst,
  input              rd_en,
  output [WIDTH-1:0] rd_data,
  output             rd_empty
);

  localparam DEPTH = 1 << LOG2DEPTH;

  // Each side is also held in reset while the other is, so both pointers
  // restart from zero together and the FIFO is flushed.
  wire wr_peer_rst;
  wire rd_peer_rst;

  reset_sync wr_peer_sync (.clk(wr_clk), .arst(rd_rst), .rst(wr_peer_rst));
  reset_sync rd_peer_sync (.clk(rd_clk), .arst(wr_rst), .rst(rd_peer_rst));

  wire wr_reset = wr_rst | wr_peer_rst;
  wire rd_reset = rd_rst | rd_peer_rst;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // write side
  reg  [LOG2DEPTH:0] wr_bin;
  reg  [LOG2DEPTH:0] wr_gray;
  reg                full;
  wire [LOG2DEPTH:0] rd_gray_sync;
  reg  [LOG2DEPTH:0] rd_gray;

  assign wr_full = full | wr_reset;

  wire               push         = wr_en & ~wr_full;
  wire [LOG2DEPTH:0] wr_bin_next  = wr_bin + {{LOG2DEPTH{1'b0}}, push};
  wire [LOG2DEPTH:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always @(posedge wr_clk)
    if (push)
      mem[wr_bin[LOG2DEPTH-1:0]] <= wr_data;

  always @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_bin  <= {(LOG2DEPTH+1){1'b0}};
      wr_gray <= {(LOG2DEPTH+1){1'b0}};
      full    <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      full    <= wr_gray_next == {~rd_gray_sync[LOG2DEPTH:LOG2DEPTH-1], rd_gray_sync[LOG2DEPTH-2:0]};
    end

  sync_bits #(.WIDTH(LOG2DEPTH+1)) rd_gray_bits (
    .clk(wr_clk), .rst(wr_reset), .in(rd_gray), .out(rd_gray_sync));

  // read side, with the output register as the head entry
  reg  [LOG2DEPTH:0] rd_bin;
  reg                head_valid;
  reg  [WIDTH-1:0]   head;
  wire [LOG2DEPTH:0] wr_gray_sync;

  wire               pop          = rd_en & head_valid;
  wire               stored       = rd_gray != wr_gray_sync;
  wire               fetch        = stored & (~head_valid | pop);
  wire [LOG2DEPTH:0] rd_bin_next  = rd_bin + {{LOG2DEPTH{1'b0}}, fetch};

  always @(posedge rd_clk)
    if (fetch)
      head <= mem[rd_bin[LOG2DEPTH-1:0]];

  always @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_bin     <= {(LOG2DEPTH+1){1'b0}};
      rd_gray    <= {(LOG2DEPTH+1){1'b0}};
      head_valid <= 1'b0;
    end else begin
      rd_bin     <= rd_bin_next;
      rd_gray    <= rd_bin_next ^ (rd_bin_next >> 1);
      head_valid <= fetch | (head_valid & ~pop);
    end

  sync_bits #(.WIDTH(LOG2DEPTH+1)) wr_gray_bits (
    .clk(rd_clk), .rst(rd_reset), .in(wr_gray), .out(wr_gray_sync));

  assign rd_data  = head;
  assign rd_empty = ~head_valid;

endmodule
