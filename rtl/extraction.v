module extraction (
  input  wire        clk,
  input  wire        rst,

  input  wire [7:0]  win_done,
  input  wire [15:0] win_record,
  input  wire [7:0]  win_last_rep,
  input  wire [7:0]  win_valid,
  input  wire [23:0] win_block,
  output reg  [7:0]  win_take,

  output reg  [2:0]  ring_stream,
  output reg  [2:0]  ring_block,
  output reg  [10:0] ring_sample,
  input  wire [31:0] ring_data,

  input  wire [7:0]  bins_held,
  output reg         claim,
  output reg  [2:0]  claim_stream,
  output reg  [1:0]  claim_record,
  output reg         claim_valid,
  output reg         claim_last_rep,
  output reg         write,
  output reg  [2:0]  write_stream,
  output reg  [9:0]  write_address,
  output reg  [33:0] write_data,
  output reg         complete,
  output reg  [2:0]  complete_stream
);

  /* verilator lint_off UNUSEDPARAM */
  `include "prach_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  // cycles from ring address to ring data
  localparam RING_LATENCY = 5;

  // streams of the transforms in flight
  reg  [2:0] flight [0:3];
  reg  [2:0] flight_write;
  reg  [2:0] flight_read;
  wire [2:0] frame_stream = flight[flight_read[1:0]];

  wire        transform_valid;
  wire signed [16:0] transform_re, transform_im;
  wire [10:0] transform_index;
  wire        transform_last;
  wire        output_last = transform_valid & transform_last;

  // The window queue is registered on entry, because the rings lie along
  // the block RAM row. A take moves the queue two cycles later, so the choice
  // waits two cycles after every take.
  reg  [7:0]  queue_done;
  reg  [15:0] queue_record;
  reg  [7:0]  queue_last_rep;
  reg  [7:0]  queue_valid;
  reg  [23:0] queue_block;

  always @(posedge clk) begin
    queue_done <= win_done;
    queue_record <= win_record;
    queue_last_rep <= win_last_rep;
    queue_valid <= win_valid;
    queue_block <= win_block;
  end

  // next stream in turn with a finished window and a free bin store entry
  wire [7:0] eligible = queue_done & ~bins_held;
  reg  [2:0] turn;
  reg  [2:0] pick;
  reg        found;
  integer k;

  always @(*) begin
    found = 1'b0;
    pick = 3'd0;
    for (k = 7; k >= 0; k = k - 1)
      if (eligible[turn + k[2:0]]) begin
        found = 1'b1;
        pick = turn + k[2:0];
      end
  end

  // window selection and ring reads, the choice registered before it acts
  reg        chosen;
  reg        chosen_wait;
  reg  [2:0] chosen_stream;
  reg        feeding;
  reg        settle;
  reg        settle_more;
  reg  [RING_LATENCY-1:0] feed_valid;

  // the valid flag of the chosen window is registered in the cycle after the
  // choice, and the window is taken in the cycle after that
  reg chosen_valid;

  always @(posedge clk)
    chosen_valid <= queue_valid[chosen_stream];

  always @(posedge clk) begin
    if (rst) begin
      turn <= 3'd0;
      chosen <= 1'b0;
      chosen_wait <= 1'b0;
      feeding <= 1'b0;
      settle <= 1'b0;
      settle_more <= 1'b0;
      win_take <= 8'd0;
      claim <= 1'b0;
      complete <= 1'b0;
    end else begin
      win_take <= 8'd0;
      claim <= 1'b0;
      complete <= 1'b0;
      settle <= 1'b0;
      settle_more <= settle;
      chosen_wait <= 1'b0;

      if (!feeding && !settle && !settle_more && !chosen && found) begin
        chosen <= 1'b1;
        chosen_wait <= 1'b1;
      end

      // an invalid window goes through the bin store without a transform,
      // and never completes in the same cycle as a transform
      if (chosen && !chosen_wait && !(output_last && !chosen_valid)) begin
        chosen <= 1'b0;
        win_take[chosen_stream] <= 1'b1;
        claim <= 1'b1;
        turn <= chosen_stream + 1'b1;
        settle <= 1'b1;
        if (chosen_valid)
          feeding <= 1'b1;
        else
          complete <= 1'b1;
      end

      if (feeding && (&ring_sample))
        feeding <= 1'b0;

      if (output_last)
        complete <= 1'b1;
    end
  end

  // The stream fields and the ring address keep no reset. Each is written
  // with the choice, take or output strobe that makes it read.
  always @(posedge clk) begin
    if (!feeding && !settle && !settle_more && !chosen && found)
      chosen_stream <= pick;

    if (chosen && !chosen_wait && !(output_last && !chosen_valid)) begin
      claim_stream <= chosen_stream;
      claim_record <= queue_record[2*chosen_stream +: 2];
      claim_valid <= chosen_valid;
      claim_last_rep <= queue_last_rep[chosen_stream];
      if (chosen_valid) begin
        ring_stream <= chosen_stream;
        ring_block <= queue_block[3*chosen_stream +: 3];
        ring_sample <= 11'd0;
      end else begin
        complete_stream <= chosen_stream;
      end
    end

    if (feeding)
      ring_sample <= ring_sample + 1'b1;

    if (output_last)
      complete_stream <= frame_stream;
  end

  always @(posedge clk) begin
    if (rst)
      feed_valid <= {RING_LATENCY{1'b0}};
    else
      feed_valid <= {feed_valid[RING_LATENCY-2:0], feeding};
  end

  always @(posedge clk) begin
    if (rst) begin
      flight_write <= 3'd0;
      flight_read <= 3'd0;
    end else begin
      if (feeding && ring_sample == 11'd0)
        flight_write <= flight_write + 1'b1;
      if (output_last)
        flight_read <= flight_read + 1'b1;
    end
  end

  always @(posedge clk)
    if (feeding && ring_sample == 11'd0)
      flight[flight_write[1:0]] <= ring_stream;

  // transform
  fft_r22sdf #(.LOG2N(11), .INVERSE(0), .SCALE(EXTRACT_SCALE)) transform (
    .clk(clk),
    .rst(rst),
    .in_valid(feed_valid[RING_LATENCY-1]),
    .in_re({ring_data[31], ring_data[31:16]}),
    .in_im({ring_data[15], ring_data[15:0]}),
    .out_valid(transform_valid),
    .out_re(transform_re),
    .out_im(transform_im),
    .out_index(transform_index),
    .out_last(transform_last)
  );

  // bins k = -512 .. 511 at address k mod 1024
  always @(posedge clk) begin
    if (rst)
      write <= 1'b0;
    else
      write <= transform_valid && transform_index[10] == transform_index[9];
    write_stream <= frame_stream;
    write_address <= transform_index[9:0];
    write_data <= {transform_re, transform_im};
  end

endmodule
