module link_rx #(
  parameter integer MS_SAMPLES = 30720
) (
  // lane pads
  input             clk_in,
  input             frame_in,
  input      [7:0]  data_in,

  // gearing and reset from the supervisor
  input             eclk_stop,
  input             gear_reset,
  input             link_reset,

  output            link_clk,
  output            link_rst,
  output            alive,

  // lane delays, lane 8 is the frame lane
  input             delay_load,
  input      [62:0] delay_taps,
  output reg        delay_done,

  // sample bus
  output reg        sample_valid,
  output reg [63:0] sample_i,
  output reg [63:0] sample_q,
  output reg        sample_marker,
  output reg        locked,
  output reg        failed,

  // wrapping error totals, marker errors in the upper byte
  output reg        error_req,
  output reg [15:0] error_counts,
  input             error_busy
);

  localparam [15:0] FRAME_WORD  = 16'hFF00;
  localparam [15:0] MARKER_WORD = 16'hFFF0;
  localparam integer LAST_INDEX  = MS_SAMPLES - 1;
  localparam [14:0]  LAST_SAMPLE = LAST_INDEX[14:0];

  // clocking
  wire eclk;

  ECLKSYNCB edge_sync (.ECLKI(clk_in), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(link_clk));

  // The link reset is the synchronizer's last flop in general routing, so its
  // release to the receiver and the front end is timed.
  // The release runs on a primary clock network. In general routing the
  // resets of the whole design did not route on the full device.
  wire link_rst_local;

  reset_sync link_reset_sync (.clk(link_clk), .arst(link_reset), .rst(link_rst_local));

  DCCA link_reset_global (.CLKI(link_rst_local), .CE(1'b1), .CLKO(link_rst));

  // The toggle has no reset, so the DSP side sees the clock while the
  // link domain is held in reset.
  reg alive_toggle;

  initial alive_toggle = 1'b0;

  always @(posedge link_clk)
    alive_toggle <= ~alive_toggle;

  assign alive = alive_toggle;

  // lanes
  wire [8:0]  lane_pad = {frame_in, data_in};
  wire [8:0]  lane_delayed;
  wire [35:0] lane_bits;
  reg         load_n;
  reg         loading;
  reg  [8:0]  move;

  genvar l;
  generate
    for (l = 0; l < 9; l = l + 1) begin : lane
      /* verilator lint_off PINCONNECTEMPTY */
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(lane_pad[l]), .LOADN(load_n), .MOVE(move[l]), .DIRECTION(1'b0),
        .Z(lane_delayed[l]), .CFLAG());
      /* verilator lint_on PINCONNECTEMPTY */

      IDDRX2F gearing (
        .D(lane_delayed[l]), .SCLK(link_clk), .ECLK(eclk), .RST(gear_reset), .ALIGNWD(1'b0),
        .Q0(lane_bits[4*l+3]), .Q1(lane_bits[4*l+2]), .Q2(lane_bits[4*l+1]), .Q3(lane_bits[4*l]));
    end
  endgenerate

  // last 19 bits of every lane, newest in bit 0
  reg [35:0]  nibbles;
  reg [170:0] history;
  integer h;

  always @(posedge link_clk) begin
    nibbles <= lane_bits;
    for (h = 0; h < 9; h = h + 1)
      history[19*h +: 19] <= {history[19*h +: 15], nibbles[4*h +: 4]};
  end

  // word selection at the candidate alignment
  reg  [1:0]   slot;
  reg  [3:0]   candidate;
  reg  [143:0] words;
  reg          word_strobe;
  wire [31:0]  offset = {30'd0, candidate[1:0]};

  integer w;

  always @(posedge link_clk) begin
    for (w = 0; w < 9; w = w + 1)
      words[16*w +: 16] <= history[19*w + offset +: 16];
  end

  // frame word decoded a cycle after the selection
  reg  frame_strobe;
  reg  is_frame;
  reg  is_marker;
  wire good_word = is_frame | is_marker;

  always @(posedge link_clk) begin
    is_frame  <= words[143:128] == FRAME_WORD;
    is_marker <= words[143:128] == MARKER_WORD;
  end

  // receiver state
  localparam [2:0] STEP   = 3'd0;
  localparam [2:0] SEARCH = 3'd1;
  localparam [2:0] WAIT   = 3'd2;
  localparam [2:0] LOCK   = 3'd3;
  localparam [2:0] FAIL   = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  good_run;
  reg  [2:0]  bad_run;
  reg  [14:0] count;
  reg         ms_error;
  reg         last_ms_error;
  reg  [62:0] targets;
  reg  [1:0]  step_phase;
  reg  [2:0]  load_timer;
  reg  [6:0]  step;
  /* verilator lint_off PROCASSINIT */
  reg  [7:0]  total_bad = 8'd0;
  reg  [7:0]  total_marker = 8'd0;
  /* verilator lint_on PROCASSINIT */
  integer     m;

  // The count moves once a word, so its decodes are registered a word ahead.
  reg         next_first;
  reg         next_last;

  always @(posedge link_clk) begin
    next_first <= count == LAST_SAMPLE;
    next_last  <= count == LAST_SAMPLE - 15'd1;
  end

  wire [14:0] this_count   = next_first ? 15'd0 : count + 15'd1;
  wire        marker_error = next_first ? ~is_marker : is_marker;
  wire        ms_failed    = ms_error | marker_error;
  wire        lock_word    = frame_strobe & (state == LOCK);
  wire        bad_event    = lock_word & ~good_word;
  wire        marker_event = lock_word & marker_error;

  // the two flags cross to dsp_clk on their own synchronizers, so each is a
  // flop of its own rather than a decode of the state
  always @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      locked <= 1'b0;
      failed <= 1'b0;
    end else begin
      locked <= state == LOCK;
      failed <= state == FAIL;
    end

  always @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      state         <= SEARCH;
      slot          <= 2'd0;
      candidate     <= 4'd0;
      word_strobe   <= 1'b0;
      frame_strobe  <= 1'b0;
      good_run      <= 3'd0;
      bad_run       <= 3'd0;
      count         <= 15'd0;
      ms_error      <= 1'b0;
      last_ms_error <= 1'b0;
      sample_valid  <= 1'b0;
      sample_marker <= 1'b0;
      load_n        <= 1'b1;
      loading       <= 1'b0;
      move          <= 9'd0;
      step_phase    <= 2'd0;
      load_timer    <= 3'd0;
      step          <= 7'd0;
      delay_done    <= 1'b0;
    end else begin
      load_n       <= ~loading;
      slot         <= slot + 2'd1;
      word_strobe  <= slot == candidate[3:2];
      frame_strobe <= word_strobe;
      sample_valid <= 1'b0;
      delay_done   <= 1'b0;

      case (state)
        STEP: begin
          // LOADN to zero, then one MOVE pulse of two cycles per tap
          if (loading) begin
            load_timer <= load_timer + 3'd1;
            if (load_timer == 3'd7)
              loading <= 1'b0;
          end else begin
            step_phase <= step_phase + 2'd1;
            for (m = 0; m < 9; m = m + 1)
              move[m] <= ~step_phase[1] & (step < targets[7*m +: 7]);
            if (step_phase == 2'd3) begin
              step <= step + 7'd1;
              if (step == 7'd127) begin
                state      <= SEARCH;
                delay_done <= 1'b1;
              end
            end
          end
        end

        SEARCH:
          if (frame_strobe) begin
            if (good_word) begin
              good_run <= good_run + 3'd1;
              if (good_run == 3'd7)
                state <= WAIT;
            end else begin
              good_run  <= 3'd0;
              candidate <= candidate + 4'd1;
            end
          end

        WAIT:
          if (frame_strobe) begin
            if (is_marker) begin
              state         <= LOCK;
              count         <= 15'd0;
              bad_run       <= 3'd0;
              ms_error      <= 1'b0;
              last_ms_error <= 1'b0;
              sample_valid  <= 1'b1;
              sample_marker <= 1'b1;
            end else if (!is_frame) begin
              state    <= SEARCH;
              good_run <= 3'd0;
            end
          end

        LOCK:
          if (frame_strobe) begin
            count         <= this_count;
            sample_valid  <= 1'b1;
            sample_marker <= next_first;
            bad_run       <= good_word ? 3'd0 : bad_run + 3'd1;
            if (next_last) begin
              ms_error      <= 1'b0;
              last_ms_error <= ms_failed;
            end else begin
              ms_error <= ms_failed;
            end
            // a marker error right after a millisecond that had one fails at once
            if ((!good_word && bad_run == 3'd3) || (marker_error && last_ms_error)) begin
              state        <= FAIL;
              sample_valid <= 1'b0;
            end
          end

        default: ;
      endcase

      if (delay_load) begin
        state      <= STEP;
        loading    <= 1'b1;
        load_timer <= 3'd0;
        move       <= 9'd0;
        step_phase <= 2'd0;
        step       <= 7'd0;
        good_run   <= 3'd0;
      end
    end

  always @(posedge link_clk)
    if (delay_load)
      targets <= delay_taps;

  // sample words
  integer s;

  always @(posedge link_clk)
    if (word_strobe)
      for (s = 0; s < 4; s = s + 1) begin
        sample_i[16*s +: 16] <= words[32*s +: 16];
        sample_q[16*s +: 16] <= words[32*s + 16 +: 16];
      end

  // error totals, sent whenever they change and again after every link
  // reset, so a transfer cut short by the reset is not lost
  reg  [15:0] sent;
  reg         resend;
  reg         changed;
  wire [15:0] totals = {total_marker, total_bad};
  wire        send = ~error_busy & ~error_req & (resend | changed);

  always @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      error_req    <= 1'b0;
      error_counts <= 16'd0;
      sent         <= 16'd0;
      resend       <= 1'b1;
      changed      <= 1'b0;
    end else begin
      // a cycle late, which a send never sees, because the request and the
      // busy flag hold off the next send for longer
      changed   <= totals != sent;
      error_req <= send;
      if (send) begin
        error_counts <= totals;
        sent         <= totals;
        resend       <= 1'b0;
      end
    end

  // the totals wrap and run through the link reset
  always @(posedge link_clk) begin
    if (bad_event)
      total_bad <= total_bad + 8'd1;
    if (marker_event)
      total_marker <= total_marker + 8'd1;
  end

endmodule
