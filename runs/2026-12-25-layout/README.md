# Layout of the relock, no-data and reset strobe fixes

`07c7157` carries the fixes for the window after a relock, the numbering of
a first marker four cycles after a step, the fields of a no-data report and
the strobes gated by an asynchronously asserted reset, with the resets on
primary clock networks again (`runs/2026-12-25-reset-routing/`). It was
placed and routed once at both grids with the release flags, from its own
worktree with an empty build folder:

    make pnr OFFSETS=21 PYTHON=build/venv/bin/python    # 06:50 UTC
    make pnr OFFSETS=23 PYTHON=build/venv/bin/python    # side by side

Simulations, the netlist smoke test and coverage ran beside them on the
same 15 cores. The later commits up to the landing change documents, tests
and records only, so the netlists are those of the landed RTL.

| Grid | LUT4 | Flip-flops | Logic cells after packing | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| 21 | 37,801 | 60,634 | 69,326 of 83,640 (82%) | 152 | 109 |
| 23 | 38,451 | 61,455 | 70,839 (84%) | 152 | 109 |

## Router

Overused wires at router iterations 20, 40 and 60, and the last line before
the seed was stopped at 90 minutes (`make pnr`, with the timing-driven
rip-up). Two seeds at 21 offsets were also routed without the rip-up
(`pnr_seeds.py --no-timing-ripup`) on the same placements.

| Grid, seed | Placer timing cost | Wire length | At 20 | At 40 | At 60 | Last line: iteration, overused, failing arcs |
| --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 1,532 | 538,269 | 339 | 134 | 59 | 361: 11,761, 11,566 |
| 21, 1 | 1,137 | 538,169 | 386 | 173 | 332 | 112: 15,088, 11,362 |
| 21, 2 | 1,378 | 530,112 | 392 | 186 | 220 | 119: 14,396, 11,151 |
| 21, 4 | 1,255 | 536,134 | 356 | 145 | 73 | 194: 13,112, 13,083 |
| 23, 3 | 1,682 | 543,627 | 1,125 | 1,839 | 7,233 | 75: 16,535, 10,672 |
| 23, 1 | 2,014 | 546,457 | 1,232 | 2,208 | 8,936 | 72: 17,323, 10,714 |
| 23, 2 | 1,348 | 551,761 | 2,120 | 6,672 | - | 57: 17,735, 9,156 |
| 23, 4 | 1,443 | 550,453 | 1,841 | 6,316 | 18,687 | 60: 18,687, 10,720 |
| 21, 3 without rip-up | | | 339 | 91 | 27 | 367: 4,541 |
| 21, 4 without rip-up | | | 323 | 145 | 78 | 222: 5,405 |

Seed 3 at 21 offsets held 40 to 80 overused wires from iteration 60 to
about 300 while the rip-up rerouted 4 to 85 failing arcs, then turned
upward. Without the rip-up the same placement came down to 17 overused
wires at iteration 150 and rose again from about iteration 200. At 23
offsets every seed turned upward by iteration 40. No seed finished, so there
are no clock figures. nextpnr's estimate after placement of seed 3 at 21
offsets was 88.53 MHz for `dsp_clk`, 90.16 for `sdram_clk` and 121.02 and
122.03 for the links; these estimates are well below the routed figures of
earlier releases and decide nothing.

    21 seed 3  iter=60  wires=1385537 overused=59 overuse=59 tmgfail=4
               iter=361 wires=1448790 overused=10951 overuse=11131 tmgfail=11031
    21 seed 3 without rip-up  iter=150 overused=17   iter=367 overused=4541

![placement at 21 offsets, seed 3](placement-07c7157-21-seed3.png)
![placement at 23 offsets, seed 3](placement-07c7157-23-seed3.png)

The pictures are drawn from the placement of seed 3 written by a separate
run of the same command with `--no-route --write`, since no seed wrote a
routed netlist.

## What the runs show

At 21 offsets the placements of this commit come close to routing (a few
dozen overused wires) and then diverge, with or without the rip-up, so a
small local shortage of routing rather than timing alone stops them. At 23
offsets the design is further from routing than release 1.3, whose seed 3
had 270 and 36 overused wires at iterations 20 and 40. The causes found so
far are in `runs/2026-12-24-closure/` and `runs/2026-12-24-controller-cause/`.

## Where the router fails, and the identity ROM

Seed 3 at 21 offsets was routed once more without the rip-up and with
router2's heat maps (`--router2-heatmap`). From iteration 60 on, the
overused wires sit at x = 65 to 73, y = 58 to 76, around the bin store on
row 70, and the nets on them are mostly the bin store's (`select_copy`,
`port_a_data`), then the search's and the occasion controller's:

    iteration 150: 14 tiles, 34 overused;  bin_memory 23, search 7, occasions 3, engines 1
    iteration 240: 35 tiles, 98 overused;  bin_memory 77, search 10, occasions 8

The same netlists with the identity ROM and its four address LUTs deleted
from the JSON (a trial only, the image then has no identity) were routed on
seed 3 with the release flags:

