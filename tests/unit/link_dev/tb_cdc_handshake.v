`timescale 1ps/1ps
module tb_cdc_handshake;

  reg src_clk = 1'b0;
  reg dst_clk = 1'b0;
  reg src_arst = 1'b1;
  reg dst_arst = 1'b1;
  reg src_req = 1'b0;
  reg [31:0] src_data = 0;
  wire src_busy, src_ack, dst_valid, src_rst, dst_rst;
  wire [31:0] dst_data;

  integer src_half = 4444;
  integer dst_half = 4069;
  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  reset_sync src_reset (.clk(src_clk), .arst(src_arst), .rst(src_rst));
  reset_sync dst_reset (.clk(dst_clk), .arst(dst_arst), .rst(dst_rst));

  cdc_handshake #(.WIDTH(32)) dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_req(src_req), .src_data(src_data),
    .src_busy(src_busy), .src_ack(src_ack),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data));

  integer errors = 0;
  integer sent = 0;
  integer received = 0;
  integer acks = 0;
  integer seed = 7;
  reg [31:0] last_sent = 0;
  reg outstanding = 1'b0;
  reg [31:0] value = 32'h1000;

  // a request is either delivered once or lost to a reset, never repeated
  always @(posedge src_clk) begin
    if (src_req && !src_busy) begin
      if (outstanding) begin
        $display("FAIL %0t: accepted while a request is outstanding", $time);
        errors = errors + 1;
      end
      last_sent = src_data;
      outstanding = 1'b1;
      sent = sent + 1;
    end
    if (src_ack) acks = acks + 1;
    if ((src_rst || dut.src_peer_rst) && !src_busy) begin
      $display("FAIL %0t: src_busy low during reset", $time);
      errors = errors + 1;
    end
  end

  // the strobe is taken at its rising edge, because the destination clock
  // may stop right after it and the data is still counted as delivered
  always @(posedge dst_valid) begin
      #1;
      if (!outstanding || dst_data !== last_sent) begin
        $display("FAIL %0t: received %h, outstanding %b last sent %h", $time, dst_data, outstanding, last_sent);
        errors = errors + 1;
      end
      outstanding = 1'b0;
      received = received + 1;
  end

  always @(posedge src_rst or posedge dst_rst)
    outstanding = 1'b0;

  always @(negedge src_clk) begin
    src_req <= ($random(seed) & 3) != 0;
    if (src_req && !src_busy) value = value + 1;
    src_data <= value;
  end

  initial begin
    #20000;
    @(negedge src_clk) src_arst = 1'b0;
    @(negedge dst_clk) dst_arst = 1'b0;
    repeat (3000) @(posedge src_clk);

    @(negedge dst_clk) dst_arst = 1'b1;
    repeat (3) @(posedge dst_clk);
    @(negedge dst_clk) dst_arst = 1'b0;
    repeat (1000) @(posedge src_clk);

    @(negedge src_clk) src_arst = 1'b1;
    @(negedge src_clk) src_arst = 1'b0;
    repeat (1000) @(posedge src_clk);

    // destination clock stops, then its reset asserts
    dst_half = 1000000000;
    repeat (100) @(posedge src_clk);
    if (!src_busy) begin
      $display("FAIL: not busy with the destination clock stopped");
      errors = errors + 1;
    end
    dst_arst = 1'b1;
    repeat (20) @(posedge src_clk);
    dst_half = 2000;
    #(10000);
    @(negedge dst_clk) dst_arst = 1'b0;
    repeat (2000) @(posedge src_clk);

    // each of the three resets may lose at most one request or acknowledgment
    if (received - acks > 3 || sent - received > 3 || acks > received || received < 500) begin
      $display("FAIL: sent %0d received %0d acks %0d", sent, received, acks);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS tb_cdc_handshake sent %0d received %0d", sent, received);
    else
      $display("FAIL tb_cdc_handshake errors %0d", errors);
    $finish;
  end

endmodule
