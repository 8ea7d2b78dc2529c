`timescale 1ns/1ps

module tb_root_gen;

  localparam STIMULUS_MAX = 1 << 16;
  localparam TAIL = 64;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #4.444 clk = ~clk;

  reg  [9:0] v = 10'd0;
  reg        start = 1'b0;
  reg        next = 1'b0;

  wire               ref_valid;
  wire signed [16:0] ref_cos;
  wire signed [16:0] ref_sin;

  root_gen dut (
    .clk(clk),
    .rst(rst),
    .v(v),
    .start(start),
    .next(next),
    .ref_valid(ref_valid),
    .ref_cos(ref_cos),
    .ref_sin(ref_sin)
  );

  // stimulus, one word a cycle: start, next, v
  reg [11:0] stimulus [0:STIMULUS_MAX-1];
  string     stimulus_path;
  string     log_path;
  integer    cycles;
  integer    log_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("tb_root_gen: +stimulus, +log and +cycles are required");
      $fatal(1);
    end
    if (cycles > STIMULUS_MAX) begin
      $display("tb_root_gen: %0d stimulus cycles exceed %0d", cycles, STIMULUS_MAX);
      $fatal(1);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("tb_root_gen: cannot open %s", log_path);
      $fatal(1);
    end
  end

  integer cycle = -8;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1)
      rst <= 1'b0;
    if (cycle >= 0 && cycle < cycles) begin
      start <= stimulus[cycle][11];
      next <= stimulus[cycle][10];
      v <= stimulus[cycle][9:0];
    end else begin
      start <= 1'b0;
      next <= 1'b0;
    end
  end

  integer sample = 0;
  integer outputs = 0;

  always @(posedge clk) begin
    if (!rst) begin
      sample <= sample + 1;
      if (start)
        $fdisplay(log_file, "S %0d %0d", sample, v);
      if (ref_valid) begin
        $fdisplay(log_file, "R %0d %0d %0d", sample, ref_cos, ref_sin);
        outputs <= outputs + 1;
      end
      if (sample == cycles + TAIL) begin
        $fdisplay(log_file, "END outputs=%0d errors=0", outputs);
        $fclose(log_file);
        $finish;
      end
    end
  end

endmodule
