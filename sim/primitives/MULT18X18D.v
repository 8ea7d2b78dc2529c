`timescale 1ps/1ps
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC",
  // cascade, C input and clock divider settings are not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9,
  input  A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9,
  input  B8, B7, B6, B5, B4, B3, B2, B1, B0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9,
  input  C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SOURCEA, SOURCEB,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  SIGNEDA, SIGNEDB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27,
  output P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9,
  output P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // clock, enable and reset chosen by name, as in the primitive
  function pick(input [8*4-1:0] name, input v0, input v1, input v2, input v3);
    begin
      case (name)
        "CLK0", "CE0", "RST0": pick = v0;
        "CLK1", "CE1", "RST1": pick = v1;
        "CLK2", "CE2", "RST2": pick = v2;
        default:               pick = v3;
      endcase
    end
  endfunction

  /* verilator lint_off WIDTHEXPAND */
  localparam A_REG = REG_INPUTA_CLK   != "NONE";
  localparam B_REG = REG_INPUTB_CLK   != "NONE";
  localparam M_REG = REG_PIPELINE_CLK != "NONE";
  localparam P_REG = REG_OUTPUT_CLK   != "NONE";
  localparam ASYNC = RESETMODE == "ASYNC";

  initial
    if (MULT_BYPASS != "DISABLED") begin
      $display("MULT18X18D: MULT_BYPASS %s is not modelled", MULT_BYPASS);
      $finish;
    end

  wire a_clk = pick(REG_INPUTA_CLK,   CLK0, CLK1, CLK2, CLK3);
  wire b_clk = pick(REG_INPUTB_CLK,   CLK0, CLK1, CLK2, CLK3);
  wire m_clk = pick(REG_PIPELINE_CLK, CLK0, CLK1, CLK2, CLK3);
  wire p_clk = pick(REG_OUTPUT_CLK,   CLK0, CLK1, CLK2, CLK3);
  wire a_ce  = pick(REG_INPUTA_CE,    CE0, CE1, CE2, CE3);
  wire b_ce  = pick(REG_INPUTB_CE,    CE0, CE1, CE2, CE3);
  wire m_ce  = pick(REG_PIPELINE_CE,  CE0, CE1, CE2, CE3);
  wire p_ce  = pick(REG_OUTPUT_CE,    CE0, CE1, CE2, CE3);
  wire a_rst = pick(REG_INPUTA_RST,   RST0, RST1, RST2, RST3);
  wire b_rst = pick(REG_INPUTB_RST,   RST0, RST1, RST2, RST3);
  wire m_rst = pick(REG_PIPELINE_RST, RST0, RST1, RST2, RST3);
  wire p_rst = pick(REG_OUTPUT_RST,   RST0, RST1, RST2, RST3);
  /* verilator lint_on WIDTHEXPAND */

  reg [18:0] a_held, b_held;
  reg [35:0] m_held, p_held;

  initial begin
    a_held = 19'd0;
    b_held = 19'd0;
    m_held = 36'd0;
    p_held = 36'd0;
  end

  generate
    if (ASYNC) begin : a_register_async
      always @(posedge a_clk or posedge a_rst)
        if (a_rst)       a_held <= 19'd0;
        else if (a_ce) a_held <= {SIGNEDA, a};
    end else begin : a_register_sync
      always @(posedge a_clk)
        if (a_rst)       a_held <= 19'd0;
        else if (a_ce) a_held <= {SIGNEDA, a};
    end
  endgenerate

  generate
    if (ASYNC) begin : b_register_async
      always @(posedge b_clk or posedge b_rst)
        if (b_rst)       b_held <= 19'd0;
        else if (b_ce) b_held <= {SIGNEDB, b};
    end else begin : b_register_sync
      always @(posedge b_clk)
        if (b_rst)       b_held <= 19'd0;
        else if (b_ce) b_held <= {SIGNEDB, b};
    end
  endgenerate

  wire [18:0] a_in = A_REG ? a_held : {SIGNEDA, a};
  wire [18:0] b_in = B_REG ? b_held : {SIGNEDB, b};

  wire signed [18:0] a_value = {a_in[18] & a_in[17], a_in[17:0]};
  wire signed [18:0] b_value = {b_in[18] & b_in[17], b_in[17:0]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [37:0] full    = a_value * b_value;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        [35:0] product = full[35:0];

  generate
    if (ASYNC) begin : m_register_async
      always @(posedge m_clk or posedge m_rst)
        if (m_rst)       m_held <= 36'd0;
        else if (m_ce) m_held <= product;
    end else begin : m_register_sync
      always @(posedge m_clk)
        if (m_rst)       m_held <= 36'd0;
        else if (m_ce) m_held <= product;
    end
  endgenerate

  wire [35:0] m_out = M_REG ? m_held : product;

  generate
    if (ASYNC) begin : p_register_async
      always @(posedge p_clk or posedge p_rst)
        if (p_rst)       p_held <= 36'd0;
        else if (p_ce) p_held <= m_out;
    end else begin : p_register_sync
      always @(posedge p_clk)
        if (p_rst)       p_held <= 36'd0;
        else if (p_ce) p_held <= m_out;
    end
  endgenerate

  wire [35:0] p_out = P_REG ? p_held : m_out;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_out;
  assign SIGNEDP = p_out[35];
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_in[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_in[17:0];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_in[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_in[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'd0;

endmodule
