# Reset release in general routing, three more attempts

With one release flop per unit (`rtl/reset_tree.v` of `180546a`) no seed
routed on the full device (`runs/2026-12-24-closure/`). Three further
arrangements were run on the netlists of `180546a` (RTL unchanged since
`01bc57b`), with the release flags (static placer, router2, floorplan) and
the trial scripts of `dbf27ed`, which `2d87c27` removes again. Each ran
seeds side by side with simulations on the same 15 cores, so the times are
not comparable with the release runs.

| Attempt | How | Loads moved |
| --- | --- | --- |
| copies | `flow/reset_fanout.py` after `local_constants`: each release flop copied per 48 loads in order of hierarchical name, registers beside a pad kept on the original | 155 copies |
| hidden flop | `flow/reset_release.py`: before placement the release flop is taken off its net, which then has no driver and is skipped by the placer; before routing the flop is moved to the nearest valid site at the median of its loads and connected again | 8,150 loads of 28 nets |
| eight shown | `flow/reset_release_shown.py`: before placement all but eight flop loads a net are moved to a net without a driver, so the release flop is placed among the eight; before routing the loads go back | 7,351 loads of 27 nets |

The hidden-flop arrangement was also routed without the timing-driven
rip-up (`--no-timing-ripup`).

## Router figures

Overused wires at router iterations 20 and 40, and the last line before the
run was stopped. For comparison, release 1.3 (`0a0d30f`, resets on primary
networks) had 326 and 530 overused wires at iteration 20 at 21 offsets
(seeds 3 and 1) and 270 and 382 at 23, and one flop per unit (`1d25117`)
had 730 to 1,061 at 21 offsets.

| Attempt | Grid, seed | At 20 | At 40 | Last line: iteration, overused wires |
| --- | --- | --- | --- | --- |
| copies | 21, 4 | 4,327 | - | 23: 5,367, rising |
| copies | 21, 1 | - | - | 10: 5,416 |
| copies | 23, 4 | - | - | 9: 13,994 |
| hidden flop | 21, 3 | 741 | 690 | 64: 2,577, 942 failing arcs |
| hidden flop | 21, 1 | 1,079 | 2,442 | 45: 3,695 |
| hidden flop | 21, 2 | 864 | 966 | 59: 4,732 |
| hidden flop | 21, 4 | 2,036 | - | 26: 2,803 |
| hidden flop | 23, 3 | 930 | 1,132 | 52: 3,287 |
| hidden flop | 23, 1 | 786 | 381 | 72: 2,358 |
| hidden flop | 23, 2 | 1,348 | 3,117 | 46: 6,806 |
| hidden flop | 23, 4 | 904 | 1,133 | 53: 3,453 |
| hidden flop, no rip-up | 21, 3 | 688 | 453 | 74: 8,365 |
| hidden flop, no rip-up | 21, 2 | 648 | 702 | 70: 9,695 |
| hidden flop, no rip-up | 23, 3 | 770 | 880 | 65: 11,088 |
| hidden flop, no rip-up | 23, 1 | 637 | 315 | 94: 8,061 |
| eight shown | 21, 3 | 1,004 | 2,343 | 55: 8,873 |
| eight shown | 21, 1 | 811 | 790 | 66: 8,567 |
| eight shown | 23, 3 | 1,264 | 4,803 | 47: 9,935 |
| eight shown | 23, 1 | 1,519 | 6,925 | 45: 10,529 |

The other copies seeds were stopped within their first ten iterations with
6,000 to 35,000 overused wires. Every run was stopped once its overuse had
turned upward, so none gives clock figures.

## What the runs show

The copies made routing worse than one flop per unit. The placer's wire
length rose from about 560,000 to 620,000 to 700,000, because each 48-load
net pulls its registers toward its copy, and the name order of the loads
does not follow where the data path puts them.

Hiding the release nets from the placer gave placements with the wire length
of release 1.3 (554,000 to 590,000) and a lower placer timing cost, but the
router still turned upward on every seed, with and without the rip-up. Most
hidden flops could not be moved, because no free flop site near the middle
of their loads had a compatible clock and LSR set, and they stayed where the
placer had put them beside the synchronizer, up to 30 tiles from their
loads. With eight loads shown, each flop was placed among its loads, and the
router turned upward sooner. So the placement is not the only cost: the
8,000 release loads themselves appear not to fit the general routing left on this
design at 83 to 85% of the logic cells, whichever way they are placed.

## Decision

With these three and the per-unit tree of `1d25117`, four arrangements of
the resets in general routing have failed to route. The resets go back on
primary clock networks as in release 1.3, with one release flop per domain
after the synchronizer, and `make globals` and `make resets` fail on the
routed design until the release can be timed. The known issues keep this.

## Not run or not checked

- No run finished, so no figure of a routed reset release was taken.
- The flop sites that the hidden-flop script refused were not examined one
  by one; the reason above is inferred from the slice rules (two LSR and two
  clock signals per tile).
- The heat maps of router2 were not written for these runs.
