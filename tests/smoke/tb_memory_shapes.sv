`timescale 1ns/1ps
module tb_memory_shapes;

  reg        clk = 1'b0;
  reg [4:0]  write = 5'd0;
  reg [13:0] write_address = 14'd0;
  reg [13:0] read_address = 14'd0;
  reg [35:0] data = 36'd0;
  reg [1:0]  byte_enable = 2'd0;

  wire [17:0] plain_q, byte_q, through_q, held_q;
  wire [35:0] table_q;
  wire [8:0]  nine_q;
  wire [3:0]  four_q;
  wire [1:0]  two_q;

  memory_shapes dut (
    .clk          (clk),
    .write        (write),
    .write_address(write_address),
    .read_address (read_address),
    .data         (data),
    .byte_enable  (byte_enable),
    .plain_q      (plain_q),
    .table_q      (table_q),
    .nine_q       (nine_q),
    .four_q       (four_q),
    .two_q        (two_q),
    .byte_q       (byte_q),
    .through_q    (through_q),
    .held_q       (held_q)
  );

  always #5 clk = ~clk;

  integer cycle;
  integer fd;

  initial begin
    fd = $fopen("trace.txt", "w");
    for (cycle = 0; cycle < 40000; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(fd, "%0d %h %h %h %h %h %h %h %h\n", cycle, plain_q, table_q, nine_q, four_q, two_q, byte_q,
              through_q, held_q);
      // the second half keeps to four addresses, so reads meet writes
      write         = $urandom;
      write_address = cycle < 20000 ? $urandom : $urandom % 4;
      read_address  = cycle < 20000 ? $urandom : $urandom % 4;
      data          = {$urandom, $urandom};
      byte_enable   = $urandom;
    end
    $fclose(fd);
    $finish;
  end

endmodule
