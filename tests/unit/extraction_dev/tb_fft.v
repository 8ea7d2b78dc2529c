

module tb_fft;

  parameter LOG2N = 10;
  parameter INVERSE = 0;
  parameter [LOG2N-1:0] SCALE = 0;
  parameter FRAMES = 4;
  parameter BLOCK_ABOVE = 32;

  localparam N = 1 << LOG2N;
  localparam TIMEOUT = 64 * N;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg in_valid = 1'b0;
  reg signed [16:0] in_re = 17'sd0;
  reg signed [16:0] in_im = 17'sd0;

  wire              out_valid;
  wire signed [16:0] out_re, out_im;
  wire [LOG2N-1:0]  out_index;
  wire              out_last;

  always #1 clk = ~clk;

  fft_r22sdf #(.LOG2N(LOG2N), .INVERSE(INVERSE), .SCALE(SCALE), .BLOCK_ABOVE(BLOCK_ABOVE)) dut (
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

  // control word per frame: bit 16 aborts the frame halfway with a reset,
  // bits 15:0 are idle cycles before it
  reg [16:0]            control [0:FRAMES-1];
  reg [33:0]            samples [0:FRAMES*N-1];
  reg [LOG2N+33:0]      expected [0:FRAMES*N-1];
  reg [8*256-1:0]       directory;

  integer frame, k, slot, errors, received, lost, expect_frame, expect_position, idle;
  integer aborted, start;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=<directory>");
      $fatal(1);
    end
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/expected.hex"}, expected);
    for (k = 0; k < FRAMES * N; k = k + 1)
      if (^samples[k] === 1'bx || ^expected[k] === 1'bx) begin
        $display("FAIL: vector file entry %0d missing", k);
        $fatal(1);
      end
  end

  // checker
  initial begin
    errors = 0;
    received = 0;
    lost = 0;
    expect_frame = 0;
    expect_position = 0;
  end

  // the reset is synchronous, so outputs stop one cycle after it is asserted
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= rst;

  always @(posedge clk) begin
    if (!rst && out_valid === 1'bx) begin
      $display("FAIL: out_valid unknown at %0t", $time);
      errors = errors + 1;
    end
    if (rst) begin
      if (reset_seen && out_valid !== 1'b0) begin
        $display("FAIL: output during reset at %0t", $time);
        errors = errors + 1;
      end
    end else if (out_valid) begin
      if (expect_frame >= FRAMES) begin
        if (errors < 20)
          $display("FAIL: unexpected output at %0t", $time);
        errors = errors + 1;
      end else begin
        slot = expect_frame * N + expect_position;
        if ({out_index, out_re, out_im} !== expected[slot] ||
            out_last !== (expect_position == N - 1)) begin
          if (errors < 20)
            $display("FAIL: frame %0d output %0d: got index %0d (%0d, %0d) last %b, expected index %0d (%0d, %0d)",
                     expect_frame, expect_position, out_index, out_re, out_im, out_last,
                     expected[slot][LOG2N+33:34], $signed(expected[slot][33:17]), $signed(expected[slot][16:0]));
          errors = errors + 1;
        end
        received = received + 1;
        if (expect_position == N - 1) begin
          expect_position = 0;
          expect_frame = expect_frame + 1;
        end else begin
          expect_position = expect_position + 1;
        end
      end
    end
  end

  // driver
  initial begin
    aborted = 0;
    start = 0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    for (frame = 0; frame < FRAMES; frame = frame + 1) begin
      for (idle = 0; idle < control[frame][15:0] && start == 0; idle = idle + 1) begin
        @(posedge clk);
        in_valid <= 1'b0;
        in_re <= $random;
        in_im <= $random;
      end
      for (k = start; k < N; k = k + 1) begin
        start = 0;
        if (control[frame][16] && k == N / 2) begin
          @(posedge clk);
          in_valid <= 1'b0;
          rst <= 1'b1;
          repeat (4) @(posedge clk);
          // every frame still in flight is gone
          lost = lost + frame + 1 - expect_frame;
          expect_frame = frame + 1;
          expect_position = 0;
          aborted = aborted + 1;
          rst <= 1'b0;
          // a frame without idle cycles starts in the first cycle out of reset
          if (frame + 1 < FRAMES && control[frame+1][15:0] == 0) begin
            in_valid <= 1'b1;
            in_re <= samples[(frame + 1) * N][33:17];
            in_im <= samples[(frame + 1) * N][16:0];
            start = 1;
          end
          k = N;
        end else begin
          @(posedge clk);
          in_valid <= 1'b1;
          in_re <= samples[frame * N + k][33:17];
          in_im <= samples[frame * N + k][16:0];
        end
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    k = 0;
    while (expect_frame < FRAMES && k < TIMEOUT) begin
      @(posedge clk);
      k = k + 1;
    end
    repeat (2 * N) @(posedge clk);
    if (expect_frame != FRAMES) begin
      $display("FAIL: timed out with %0d of %0d frames out", expect_frame, FRAMES);
      errors = errors + 1;
    end
    $display("frames %0d aborted %0d lost %0d outputs %0d errors %0d", FRAMES, aborted, lost, received, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
