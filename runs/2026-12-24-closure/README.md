# Whole-device runs after release 1.3

These runs place and route the changes made after release 1.3 on the full
device, with the release flags (static placer, router2 with the
timing-driven rip-up) through `scripts/pnr_seeds.py`, two to four seeds a
variant. Most of them were stopped once the router's overuse had turned
upward, so they give no clock figure. They are compared on the router's
overused wires at iterations 20 and 40 and on the placer's final timing
cost and wire length, against the seeds of release 1.3 (`0a0d30f`). Up to
seventeen place and route processes and several simulations shared the 15
cores, so the wall-clock times are not comparable with the release runs.

## Variants

| Variant | Netlist | Resets | Floorplan |
| --- | --- | --- | --- |
| release 1.3 | `0a0d30f` | primary networks | as released |
| tree | `1d25117`: reset tree | 20 + 2 fabric branches, 9,073 DSP reset pins | as released |
| tree, occasions global | the same, the occasion control branch on a DCCA | 5,685 DSP pins in fabric, 3,388 on a primary network | as released |
| data path resets | `c9e9f6c`: tree, search pick, control block cuts, data path resets | fabric | as released |
| primary resets | `d4e5860` (search pick and control block cuts) with the resets on primary networks as in release 1.3 | primary networks | as released |
| identity on row 22 | the floorplan with the identity ROM beside the register file on row 22 and the report FIFO on row 46 | | |
| control resets | `01bc57b`: everything above with the control block's data resets removed | fabric, 5,208 DSP reset pins | as released, and identity on row 22 |
| primary resets, old search | `d4e5860` with the primary-network resets and `rtl/zone_search.v` of `ede0f3d` | primary networks | as released |
| primary resets, old control | `d4e5860` with the primary-network resets and the control files of `ede0f3d` | primary networks | as released |

The identity-on-row-22 floorplan was run as a trial and is not in
`flow/floorplan.py`.

## Router and placer figures

Overused wires at router iterations 20 and 40, the placer's final timing
cost and wire length, and the last router line before the run was stopped
(iteration, overused wires, failing arcs). Seeds of release 1.3 for
comparison: at 21 offsets seeds 3 and 1 had 326 and 530 overused wires at
iteration 20 and 43 and 290 at 40 (timing cost 1,227 and 1,561), and at 23
offsets seeds 3 and 1 had 270 and 382, then 36 and 110 (timing cost 1,542
and 1,528). Seed 3 met every clock at both grids.

| Variant | Grid, seed | Timing cost | Wire length (k) | At 20 | At 40 | Last line |
| --- | --- | --- | --- | --- | --- | --- |
| tree | 21, 3 | 2,101 | 563 | 826 | 591 | 73: 3,488 overused, 2,710 failing |
| tree | 21, 1 | 1,791 | 569 | 1,061 | 1,782 | 50: 2,937, 2,165 |
| tree | 21, 2 | 2,375 | 578 | 730 | 564 | 73: 2,640, 2,565 |
| tree | 21, 4 | 2,422 | 581 | 941 | 803 | 54: 2,397, 1,363 |
| tree, occasions global | 21, 3 | 2,045 | 582 | 806 | 707 | 49: 1,063, 405 |
| tree, occasions global | 21, 2 | 2,054 | 585 | 603 | 418 | 60: 1,120, 423 |
| data path resets | 21, 3 | 1,805 | 550 | 493 | 339 | 79: 4,366, 3,400 |
| data path resets | 21, 2 | 2,007 | 554 | 1,335 | 3,990 | 43: 5,097, 2,409 |
| data path resets, identity on row 22 | 21, 3 | 2,145 | 557 | 599 | 517 | 72: 9,221, 5,965 |
| data path resets, identity on row 22 | 21, 2 | 2,262 | 553 | 716 | 735 | 68: 8,819, 5,312 |
| data path resets, identity on row 22 | 23, 3 | 2,791 | 558 | 1,150 | 2,378 | 45: 3,857, 1,496 |
| control resets | 21, 3 | 1,839 | 559 | 934 | 1,534 | 55: 4,130, 2,782 |
| control resets | 23, 3 | 2,523 | 575 | 2,793 | - | 33: 6,722, 895 |
| control resets, identity on row 22 | 21, 3 | 1,949 | 557 | 701 | 966 | 55: 3,984, 2,161 |
| control resets, identity on row 22 | 21, 1 | 2,602 | 550 | 940 | 2,158 | 49: 5,428, 2,137 |
| control resets, identity on row 22 | 23, 3 | 1,689 | 580 | 2,487 | - | 31: 4,871, 1,024 |
| control resets, identity on row 22 | 23, 1 | 1,621 | 565 | 860 | 2,448 | 45: 4,247, 2,641 |
| primary resets | 21, 3 | 1,569 | 531 | 400 | 65 | 1,004: 6,925, 9,630 |
| primary resets | 21, 1 | 1,452 | 539 | 388 | 95 | 618: 3,544, 4,760 |
| primary resets | 23, 3 | 1,506 | 561 | 1,022 | 1,312 | 68: 11,327, 6,951 |
| primary resets | 23, 1 | 1,866 | 552 | 945 | 1,276 | 69: 11,695, 6,905 |
| primary resets, identity on row 22 | 21, 3 | 1,300 | 533 | 232 | 46 | 496: 2,260, 5,319 |
| primary resets, identity on row 22 | 21, 1 | 1,581 | 537 | 504 | 377 | 91: 1,356, 2,694 |
| primary resets, identity on row 22 | 23, 3 | 1,502 | 553 | 891 | 2,435 | 50: 6,341, 2,609 |
| primary resets, identity on row 22 | 23, 1 | 1,565 | 553 | 1,083 | 1,958 | 52: 6,577, 2,736 |
| primary resets, old search | 23, 3 | 1,604 | 557 | 803 | 822 | 43: 907, 110 |
| primary resets, old control | 23, 3 | 1,252 | 558 | 418 | 152 | 135: 5,005, 5,183 |
| primary resets, old control | 23, 1 | 1,717 | 563 | 613 | 356 | 92: 5,334, 4,651 |

