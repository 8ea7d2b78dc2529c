# Endpoint fixes at both grids, three whole-device runs

The endpoints that the eight routed runs of release 1.0 and 1.1 (`b7d0bc2`)
listed within 0.5 ns of their period were traced to their cause and fixed in
the RTL, unit by unit, in `runs/2026-12-23-dsp-endpoints.md` and
`runs/2026-12-23-link-and-mac-endpoints.md`. The identity ROM was added in
the same netlist. Every run below is `scripts/pnr_seeds.py` on the stamped
primary netlist with the floorplan, the static placer and router2 with the
timing-driven rip-up, seeds 3, 1, 2 and 4 at 21 and 23 offsets side by side.

## Run 1, `3c7ce6c`: engines 2,150 LUT4 larger each

The placer reported 94.5% of the logic sites taken before spreading (83.6%
on `b7d0bc2`) and an estimated `dsp_clk` of 61 MHz, and the router's
overuse rose from about 21,000 to 44,000 wires over 19 iterations on every
seed. The runs were stopped. Synthesis gave 47,310 LUT4 and 121 MULT18X18D
against 38,356 and 109 on `b7d0bc2`, all of it in the four engines:

    engines.engine[0]   LUT4 3,588 -> 5,743   MULT18X18D 17 -> 20
    cells named unit.rd_data_LUT4_Z_..., three of them MULT18X18D

The bin store's new read select took each quarter of a word as
`port_data[34*pick + LOW +: WIDTH]`. With the constant added to the scaled
select, yosys no longer builds a stride multiplexer from the part select but
a shifter over all 272 bits. `6e25f81` selects the whole word first and then
takes its quarter, which gives 38,717 LUT4 and 109 MULT18X18D at 21 offsets
(39,383 at 23).

## Run 2, `6e25f81`

Seed 4 at 21 offsets finished and missed `dsp_clk` by 0.18 ns:

    dsp_clk 110.29 MHz (FAIL at 112.51 MHz)
     69   9.067  search.merge -> search.merge  (search.merge.detected_TRELLIS_FF_Q_60.LSR)
     15   8.980  engines.engine[1].unit -> engines.engine[1].unit  (engines.engine[1].unit.slot_TRELLIS_FF_Q_3.LSR)

Both are synchronous clears that yosys put on the LSR inputs: the 64
detection flags of the merge cleared at the end of the threshold products,
and the engine's slot, offset and phase counters cleared by the scheduler's
job start. The scan shifts a new flag into all 64 bits, so the clear is not
needed, and the engine's job state is now cleared on its way back to IDLE
(`ba7df3b`). Five of the other seven seeds diverged in the router (overuse
rising again after iteration 40 to 60) and were stopped together with the
two that had not converged after 440 and 582 iterations.

| Seed | 21 offsets | 23 offsets |
| --- | --- | --- |
| 3 | stopped at iteration 60, overuse 4,642 | stopped at 81, 3,992 |
| 1 | stopped at 582, overuse 15 | stopped at 55, 2,784 |
| 2 | stopped at 60, 5,381 | stopped at 71, 1,515 |
| 4 | routed, `dsp_clk` 110.29 MHz | stopped at 440, 12 |

## Run 3, `ba7df3b`

Synthesis gave 38,717 LUT4 at 21 offsets and 39,383 at 23, 109
MULT18X18D and 152 DP16KD. The placer's estimates of `dsp_clk` after
placement were 100 to 108 MHz (94 to 104 on `b7d0bc2`). The router did not
finish on any seed within the time available. At 21 offsets every seed
reached a legal routing (no overused wire, or at most 23) and then kept
ripping up the 14 to 49 connections that still failed their timing, as the
timing-driven rip-up does until every clock is met. At 23 offsets seed 2
behaved the same, while seeds 3, 1 and 4 diverged as in run 2. The runs
were stopped, state at the stop:

