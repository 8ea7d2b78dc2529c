# Clock crossings of the whole design

`scripts/check_crossings.py` on the netlist of `flow/synth.tcl` at 21
offsets (`make crossings`).

First run, RTL of commit `936044f`: 54 bit-level errors in five groups.

| Finding | Fix |
| --- | --- |
| PLL lock outputs read by the register file without a synchronizer | two-flop synchronizer per lock in the top level |
| link error counts and the retune applied sequence: handshakes with no row in the crossing table | row added |
| report frame count, `eth_tx_clk` to `dsp_clk` Gray counter: no row | row added |
| link lock and failure flags decoded from one state register and synchronized together | each flag is a flop of its own, and the alive toggle, lock and failure flags have one synchronizer each |
| the table said link status crosses in the sample FIFO | corrected: it crosses on synchronizers |

Last run, commit `c662923`:

```
specification rows
  samples, marker                  90 bits
  retune, lane delays, replay      302 bits
  error counts, retune applied     48 bits
  clock-alive toggle, status       6 bits
  reports                          39 bits
  report frame count               4 bits
  addresses and ports              99 bits
  SCLK, CS, MOSI                   3 bits
  PLL lock status                  2 bits

0 errors
```

The rows of units not built yet (capture, readout, ARP, receive counters)
have no crossing in the netlist, as the check requires. The quasi-static
addresses and ports are accepted as every unsynchronized path from the
register file into `eth_tx_clk`, because synthesis loses the register names.

Not run: `scripts/crossing_delays.py` on the whole design, which needs a
routed design. On the link group harness on its pins every link to
`dsp_clk` crossing was within its bound (worst, the FIFO read, 2.00 ns
against 8.14 ns).
