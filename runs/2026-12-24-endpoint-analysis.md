# Endpoint analysis through the reset buffers

`make endpoints` refused seed 2 at 21 offsets of release 1.3, because the
worst `eth_tx_clk` path of `scripts/routed_endpoints.py` was 6.867 ns and
nextpnr's was 7.053 ns (141.78 MHz). The refusal was reproduced on the
routed data of that seed:

    routed_endpoints: $glbnet$eth_tx_clk: worst path 6.867 ns here, 7.053 ns by nextpnr

## Cause

nextpnr's critical path starts at the transmit reset flop and runs through
the primary-network buffer of the transmit reset (`eth_tx_reset_global`, a
DCCA) into the MAC's ready and valid logic:

    0.40  0.40  clk-to-q  eth_tx_reset.rst_TRELLIS_FF_Q.Q
    1.54  1.94  routing   eth_tx_rst_local (72,6) -> (67,0), eth_tx_reset_global.CLKI
    0.00  1.94  logic     eth_tx_reset_global.CLKO
    0.00  1.94  routing   eth_tx_rst (67,0) -> (52,16), transmit.rdo_valid_LUT4_Z.C
    0.18  2.12  logic     transmit.rdo_valid_LUT4_Z.F
    ...
    0.12  7.05  routing   transmit.slot_pad_LUT4_D_1_Z_LUT4_C_Z[4], transmit.half_TRELLIS_FF_Q_4.DI

The analysis propagated arrival times only through LUT, carry, distributed
RAM and unregistered multiplier cells. A net driven by a DCCA had no arrival
at all, so every path from a reset flop through its primary network was
missing. For the same endpoint (`transmit.half_TRELLIS_FF_Q_4.DI`) it found
6.223 ns on a path from `reports.word_taken` that joins nextpnr's path at
`transmit.take_report_LUT4_C_D_LUT4_D`, 0.830 ns later than the reset path
would have reached that LUT (2.809 ns against 1.979 ns). Its worst path of
the clock was then the readout memory read into
`capture_path.readout_words.fetched`, 6.867 ns. Nothing else on the path
differs. There is no half-cycle or `eth_txc_clk` relation on it, no I/O
register, and the setup at `DI` is 0.00 ns in both.

## Fix

The DCCA is now passed from `CLKI` to `CLKO` like a LUT, with the delay that
nextpnr prints for it (0.00 ns, and 0.00 ns as the fall-back, which is
nextpnr's own cell delay). Its `CE` input is not passed. With the fix, the
analysis traces the same path as nextpnr, flop by flop, to 7.053 ns.

Two tests were added to `tests/test_routed_endpoints.py`. The first routes
`tests/cases/endpoints/global_clear.v`, in which a flop drives a DCCA whose
output enters a 32-bit carry chain, checks that nextpnr's critical path runs
through the buffer and compares the worst path. The second builds a small
netlist by hand and checks the arrival at a LUT and an LSR pin behind a DCCA,
with the buffer's enable driven late so that passing `CE` would be seen. On
the old script both fail:

    E   routed_endpoints.Disagreement: $glbnet$clk$TRELLIS_IO_IN: worst path 2.714 ns here, 3.025 ns by nextpnr
    E   KeyError: ('total_flop', 'DI')
    2 failed, 7 passed

With the fix the file passes (9 passed), and `make flow-test` passes
(103 passed in 250 s).

## Other seeds

After the fix, every clock of the five seeds with routed delays agrees with
nextpnr within the 0.05 ns tolerance. Before it, only seed 2 at 21 offsets
disagreed.

| Seed | Clock | nextpnr (ns) | Before (ns) | After (ns) |
| --- | --- | --- | --- | --- |
| 21 offsets, seed 2 | `eth_tx_clk` | 7.053 | 6.867, refused | 7.053 |
| 21 offsets, seed 2 | `dsp_clk` | 8.941 | not reported | 8.941 |
| 21 offsets, seed 3 | `eth_tx_clk` | 6.701 | 6.701 | 6.701 |
| 21 offsets, seed 3 | `dsp_clk` | 8.638 | 8.638 | 8.638 |
| 23 offsets, seed 1 | `eth_tx_clk` | 7.060 | 7.060 | 7.060 |
| 23 offsets, seed 1 | `dsp_clk` | 9.021 | 9.021 | 9.021 |
| 23 offsets, seed 3 | `eth_tx_clk` | 6.625 | 6.625 | 6.625 |
| 23 offsets, seed 3 | `dsp_clk` | 8.688 | 8.688 | 8.688 |
| 23 offsets, seed 4 | `eth_tx_clk` | 6.783 | 6.783 | 6.783 |
| 23 offsets, seed 4 | `dsp_clk` | 8.908 | 8.908 | 8.908 |

The link clocks, `sdram_clk`, `eth_rx_clk` and the reference clock match to
the picosecond on every seed as well. The lists within 0.5 ns of the period
now also hold endpoints behind the DSP reset buffer that the old script left
out:

| Seed | Endpoint | Arrival (ns) |
| --- | --- | --- |
| 21 offsets, seed 2 | `engines.engine[3].unit.shift_high_TRELLIS_FF_Q.LSR` | 8.556 |
| 21 offsets, seed 2 | `engines.engine[2].unit.root_v_TRELLIS_FF_Q_4.CE` | 8.552 |
| 21 offsets, seed 3 | `engines.engine[2].unit.shift_low_TRELLIS_FF_Q_8.LSR` | 8.397 |
| 23 offsets, seed 1 | `search.merge.detected_TRELLIS_FF_Q.CE` | 8.567 |

## Not checked

nextpnr 0.11.1 times the DCCA and every net of a primary network at 0.00 ns
(all 554 loads of `eth_tx_rst` in seed 2). That is harmless for a clock,
whose insertion delay appears at both ends of a path, but a reset that is
carried on a primary network and read as data pays the insertion delay once.
Both analyses therefore leave it out of the 0.947 ns of slack of this path.
Its size was not taken from the device data and is not checked here. The
whole-device runs were not repeated.
