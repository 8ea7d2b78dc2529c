# Endpoint fixes after release 1.2, runs 7 to 10

Release 1.2 (`4720637`) met every clock on seed 1 only. The cause of the
lost margin is recorded in `runs/2026-12-23-margin-cause/`: congestion in
the middle of the die, where the bin store's read buses cross the occasion
controller, with the bin store's select copies holding half of the overused
wires when the router turned. The runs below place and route the endpoint
fixes of the RTL at both grids, each with `make pnr` (static placer, router2
with the timing-driven rip-up, four seeds side by side, seeds stopped after
90 minutes) on a machine shared with simulation and loss jobs.

## Fixes in the RTL

| Endpoint on `4720637` | Routed | Cause | Fix |
| --- | --- | --- | --- |
| bin store to engine `bin` | 8.45 to 8.86 ns on every seed | select copy with 36 loads and three multiplexer levels, 3.5 to 3.9 ns of routing on two nets | the engine registers the word twice on its way in (`bin_word`, `bin`) and holds the root request a cycle longer |
| `engine[3].end_fifo` write enable | 8.96 ns | the FINISH decode of six levels into the LUT RAM 48 columns away | the queue entry is written a cycle later from flip-flops |
| `engine[3].slot` enable | 8.90 ns | `count == 1023` and the state decode on a 25-load enable | `run_last` and `final_slot` set a cycle early |
| `search.table_word` | 8.57 to 8.79 ns | a table read address with 197 to 204 loads | the candidate table in four banks with their own address copies |
| `receive.unit_rdata` | 8.90 ns | page compare and read select, six levels | read selects decoded a cycle ahead of the strobe from the bus address |
| `flash_update.kept` | 8.80 ns | a 6-to-64 decode after a carry chain | a registered one-hot mark |
| `group[1].front.feed_q_words` enable, link B | 8.07 ns | one enable from `step` 41 rows away, then 128 loads | load and move enables per 16-bit word, decoded a cycle early |

The search's `update_valid` (8.62 to 8.94 ns) was also compared a cycle
early from the bank read in run 8, but the unit alone then reached only
137 to 158 MHz against 150 out of context, so the compare went back to
the cycle of use and only the table banks stay (run 10).

## Run 7, `fd4aac0`: the engine and the search table

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 1 | 117.91 | 130.60 | 135.85 | 125.55 | 142.41 | 178.03 | met |
| 21, 3 | 113.24 | 137.44 | 138.20 | 126.73 | 145.84 | 169.61 | met |
| 21, 4 | 114.06 | 138.01 | 134.66 | 120.96 | 144.22 | 176.87 | met |
| 21, 2 | - | - | - | - | - | - | diverged, stopped |

Three seeds met at 21 offsets against one on `4720637`. Seed 2 placed
worst (the placer's own `dsp_clk` estimate was 92.7 MHz against 101 to
107 on the others), its overuse fell to 133 wires and then rose with the
failing timing arcs to 18,203 wires at iteration 201, where it was stopped.
At 23 offsets every seed diverged in the same way (overuse 13,694 to 18,526
wires and 9,154 to 17,565 failing arcs at iterations 81 to 201), and the
runs were stopped.

## Run 8, `dfaf2d8`: with the receive counters, flash bridge and front end

At 23 offsets every seed converged:

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 23, 1 | 113.83 | 136.82 | 128.97 | 112.44 | 137.72 | 150.97 | met |
| 23, 2 | 111.38 | 138.10 | 128.87 | 130.38 | 148.92 | 146.56 | `dsp_clk` missed |
| 23, 3 | 111.81 | 161.21 | 129.60 | 119.85 | 136.84 | 164.42 | `dsp_clk` missed |
| 23, 4 | 112.23 | 131.29 | 127.39 | 120.83 | 154.06 | 175.32 | `dsp_clk` missed |

The closest endpoints (`scripts/routed_endpoints.py --margin 0.3`):

    23 seed 1  dsp_clk  8.785  engines.engine[0].unit.transform.levels[7].rotation.twiddle.re_carry_7 LSR
    23 seed 3  dsp_clk  8.944  search.search.table_bank[0] -> versus_table DI (the early compare)
    23 seed 4  dsp_clk  8.910  registers -> flash_update.register_read DI
                        8.891  search.search -> residual[4].bank[0].pop_copy M
                        8.890  search.search.table_bank[0] -> versus_table DI
               link B   7.850  group[1].front.stage2.segment[6].store WD (LUT RAM write data)

