`timescale 1ps/1ps
module tb_pll;

  reg ref_clk = 1'b0;
  reg running = 1'b1;

  always #20000 if (running) ref_clk = ~ref_clk;

  wire dsp_clk, dsp_lock, eth_clk, eth_txc, sdram_clk, eth_lock;

  /* verilator lint_off PINMISSING */
  EHXPLLL #(.CLKI_DIV(2), .CLKFB_DIV(9), .CLKOP_DIV(6), .CLKOP_CPHASE(5)) pll0 (
    .CLKI(ref_clk), .CLKFB(dsp_clk), .RST(1'b0), .CLKOP(dsp_clk), .LOCK(dsp_lock));

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4)
  ) pll1 (
    .CLKI(ref_clk), .CLKFB(eth_clk), .RST(1'b0), .CLKOP(eth_clk), .CLKOS(eth_txc), .CLKOS2(sdram_clk),
    .LOCK(eth_lock));
  /* verilator lint_on PINMISSING */

  integer errors = 0;
  real    t0, t1, lag;

  task measure(input integer which, input real wanted_mhz);
    real mhz;
    begin
      case (which)
        0: begin @(posedge dsp_clk);   t0 = $realtime; repeat (1000) @(posedge dsp_clk);   t1 = $realtime; end
        1: begin @(posedge eth_clk);   t0 = $realtime; repeat (1000) @(posedge eth_clk);   t1 = $realtime; end
        default: begin @(posedge sdram_clk); t0 = $realtime; repeat (1000) @(posedge sdram_clk); t1 = $realtime; end
      endcase
      mhz = 1.0e9 / (t1 - t0);
      if (mhz < wanted_mhz * 0.9999 || mhz > wanted_mhz * 1.0001) begin
        $display("FAIL: output %0d at %f MHz, expected %f", which, mhz, wanted_mhz);
        errors = errors + 1;
      end else begin
        $display("ok   output %0d at %f MHz", which, mhz);
      end
    end
  endtask

  initial begin
    #1000000;
    if (dsp_lock || eth_lock) begin
      $display("FAIL: lock before the input was steady");
      errors = errors + 1;
    end
    wait (dsp_lock && eth_lock);
    measure(0, 112.5);
    measure(1, 125.0);
    measure(2, 100.0);

    // quarter-period copy for the transmit clock
    @(posedge eth_clk) t0 = $realtime;
    @(posedge eth_txc) lag = $realtime - t0;
    if (lag < 1999.0 || lag > 2001.0) begin
      $display("FAIL: CLKOS lags CLKOP by %f ps", lag);
      errors = errors + 1;
    end else begin
      $display("ok   CLKOS lags CLKOP by %f ps", lag);
    end

    running = 1'b0;
    #500000;
    if (dsp_lock || eth_lock) begin
      $display("FAIL: lock held with the input stopped");
      errors = errors + 1;
    end
    running = 1'b1;
    wait (dsp_lock && eth_lock);
    measure(0, 112.5);

    if (errors == 0)
      $display("PASS tb_pll");
    else
      $display("FAIL tb_pll errors %0d", errors);
    $finish;
  end

endmodule
