`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  // trims, dividers' routing, lock modes and phase stepping are not modelled
  /* verilator lint_off UNUSEDPARAM */
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  /* verilator lint_on UNUSEDSIGNAL */
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // input cycles of a steady period before LOCK rises
  localparam integer LOCK_CYCLES = 64;

  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */

  real    input_period;
  real    last_edge;
  real    vco_period;
  real    start_time;
  integer steady;
  reg     locked;

  // lock follows a steady input period
  initial begin
    input_period = 0.0;
    last_edge    = 0.0;
    vco_period   = 0.0;
    start_time   = 0.0;
    steady       = 0;
    locked       = 1'b0;
    forever begin
      @(posedge CLKI or posedge RST);
      if (RST) begin
        steady    = 0;
        locked    = 1'b0;
        last_edge = 0.0;
      end else begin
        if (last_edge > 0.0 && input_period > 0.0 &&
            $realtime - last_edge < input_period * 1.01 &&
            $realtime - last_edge > input_period * 0.99)
          steady = steady + 1;
        else
          steady = 0;
        if (last_edge > 0.0)
          input_period = $realtime - last_edge;
        last_edge = $realtime;
        if (steady < LOCK_CYCLES) begin
          locked = 1'b0;
        end else if (!locked) begin
          vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
          start_time = $realtime;
          locked     = 1'b1;
        end
      end
    end
  end

  // Lock drops when the input stops. The delays below depend on the
  // measured period, so they are not known before the run.
  /* verilator lint_off ZERODLY */
  initial
    forever begin
      @(posedge locked);
      while (locked) begin
        #(input_period);
        if ($realtime - last_edge > 3.0 * input_period) begin
          locked = 1'b0;
          steady = 0;
        end
      end
    end

  function real phase_delay(input integer divider, input integer coarse, input integer fine);
    real shift;
    begin
      shift = ((coarse - (divider - 1)) + fine / 8.0) * vco_period;
      while (shift < 0.0)
        shift = shift + divider * vco_period;
      phase_delay = shift;
    end
  endfunction

  reg  op, os, os2, os3;
  real next_op, next_os, next_os2, next_os3;

  // each output runs on absolute edge times, so rounding does not accumulate
  initial begin
    op = 1'b0;
    forever begin
      wait (locked);
      next_op = start_time + phase_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      while (locked) begin
        #(next_op - $realtime) op = ~op;
        next_op = next_op + CLKOP_DIV * vco_period / 2.0;
      end
      op = 1'b0;
    end
  end

  initial begin
    os = 1'b0;
    forever begin
      wait (locked);
      next_os = start_time + phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      while (locked) begin
        #(next_os - $realtime) os = ~os;
        next_os = next_os + CLKOS_DIV * vco_period / 2.0;
      end
      os = 1'b0;
    end
  end

  initial begin
    os2 = 1'b0;
    forever begin
      wait (locked);
      next_os2 = start_time + phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      while (locked) begin
        #(next_os2 - $realtime) os2 = ~os2;
        next_os2 = next_os2 + CLKOS2_DIV * vco_period / 2.0;
      end
      os2 = 1'b0;
    end
  end

  initial begin
    os3 = 1'b0;
    forever begin
      wait (locked);
      next_os3 = start_time + phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      while (locked) begin
        #(next_os3 - $realtime) os3 = ~os3;
        next_os3 = next_os3 + CLKOS3_DIV * vco_period / 2.0;
      end
      os3 = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  // an unconnected enable counts as high
  /* verilator lint_off WIDTHEXPAND */
  localparam OP_ON  = CLKOP_ENABLE  == "ENABLED";
  localparam OS_ON  = CLKOS_ENABLE  == "ENABLED";
  localparam OS2_ON = CLKOS2_ENABLE == "ENABLED";
  localparam OS3_ON = CLKOS3_ENABLE == "ENABLED";
  /* verilator lint_on WIDTHEXPAND */

  assign CLKOP    = op  & OP_ON  & (ENCLKOP  !== 1'b0);
  assign CLKOS    = os  & OS_ON  & (ENCLKOS  !== 1'b0);
  assign CLKOS2   = os2 & OS2_ON & (ENCLKOS2 !== 1'b0);
  assign CLKOS3   = os3 & OS3_ON & (ENCLKOS3 !== 1'b0);
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