On seed 2 `scripts/routed_endpoints.py` stopped with `eth_tx_clk: worst path
6.457 ns here, 6.715 ns by nextpnr`: its own analysis of the routed delays
disagreed with the tool's worst path, and it refuses to list a seed whose
worst path it cannot reproduce. The cause was not looked into.

## Run 9, `dfaf2d8` with the bin store of `b7d0bc2`

The single select register and write word of `b7d0bc2` in place of the
copies, to test the bin store's share of the congestion with the engine's
new input registers. At 23 offsets every seed turned upward in the router
(6,168 to 6,916 overused wires at iterations 56 to 92) and the runs were
stopped. At 21 offsets seed 3 met (`dsp_clk` 112.55 MHz), seed 2 missed
(112.28), and seeds 1 and 4 were still in the timing rip-up at iterations
453 and 425 when the run was stopped. The copies therefore stay.

## Run 10, `6370464`: the search compare back in its cycle

`6370464` carries every fix of the table above, with `update_valid`
compared in the cycle of use. The run was cut short: the machine's disk
filled up with the outputs of earlier runs while seeds 3 at 21 offsets
and all four at 23 offsets were routing, seed 4 at 21 offsets wrote a
truncated `routed_delays.json`, and the remaining jobs were stopped. The
old build folders were removed and the run was not repeated on this
commit.

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 2 | 117.90 | 127.47 | 133.60 | 127.24 | 145.01 | 165.37 | met |
| 21, 1 | 111.77 | 133.35 | 134.52 | 115.51 | 131.11 | 165.15 | `dsp_clk` missed |
| 21, 4 | 111.77 | 136.26 | 144.80 | 125.42 | 144.68 | 139.80 | `dsp_clk` missed |
| 21, 3 | - | - | - | - | - | - | stopped while writing its report |

At 23 offsets seeds 1, 3 and 4 were converging when they were stopped
(2, 1 and 3 overused wires at iteration 120), and seed 2 had turned upward
(2,306 overused wires at iteration 80). The closest endpoints of seed 1 at
21 offsets:

    dsp_clk  8.947  engines.engine[2].unit.offset_index CE
             8.884  search.search.versus_update DI

## Run 11, `31b6604`: every fix, with the report FIFO landing register

`31b6604` adds the landing register of the report FIFO to run 10. Its
RTL is that of the current commit (later commits change only a testbench,
the committed seed, documents and records).

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 115.77 | 142.73 | 135.98 | 121.95 | 149.23 | 175.96 | met |
| 21, 2 | 111.84 | 135.61 | 128.24 | 125.28 | 141.78 | 158.73 | `dsp_clk` missed |
| 21, 4 | - | - | - | - | - | - | turned upward in the timing rip-up, stopped |
| 21, 1 | - | - | - | - | - | - | diverged, stopped |
| 23, 3 | 115.10 | 132.89 | 140.98 | 117.50 | 150.94 | 177.27 | met |
| 23, 4 | 112.26 | 127.36 | 129.55 | 125.98 | 147.43 | 183.82 | `dsp_clk` missed |
| 23, 1 | 110.85 | 147.19 | 129.87 | 112.15 | 141.64 | 181.13 | `dsp_clk` missed |
| 23, 2 | - | - | - | - | - | - | diverged, stopped |

Seed 3 meets every clock at both grids, with 250 ps of `dsp_clk` margin at
21 offsets and 200 ps at 23, where release 1.2's committed seed had 91 ps.
It becomes the committed seed. Seeds 1 at 21 offsets and 2 at 23 turned
upward in the router (4,605 and 4,340 overused wires with 4,028 and 3,517
failing arcs at iterations 90 and 99), and seed 4 at 21 offsets did so late
in its timing rip-up (1,411 overused wires and 2,582 failing arcs at
iteration 584, after 25 at iteration 293). They were stopped by hand, since the
90-minute limit would have run past the end of the working time. The
closest endpoints (`scripts/routed_endpoints.py --margin 0.3`):

    21 seed 3  dsp_clk  8.638  bin_memory -> engines.engine[0].unit.bin_word DI
    23 seed 3  dsp_clk  8.688  search.search.bin DI
    23 seed 1  dsp_clk  9.021  search.search -> residual[2].bank[0].pop_copy M
                        8.948  registers -> flash_update.register_read DI
                        8.830  bin_memory -> engines.engine[2].unit.bin_word DI
                        8.795  search.search.update_valid DI

