# Sign-off of 9a54e7d

`9a54e7d` carries the window in the relock millisecond (late arm, lost arm
unpassed; `runs/2026-12-25-relock-marker.md`), the search drain's enable
flop for the netlist smoke fault (`runs/2026-12-25-smoke-drain-fault.md`)
and the bin store halves with the engines' delay line in block RAM at 23
offsets (`runs/2026-12-25-layout-23/`). Every step of both release targets
was run on it from two fresh clones, one per grid, with empty build
folders, side by side on the 15-core machine:

    # clone-21                                  # clone-23
    make synth pack                             make synth pack OFFSETS=23
    make -k -j pnr golden                       make -k -j pnr golden OFFSETS=23
    nice: make -k -j2 test (TOP_TB_JOBS=4)      (after pnr) make -k -j2 test OFFSETS=23
    nice: make smoke (SMOKE_PARALLEL=2)         make -k crossings endpoints crossing-delays
    nice: make long, make rate-sdram                 hold globals resets flash-image OFFSETS=23
    (after pnr) make coverage, make ooc
    make -k crossings endpoints crossing-delays hold globals resets flash-image

The steps were started by a shell script in that order rather than by
`make release` and `make release-grid`, whose fixed order (tests, then
place and route, then the rest) takes about 230 minutes; the commands are
those of the two targets. `make loss` ran from a clone of `c1adea8`,
whose `model/` tree and loss target are identical to `9a54e7d`'s (`git
diff c1adea8 9a54e7d -- model/` is empty), with 8 jobs at low priority
from 12:24 to 15:20 UTC.

## Place and route

Release flags (`make pnr`: static placer, router2, `--tmg-ripup`, 90-minute
limit), committed seed 3 (`SEEDS = 3 4 1 2`). MHz from nextpnr after
routing, no allow-fail option. Targets: `dsp_clk` 112.51, links 122.94,
`sdram_clk` 100, Ethernet 125.

| Grid, seed | At 20, 40, 60 | Result | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 257, 30, 4 | routed at 69, `dsp_clk` missed | 111.78 | 140.92 | 125.38 | 124.41 | 148.30 | 163.45 |
| 21, 4 | 231, 31, 22 | routed at 115, `dsp_clk` missed | 111.57 | 126.71 | 128.90 | 128.62 | 148.57 | 174.83 |
| 21, 1 | 242, 25, 18 | routed at 72, every clock met, hold met | 113.65 | 146.20 | 164.28 | 121.98 | 154.08 | 150.15 |
| 21, 2 | 275, 112, 71 | stopped at 90 min, iteration 221, 24,243 overused | - | - | - | - | - | - |
| 23, 3 | 326, 88, 28 | routed at 132, every clock met, hold met | 112.64 | 152.86 | 140.23 | 113.83 | 157.36 | 159.16 |
| 23, 2 | 238, 32, 9 | routed at 81, every clock met, hold met | 115.74 | 147.32 | 146.78 | 131.96 | 141.44 | 140.83 |
| 23, 1 | 443, 217, 359 | stopped at 90 min, iteration 125, 31,611 overused | - | - | - | - | - | - |
| 23, 4 | 777, 1,969, 12,164 | stopped at 90 min, iteration 80, 26,534 overused | - | - | - | - | - | - |

    pnr: setup and hold not met on the committed seed and at least one other     (21)
    pnr: setup and hold met on the committed seed and at least one other         (23)

At 23 offsets the bar is met: the committed seed 3 and seed 2 meet every
clock, setup and hold. At 21 offsets it is not: only seed 1 meets, and the
committed seed 3 misses `dsp_clk` by 58 ps (8.946 ns against 8.888). The
golden build of seed 3 gives the same placement and figures as the primary
at both grids, so `make golden` fails at 21 offsets and passes at 23.

| Grid | LUT4 | Flip-flops | Logic cells after packing | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| 21 | 38,107 | 60,614 | 69,729 of 83,640 (83%) | 152 | 109 |
| 23 | 38,437 | 61,111 | 70,487 (84%) | 154 | 109 |

The worst `dsp_clk` paths are all in the merge of the search, on nets
that the placer stretched across the block beside the bin store:

    21 seed 3  8.95 ns  0.94 logic, 8.01 routing  search.merge.state -> detected CE, a CE LUT at (107,90), 34 columns from the merge
    21 seed 4  8.96 ns  1.29 logic, 7.67 routing  search.merge.header_word -> word_data, 5.42 ns on one net (68,73) -> (58,76)
    21 seed 1  8.80 ns  1.12 logic, 7.68 routing  search.merge.header_word -> word_data
    23 seed 3  8.88 ns  1.12 logic, 7.76 routing  search.merge.product_count -> limit_0 CE
    23 seed 2  8.64 ns  1.65 logic, 6.99 routing  registers.address_in -> ram_address

On the netlists of `713eaad` (before the relock and drain changes) seeds 3
and 2 met at 21 offsets with 157 and 537 ps; the 306 LUT4 of the late arm
and the drain flop moved every placement, and the margin of the committed
seed at 21 offsets went with it.

![placement at 21 offsets, seed 3](placement-9a54e7d-21-seed3.png)
![placement at 23 offsets, seed 3](placement-9a54e7d-23-seed3.png)

## Checks on the routed design

| Step | 21 offsets | 23 offsets |
| --- | --- | --- |
| `make crossings` | 0 errors | 0 errors |
| `make crossing-delays` (seed 3) | 1,947 crossing bits, 0 failed | 1,947 crossing bits, 0 failed |
| `make endpoints` | fails: seed 2 has no routed delays; seeds 3, 4 and 1 agree with nextpnr (`dsp_clk` worst 8.946, 8.963, 8.799 ns) | fails: seeds 1 and 4 have no routed delays, and seed 3 is refused on `link_clk[0]` (6.646 ns here, 6.542 by nextpnr) |
| `make hold` (seed 3) | nextpnr's hold met; 297 endpoints short of the assumed skew, smallest slack 0.359 ns | nextpnr's hold met; 298 short, smallest 0.317 ns |
| `make globals` | fails: `dsp_rst`, `eth_tx_rst`, `link_rst[0]`, `link_rst[1]` on DCCA | same |
| `make resets` | fails: the four DCCA resets reach 552 to 5,123 pins untimed | stops at the `link_clk[0]` refusal |
| `make golden` | fails: seed 3 misses `dsp_clk` as the primary does | met, same figures as the primary |
| `make flash-image` | not built, because `make golden` failed | pass, 2,284,697 bytes an image |

    21  $glbnet$dsp_clk   90511 endpoints  0.359  FAIL, 182 endpoints below the skew of their class
    23  $glbnet$dsp_clk   93016 endpoints  0.359  FAIL, 180 endpoints below the skew of their class

The 23-offset checks were started by hand while that clone's `make test`
ran, and repeated by the script afterwards with the same results.

## Tests and simulations

| Step | Result |
| --- | --- |
| `make test` (21 offsets, 47 minutes at low priority) | pass: documents, lint, 53 pin, 263 model, 136 host module, 120 flow, 413 unit and 52 top-level tests, synthesis, `make reset-strobes` 0 findings, pack, 7 planted faults caught |
| `make test OFFSETS=23` (36 minutes) | pass, the same counts |
| `make smoke` | 25 passed in 67 minutes; drain fault: reports at 1.110 ms against 1.097 on the RTL; extraction fault: no report |
| `make long` | 20 reports equal to the model, worst latency 1.162 ms, 96 transforms in the busiest millisecond, 960 readout datagrams equal at 50.2 MB/s |
| `make rate-sdram` | 853 ms in 17.7 minutes, verdict pass: 135.25 of 280 MB/s, worst capture FIFO fill 116, 41,440 datagrams (160 flagged near the ring edge), no SDRAM model error |
| `make ooc` | every unit a third above its clock on seeds 1 to 3 except `search_array` at 23 offsets on seed 3 (146.91 MHz against 150) |
| coverage | 97.7% of 6,048 lines of `rtl/`, every case passed |
| `make loss` | all seven configurations meet 0.5 dB on detection (largest 0.041 dB), `step1` on timing-correct detection too |

`make coverage` runs the 28 top-level cases one after another. After six
cases in 31 minutes it was stopped, and the other 22 were run as eight
`tests/top/coverage.py` processes over disjoint case lists into the same
folder, then merged with `tests/top/coverage.py --data` over all 28
coverage files.

## What was not run

The two release targets were not run as single commands, and no CI run of
`.ci/run` was made on `9a54e7d`. The figures of `make ooc`, `make long` and
`make rate-sdram` come from the 21-offset clone only, as in the release
target.
