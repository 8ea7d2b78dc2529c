# Routing the 23-offset grid again

On the landed RTL with the identity ROM left to the placer, no seed routed
at 23 offsets (`runs/2026-12-25-layout/`). The overuse sat around the bin
store on row 70, on the bin store's own nets first and then on those of
the zone search, the merge and the engines beside it. Two changes were
made for it:

- `68b44fe` places the bin store's eight imaginary-half memories on the
  left of its span (columns 44 to 60) and the eight real halves on the
  right (64 to 82). Each quarter of an engine's stream select now gathers
  from eight neighbouring memories on one side, where its eight memories
  were spread over the whole span.
- `713eaad` keeps the 63-word delay line of engines 0 and 3 in block RAM at
  23 offsets, as at 21. Only engines 1 and 2, whose row 22 has no site
  left, keep it in distributed RAM. This removes 639 logic cells beside
  the bin store (70,839 to 70,200 after packing). `make unit` (400 passed)
  and `make top` (50 passed) ran on this commit.

With both, seeds 3 and 2 route and meet every clock at both grids with
the release flags. Seed 1 routes at both grids and misses `dsp_clk`. Seed
4 misses it by 9 ps at 21 offsets and diverged at 23, so the committed seed
moves from 4 back to 3 (`SEEDS = 3 4 1 2`).

## Cause

The router heat maps (`--router2-heatmap`) of seed 3 at 23 offsets were
taken at every iteration up to 22. At iteration 20, 71% of the overuse
lies in x = 44 to 87, y = 56 to 80, which is the bin store and the area
above it. The nets on it, grouped by unit:

| Unit | Share of the overuse |
| --- | --- |
| bin store | 29% |
| zone search | 25% |
| merge | 9% |
| engines (456 of the 563 on engines 0 and 3) | 9% |
| front ends | 6% |
| occasion controller | 6% |

The bin store nets with the most overuse are its stream select copies
(`select_copy`, 345), the selected words (`engine_select.quarter.word`,
253), the write data register (`write_data_q`, 180) and the memory read
data (`port_a_data`, `port_b_data`, `a_read` and `b_read`, 593 together).
With the two halves of each memory side by side, the eight memories of
every select quarter were spread over all 36 columns of the span, so the
select logic of all four readers crossed the whole span. These heat maps
were taken on a netlist that turned out to be stale (see Runs on a stale
netlist), but they put the overuse on the same nets as the heat maps of
21 offsets on the landed netlist in `runs/2026-12-25-layout/`.

The 23-offset netlist differed from the 21-offset one mainly in the
engines. Each had 162 more flip-flops, about 130 more LUT4 and 36 more
distributed RAM cells, because its delay line moved to distributed RAM so
that row 22 could take the larger profile banks of engines 1 and 2.
Engines 0 and 3 have their memories on row 70, which had free sites, and
they border the bin store on both sides. On the netlists of `713eaad`
engines 0 and 3 are the same at both grids, and engines 1 and 2 keep the
difference.

## Results

Release flags (`scripts/pnr_seeds.py` as `make pnr` runs it: static
placer, router2, `--tmg-ripup`, 90-minute limit), one seed per process.
The processes shared the 15 cores with other runs at a load average of up
to 58. Before means the netlists of `07c7157` with the floorplan of
`2054ab1`, from `runs/2026-12-25-layout/`. After means the netlists of `713eaad` with the
floorplan of `68b44fe`. At 21 offsets the netlist of `713eaad` is the same
as that of `07c7157` (37,801 LUT4, 60,634 flip-flops).

Overused wires at router iterations 20, 40 and 60:

