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

  // The resets reach only the asynchronous clears. Each side accepts a
  // transfer one cycle after its release through a ready flop, which keeps
  // the reset nets out of the push and fetch logic.
  wire wr_reset = wr_rst | wr_peer_rst;
  wire rd_reset = rd_rst | rd_peer_rst;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // write side
  reg                wr_ready;
  reg  [LOG2DEPTH:0] wr_bin;
  reg  [LOG2DEPTH:0] wr_gray;
  reg  [LOG2DEPTH:0] wr_gray_plus;
  reg                full;
  wire [LOG2DEPTH:0] rd_gray_sync;
  reg  [LOG2DEPTH:0] rd_gray;

  assign wr_full = full | ~wr_ready;

  wire               push         = wr_en & wr_ready & ~full;
  wire [LOG2DEPTH:0] wr_bin_plus  = wr_bin + 1'b1;
  wire [LOG2DEPTH:0] wr_bin_after = wr_bin + {{(LOG2DEPTH-1){1'b0}}, 2'd2};
  wire [LOG2DEPTH:0] rd_gray_full = {~rd_gray_sync[LOG2DEPTH:LOG2DEPTH-1], rd_gray_sync[LOG2DEPTH-2:0]};

  // full is compared for both outcomes from flops, and push only selects
  wire full_after_push = wr_gray_plus == rd_gray_full;
  wire full_after_hold = wr_gray == rd_gray_full;

  always @(posedge wr_clk)
    if (push)
      mem[wr_bin[LOG2DEPTH-1:0]] <= wr_data;

  always @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_ready     <= 1'b0;
      wr_bin       <= {(LOG2DEPTH+1){1'b0}};
      wr_gray      <= {(LOG2DEPTH+1){1'b0}};
      wr_gray_plus <= {{LOG2DEPTH{1'b0}}, 1'b1};
      full         <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
      full     <= push ? full_after_push : full_after_hold;
      if (push) begin
        wr_bin       <= wr_bin_plus;
        wr_gray      <= wr_gray_plus;
        wr_gray_plus <= wr_bin_after ^ (wr_bin_after >> 1);
      end
    end

  sync_bits #(.WIDTH(LOG2DEPTH+1)) rd_gray_bits (
    .clk(wr_clk), .rst(wr_reset), .in(rd_gray), .out(rd_gray_sync));

  // read side
  reg                rd_ready;
  reg  [LOG2DEPTH:0] rd_bin;
  wire [LOG2DEPTH:0] wr_gray_sync;

  wire [LOG2DEPTH:0] rd_bin_plus = rd_bin + 1'b1;
  wire               stored      = rd_gray != wr_gray_sync;

  // A word passes from the RAM output through a fabric register into the
  // head or the skid behind it. The RAM output drives that register alone,
  // because a block RAM output arrives about 4 ns into the cycle. A read is
  // issued whenever one of the stages after the RAM is sure to move, so the
  // pointers never wait on the consumer.
  reg [WIDTH-1:0] ram_word;
  reg [WIDTH-1:0] fetched;
  reg [WIDTH-1:0] skid;
  reg [WIDTH-1:0] head;
  reg             ram_valid;
  reg             fetched_valid;
  reg             skid_valid;
  reg             head_valid;

  wire fetch         = rd_ready & stored & ~(ram_valid & fetched_valid & skid_valid);
  wire pop           = rd_en & head_valid;
  wire fetched_moves = fetched_valid & (~skid_valid | pop);
  wire fetched_load  = ram_valid & (~fetched_valid | fetched_moves);
  wire skid_load     = fetched_valid & (skid_valid ? pop : head_valid & ~pop);
  wire head_load     = (~head_valid | pop) & (skid_valid | fetched_valid);

  always @(posedge rd_clk)
    if (fetch)
      ram_word <= mem[rd_bin[LOG2DEPTH-1:0]];

  always @(posedge rd_clk) begin
    if (fetched_load)
      fetched <= ram_word;
    if (skid_load)
      skid <= fetched;
  end

  always @(posedge rd_clk or posedge rd_reset)
    if (rd_reset)
      head <= {WIDTH{1'b0}};
    else if (head_load)
      head <= skid_valid ? skid : fetched;

  always @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_ready      <= 1'b0;
      rd_bin        <= {(LOG2DEPTH+1){1'b0}};
      rd_gray       <= {(LOG2DEPTH+1){1'b0}};
      ram_valid     <= 1'b0;
      fetched_valid <= 1'b0;
      skid_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      rd_ready      <= 1'b1;
      ram_valid     <= fetch | (ram_valid & ~fetched_load);
      fetched_valid <= fetched_load | (fetched_valid & ~fetched_moves);
      skid_valid    <= skid_valid ? ~pop | fetched_valid : fetched_valid & head_valid & ~pop;
      head_valid    <= skid_valid | fetched_valid | (head_valid & ~pop);
      if (fetch) begin
        rd_bin  <= rd_bin_plus;
        rd_gray <= rd_bin_plus ^ (rd_bin_plus >> 1);
      end
    end

  sync_bits #(.WIDTH(LOG2DEPTH+1)) wr_gray_bits (
    .clk(rd_clk), .rst(rd_reset), .in(wr_gray), .out(wr_gray_sync));

  assign rd_data  = head;
  assign rd_empty = ~head_valid;

endmodule