| Grid | At 20 | At 40 | At 60 | Result |
| --- | --- | --- | --- | --- |
| 21 | 242 | 30 | 21 | routed at iteration 109, every clock met: `dsp_clk` 119.40 MHz, links 158.91 and 141.30, `sdram_clk` 129.60, `eth_tx_clk` 142.37, `eth_rx_clk` 186.50 |
| 23 | 384 | 131 | 95 | 928 overused wires and 658 failing arcs at iteration 123, stopped |

This repeats the finding of `runs/2026-12-24-controller-cause/` on the
current netlist: the ROM bound to row 46 costs the 21-offset layout its
routing.

## Identity ROM left to the placer

`2054ab1` drops the ROM's binding from `flow/floorplan.py`, so the placer
puts it beside its logic. The same netlists were placed and routed again
with that floorplan and the release flags, four seeds a grid:

| Grid, seed | Placer timing cost | Wire length | At 20 | At 40 | At 60 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| 21, 4 | 1,288 | 539,612 | 351 | 59 | 19 | routed at iteration 220, every clock met |
| 21, 3 | 1,774 | 536,756 | 399 | 97 | 63 | iteration 305: 1,431 overused, 1,660 failing arcs, stopped |
| 21, 1 | 1,012 | 529,933 | 527 | 309 | 516 | iteration 93: 6,367, stopped |
| 21, 2 | 1,662 | 545,248 | 419 | 380 | 704 | iteration 88: 5,646, stopped |
| 23, 3 | 1,575 | 558,587 | 921 | 1,511 | 7,171 | iteration 61: 7,865, stopped |
| 23, 1 | 2,049 | 559,676 | 1,058 | 2,140 | - | iteration 56: 7,672, stopped |
| 23, 2 | 1,280 | 548,320 | 2,638 | 8,738 | - | iteration 41: 9,550, stopped |
| 23, 4 | 1,371 | 557,387 | 1,782 | 6,277 | - | iteration 46: 9,627, stopped |

Seed 4 at 21 offsets, MHz (nextpnr after routing, no allow-fail option):

| `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- |
| 114.86 | 151.77 | 136.46 | 106.18 | 142.84 | 136.69 |

Targets: `dsp_clk` 112.51, links 122.94, `sdram_clk` 100, Ethernet 125.
The `dsp_clk` margin is 182 ps (worst path 8.706 ns, from
`registers.address_in` to `registers.in_ram`). The stopped seeds were ended
by hand once their overuse had turned upward, before the 90-minute limit,
to free processors. The netlists are those of `07c7157`, whose RTL is the
landed one; only the identity words stamped into the ROM differ from a
build of the landed commit. The 23-offset grid gained at iterations 20 and
40 on two seeds but still diverged on all four.

![placement at 21 offsets, seed 4, identity ROM free](placement-2054ab1-21-seed4.png)

On seed 4, from the routed design:

    scripts/crossing_delays.py   1947 crossing bits, 0 failed
    scripts/check_globals.py     FAIL dsp_rst[0]: driven by dsp_reset.primary (DCCA), not a clock, reaches 4849 TRELLIS_FF.LSR, ...
                                 FAIL eth_tx_rst[0], link_rst[0], link_rst[1] likewise
    scripts/routed_endpoints.py  $glbnet$dsp_clk: worst path 8.838 ns here, 8.706 ns by nextpnr
    scripts/reset_paths.py       the same refusal, since it runs that analysis first

The endpoint analysis starts its worst path at the write side of a
distributed RAM of the bin store (`bin_memory.memory[4]`) and runs through
the read port to `a_q`. nextpnr's worst path is 132 ps shorter, so the
analysis refuses the seed; the cause of the difference was not traced. Both
figures are below the 8.888 ns period.

The hold analysis of `make hold` (nextpnr's SDF of seed 4 and
`scripts/hold_report.py`) gives a smallest hold slack of 0.317 ns
(`sdram_clk`) and 0.359 ns on the other clocks, and 288 endpoints whose
slack does not cover the assumed skew of their class (0.5 ns across spines
or quadrants): 152 on `dsp_clk`, 50 and 66 on the links, 19 on `sdram_clk`
and 1 on `eth_tx_clk`. So `make hold` fails on its assumed figures, as in
release 1.3 (248 and 259 endpoints); nextpnr's own hold check passes.

## Checks after routing

With the ROM bound, no seed routed, so the checks after routing had nothing
to read. With the ROM free, seed 4 at 21 offsets gives the figures above.
`make crossings` (0 errors) and `make reset-strobes` (0 findings) pass at
both grids on the synthesized netlists.

## Not run or not checked

- The golden image was not placed and routed, and `make flash-image` was not
  run. The committed seed of the Makefile (3) did not route at either grid.
- `make pnr` itself was not rerun on `2054ab1`; its figures are those of the
  runs above with that commit's floorplan.
- `make ooc`, `make long`, `make rate-sdram` and `make loss` were not run
  on this commit.
