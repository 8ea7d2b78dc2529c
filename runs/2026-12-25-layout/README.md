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
routing. FLOORPLAN_RESULT

## Checks after routing

Without a routed seed, `make endpoints`, `make crossing-delays`, `make
hold`, `make globals`, `make resets` and `make flash-image` cannot run and
fail. `make crossings` (0 errors) and `make reset-strobes` (0 findings) pass
at both grids on the synthesized netlists.

## Not run or not checked

- The golden image was not placed and routed, because the primary image of
  the committed seed did not route.
- `make ooc`, `make long`, `make rate-sdram` and `make loss` were not run
  on this commit.
