module resets_top #(
  parameter GLOBAL_RESET = 0
) (
  input  wire       dsp_clk,
  input  wire       arst,
  input  wire [7:0] d,
  output wire [7:0] q
);

  wire [1:0] dsp_rst;
  wire [1:0] tree;

  wire root;

  reset_sync dsp_reset (.clk(dsp_clk), .arst(arst), .rst(root));

  // one release flop per branch in general routing
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : branch
      reg copy;

      (* keep *)
      always @(posedge dsp_clk or posedge arst)
        if (arst)
          copy <= 1'b1;
        else
          copy <= root;

      assign tree[b] = copy;
    end
  endgenerate

  generate
    if (GLOBAL_RESET) begin : carried
      DCCA buffer (.CLKI(tree[0]), .CE(1'b1), .CLKO(dsp_rst[0]));
      assign dsp_rst[1] = tree[1];
    end else begin : local_reset
      assign dsp_rst = tree;
    end
  endgenerate

  reg [7:0] first;
  reg [7:0] second;

  always @(posedge dsp_clk) begin
    if (dsp_rst[0])
      first <= 8'd0;
    else
      first <= first + d;
    if (dsp_rst[1])
      second <= 8'd0;
    else
      second <= second ^ first;
  end

  assign q = second;

endmodule
