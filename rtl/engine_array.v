module engine_array #(
  parameter OFFSETS = 21
) (
  input  wire         clk,
  input  wire         rst,

  input  wire [7:0]   bins_ready,
  input  wire [15:0]  bins_record,
  input  wire [7:0]   bins_valid,
  input  wire [7:0]   bins_last_rep,
  output reg  [7:0]   bins_release,

  output wire [11:0]  rd_stream,
  output wire [39:0]  rd_addr,
  output wire [3:0]   rd_active,
  input  wire [135:0] rd_data,

  input  wire [39:0]  rec_v0,
  input  wire [39:0]  rec_v1,
  input  wire [15:0]  rec_step,
  input  wire [19:0]  rec_power_shift,

  input  wire [63:0]  slot_busy,
  output wire [3:0]   acc_valid,
  output wire [15:0]  acc_slot,
  output wire [39:0]  acc_addr,
  output wire [71:0]  acc_power,
  output wire [3:0]   acc_first,
  output wire [7:0]   acc_record,
  output wire [3:0]   acc_end,
  output wire [3:0]   occ_end,
  output wire [7:0]   occ_end_record
);

  localparam STREAMS = 8;

  // bin sets in the order they became ready
  reg  [2:0] queue [0:STREAMS-1];
  reg  [3:0] tail;
  reg  [3:0] head;
  reg  [3:0] front_next;
  reg  [3:0] back_next;
  reg  [7:0] queued;
  reg  [7:0] released;

  wire [7:0] arrivals = bins_ready & ~queued & ~released;
  reg  [2:0] arrival;
  integer s;

  always @* begin
    arrival = 3'd0;
    for (s = STREAMS - 1; s >= 0; s = s - 1)
      if (arrivals[s])
        arrival = s[2:0];
  end

  // pairs of engines: 0 and 1 in front, 2 and 3 one bin set behind
  wire [3:0] engine_ready;

  reg        front_busy;
  reg        front_start;
  reg        back_busy;
  reg        back_start;
  reg  [2:0] back_stream;

  wire [3:0] front_lead = front_next - head;
  wire [3:0] front_done = front_busy ? front_next - 1'b1 : front_next;
  wire       front_finished = front_busy && !front_start && engine_ready[0] && engine_ready[1];
  wire       back_finished = back_busy && !back_start && engine_ready[2] && engine_ready[3];

  wire front_go = !front_busy && engine_ready[0] && engine_ready[1] &&
                  (front_next != tail) && (front_lead <= 4'd1);
  wire back_go = !back_busy && engine_ready[2] && engine_ready[3] &&
                 (back_next != front_done);

  wire [2:0] front_stream_next = queue[front_next[2:0]];
  wire [2:0] back_stream_next = queue[back_next[2:0]];

  always @(posedge clk) begin
    if (rst) begin
      tail <= 4'd0;
      head <= 4'd0;
      front_next <= 4'd0;
      back_next <= 4'd0;
      queued <= 8'd0;
      released <= 8'd0;
      front_busy <= 1'b0;
      front_start <= 1'b0;
      back_busy <= 1'b0;
      back_start <= 1'b0;
      bins_release <= 8'd0;
    end else begin
      front_start <= 1'b0;
      back_start <= 1'b0;
      bins_release <= 8'd0;

      // a released stream comes back only after its ready has dropped
      released <= released & bins_ready;

      if (arrivals != 8'd0) begin
        queue[tail[2:0]] <= arrival;
        tail <= tail + 1'b1;
        queued[arrival] <= 1'b1;
      end

      if (front_finished)
        front_busy <= 1'b0;
      if (front_go) begin
        front_busy <= 1'b1;
        front_start <= 1'b1;
        front_next <= front_next + 1'b1;
      end

      if (back_finished) begin
        back_busy <= 1'b0;
        bins_release[back_stream] <= 1'b1;
        queued[back_stream] <= 1'b0;
        released[back_stream] <= 1'b1;
        head <= head + 1'b1;
      end
      if (back_go) begin
        back_busy <= 1'b1;
        back_start <= 1'b1;
        back_next <= back_next + 1'b1;
      end
    end
  end

  // job fields of each pair, from the bin store and the occasion record
  reg [2:0] front_stream;
  reg [1:0] front_record;
  reg       front_valid;
  reg       front_last_rep;
  reg [1:0] back_record;
  reg       back_valid;
  reg       back_last_rep;

  always @(posedge clk) begin
    if (front_go) begin
      front_stream <= front_stream_next;
      front_record <= bins_record[2*front_stream_next +: 2];
      front_valid <= bins_valid[front_stream_next];
      front_last_rep <= bins_last_rep[front_stream_next];
    end
    if (back_go) begin
      back_stream <= back_stream_next;
      back_record <= bins_record[2*back_stream_next +: 2];
      back_valid <= bins_valid[back_stream_next];
      back_last_rep <= bins_last_rep[back_stream_next];
    end
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : engine
      localparam pair = (e >= 2);
      wire [2:0] job_stream = pair ? back_stream : front_stream;
      wire [1:0] job_record = pair ? back_record : front_record;

      corr_engine #(.ENGINE(e), .OFFSETS(OFFSETS), .STREAMS(STREAMS)) unit (
        .clk(clk),
        .rst(rst),
        .job_start(pair ? back_start : front_start),
        .job_ready(engine_ready[e]),
        .job_stream(job_stream),
        .job_record(job_record),
        .job_valid(pair ? back_valid : front_valid),
        .job_last_rep(pair ? back_last_rep : front_last_rep),
        .job_v0(rec_v0[10*job_record +: 10]),
        .job_v1(rec_v1[10*job_record +: 10]),
        .job_step(rec_step[4*job_record +: 4]),
        .job_power_shift(rec_power_shift[5*job_record +: 5]),
        .rd_stream(rd_stream[3*e +: 3]),
        .rd_addr(rd_addr[10*e +: 10]),
        .rd_active(rd_active[e]),
        .rd_data(rd_data[34*e +: 34]),
        .slot_busy(slot_busy[16*e +: 16]),
        .acc_valid(acc_valid[e]),
        .acc_slot(acc_slot[4*e +: 4]),
        .acc_addr(acc_addr[10*e +: 10]),
        .acc_power(acc_power[18*e +: 18]),
        .acc_first(acc_first[e]),
        .acc_record(acc_record[2*e +: 2]),
        .acc_end(acc_end[e]),
        .occ_end(occ_end[e]),
        .occ_end_record(occ_end_record[2*e +: 2])
      );
    end
  endgenerate

endmodule
