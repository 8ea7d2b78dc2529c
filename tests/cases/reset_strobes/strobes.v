module strobe_top (
  input  wire       a_clk,
  input  wire       ref_clk,
  input  wire       request_pin,
  input  wire       take_pin,
  input  wire       push_pin,
  input  wire       load_pin,
  input  wire [3:0] data_pin,
  output wire [3:0] kept_out,
  output wire [3:0] count_out,
  output wire [3:0] timer_out,
  output wire [3:0] cleared_out,
  output wire [3:0] ram_out,
  output wire [3:0] a_out,
  output wire       busy_out
);

  // b_clk from a PLL, whose lock also resets its domain
  wire b_clk;
  wire lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(8), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(b_clk), .CLKOP(b_clk), .LOCK(lock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));

  // power-on counter and reset request, both on a_clk
  reg [3:0] por_count = 4'd0;
  wire      por = ~por_count[3];
  reg       request;

  always @(posedge a_clk) begin
    if (por)
      por_count <= por_count + 4'd1;
    request <= request_pin;
  end

  // domain resets
  wire       a_rst;
  wire [1:0] b_rst;

  reset_sync a_reset (.clk(a_clk), .arst(por | request), .rst(a_rst));
  reset_tree #(.BRANCHES(2)) b_reset (.clk(b_clk), .arst(por | ~lock | request), .rst(b_rst));

  // a register of a_clk outside a_rst, whose strobe the reset of its own clock gates
  reg [3:0] a_kept;

  always @(posedge a_clk)
    if (take_pin && !a_rst)
      a_kept <= a_kept + data_pin;

  // b_clk registers the reset clears
  reg [3:0] count;
  reg [3:0] preset;
  reg [3:0] timer;
  reg [3:0] cleared;
  reg       busy;

  always @(posedge b_clk)
    if (load_pin)
      preset <= data_pin;

  always @(posedge b_clk)
    if (b_rst[0]) begin
      count <= 4'd0;
      timer <= preset;
      busy  <= 1'b0;
    end else begin
      if (take_pin)
        count <= count + 4'd1;
      timer <= timer - 4'd1;
      busy  <= push_pin;
    end

`ifdef OTHER_RESET
  always @(posedge b_clk or posedge a_rst)
    if (a_rst)
`else
  always @(posedge b_clk or posedge b_rst[1])
    if (b_rst[1])
`endif
      cleared <= 4'd0;
    else if (take_pin && !b_rst[0])
      cleared <= cleared + data_pin;

  // a synchronizer may take a gated strobe
  sync_bits #(.WIDTH(1)) busy_sync (.clk(a_clk), .rst(a_rst), .in(busy && !b_rst[0]), .out(busy_out));

  // b_clk registers outside the reset
  reg [3:0] kept;
  reg [3:0] ram [0:15];
  reg [3:0] address;
  reg       b_rst_copy;

  always @(posedge b_clk)
    b_rst_copy <= b_rst[0];

`ifdef GATED_STROBE
  wire strobe_reset = b_rst[0];
`else
  wire strobe_reset = b_rst_copy;
`endif

  always @(posedge b_clk) begin
    if (take_pin && !strobe_reset)
      kept <= kept + data_pin;
    if (push_pin && !strobe_reset)
      ram[address] <= data_pin;
  end

  always @(posedge b_clk)
    if (b_rst[0])
      address <= 4'd0;
    else if (push_pin)
      address <= address + 4'd1;

  // an a_clk register outside the b_clk reset, which the lock of the b_clk PLL asserts
  reg [3:0] a_taken;

`ifdef GATED_STROBE
  always @(posedge a_clk)
    if (take_pin && !b_rst[0])
      a_taken <= a_taken + data_pin;
`else
  always @(posedge a_clk)
    if (take_pin)
      a_taken <= a_taken + data_pin;
`endif

  assign kept_out    = kept;
  assign count_out   = count;
  assign timer_out   = timer;
  assign cleared_out = cleared;
  assign ram_out     = ram[data_pin];
  assign a_out       = a_kept ^ a_taken;

endmodule