A dash at iteration 40 means that the run was stopped before it. The
first run with the old control files was left out: a build meant to be
stopped went on and routed into the same folder, so its log held the
lines of two runs. The figures above are of a clean rerun into a folder of
its own, whose seed 3 repeats one of the two interleaved runs line for
line.

    tree 21 seed 3        iter=20 wires=1429833 overused=826 overuse=826 tmgfail=0
                          iter=60 wires=1447291 overused=1261 overuse=1264 tmgfail=593
    release 1.3 21 seed 3 iter=20 wires=1393752 overused=326 overuse=326 tmgfail=0
                          iter=60 wires=1395073 overused=32 overuse=32 tmgfail=12

## What the runs show

No variant with the resets in general routing routed to a legal state on
any seed. The fabric reset adds about 35,000 routed wires (1.43 against
1.39 million at iteration 20) and raises the placer's final timing cost by
about half, because each branch reaches a few hundred registers spread over
its unit and the placer times those release paths like any other. Putting
the 3,388 pins of the occasion control branch back on a primary network did
not help, and neither did removing 3,865 of the 9,073 DSP reset pins from
data path and control registers (variants data path resets and control
resets). The overuse in these runs turns upward between iterations 30 and
60 together with the failing arcs, as the timing-driven rip-up tears up
the reset branches and the nets around them.

With the resets on primary networks as in release 1.3, the commits after
it route at 21 offsets but keep the router busy on failing arcs for
hundreds of iterations until the overuse rises again (seed 3 at 6,925
overused wires at iteration 1,004), and diverge at 23 offsets. With the
search of `ede0f3d` instead of the new drain, seed 3 at 23 offsets still
turns upward from iteration 30, so the drain alone does not cause it. With
the control files of `ede0f3d`, seeds 3 and 1 route better at first (418
and 613 overused wires at iteration 20, 152 and 356 at 40, against 1,022
and 945, then 1,312 and 1,276 with the new control files) but turn upward
as well by iterations 135 and 92. So the control block changes cost part
of the early routing at 23 offsets, and no single change after release 1.3
explains the divergence. The occasion controller sits near a tipping
point since the identity ROM moved it (`runs/2026-12-24-controller-cause/`),
and one or two seeds a variant do not separate a cause from chance.

Moving the identity ROM beside the register file on row 22 gave the best
iteration 20 and 40 figures of any variant at 21 offsets on seed 3 (232
and 46), but that seed later turned upward on failing arcs, seed 1 did not
gain, and at 23 offsets neither seed gained. It is not adopted.

## Not run or not checked

- No run finished, so no variant has clock figures, routed reset release
  paths (`make resets`), hold or crossing delays. The routed release of the
  reset tree has not been measured on the full device.
- Most variants ran one or two seeds, and several were stopped early to
  free processors. The 23-offset variants of the first tree were not run.
- No region or floorplan line for the controller was tried on the current
  commit.
