`timescale 1ns / 1ps
module tb_root_gen;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg [9:0] v = 10'd0;
  reg start = 1'b0;
  reg next = 1'b0;
  wire ref_valid;
  wire signed [16:0] ref_cos;
  wire signed [16:0] ref_sin;

  root_gen dut (
    .clk(clk), .rst(rst), .v(v), .start(start), .next(next),
    .ref_valid(ref_valid), .ref_cos(ref_cos), .ref_sin(ref_sin)
  );

  always #5 clk = ~clk;

  integer roots [0:15];
  integer root_count;
  integer out_file;
  integer seed;
  integer r, k, pass, idle;
  integer roots_file, value;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    root_count = 0;
    roots_file = $fopen("roots.txt", "r");
    if (roots_file == 0)
      $fatal(1, "roots.txt missing");
    while (root_count < 16 && $fscanf(roots_file, "%d", value) == 1) begin
      roots[root_count] = value;
      root_count = root_count + 1;
    end
    $fclose(roots_file);
    if (root_count == 0)
      $fatal(1, "no roots given");
    out_file = $fopen("root_gen.out", "w");

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // pass 0 with random pauses, pass 1 with the shortest gap, v three cycles ahead of start
    for (pass = 0; pass < 2; pass = pass + 1) begin
      for (r = 0; r < root_count; r = r + 1) begin
        v <= roots[r];
        repeat (3) @(posedge clk);
        if (pass == 0)
          repeat (3) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        for (k = 1; k < 839; k = k + 1) begin
          if (pass == 0) begin
            idle = $random(seed) & 3;
            if (idle == 0) begin
              next <= 1'b0;
              repeat (1 + ($random(seed) & 7)) @(posedge clk);
            end
          end
          next <= 1'b1;
          @(posedge clk);
          next <= 1'b0;
        end
      end
    end
    repeat (20) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

  // the v of each output sequence, tracked from the starts
  reg [9:0] v_line [0:7];
  integer j;
  always @(posedge clk) begin
    v_line[0] <= start ? v : v_line[0];
    for (j = 1; j < 8; j = j + 1)
      v_line[j] <= v_line[j-1];
  end

  always @(posedge clk) begin
    if (!rst && ref_valid)
      $fwrite(out_file, "%0d %0d %0d\n", v_line[5], ref_cos, ref_sin);
  end

endmodule