| Grid, seed | Before | Before, result | After: timing cost, wire length | After | After, result |
| --- | --- | --- | --- | --- | --- |
| 23, 3 | 921, 1,511, 7,171 | stopped at 61 | 1,493, 544,349 | 248, 41, 14 | routed at 84, every clock met |
| 23, 2 | 2,638, 8,738, - | stopped at 41 | 1,476, 543,742 | 284, 50, 14 | routed at 93, every clock met |
| 23, 1 | 1,058, 2,140, - | stopped at 56 | 1,335, 536,750 | 282, 68, 19 | routed at 157, `dsp_clk` 111.91 MHz, missed |
| 23, 4 | 1,782, 6,277, - | stopped at 46 | 1,211, 545,023 | 554, 696, - | 1,952 at 54, stopped |
| 21, 4 | 351, 59, 19 | routed at 220, every clock met | 1,733, 541,076 | 286, 62, 27 | routed at 132, `dsp_clk` 112.40 MHz, missed |
| 21, 3 | 399, 97, 63 | stopped at 305 | 1,142, 541,651 | 184, 25, 4 | routed at 105, every clock met |
| 21, 1 | 527, 309, 516 | stopped at 93 | 1,151, 538,657 | 223, 24, 9 | routed at 70, `dsp_clk` 111.86 MHz, missed |
| 21, 2 | 419, 380, 704 | stopped at 88 | 1,475, 535,281 | 238, 14, 3 | routed at 64, every clock met |

    23 seed 3  iter=20 wires=1402097 overused=248 tmgfail=0   iter=84 wires=1403692 overused=0 tmgfail=0 archfail=0
    23 seed 2  iter=20 wires=1401415 overused=284 tmgfail=0   iter=93 wires=1403561 overused=0 tmgfail=0 archfail=0

MHz after routing, from nextpnr's report (no allow-fail option):

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 23, 3 | 114.10 | 128.35 | 157.65 | 130.70 | 138.35 | 170.82 | met |
| 23, 2 | 113.78 | 128.98 | 138.99 | 114.44 | 140.85 | 154.42 | met |
| 23, 1 | 111.91 | 142.82 | 145.26 | 121.98 | 151.49 | 161.79 | not judged |
| 21, 3 | 114.53 | 129.65 | 142.47 | 124.44 | 141.12 | 148.72 | met |
| 21, 2 | 119.75 | 130.50 | 166.97 | 103.57 | 139.30 | 180.25 | met |
| 21, 4 | 112.40 | 138.87 | 141.92 | 115.90 | 152.95 | 167.17 | not judged |
| 21, 1 | 111.86 | 150.47 | 128.25 | 135.83 | 153.61 | 173.28 | not judged |

Targets: `dsp_clk` 112.51, links 122.94, `sdram_clk` 100, Ethernet 125.
The worst `dsp_clk` paths:

    23 seed 3  8.764 ns  1.29 logic, 7.47 routing  search.merge.limit[7] (74,76) -> (74,72) in 4.81 ns, into the merge's limit compare
    23 seed 2  8.789 ns  0.94 logic, 7.85 routing  search.search.granted[6] (114,84) -> (94,84), into the queue head
    23 seed 1  8.936 ns  0.94 logic, 8.00 routing  zone search residual 3 pointer copy (115,80) -> its LUT RAM at (111,65) -> (111,86)
    21 seed 3  8.731 ns  1.12 logic, 7.62 routing  search.merge.header_word -> word_data, through the merge's flags
    21 seed 2  8.351 ns  1.12 logic, 7.24 routing  capture_path.feed.group[1].first_3 -> odd_entry
    21 seed 4  8.897 ns  1.29 logic, 7.60 routing  flash_update.host_pending -> recent_selected
    21 seed 1  8.940 ns  1.37 logic, 7.57 routing  search.search.bin[12] (85,69) -> (103,74), into residual 2

No worst path runs through the bin store any more. Most are in the merge
and the zone search beside it. On seed 1 at 23 offsets the placer put a
LUT RAM of the zone search 20 rows from its address logic.
`scripts/crossing_delays.py` passes all 1,947 crossing bits on every seed
that routed (`scripts/check_crossings.py`, 0 errors at both grids).

The hold analysis of `make hold` (nextpnr's SDF and
`scripts/hold_report.py`) was run on seed 3 at both grids. nextpnr's own
hold check passes. Against the assumed skew of each class the report fails,
as on every release so far: the smallest slack is 0.317 ns on `sdram_clk`
and 0.359 ns on the other clocks, and 227 endpoints at 23 offsets and 219
at 21 do not cover the skew of their class (150 and 137 of them on
`dsp_clk`).

![placement at 23 offsets, seed 3, 713eaad](placement-713eaad-23-seed3.png)

The picture is drawn from the placement that `scripts/nextpnr_placement.py`
wrote before routing. In the block x = 56 to 79, y = 60 to 79 the merge
and the occasion commit check are now the largest units after the bin
store (1,290 and 602 cells on seed 3), and engine 3 has 251.

