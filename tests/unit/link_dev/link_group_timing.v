// the register side goes through shift registers, so that few pins are used
module link_group_timing (
  input        link_a_fclk,
  input        link_a_frame,
  input  [7:0] link_a_data,
  input        dsp_clk,
  input        dsp_arst,
  input        serial_in,
  input        serial_load,
  input        serial_capture,
  output       serial_out
);

  wire dsp_rst;

  reset_sync dsp_reset (.clk(dsp_clk), .arst(dsp_arst), .rst(dsp_rst));

  // register side
  reg  [171:0] settings;
  reg  [117:0] status;
  reg          load_strobe;
  wire [62:0]  lane_delay   = settings[62:0];
  wire [31:0]  retune_freq  = settings[94:63];
  wire [31:0]  retune_drift = settings[126:95];
  wire [11:0]  retune_index = settings[138:127];
  wire [31:0]  replay_word  = settings[170:139];

  always @(posedge dsp_clk) begin
    settings    <= {settings[170:0], serial_in};
    load_strobe <= serial_load;
  end

  wire        eclk_stop, gear_reset, link_reset, link_clk, link_rst, alive;
  wire        delay_load, delay_done;
  wire [62:0] delay_taps;
  wire        sample_valid, sample_marker, locked, failed;
  wire [63:0] sample_i, sample_q;
  wire        error_req, error_busy;
  wire [15:0] error_counts;
  wire        retune_load, retune_applied_link, retune_applied_busy;
  wire [31:0] link_freq, link_drift;
  wire [11:0] link_index;
  wire [3:0]  link_sequence, applied_sequence;
  wire        group_locked, group_valid, link_lost, retune_ack, retune_applied, replay_req;
  wire [15:0] bad_frame_words, marker_errors;
  wire [31:0] resyncs;
  wire [34:0] fifo_data;
  wire        fifo_empty;

  link_rx receiver (
    .clk_in(link_a_fclk), .frame_in(link_a_frame), .data_in(link_a_data),
    .eclk_stop(eclk_stop), .gear_reset(gear_reset), .link_reset(link_reset),
    .link_clk(link_clk), .link_rst(link_rst), .alive(alive),
    .delay_load(delay_load), .delay_taps(delay_taps), .delay_done(delay_done),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .locked(locked), .failed(failed),
    .error_req(error_req), .error_counts(error_counts), .error_busy(error_busy));

  link_supervisor supervisor (
    .clk(dsp_clk), .rst(dsp_rst),
    .restart(load_strobe & settings[171]), .lane_delay(lane_delay), .lane_delay_write(load_strobe),
    .group_locked(group_locked), .group_valid(group_valid), .link_lost(link_lost),
    .bad_frame_words(bad_frame_words), .marker_errors(marker_errors), .resyncs(resyncs),
    .retune_req(load_strobe & ~settings[171]), .retune_freq(retune_freq), .retune_drift(retune_drift),
    .retune_index(retune_index), .retune_ack(retune_ack), .retune_applied(retune_applied),
    .replay_req(replay_req), .replay_valid(replay_req), .replay_freq(replay_word), .replay_drift(retune_drift),
    .link_clk(link_clk), .link_rst(link_rst), .link_alive(alive), .link_locked(locked), .link_failed(failed),
    .link_reset(link_reset), .eclk_stop(eclk_stop), .gear_reset(gear_reset),
    .link_delay_load(delay_load), .link_delay_taps(delay_taps), .link_delay_done(delay_done),
    .link_retune_load(retune_load), .link_retune_freq(link_freq), .link_retune_drift(link_drift),
    .link_retune_index(link_index), .link_retune_sequence(link_sequence),
    .link_retune_applied(retune_applied_link), .link_retune_applied_sequence(applied_sequence),
    .link_retune_applied_busy(retune_applied_busy),
    .link_error_req(error_req), .link_error_counts(error_counts), .link_error_busy(error_busy));

  frontend front (
    .link_clk(link_clk), .link_rst(link_rst),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_marker(sample_marker),
    .retune_load(retune_load), .retune_freq(link_freq), .retune_drift(link_drift),
    .retune_index(link_index), .retune_sequence(link_sequence),
    .retune_applied(retune_applied_link), .retune_applied_sequence(applied_sequence),
    .retune_applied_busy(retune_applied_busy),
    .dsp_clk(dsp_clk), .dsp_rst(dsp_rst),
    .fifo_rd_en(~fifo_empty), .fifo_rd_data(fifo_data), .fifo_rd_empty(fifo_empty));

  always @(posedge dsp_clk)
    if (serial_capture)
      status <= {fifo_data, fifo_empty, group_locked, group_valid, link_lost, retune_ack, retune_applied,
                 bad_frame_words, marker_errors, resyncs, 12'd0};
    else
      status <= {status[116:0], 1'b0};

  assign serial_out = status[117];

endmodule
