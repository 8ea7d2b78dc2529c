module engine_array #(
  parameter OFFSETS = 21
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [3:0]   engine_rst,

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

  // The bin store, the record table and all four engines are far from the
  // scheduler, so their flags are registered here and every decision below
  // is taken from local flops. Work found a cycle late only delays a start,
  // because a pair stays busy for many cycles after each start.
  reg [7:0]  ready;
  reg [15:0] ready_record;
  reg [7:0]  ready_valid;
  reg [7:0]  ready_last_rep;
  reg        front_ready;
  reg        back_ready;
  wire [3:0] engine_ready;

  always @(posedge clk) begin
    if (rst) begin
      ready <= 8'd0;
      front_ready <= 1'b0;
      back_ready <= 1'b0;
    end else begin
      ready <= bins_ready;
      front_ready <= engine_ready[0] && engine_ready[1];
      back_ready <= engine_ready[2] && engine_ready[3];
    end
    ready_record <= bins_record;
    ready_valid <= bins_valid;
    ready_last_rep <= bins_last_rep;
  end

  // bin sets in the order they became ready, {stream, record, valid, last}
  reg  [6:0] queue [0:STREAMS-1];
  reg  [3:0] tail;
  reg  [3:0] head;
  reg  [3:0] front_next;
  reg  [3:0] back_next;
  reg  [7:0] queued;
  reg  [7:0] released;
  reg        arrived;
  reg  [2:0] arrived_stream;

  wire [7:0] arrivals = ready & ~queued & ~released;
  reg  [2:0] arrival;
  integer s;

  always @* begin
    arrival = 3'd0;
    for (s = STREAMS - 1; s >= 0; s = s - 1)
      if (arrivals[s])
        arrival = s[2:0];
  end

  // pairs of engines: 0 and 1 in front, 2 and 3 one bin set behind
  reg        front_busy;
  reg        front_work;
  reg        front_launch;
  reg        front_start;
  reg  [1:0] front_settle;
  reg  [6:0] front_entry;
  reg        back_busy;
  reg        back_work;
  reg        back_launch;
  reg        back_start;
  reg  [1:0] back_settle;
  reg  [6:0] back_entry;

  wire [3:0] front_lead = front_next - head;
  wire [3:0] front_done = front_busy ? front_next - 1'b1 : front_next;

  // a start reaches the engines two cycles after the decision and their
  // ready flags come back two cycles later, so finishing waits that long
  wire front_go = !front_busy && front_ready && front_work;
  wire back_go = !back_busy && back_ready && back_work;
  wire front_finished = front_busy && front_ready && front_settle == 2'd0;
  wire back_finished = back_busy && back_ready && back_settle == 2'd0;

  // job fields of each pair
  reg [2:0] front_stream;
  reg [1:0] front_record;
  reg       front_valid;
  reg       front_last_rep;
  reg [2:0] back_stream;
  reg [1:0] back_record;
  reg       back_valid;
  reg       back_last_rep;

  always @(posedge clk) begin
    front_launch <= front_go;
    front_start <= front_launch;
    back_launch <= back_go;
    back_start <= back_launch;
    bins_release <= 8'd0;

    // a released stream comes back only after its ready has dropped
    released <= released & ready;

    arrived <= arrivals != 8'd0;
    if (arrivals != 8'd0) begin
      arrived_stream <= arrival;
      queued[arrival] <= 1'b1;
    end
    if (arrived) begin
      queue[tail[2:0]] <= {arrived_stream, ready_record[2*arrived_stream +: 2],
                           ready_valid[arrived_stream], ready_last_rep[arrived_stream]};
      tail <= tail + 1'b1;
    end

    front_work <= (front_next != tail) && (front_lead <= 4'd1);
    back_work <= back_next != front_done;
    front_entry <= queue[front_next[2:0]];
    back_entry <= queue[back_next[2:0]];

    if (front_settle != 2'd0)
      front_settle <= front_settle - 1'b1;
    if (front_finished)
      front_busy <= 1'b0;
    if (front_go) begin
      front_busy <= 1'b1;
      front_settle <= 2'd3;
      front_next <= front_next + 1'b1;
      {front_stream, front_record, front_valid, front_last_rep} <= front_entry;
    end

    if (back_settle != 2'd0)
      back_settle <= back_settle - 1'b1;
    if (back_finished) begin
      back_busy <= 1'b0;
      bins_release[back_stream] <= 1'b1;
      queued[back_stream] <= 1'b0;
      released[back_stream] <= 1'b1;
      head <= head + 1'b1;
    end
    if (back_go) begin
      back_busy <= 1'b1;
      back_settle <= 2'd3;
      back_next <= back_next + 1'b1;
      {back_stream, back_record, back_valid, back_last_rep} <= back_entry;
    end

    // last, so that only the control registers take the reset
    if (rst) begin
      tail <= 4'd0;
      head <= 4'd0;
      front_next <= 4'd0;
      back_next <= 4'd0;
      queued <= 8'd0;
      released <= 8'd0;
      arrived <= 1'b0;
      front_busy <= 1'b0;
      front_work <= 1'b0;
      front_launch <= 1'b0;
      front_start <= 1'b0;
      front_settle <= 2'd0;
      back_busy <= 1'b0;
      back_work <= 1'b0;
      back_launch <= 1'b0;
      back_start <= 1'b0;
      back_settle <= 2'd0;
      bins_release <= 8'd0;
    end
  end

  // record fields of each pair, read in the cycle before the start
  reg [9:0] front_v0, front_v1, back_v0, back_v1;
  reg [3:0] front_step, back_step;
  reg [4:0] front_power_shift, back_power_shift;

  always @(posedge clk) begin
    front_v0 <= rec_v0[10*front_record +: 10];
    front_v1 <= rec_v1[10*front_record +: 10];
    front_step <= rec_step[4*front_record +: 4];
    front_power_shift <= rec_power_shift[5*front_record +: 5];
    back_v0 <= rec_v0[10*back_record +: 10];
    back_v1 <= rec_v1[10*back_record +: 10];
    back_step <= rec_step[4*back_record +: 4];
    back_power_shift <= rec_power_shift[5*back_record +: 5];
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : engine
      localparam pair = (e >= 2);
      wire [2:0] job_stream = pair ? back_stream : front_stream;
      wire [1:0] job_record = pair ? back_record : front_record;

      corr_engine #(.ENGINE(e), .OFFSETS(OFFSETS), .STREAMS(STREAMS)) unit (
        .clk(clk),
        .rst(engine_rst[e]),
        .job_start(pair ? back_start : front_start),
        .job_ready(engine_ready[e]),
        .job_stream(job_stream),
        .job_record(job_record),
        .job_valid(pair ? back_valid : front_valid),
        .job_last_rep(pair ? back_last_rep : front_last_rep),
        .job_v0(pair ? back_v0 : front_v0),
        .job_v1(pair ? back_v1 : front_v1),
        .job_step(pair ? back_step : front_step),
        .job_power_shift(pair ? back_power_shift : front_power_shift),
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