## The delay line change alone

The netlist of `713eaad` at 23 offsets was also run with the floorplan of
`2054ab1`, without the bin store halves:

| Seed | Timing cost, wire length | At 20 | At 40 | At 60 | Result |
| --- | --- | --- | --- | --- | --- |
| 3 | 1,676, 552,022 | 424 | 116 | 42 | routed at 184, every clock met, `dsp_clk` 112.76 MHz (20 ps) |
| 2 | 1,539, 553,065 | 1,143 | 3,355 | - | 44: 5,124, stopped |
| 1 | 1,249, 552,643 | 1,970 | - | - | 35: 6,112, stopped |
| 4 | 1,457, 561,261 | 2,595 | - | - | 31: 5,892, stopped |

The delay line change alone routes one seed with 20 ps to spare. With the
bin store halves as well, seeds 3 and 2 route by iteration 93 with 124 and
99 ps, so both changes are needed.

## Runs on a stale netlist

The netlists first found in the build folder were not those of the landed
RTL. They had 9 DCCA against 13 after packing and 70,900 logic cells at 23
offsets against 70,839, and the synthesis stamp at 21 offsets did not
match the sources. A fresh synthesis of the sources at 21 offsets gave
37,801 LUT4 and 5 DCCA in the netlist, against 37,974 and 1. The missing
DCCA suggest that four reset nets were in general routing. The router used
1.45 to 1.47 million wires at iteration 20 on these netlists at 23
offsets, against 1.40 million on the netlists of `713eaad`. The heat
maps above and the first comparisons of floorplans were made on them
before this was found. They compare floorplans on one netlist and are kept
for that only.

| Floorplan | Grid, seed | At 20 | At 40 | At 60 | Last line |
| --- | --- | --- | --- | --- | --- |
| as landed (`2054ab1`), with heat maps | 23, 3 | 3,059 | | | 22: 3,066, stopped |
| engines 1 and 2 swapped | 23, 3 | 1,017 | 765 | | 52: 1,725, stopped |
| engines 1 and 2 swapped | 23, 1 | 4,632 | | | 20, stopped |
| engines 1 and 2 swapped | 21, 4 | 1,982 | | | 27: 2,926, stopped |
| bin store halves | 23, 4 | 727 | 394 | 1,098 | 66: 2,473, stopped |
| bin store halves | 23, 3 | 817 | 534 | 1,477 | 61: 1,638, stopped |
| bin store halves | 23, 1 | 3,404 | | | 20, stopped |
| bin store halves | 21, 4 | 212 | 18 | 3 | 1,413: 0 overused, 11 failing arcs, stopped |
| bin store halves | 21, 3 | 989 | 1,519 | | 41: 1,618, stopped |
| bin store halves | 21, 1 | 1,658 | 4,749 | | 48: 11,581, stopped |

Swapping engines 1 and 2 puts the two engines that share a memory port on
one side of the die (0 and 2 left, 1 and 3 right). It made seed 4 at 21
offsets much worse than the bin store halves on the same netlist, and it
was dropped. The bin store halves alone did not route 23 offsets on this
netlist, which led to the second change.

## Not run or not checked

- Seed 4, the committed seed before this change and the only one that met
  at 21 offsets, misses `dsp_clk` by 9 ps there now and diverged at 23.
  Seed 1 misses `dsp_clk` by 48 ps (23) and 52 ps (21).
- The bin store halves were not run alone on the landed netlist at 23
  offsets. At 21 offsets they are the only change.
- The message of `68b44fe` compares 212 overused wires at iteration 20 of
  seed 4 at 21 offsets, taken on the stale netlist, with 351 on the landed
  one. On the landed netlist that seed has 286.
- `make globals`, `make resets`, `make endpoints`, the golden image,
  `make flash-image`, `make smoke`, `make coverage`, `make long`, `make
  loss` and `make ooc` were not run on these commits. The hold analysis ran
  on seed 3 only.
- The `make pnr` target itself was not run. Its command was run per seed
  with the committed floorplan copied beside the run, and the netlists were
  stamped with `713eaad` (23 offsets) and `3affb95` (21 offsets).
- The heat maps come from the stale netlist. No heat map was taken on the
  landed netlist after the change.
