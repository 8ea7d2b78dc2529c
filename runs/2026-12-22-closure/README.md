# Whole device: every clock at 21 offsets on seeds 3, 1 and 4, and at 23 offsets on all four

Commit `77c33c7` missed `dsp_clk` on all four seeds of the whole device
(103.3, 97.3, 99.0 and 85.7 MHz on seeds 3, 1, 2 and 4,
`runs/2026-12-21-whole-device/`). Seven rounds of RTL changes and one flow
change followed, each routed with `make pnr` on the four seeds and read
with `make endpoints`. Targets: `dsp_clk` 112.5 MHz, `sdram_clk` 100,
`eth_tx_clk` and `eth_rx_clk` 125, link A and link B 122.88 (nextpnr rounds
the link period to 122.94).

| Run | Tree | Seed 3 | Seed 1 | Seed 2 | Seed 4 | Other clocks missed |
| --- | --- | --- | --- | --- | --- | --- |
| 0 | `77c33c7` | 103.33 | 97.31 | 98.95 | 85.66 | none |
| 1 | hand-offs registered in rings, register bus, search, control and capture | 112.38 | 117.55 | 111.38 | 112.49 | link B 121.07 (seed 4) |
| 2 | run 1 with a bus copy per register unit and the sequence close pipelined | 106.11 | 106.25 | 97.54 | 108.30 | link B 121.83 (1), link A 93.31 (2), `eth_rx_clk` 113.13 (3) |
| 3 | `65d3a53`, engines and bin store with registered addresses | 112.15 | 114.14 | 109.11 | 111.88 | `eth_tx_clk` 124.75 (1) and 122.82 (2), link A 114.84 (2) |
| 4 | `ec1aab2`, queue heads, ARP compare, frame choice, flash read | 116.93 | 93.69 | 100.59 | 111.82 | link B 122.55 (3), link A 108.92 (1) |
| 4r | `ec1aab2` routed with `--tmg-ripup` | 114.17 | 105.39 | 111.33 | 111.30 | none on seed 3 |
| 5 | run 4 with registered front-end base flags and feed words, rip-up | 111.96 | 110.99 | 111.64 | 113.97 | link A 120.12 (2) |
| 6 | run 5 with rotating feed words, split twiddle table and per-queue pop copies, rip-up | diverged | diverged | 113.17 | 100.25 | none on seed 2 |
| 7 | `4ac3bc0`, run 6 with 63-word delay lines in block RAM and registered banks, rip-up | 119.02 | 117.37 | 117.54 | 116.82 | link A 121.57 (2) |
| 7n | run 7 without the rip-up | 119.02 | 110.91 | 117.30 | 113.99 | link B 116.16 (4) |

`dsp_clk` in MHz. Runs 1 and 2 were working trees between `dcf4277` and
`65d3a53` whose build folders were not kept; their figures are the ones
read from their logs at the time. Run 3 had the SPI port's rise detector
on its second synchronizer flop, which `make crossings` refused; it was
put back on the third before the commit.

## Causes and fixes

Run 0 failed on paths that crossed the die through ring, capture, flash
and register logic. Run 1 registered every hand-off between units and
brought three seeds within 1 MHz of `dsp_clk`. Run 2 showed that yosys
merges two registers of the same input unless both processes carry keep,
so the register unit copies of the bus were merged back into one; keep on
both processes keeps them apart now. Its worst paths were decided by
placement rather than logic (link A, 5.95 ns of routing into the stage 2
accumulator on seed 2).

Run 3 put the engine and bin store changes in. The worst endpoints were
the search queue heads (`residual[6].read_pointer` through its LUT RAM and
the grant mux to `item`, 8.92 ns with 7.80 ns of routing), the Ethernet
transmit arbitration (six LUT levels, 8.02 ns of 8), the ARP compare of
Ethernet receive (five levels from the byte count) and the flash bridge
read of its write stages (8.94 ns). Run 4 fixed each of them in the RTL:

    run 3 seed 3  residual[6].read_pointer -> queue DPRAM -> head -> item      8.917 ns
    run 4 seed 3  worst dsp_clk endpoint, engine 3 transform delay line       8.552 ns

Run 4 met `dsp_clk` on seed 3 at 116.9 MHz but the remaining worst paths on
the other seeds were detours: 7.17 ns of routing from
`bin_memory.stream_line[3]` at (59, 72) to engine 1's read mux at (66, 69),
and 4.60 ns from a queue pointer's mux to its LUT RAM on seed 1. Router2
rips up nets only for congestion. Routing the same placements again with
its timing-driven rip-up (run 4r) gave seed 3 every clock, setup and hold:

    seed 3: exit 0, setup met, hold met
      $glbnet$dsp_clk          114.17   112.51  met    no violation
      $glbnet$eth_tx_clk       128.60   125.00  met    no violation
      $glbnet$link_clk[0]      140.06   122.94  met    no violation
      $glbnet$link_clk[1]      127.05   122.94  met    no violation
      $glbnet$sdram_clk        128.17   100.00  met    no violation
      eth_rx_clk               155.93   125.00  met    no violation

