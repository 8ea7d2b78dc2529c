# Every unit alone on commits 4ac3bc0 and 94098c1

`make ooc` (`scripts/ooc_units.py`, 3 jobs, 15.0 minutes) timed every unit
of commit `4ac3bc0` alone with `nextpnr-ecp5 --out-of-context` on seeds 1
to 3, after the register hand-offs, the engine and bin store addresses, the
queue heads, the front-end base flags and the delay lines of the commits
since `runs/2026-12-21-units-150mhz.md`. Targets are a third above each
clock: 150 MHz for `dsp_clk`, 164 for the link clock and 166 for
`eth_tx_clk`. Units with DELAYF or ODDRX1F are timed in their harnesses on
the frozen pins. Every unit meets its target on every seed.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | LUT4 | LUTs | FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `fft_r22sdf` 2,048 forward | `clk` | 150 | 193.5 | 189.8 | 190.7 | 2,477 | 5,343 | 4,732 | 8 | 15 |
| `fft_r22sdf` 1,024 inverse | `clk` | 150 | 192.6 | 192.5 | 190.8 | 2,630 | 4,844 | 4,219 | 5 | 12 |
| `extraction` with its core | `clk` | 150 | 176.3 | 182.1 | 166.6 | 2,662 | 5,540 | 4,913 | 8 | 15 |
| `corr_engine` (engine 0, 21 offsets) | `clk` | 150 | 187.6 | 180.7 | 189.3 | 3,325 | 6,161 | 5,388 | 6 | 17 |
| `corr_engine` (engine 0, 23 offsets), on `94098c1` | `clk` | 150 | 190.0 | 180.0 | 181.5 | 3,440 | 6,490 | 5,515 | 5 | 17 |
| `frontend` | `link_clk` | 164 | 191.9 | 194.8 | 195.7 | 1,462 | 3,750 | 3,634 | 1 | 13 |
|  | `dsp_clk` | 150 | 286.0 | 280.0 | 284.7 |  |  |  |  |  |
| link group on its pins | `link_clk` | 164 | 174.1 | 175.9 | 182.6 | 2,164 | 4,676 | 5,245 | 1 | 13 |
|  | `dsp_clk` | 150 | 235.5 | 244.6 | 227.4 |  |  |  |  |  |
| `eth_tx` with `rgmii_tx` on its pins | `clk` | 166 | 222.3 | 190.5 | 217.1 | 786 | 988 | 1,009 | 0 | 0 |
| same with `report_path` | `clk` | 166 | 169.9 | 167.9 | 167.8 | 1,046 | 1,344 | 1,545 | 1 | 0 |
|  | `dsp_clk` | 150 | 239.1 | 242.4 | 245.7 |  |  |  |  |  |
| `async_fifo` 35 x 16 (link to `dsp_clk`) | `wr_clk` | 164 | 253.6 | 288.4 | 256.1 | 157 | 223 | 315 | 0 | 0 |
|  | `rd_clk` | 150 | 194.7 | 187.7 | 198.9 |  |  |  |  |  |
| `async_fifo` 33 x 512 (`dsp_clk` to Ethernet) | `wr_clk` | 150 | 238.2 | 272.7 | 257.1 | 169 | 199 | 317 | 1 | 0 |
|  | `rd_clk` | 166 | 180.9 | 169.3 | 178.6 |  |  |  |  |  |
| `link_supervisor` | `clk` | 150 | 245.8 | 252.5 | 259.9 | 171 | 301 | 688 | 0 | 0 |
|  | `link_clk` | 164 | 428.3 | 425.2 | 429.2 |  |  |  |  |  |
| `window_rings` | `clk` | 150 | 198.3 | 181.4 | 151.1 | 875 | 959 | 1,100 | 40 | 0 |
| `bin_store` | `clk` | 150 | 189.0 | 189.8 | 189.4 | 1,116 | 1,116 | 950 | 16 | 0 |
| `profile_bank` (engine 0, 21 offsets) | `clk` | 150 | 261.7 | 249.6 | 246.2 | 455 | 511 | 755 | 11 | 0 |
| `profile_bank` (engine 0, 23 offsets) | `clk` | 150 | 274.2 | 258.9 | 253.9 | 474 | 530 | 797 | 12 | 0 |
| `zone_search` (21 offsets) | `clk` | 150 | 165.4 | 170.5 | 166.0 | 3,096 | 4,872 | 3,172 | 0 | 0 |
| `zone_search` (23 offsets) | `clk` | 150 | 163.9 | 166.1 | 156.6 | 3,097 | 4,873 | 3,176 | 0 | 0 |
| `merge_report` | `clk` | 150 | 187.2 | 195.3 | 185.7 | 776 | 970 | 687 | 0 | 0 |
| `search_array` (21 offsets) | `clk` | 150 | 156.4 | 170.9 | 170.5 | 5,561 | 7,737 | 6,768 | 42 | 0 |
| `search_array` (23 offsets) | `clk` | 150 | 159.8 | 165.2 | 161.6 | 5,714 | 7,890 | 6,941 | 46 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 175.3 | 173.1 | 166.8 | 3,919 | 6,239 | 5,299 | 2 | 0 |

LUT4 is the synthesis count of LUT4 cells; LUTs adds two sites per carry
cell and six per distributed RAM. The tightest figures are the window
rings on seed 3 (151.1 MHz) and the search array at 21 offsets on seed 1
(156.4 MHz); both were 134.7 and 143.3 MHz before the changes of
`runs/2026-12-21-units-150mhz.md`. The transform cores gained one DP16KD
each for the 63-word delay line.

Commit `94098c1` keeps the engine's 63-word delay line in distributed RAM
with registered banks at 23 offsets. The engine was timed on that commit at
both grids (`scripts/ooc_units.py --units corr_engine corr_engine_23`, 1.8
minutes): at 21 offsets it gave the figures of the table to the tenth of a
MHz, and at 23 offsets the row added above. `make ooc` on `fd8d974`,
whose RTL is that of `94098c1`, ran every unit again (12 jobs, 6.1 minutes)
and gave every figure of the table, both engine rows included.

The SDRAM controller, the capture path, Ethernet receive, the MDIO master
and the flash bridge are timed by their own unit scripts (figures in
`doc/impl/`) and were not run again on this commit.
