`timescale 1ps/1ps
module tb_async_fifo;

  localparam WIDTH = 35;

  reg wr_clk = 1'b0;
  reg rd_clk = 1'b0;
  reg wr_arst = 1'b1;
  reg rd_arst = 1'b1;
  reg wr_en = 1'b0;
  reg rd_en = 1'b0;
  reg [WIDTH-1:0] wr_data = 0;
  wire [WIDTH-1:0] rd_data;
  wire wr_full, rd_empty, wr_rst, rd_rst;

  integer wr_half = 4069;
  integer rd_half = 4444;
  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  reset_sync wr_reset (.clk(wr_clk), .arst(wr_arst), .rst(wr_rst));
  reset_sync rd_reset (.clk(rd_clk), .arst(rd_arst), .rst(rd_rst));

  async_fifo #(.WIDTH(WIDTH), .LOG2DEPTH(4)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty));

  // scoreboard
  reg [WIDTH-1:0] expected [0:65535];
  integer head = 0;
  integer tail = 0;
  integer errors = 0;
  integer pushes = 0;
  integer pops = 0;
  integer seed = 1;
  integer wr_rate = 50;
  integer rd_rate = 50;
  reg [WIDTH-1:0] counter = 0;

  always @(posedge wr_rst or posedge rd_rst)
    head = tail;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      expected[tail[15:0]] = wr_data;
      tail = tail + 1;
      pushes = pushes + 1;
    end
    if ((wr_rst || dut.wr_peer_rst) && !wr_full) begin
      $display("FAIL %0t: wr_full low while a side is in reset", $time);
      errors = errors + 1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty) begin
      if (head == tail) begin
        $display("FAIL %0t: pop with nothing expected, data %h", $time, rd_data);
        errors = errors + 1;
      end else begin
        if (rd_data !== expected[head[15:0]]) begin
          $display("FAIL %0t: read %h expected %h", $time, rd_data, expected[head[15:0]]);
          errors = errors + 1;
        end
        head = head + 1;
      end
      pops = pops + 1;
    end
    if ((rd_rst || dut.rd_peer_rst) && !rd_empty) begin
      $display("FAIL %0t: rd_empty low while a side is in reset", $time);
      errors = errors + 1;
    end
  end

  // stimulus, enables held high through every reset release
  always @(negedge wr_clk) begin
    wr_en <= ($random(seed) % 100 + 100) % 100 < wr_rate;
    if (wr_en && !wr_full) counter = counter + 1;
    wr_data <= {counter[WIDTH-9:0], 8'h5a};
  end

  always @(negedge rd_clk)
    rd_en <= ($random(seed) % 100 + 100) % 100 < rd_rate;

  task run_cycles(input integer n);
    integer k;
    for (k = 0; k < n; k = k + 1) @(posedge rd_clk);
  endtask

  integer drained_from;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    #20000;
    @(negedge wr_clk) wr_arst = 1'b0;
    @(negedge rd_clk) rd_arst = 1'b0;

    // steady traffic
    run_cycles(3000);
    wr_rate = 90; rd_rate = 30;  run_cycles(2000);
    wr_rate = 30; rd_rate = 95;  run_cycles(2000);
    wr_rate = 100; rd_rate = 100; run_cycles(2000);

    // read side reset alone in mid traffic, enables kept high
    wr_rate = 100; rd_rate = 100;
    @(negedge rd_clk) rd_arst = 1'b1;
    run_cycles(5);
    @(negedge rd_clk) rd_arst = 1'b0;
    run_cycles(2000);

    // write side reset alone with the FIFO full
    wr_rate = 100; rd_rate = 0;
    run_cycles(200);
    @(negedge wr_clk) wr_arst = 1'b1;
    run_cycles(7);
    @(negedge wr_clk) wr_arst = 1'b0;
    wr_rate = 100; rd_rate = 100;
    run_cycles(2000);

    // write side reset with its clock stopped
    wr_half = 0;
    @(negedge wr_clk);
    wr_half = 1000000000;
    @(negedge rd_clk) wr_arst = 1'b1;
    run_cycles(50);
    if (!rd_empty) begin
      $display("FAIL: rd_empty low while write side is in reset without a clock");
      errors = errors + 1;
    end
    wr_half = 4069;
    #(8138);
    @(negedge wr_clk) wr_arst = 1'b0;
    run_cycles(2000);

    // both sides reset together, then single-cycle reset pulses
    @(negedge rd_clk) begin wr_arst = 1'b1; rd_arst = 1'b1; end
    run_cycles(3);
    @(negedge rd_clk) begin wr_arst = 1'b0; rd_arst = 1'b0; end
    run_cycles(1000);
    @(negedge rd_clk) rd_arst = 1'b1;
    @(negedge rd_clk) rd_arst = 1'b0;
    run_cycles(1000);
    @(negedge wr_clk) wr_arst = 1'b1;
    @(negedge wr_clk) wr_arst = 1'b0;
    run_cycles(1000);

    // faster read clock
    rd_half = 2500; wr_rate = 100; rd_rate = 60;
    run_cycles(4000);

    drained_from = pops;
    wr_rate = 0; rd_rate = 100;
    run_cycles(100);
    if (head != tail) begin
      $display("FAIL: %0d entries left unread after draining", tail - head);
      errors = errors + 1;
    end

    if (pushes < 10000) begin
      $display("FAIL: only %0d pushes", pushes);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS tb_async_fifo pushes %0d pops %0d", pushes, pops);
    else
      $display("FAIL tb_async_fifo errors %0d", errors);
    $finish;
  end

endmodule