Seeds 2 and 4 then missed `dsp_clk` by 0.10 ns, and seed 1 by 0.6 ns after
1,500 router iterations (2,891 s, against 272 s on seed 3). The rip-up is
now on in `scripts/pnr_seeds.py`.

Run 5 registered the selection of the front end's accumulator base and fed
the mixer from rotating registers. Seed 4 met every clock, setup and hold,
and seed 3 missed `dsp_clk` by 0.04 ns at the search queue head register
(`residual[3].front`, 8.93 ns). No run has yet met every clock on seed 3
and on another seed with one tree.

Run 6 took the fixes for the run 5 misses: the feed words rotate instead of
being chosen, the twiddle tables above 32 entries are read as registered
32-entry parts, and every search queue keeps its own copy of the pop. Seed
2 met every clock, setup and hold:

    seed 2: exit 0, setup met, hold met
      $glbnet$dsp_clk          113.17   112.51  met    no violation
      $glbnet$eth_tx_clk       134.88   125.00  met    no violation
      $glbnet$link_clk[0]      134.95   122.94  met    no violation
      $glbnet$link_clk[1]      132.84   122.94  met    no violation
      $glbnet$sdram_clk        126.65   100.00  met    no violation
      eth_rx_clk               163.21   125.00  met    no violation

Seed 4 gave 100.25 MHz. On seeds 1 and 3 the timing-driven rip-up did not
converge: the overused wires, after falling as usual, rose again to about
41,000 by router iteration 137 (seed 1) and 339 (seed 3), and both runs were
stopped. The rip-up reroutes the failing nets after each pass; on a
placement that cannot meet `dsp_clk` the rerouted nets push others into
overuse and the router does not settle. Run 4r's seed 1 showed the same
kind of placement ending at the 1,500-iteration limit. The same tree at 23
offsets gave `dsp_clk` 107.79 MHz on seed 1 with every other clock met,
and diverged on seeds 2, 3 and 4.

The worst path left in the transform cores on runs 4 to 6 was the delay
line of 63 words: four banks of distributed RAM read asynchronously and
chosen by a two-level AND-OR into the line register. At 82% of the LUT
sites the RAM cells of one line were placed several slices apart, and the
read plus the choice took the whole cycle. Run 7 puts the 63-word lines of
the five cores into block RAM (five more DP16KD, 151 of 208, with row 22
full at 52 of 52) and registers each bank's word of the 31-word lines
before the choice.


## Run 7: commit 4ac3bc0

Synthesis: 69,394 of 83,640 LUT sites (82%, against 71,115 with the 63-word
lines in distributed RAM), 57,587 flip-flops, 151 DP16KD, 109 MULT18X18D.
`make pnr` (static placer, router2 with the timing-driven rip-up):

    seed 3: exit 0, setup met, hold met
      $glbnet$dsp_clk                            119.02   112.51  met    no violation
      $glbnet$eth_tx_clk                         139.37   125.00  met    no violation
      $glbnet$link_clk[0]                        133.89   122.94  met    no violation
      $glbnet$link_clk[1]                        126.34   122.94  met    no violation
      $glbnet$sdram_clk                          112.38   100.00  met    no violation
      eth_rx_clk                                 173.46   125.00  met    no violation
    seed 1: exit 0, setup met, hold met
      $glbnet$dsp_clk                            117.37   112.51  met    no violation
      $glbnet$link_clk[0]                        126.41   122.94  met    no violation
    seed 2: exit 1, setup NOT MET, hold NOT MET
      $glbnet$dsp_clk                            117.54   112.51  met    undecided
      $glbnet$link_clk[0]                        121.57   122.94  FAIL   undecided
    seed 4: exit 0, setup met, hold met
      $glbnet$dsp_clk                            116.82   112.51  met    no violation
      $glbnet$link_clk[1]                        127.83   122.94  met    no violation
    pnr: setup and hold met on the committed seed and at least one other

Every other clock of seeds 1 and 4 is met with more margin than the lines
shown (`sdram_clk` 113.8 and 126.8, `eth_tx_clk` 151.2 and 146.9,
`eth_rx_clk` 145.3 and 180.0 MHz). `make endpoints` lists what is within
0.5 ns of each period:

    seed 3  dsp_clk  8.402 ns  registers -> receive.unit_rdata
    seed 1  dsp_clk  8.520 ns  capture_path.feed.group[0].odd_entry
    seed 2  link A   8.226 ns  group[0].front.stage3.out_data (13 endpoints)
    seed 4  dsp_clk  8.560 ns  extract.transform -> extract.ring_sample (reset input)

The worst `dsp_clk` endpoints are now spread over unrelated units, each a
few hundred picoseconds inside the period, where runs 4 to 6 kept returning
to the same queue heads and delay lines. Seed 2 misses link A in the
front end's third decimation stage by 0.09 ns; that path is not changed
yet. `make crossing-delays` on seed 3 passes all 1,798 crossing bits
(`make crossings` 0 errors).