| Seed | 21 offsets | 23 offsets |
| --- | --- | --- |
| 3 | iteration 269, overuse 0, 14 failing | iteration 197, overuse 2,080 |
| 1 | iteration 256, overuse 23, 49 failing | iteration 64, overuse 3,472 |
| 2 | iteration 325, overuse 0, 21 failing | iteration 217, overuse 9, 22 failing |
| 4 | iteration 299, overuse 0, 21 failing | iteration 82, overuse 3,985 |

The golden stamp of seed 3 at 21 offsets printed the same 632 placer
figures and the same first 260 router iterations as the primary, so the
two stamps place and route alike, as in `runs/2026-12-23-identity-stamps.md`.

## Run 4, `ba7df3b` without the timing-driven rip-up

To read the timing of these placements, the same netlists and seeds were
routed once more without `--tmg-ripup` (`pnr_seeds.py --no-timing-ripup`,
the same placements as run 3). At 21 offsets seeds 3, 2 and 4 finished, MHz:

| Seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- | --- |
| 3 | 105.81 | 124.67 | 121.83 | 129.25 | 160.72 | 113.21 |
| 2 | 95.07 | 140.13 | 141.08 | 133.39 | 152.77 | 91.15 |
| 4 | 104.64 | 153.54 | 151.81 | 130.34 | 153.47 | 101.62 |

Targets: `dsp_clk` 112.51, links 122.94, `sdram_clk` 100, Ethernet 125.
Seed 1 at 21 offsets and all four seeds at 23 offsets had not converged
when the runs were stopped, with the overuse rising on each:

| Seed | 21 offsets | 23 offsets |
| --- | --- | --- |
| 3 | routed | iteration 357, overuse 429 |
| 1 | iteration 155, overuse 3,180 | iteration 62, overuse 4,287 |
| 2 | routed | iteration 181, overuse 1,782 |
| 4 | routed | iteration 84, overuse 7,023 |

At 23 offsets the router no longer finds a legal routing on these
placements, with or without the timing-driven rip-up, while `b7d0bc2`
routed all four.

