module global_clear_top (
  input  wire       clk,
  input  wire       clear,
  output wire [7:0] q
);

  reg        clear_local;
  reg [31:0] total;

  always @(posedge clk)
    clear_local <= clear;

  // a clear on a primary network, used as data like the transmit reset
  wire clear_global;

  DCCA clear_buffer (.CLKI(clear_local), .CE(1'b1), .CLKO(clear_global));

  always @(posedge clk)
    total <= total + {31'd0, clear_global};

  assign q = total[31:24];

endmodule
