module link_supervisor (
  input             clk,
  // synchronous here, and the asynchronous clears of the handshakes
  /* verilator lint_off SYNCASYNCNET */
  input             rst,
  /* verilator lint_on SYNCASYNCNET */

  // register bus
  input             restart,
  input      [62:0] lane_delay,
  input             lane_delay_write,
  output            group_locked,
  output reg        group_valid,
  output reg        link_lost,
  output reg [15:0] bad_frame_words,
  output reg [15:0] marker_errors,
  output reg [31:0] resyncs,

  // occasion timing, one request outstanding until its ack
  input             retune_req,
  input      [31:0] retune_freq,
  input      [31:0] retune_drift,
  input      [11:0] retune_index,
  output reg        retune_ack,
  output            retune_applied,
  output reg        replay_req,
  input             replay_valid,
  input      [31:0] replay_freq,
  input      [31:0] replay_drift,

  // link side
  input             link_clk,
  input             link_rst,
  input             link_alive,
  input             link_locked,
  input             link_failed,
  output reg        link_reset,
  output reg        eclk_stop,
  output reg        gear_reset,
  output            link_delay_load,
  output     [62:0] link_delay_taps,
  input             link_delay_done,
  output            link_retune_load,
  output     [31:0] link_retune_freq,
  output     [31:0] link_retune_drift,
  output     [11:0] link_retune_index,
  output     [3:0]  link_retune_sequence,
  input             link_retune_applied,
  input      [3:0]  link_retune_applied_sequence,
  output            link_retune_applied_busy,
  input             link_error_req,
  input      [15:0] link_error_counts,
  output            link_error_busy
);

  `include "prach_params.vh"

  localparam integer SILENCE_LIMIT  = 64;
  localparam integer RETURN_CYCLES  = 1023;
  localparam integer STEP_CYCLES    = 16;

  // A decimated sample is 48 link cycles, 43.95 dsp_clk cycles. Counting 44
  // per sample plus the FIFO crossing keeps the settling on the safe side.
  localparam integer SETTLE_CYCLES  = SETTLE * 44 + 64;

  // link status
  wire alive_sync, locked_sync, failed_sync;

  sync_bits alive_bit (.clk(clk), .rst(rst), .in(link_alive), .out(alive_sync));
  sync_bits locked_bit (.clk(clk), .rst(rst), .in(link_locked), .out(locked_sync));
  sync_bits failed_bit (.clk(clk), .rst(rst), .in(link_failed), .out(failed_sync));

  // clock watchdog
  reg        alive_last;
  reg  [6:0] silence;
  reg  [9:0] running;
  wire       toggled = alive_sync ^ alive_last;

  always @(posedge clk)
    if (rst) begin
      alive_last <= 1'b0;
      silence    <= 7'd0;
      running    <= 10'd0;
    end else begin
      alive_last <= alive_sync;
      if (toggled)
        silence <= 7'd0;
      else if (silence != 7'd127)
        silence <= silence + 7'd1;
      if (silence >= 7'd8)
        running <= 10'd0;
      else if (running != RETURN_CYCLES[9:0])
        running <= running + 10'd1;
    end

  wire clock_lost = silence >= SILENCE_LIMIT[6:0] - 7'd1;

  // start-up sequence
  localparam [2:0] WAIT_CLOCK   = 3'd0;
  localparam [2:0] STOP         = 3'd1;
  localparam [2:0] GEAR_RESET   = 3'd2;
  localparam [2:0] GEAR_RELEASE = 3'd3;
  localparam [2:0] START        = 3'd4;
  localparam [2:0] RUN          = 3'd5;

  reg [2:0] state;
  reg [5:0] timer;
  reg       running_link;

  wire step_done = timer == STEP_CYCLES[5:0] - 6'd1;
  wire fault     = clock_lost | failed_sync;

  always @(posedge clk)
    if (rst) begin
      state        <= WAIT_CLOCK;
      timer        <= 6'd0;
      running_link <= 1'b0;
      eclk_stop    <= 1'b0;
      gear_reset   <= 1'b0;
      link_lost    <= 1'b0;
      resyncs      <= 32'd0;
    end else begin
      timer     <= step_done ? 6'd0 : timer + 6'd1;
      link_lost <= 1'b0;

      // the counter is far from the watchdog, so it counts the registered strobe
      if (link_lost)
        resyncs <= resyncs + 32'd1;

      case (state)
        WAIT_CLOCK:
          if (running == RETURN_CYCLES[9:0]) begin
            state     <= STOP;
            timer     <= 6'd0;
            eclk_stop <= 1'b1;
          end

        STOP:
          if (step_done) begin
            state      <= GEAR_RESET;
            gear_reset <= 1'b1;
          end

        GEAR_RESET:
          if (step_done) begin
            state      <= GEAR_RELEASE;
            gear_reset <= 1'b0;
          end

        GEAR_RELEASE:
          if (step_done) begin
            state     <= START;
            eclk_stop <= 1'b0;
          end

        START:
          if (step_done) begin
            state        <= RUN;
            running_link <= 1'b1;
          end

        default:
          if (fault || restart) begin
            state        <= WAIT_CLOCK;
            running_link <= 1'b0;
            link_lost    <= fault;
          end
      endcase
    end

  // The link reset is set with rst at once, not at a clock edge, because
  // dsp_clk is stopped while its PLL is out of lock and the link clock may
  // already run. It then follows running_link.
  always @(posedge clk or posedge rst)
    if (rst)
      link_reset <= 1'b1;
    else if (state == START && step_done)
      link_reset <= 1'b0;
    else if (state >= RUN && (fault || restart))
      link_reset <= 1'b1;

  assign group_locked = running_link & locked_sync;

  // The sends to the link are decided a cycle ahead into flops, because the
  // holding registers of the handshakes are placed near the link. A flop is
  // set only while the group keeps running into the next cycle, so it needs
  // no gate with running_link.
  wire keeps_running = running_link & ~fault & ~restart;

  // lane delay replay
  reg  delay_pending;
  reg  delay_in_flight;
  reg  delay_send;
  wire delay_busy;
  wire delay_done;
  wire delay_sent = delay_send & ~delay_busy;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(63)) delay_request (
    .src_clk(clk), .src_rst(rst), .src_req(delay_send), .src_data(lane_delay),
    .src_busy(delay_busy), .src_ack(),
    .dst_clk(link_clk), .dst_rst(link_rst), .dst_valid(link_delay_load), .dst_data(link_delay_taps));

  cdc_handshake #(.WIDTH(1)) delay_answer (
    .src_clk(link_clk), .src_rst(link_rst), .src_req(link_delay_done), .src_data(1'b0),
    .src_busy(), .src_ack(),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(delay_done), .dst_data());

  // retune, the replay going ahead of a request from the occasion timing
  reg         request_arrived;
  reg         request_pending;
  reg  [75:0] request;
  reg         replay_pending;
  reg  [63:0] replay;
  reg         in_flight;
  reg         flight_is_replay;
  reg  [3:0]  sequence_number;
  reg  [3:0]  replay_sequence;
  reg         send_ready;
  wire [3:0]  applied_sequence;
  wire        retune_busy;
  wire        retune_taken;
  wire [75:0] retune_words = replay_pending ? {replay, RETUNE_MIN_INDEX[11:0]} : request;

  // A replay is sent only while the group is locked, so the pending flag
  // still holds in the cycle of the send.
  wire        retune_send  = send_ready;
  wire        retune_sent  = retune_send & ~retune_busy;

  // the sequence number tells which request the front end has applied
  cdc_handshake #(.WIDTH(80)) retune_request (
    .src_clk(clk), .src_rst(rst), .src_req(retune_send), .src_data({sequence_number, retune_words}),
    .src_busy(retune_busy), .src_ack(retune_taken),
    .dst_clk(link_clk), .dst_rst(link_rst), .dst_valid(link_retune_load),
    .dst_data({link_retune_sequence, link_retune_freq, link_retune_drift, link_retune_index}));

  cdc_handshake #(.WIDTH(4)) retune_answer (
    .src_clk(link_clk), .src_rst(link_rst), .src_req(link_retune_applied),
    .src_data(link_retune_applied_sequence),
    .src_busy(link_retune_applied_busy), .src_ack(),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(retune_applied), .dst_data(applied_sequence));

  // the request words are held by the occasion timing until its next request
  always @(posedge clk)
    if (request_arrived)
      request <= {retune_freq, retune_drift, retune_index};

  // A request that the link cannot take any more is acknowledged as
  // dropped, so the occasion timing never waits on a group that is down.
  always @(posedge clk)
    if (rst) begin
      request_arrived  <= 1'b0;
      request_pending  <= 1'b0;
      in_flight        <= 1'b0;
      flight_is_replay <= 1'b0;
      retune_ack       <= 1'b0;
      sequence_number  <= 4'd0;
      replay_sequence  <= 4'd0;
      send_ready       <= 1'b0;
    end else begin
      request_arrived <= retune_req;
      send_ready      <= keeps_running & ~send_ready & ~in_flight & ~retune_busy &
                         ((replay_pending & locked_sync) | request_pending);
      retune_ack      <= 1'b0;
      if (retune_sent) begin
        in_flight        <= 1'b1;
        flight_is_replay <= replay_pending;
        sequence_number  <= sequence_number + 4'd1;
        if (replay_pending)
          replay_sequence <= sequence_number;
        if (!replay_pending)
          request_pending <= 1'b0;
      end else if (retune_taken && in_flight) begin
        in_flight  <= 1'b0;
        retune_ack <= ~flight_is_replay;
      end
      if (!running_link) begin
        in_flight       <= 1'b0;
        request_pending <= 1'b0;
        retune_ack      <= request_arrived | request_pending | (in_flight & ~flight_is_replay);
      end else if (request_arrived) begin
        request_pending <= 1'b1;
      end
    end

  // NCO replay after every relock, because the oscillator stands still
  // while the group has no samples. The replay counts as applied once the
  // front end applies it or any request sent after it.
  localparam [1:0] REPLAY_WAIT_LOCK  = 2'd0;
  localparam [1:0] REPLAY_WAIT_VALUE = 2'd1;
  localparam [1:0] REPLAY_WAIT_APPLY = 2'd2;
  localparam [1:0] REPLAY_DONE       = 2'd3;

  reg  [1:0] replay_stage;
  wire [3:0] applied_age  = applied_sequence - replay_sequence;
  wire       applied_late = applied_age <= 4'd7;

  always @(posedge clk)
    if (replay_valid && replay_stage == REPLAY_WAIT_VALUE)
      replay <= {replay_freq, replay_drift};

  always @(posedge clk)
    if (rst) begin
      replay_stage   <= REPLAY_WAIT_LOCK;
      replay_pending <= 1'b0;
      replay_req     <= 1'b0;
    end else begin
      replay_req <= 1'b0;
      if (retune_sent && replay_pending)
        replay_pending <= 1'b0;
      if (!running_link || !locked_sync) begin
        replay_stage   <= REPLAY_WAIT_LOCK;
        replay_pending <= 1'b0;
      end else begin
        case (replay_stage)
          REPLAY_WAIT_LOCK: begin
            replay_req   <= 1'b1;
            replay_stage <= REPLAY_WAIT_VALUE;
          end
          REPLAY_WAIT_VALUE:
            if (replay_valid) begin
              replay_pending <= 1'b1;
              replay_stage   <= REPLAY_WAIT_APPLY;
            end
          REPLAY_WAIT_APPLY:
            if (retune_applied && !replay_pending && applied_late)
              replay_stage <= REPLAY_DONE;
          default: ;
        endcase
      end
    end

  // error counts
  wire        counts_valid;
  wire [15:0] counts;

  cdc_handshake #(.WIDTH(16)) error_transfer (
    .src_clk(link_clk), .src_rst(link_rst), .src_req(link_error_req), .src_data(link_error_counts),
    .src_busy(link_error_busy), .src_ack(),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(counts_valid), .dst_data(counts));
  /* verilator lint_on PINCONNECTEMPTY */

  // the link sends wrapping totals; the first after a reset of this domain
  // only sets the base
  reg [15:0] counts_base;
  reg        counts_based;

  always @(posedge clk)
    if (rst) begin
      bad_frame_words <= 16'd0;
      marker_errors   <= 16'd0;
      counts_base     <= 16'd0;
      counts_based    <= 1'b0;
    end else if (counts_valid) begin
      counts_base  <= counts;
      counts_based <= 1'b1;
      if (counts_based) begin
        bad_frame_words <= bad_frame_words + {8'd0, counts[7:0] - counts_base[7:0]};
        marker_errors   <= marker_errors + {8'd0, counts[15:8] - counts_base[15:8]};
      end
    end

  // group validity
  reg  [19:0] settle_count;
  wire        ready = running_link & ~delay_pending & ~delay_in_flight & locked_sync &
                      (replay_stage == REPLAY_DONE);

  always @(posedge clk)
    if (rst) begin
      delay_pending   <= 1'b1;
      delay_in_flight <= 1'b0;
      delay_send      <= 1'b0;
      settle_count    <= 20'd0;
      group_valid     <= 1'b0;
    end else begin
      delay_send <= keeps_running & ~delay_send & delay_pending & ~delay_in_flight & ~delay_busy;
      if (!running_link) begin
        delay_pending   <= 1'b1;
        delay_in_flight <= 1'b0;
      end else begin
        if (delay_sent) begin
          delay_pending   <= 1'b0;
          delay_in_flight <= 1'b1;
        end
        if (delay_done)
          delay_in_flight <= 1'b0;
      end
      if (lane_delay_write)
        delay_pending <= 1'b1;

      if (!ready) begin
        settle_count <= 20'd0;
        group_valid  <= 1'b0;
      end else if (settle_count == SETTLE_CYCLES[19:0]) begin
        group_valid <= 1'b1;
      end else begin
        settle_count <= settle_count + 20'd1;
      end
    end

endmodule
