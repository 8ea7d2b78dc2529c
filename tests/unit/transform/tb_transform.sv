`timescale 1ns/1ps

module tb_transform;

  parameter EXTRACT = 1;

  `include "prach_params.vh"

  localparam LOG2N = EXTRACT ? 11 : 10;
  localparam N = 1 << LOG2N;
  localparam INVERSE = EXTRACT ? 0 : 1;
  localparam [LOG2N-1:0] SCALE = EXTRACT ? EXTRACT_SCALE : CORR_SCALE;
  localparam STIMULUS_MAX = 1 << 18;
  localparam TAIL = 3 * N;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #4.444 clk = ~clk;

  reg               in_valid = 1'b0;
  reg signed [16:0] in_re = 17'sd0;
  reg signed [16:0] in_im = 17'sd0;

  wire               out_valid;
  wire signed [16:0] out_re;
  wire signed [16:0] out_im;
  wire [LOG2N-1:0]   out_index;
  wire               out_last;

  fft_r22sdf #(.LOG2N(LOG2N), .INVERSE(INVERSE), .SCALE(SCALE)) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .out_index(out_index),
    .out_last(out_last)
  );

  // stimulus, one word a cycle: reset, valid, re, im
  reg [35:0] stimulus [0:STIMULUS_MAX-1];
  string     stimulus_path;
  string     log_path;
  integer    cycles;
  integer    log_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("tb_transform: +stimulus, +log and +cycles are required");
      $fatal(1);
    end
    if (cycles > STIMULUS_MAX) begin
      $display("tb_transform: %0d stimulus cycles exceed %0d", cycles, STIMULUS_MAX);
      $fatal(1);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("tb_transform: cannot open %s", log_path);
      $fatal(1);
    end
    $fdisplay(log_file, "P %0d %0d %0d", LOG2N, INVERSE, SCALE);
  end

  // drive
  integer cycle = -8;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -1)
      rst <= 1'b0;
    if (cycle >= 0 && cycle < cycles) begin
      rst <= stimulus[cycle][35];
      in_valid <= stimulus[cycle][34];
      in_re <= stimulus[cycle][33:17];
      in_im <= stimulus[cycle][16:0];
    end else begin
      in_valid <= 1'b0;
      in_re <= 17'sd0;
      in_im <= 17'sd0;
    end
  end

  // sampled at the edge that the core samples on
  integer sample = 0;
  integer inputs = 0;
  integer outputs = 0;
  integer errors = 0;

  always @(posedge clk) begin
    if (cycle >= 0)
      sample <= sample + 1;
    if (rst && cycle >= 0) begin
      $fdisplay(log_file, "R %0d", sample);
      inputs <= 0;
    end
    if (!rst) begin
      if (in_valid) begin
        if (inputs % N == 0)
          $fdisplay(log_file, "I %0d", sample);
        inputs <= inputs + 1;
      end
      if (out_valid) begin
        $fdisplay(log_file, "O %0d %0d %0d %0d %0d", sample, out_index, out_last, out_re, out_im);
        outputs <= outputs + 1;
      end else if (out_last) begin
        $fdisplay(log_file, "ERROR last without valid at %0d", sample);
        errors <= errors + 1;
      end
      if (sample == cycles + TAIL) begin
        $fdisplay(log_file, "END inputs=%0d outputs=%0d errors=%0d", inputs, outputs, errors);
        $fclose(log_file);
        $finish;
      end
    end
  end

endmodule