Routing the same placements without the rip-up (run 7n) met seeds 3 and 2
and missed seed 1 (`dsp_clk` 110.91) and seed 4 (link B 116.16), so the
rip-up stays on.

![placement](placement-4ac3bc0-seed3.png)

Placement of run 7, seed 3, drawn by `scripts/placement_png.py` with one
colour per unit and per engine (legend in the `.legend.txt` beside it).

## 23 offsets

The first 23-offset runs were made on the tree of run 3 with the SPI rise
detector back on its third flop, before the rip-up was used:

| Seed | `dsp_clk` | link A | link B | others |
| --- | --- | --- | --- | --- |
| 3 | 105.22 | 118.93 | met | met |
| 1 | 115.59 | 122.01 | 120.82 | met |
| 2 | 113.49 | 114.88 | met | met |
| 4 | 114.84 | met | 117.16 | met |

The tree of run 6 at 23 offsets gave `dsp_clk` 107.79 MHz on seed 1 with
every other clock met, and the router did not converge on seeds 2, 3 and 4.

With the 63-word lines of run 7 in block RAM, the floorplan no longer fits
at 23 offsets: the profile banks of engines 1 and 2 grow to 12 and 11
memories, and row 22 would need 54 of its 52 sites, so `flow/floorplan.py`
stops. Commit `94098c1` keeps the engines' 63-word line in distributed RAM
with registered banks at 23 offsets (the extraction keeps its block RAM), so
that row 22 holds 52 again. The logic at 21 offsets is unchanged; its
netlist has the same cells and connections as that of `4ac3bc0` and
differs only in the names of a few hundred nets that carry source line
numbers. `make pnr` on `94098c1` gave the figures of run 7 on all four
seeds at 21 offsets again, to the hundredth of a MHz.

Run 8, `make pnr OFFSETS=23` on `94098c1`: synthesis gives 70,850 of 83,640
LUT sites (84%), 151 DP16KD and 109 MULT18X18D. Every seed meets every
clock, setup and hold:

| Seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- | --- |
| 3 | 115.17 | 134.10 | 127.75 | 128.98 | 146.37 | 157.23 |
| 1 | 117.50 | 140.29 | 123.24 | 134.08 | 144.93 | 169.32 |
| 2 | 114.23 | 136.30 | 126.42 | 105.32 | 148.68 | 170.30 |
| 4 | 113.17 | 127.73 | 135.54 | 128.09 | 155.04 | 141.02 |

    pnr: setup and hold met on the committed seed and at least one other

The worst `dsp_clk` endpoints of `make endpoints`:

    seed 3  8.683 ns  engine 3 end FIFO write enable (distributed RAM)
    seed 1  8.511 ns  search.search.residual[4].best clock enable
    seed 2  8.754 ns  bin_memory.memory[4].im_cells -> a_q
    seed 4  8.836 ns  registers.field_mask, then extract.ring_sample reset (8.662 ns)

The margins are smaller than at 21 offsets (52 ps on seed 4), and the
paths are again spread over unrelated units. Link B on seed 1 (123.24 MHz)
is within 20 ps of its period at the front end's match register.
`make crossing-delays OFFSETS=23` on seed 3 passes all 1,798 crossing bits
(`make crossings` 0 errors).

![placement at 23 offsets](placement-94098c1-23-seed3.png)

Placement of run 8, seed 3.

## Run 9: the front end's rounding registered, not taken

Seed 2 of run 7 misses link A in the third decimation stage of front end A:
from the accumulator ring through the rounding carry chain, the range check
and the clamp into `stage3.out_data`, 8.23 ns of which 6.36 ns is routing,
3.69 ns of it on one net from the carry chain at (36, 57) to the check at
(33, 57). A working tree on `c981996` registered the rounded sum before the
check and the clamp in every decimation stage (one cycle more latency; the
front-end benches pass and fail when the valid flag skips the new stage,
and the top-level testbench passes). `make pnr` at both grids:

| Grid | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
| --- | --- | --- | --- | --- |
| 21 | met (`dsp_clk` 113.15) | `dsp_clk` 111.97 | met (120.47, link A 124.56) | `eth_tx_clk` 121.71 |
| 23 | `dsp_clk` 112.50 | `dsp_clk` 111.54 | met (114.65) | stopped at router iteration 367, 7 arcs failing |

Link A on seed 2 is met, but the placements moved as a whole: at 23 offsets
the committed seed misses `dsp_clk` by 1 ps and seed 1 by 0.08 ns, against
all four seeds met on `94098c1`. The change was not committed, and the
link A miss of seed 2 at 21 offsets stays listed.

## Not checked

The crossing delays were read on seed 3 of runs 4r, 7 and 8 only: all 1,798
crossing bits pass on each, the PLL lock inputs under the static level rule.
Hold was decided only on the seeds whose setup was met, because nextpnr
exits 1 on a setup failure before it prints a clean hold result.