`scripts/routed_endpoints.py --margin 0.5`, seeds 3 and 4 (seed 2's report
was refused, because the script's worst link A path, 6.830 ns, differs from
nextpnr's own, 7.136 ns):

    21 seed 3  dsp_clk   2  9.451  search.merge.scaled_offset.DI
                         4  8.811  bin_memory -> engines.engine[0].unit.bin.DI
                         1  8.443  registers -> occasions.commit_check.field_ok.CE
    21 seed 3  link B    6  8.208  group[1].front.stage3.choice_select.DI
    21 seed 3  eth_rx   10  8.833  receive.dropped_delta.CE
    21 seed 4  dsp_clk  16  9.557  extract.transform.levels[8].rotation.twiddle.out_re.DI
                         3  8.900  search.search -> search.merge.word_data.DI
                         1  8.834  search.search.residual[4].before_base.DI
    21 seed 4  eth_rx   10  9.841  receive.dropped_delta.CE
                        26  8.482  receive -> receive.reply_transfer.hold.CE

The receive side of the MAC, which met 150 MHz on every seed of
`b7d0bc2`, now fails on all three. Its worst path on seed 2 (10.97 ns)
runs from `frame_good` at row 25 through `frame_end` at row 59, the ARP
decision at row 21 and the reply handshake's `accept` back to row 76, with
9.68 ns of routing: the counter and reply logic is pulled towards the DSP
side of its handshakes, whose peer reset synchronizers are now kept inside
each handshake. The next fix is to hold the receive unit's handshake
requests and counter enables in registers beside it and to look again at
the handshake change, then the merge's scaled offset, the twiddle output
of extraction level 8 and the bin store to engine route.

![placement at 21 offsets, seed 3, run 4](placement-ba7df3b-21-seed3.png)

Placement of seed 3 at 21 offsets in run 4, drawn by
`scripts/placement_png.py` (legend beside it).

## Run 5, the identity ROM moved to row 46 (`f8a1363`)

The receive MAC of run 4 was not pulled by its handshakes. The placements
of run 4 put the regfile's bus copies, its read OR, the flash bridge and the
DSP side of the receive counters at rows 70 to 90, around the identity ROM
on row 82, while on `b7d0bc2` (no ROM) they lay at rows 20 to 50:

    rows of flash_update. cells, seed 3 at 21 offsets
    b7d0bc2   [(20, 8), (30, 387), (40, 1059), (50, 851)]
    run 4     [(60, 36), (70, 1083), (80, 971), (90, 198)]

The ROM is now bound to the middle of row 46 (x = 62), ahead of the
extraction memories, which shift by one site. The netlists of run 4 were
placed and routed again with only this floorplan change, rip-up on. At 21
offsets seeds 3 and 4 met every clock, setup and hold as nextpnr reports
them, and `pnr_seeds.py` ended with `setup and hold met on the committed
seed and at least one other`. Seeds 1 and 2 diverged in the router (overuse
rising to 7,537 and 8,387 wires at iterations 114 and 124) and were
stopped. At 23 offsets seed 1 diverged the same way (10,385 at iteration
79), and seeds 3, 2 and 4 reached a legal routing and then ran the rip-up
to its iteration limit of 1,500 with 8 to 25 arcs still failing, about 25
minutes after the placement.

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 113.38 | 156.79 | 127.42 | 129.38 | 144.65 | 127.32 |
| 21, 4 | 114.72 | 134.75 | 136.71 | 120.53 | 151.95 | 134.46 |
| 23, 3 | 111.36 | 125.47 | 139.82 | 119.67 | 143.47 | 116.12 |
| 23, 2 | 114.92 | 129.60 | 119.82 | 122.16 | 140.65 | 96.68 |
| 23, 4 | 111.33 | 134.92 | 124.84 | 117.43 | 140.47 | 108.67 |

The same placements at 23 offsets routed without the rip-up gave
`dsp_clk` 105.03, 103.20 and 101.44 MHz, so the rip-up gained 6 to 12 MHz
there. The committed seed at 21 offsets has 68 ps on `dsp_clk` (the sample
count of window ring B, cleared through its LSR pins) and 171 ps on seed 4
(the flash bridge's address register enable). At 23 offsets the receive
MAC misses on every seed: its worst path runs from `frame_good` at row 23
through part of `frame_end` at row 60 and back, to the frame count deltas
at row 62, beside the DSP side of their handshake:

    23 seed 2  eth_rx   10  10.343  receive.dropped_delta.CE
    23 seed 3  dsp_clk   1   8.980  search.search.residual[4].front.DI
                         4   8.837  search.merge.word_data.DI
    23 seed 4  dsp_clk   6   8.982  search.search.residual[4].front.DI
               (no rip-up) 20 9.858 registers -> flash_update.crc_expect.CE

`make hold` on seed 3 at 21 offsets: smallest slack 0.317 ns (`dsp_clk`
and `sdram_clk`), 230 endpoints short of the assumed skew of their clock
branches, the same kind as before.

![placement at 21 offsets, seed 3, run 5](placement-f8a1363-21-seed3.png)
![placement at 23 offsets, seed 3, run 5](placement-f8a1363-23-seed3.png)

Because a diverging router runs for hours before its iteration limit,
`pnr_seeds.py` now stops a seed after `PNR_TIME_LIMIT` minutes and counts it
as not met.

## Run 6, registered bus writes, receive events and search compares (`6dd7200`)

Run 5 left three causes. The flash bridge sits beside the configuration
pins at the bottom-left corner and decoded the host writes from the far bus
copy in the same cycle (9.86 ns to the enables of its 32-bit registers). The
receive MAC's frame count deltas took their enable from the frame verdict
and from the busy flag of a handshake placed toward the register bus
(10.34 ns). The search, the merge and window ring B had endpoints of their
own within 0.5 ns. The fixes:

- `flash_bridge` takes the bus write into flops at its input and decodes it
  a cycle later. The host port needs 16 address bits before its next
  strobe, so no access comes within two cycles of a write; the unit bench
  now fails on one that does, which a `+close_access` run shows.
- `eth_rx` registers its three count events, its count transfer request
  and its ARP reply request, so the delta registers and the 80-bit hold
  register of the reply handshake load from local flops.
- `window_rings` clears the sample count while the ring is idle, which takes
  the start decode off the LSR pins, `merge_report` adds the scaled offset
  over two states, and `zone_search` splits its early 27-bit key compares
  into halves joined in the cycle of use.

Out of context every changed unit stays a third above its clock: the
flash bridge at 182.5 to 192.5 MHz, `eth_rx` at 228.6 to 243.2 MHz on
`eth_rx_clk`, window rings 180.6 to 197.8, merge 206.7 to 212.9 and the
zone search 153.1 to 167.6 MHz (seeds 1 to 3). `make unit` (390) and
`make top` (44) pass on the merged RTL. Synthesis: 38,640 LUT4 and 60,533
flip-flops at 21 offsets, 39,305 and 61,354 at 23.

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` |
| --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 111.62 | 124.53 | 142.33 | 129.77 | 126.58 | 171.91 |
| 21, 1 | 113.68 | 134.84 | 137.99 | 129.00 | 153.82 | 164.12 |
| 21, 2 | 112.35 | 149.03 | 123.84 | 113.93 | 151.26 | 175.35 |
| 21, 4 | 112.38 | 131.27 | 133.21 | 117.66 | 158.60 | 175.84 |
| 23, 3 | 111.91 | 133.98 | 137.34 | 124.92 | 153.19 | 171.88 |
| 23, 1 | 113.77 | 137.06 | 123.96 | 124.36 | 149.34 | 175.10 |

`eth_rx_clk` now meets with 1.2 ns or more on every seed. Seed 1 met every
clock at both grids (routing converged in 319 s and 400 s). The others miss
`dsp_clk` by 0.01 to 0.07 ns, after the rip-up ran to its limit. Seeds 2
and 4 at 23 offsets diverged (overuse 42,832 and 40,149 wires at
iterations 238 and 120) and were stopped. The closest endpoints:

    21 seed 3  dsp_clk  4  8.959  engines.engine[3].unit.end_fifo WRE (LUT RAM write enable)
    21 seed 2  dsp_clk  2  8.901  engines.engine[3].unit.slot CE
                        9  8.61-8.86  bin_memory -> engines.engine[0..3].unit.bin DI
    21 seed 4  dsp_clk  3  8.898  registers -> receive.unit_rdata DI
    23 seed 3  dsp_clk  2  8.936  search.search.update_valid DI
    21 seed 1  dsp_clk     8.797  flash_update.kept DI (smallest margin of seed 1, 91 ps)
    23 seed 1  link B      8.067  group[1].front.feed_q_words CE (67 ps)

The route from the bin store to the four engines is within 0.3 ns on
every seed: the store sits in the middle of row 70 and its words go to
engines on rows 10 to 70 on both sides of the die. Seed 1 became the
committed seed (`SEEDS` in the Makefile), since it is the only one that met
at both grids.

![placement at 21 offsets, seed 1, run 6](placement-6dd7200-21-seed1.png)
![placement at 23 offsets, seed 1, run 6](placement-6dd7200-23-seed1.png)

## Not run

`make ooc` was not repeated on the merged RTL of run 6; each changed unit
was timed alone on its branch. Hold, crossings and the flash image of runs 5
and 6 are in the release record of `4720637`, whose netlists are those of
run 6 with a new identity stamp.