The bin store words now reach the engine's first input register with
0.25 to 0.06 ns to spare, and the search's `update_valid` and queue copies
remain. On seed 2 at 21 offsets `scripts/routed_endpoints.py` again refused
to list the seed (`eth_tx_clk: worst path 6.867 ns here, 7.053 ns by
nextpnr`), as on seed 2 of run 8.

![placement at 21 offsets, seed 3, run 11](placement-31b6604-21-seed3.png)
![placement at 23 offsets, seed 3, run 11](placement-31b6604-23-seed3.png)

## Run 12, `ddfdabc`: the occasion controller held left of the bin store

The netlists of run 11 (the RTL is unchanged, the identity stamp names
`ddfdabc`) were placed with every cell of `occasions.` constrained to a
region, with the rest of `flow/floorplan.py` unchanged. Region A, columns
22 to 58 and rows 24 to 94, is where `b7d0bc2` placed the controller;
region B, columns 40 to 86 and rows 24 to 54, lies above the bin store's
buses. The static placer's solver does not see regions, but its legaliser
and the annealing that follows keep each cell inside, so 9,733 cells were
placed in the region on every seed. Seed 1 at 23 offsets was also placed
without the region as a control, and reproduced every clock figure of
run 11 (`dsp_clk` 110.85 MHz), so the identity stamp of another commit
places alike.

| Grid, seed | Region | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 2 | A | 119.83 | 152.25 | 130.62 | 108.14 | 137.12 | 136.54 | met |
| 21, 4 | A | 111.99 | 145.20 | 124.02 | 123.99 | 141.38 | 159.92 | `dsp_clk` missed |
| 21, 1 | A | 110.89 | 134.97 | 131.11 | 126.26 | 159.16 | 150.72 | `dsp_clk` missed |
| 21, 3 | A | - | - | - | - | - | - | 26 overused wires at iteration 462, stopped |
| 23, 1 to 4 | A | - | - | - | - | - | - | diverged, stopped |
| 21, 1 and 2 | B | - | - | - | - | - | - | diverged, stopped |
| 23, 1 and 2 | B | - | - | - | - | - | - | diverged, stopped |

At 21 offsets region A routed seeds 1, 2 and 4 to a legal state in 132,
69 and 85 iterations (seeds 1 and 4 diverged in run 11), and seed 2 met
`dsp_clk` with 650 ps to spare, the best figure of any run since release
1.1. At 23 offsets the same region made every seed turn upward between
iterations 30 and 60, against one seed of four in run 11:

    23 seed 2  iter=31   overused=817   tmgfail=47
               iter=61   overused=6962  tmgfail=3195   (stopped)

Region B raised the annealed wire length from 538 to 558 thousand (region A)
to 570 to 590 thousand and diverged at both grids. The closest endpoints of
region A at 21 offsets are the search and the bin store words once more:

    21 seed 1  dsp_clk  9.018  search.search.table_bank[2] -> table_word DI
                        8.836  search.search.residual[4].front DI
                        8.727  bin_memory -> engines.engine[2].unit.bin_word DI
    21 seed 4  dsp_clk  8.929  search.search.update_valid DI
                        8.895  bin_memory -> engines.engine[2].unit.bin_word DI
               link B   8.063  group[1].front.modulo12 DI

Moving the controller out of the middle therefore clears the router's
congestion at 21 offsets, and it confirms the cause named in
`runs/2026-12-23-margin-cause/`. At 23 offsets the larger engines and the
four more profile memories need the space that region A gives the controller,
and neither region is used in the floorplan. Seeds 3 at 21 and all seeds at
23 were stopped by hand once their course was plain, to free the machine for
the release run.

![placement at 21 offsets, seed 2, run 12, region A](placement-ddfdabc-21-seed2-control-region.png)

## Result

Against release 1.2 the committed seed gained 2.1 MHz at 21 offsets and
1.3 MHz at 23, and the 23-offset grid converged on three seeds of four.
The bar of the committed seed and one other at both grids is still missed:
one seed meets at each grid. The middle of the die stays congested, because
the occasion controller is still placed above the bin store, and a seed
whose placement leaves a path over the period still turns upward in the
router's timing rip-up.

## Not run

Hold (`make hold`), crossings, the flash image and `make ooc` were not run
on runs 7 to 12; each changed unit was timed alone on its branch. The
cause of the disagreement between `scripts/routed_endpoints.py` and
nextpnr on the `eth_tx_clk` worst path of two seeds was not looked into.
