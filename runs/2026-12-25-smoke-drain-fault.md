# Netlist drain fault not caught

On the netlists of `07c7157` (the RTL of `c1adea8`), `make smoke` passed 22
of 23 tests. The drain fault inverted `search.search.above_load_LUT4_Z`,
the LUT that made the clock enable of the round-robin pointer `above`, and
`v_uneven_queues` on that netlist gave both reports at the RTL's times.

## Cause

The fault is still observable on the RTL. With `above_load` inverted in a
copy of `rtl/zone_search.v`, both reports of `v_uneven_queues` left 12.904
and 12.912 us late, as in release 1.3.

| RTL run of `v_uneven_queues` | Frame 0 ends | Frame 1 ends | Latency |
| --- | --- | --- | --- |
| `c1adea8` | 5,215.482 us | 7,215.434 us | 1.097 ms |
| `c1adea8`, `above_load` inverted | 5,228.386 us | 7,228.346 us | 1.110 ms |

The netlist did not invert the same thing. Since the pick is made a cycle
ahead, `above_load` (`pick != 0`) has two readers, the pointer's clock
enable and the look-ahead, which orders the queues by
`above_next = above_load ? pick_above : above`. Synthesis kept the net as
asked by its `keep`, but it rebuilt the look-ahead from the implication
`pick_above[r]` implies `above_load`. Every LUT of the 23-offset netlist
that reads a pointer bit has one of two forms:

| Pointer bit | LUT inputs | Function |
| --- | --- | --- |
| 1 to 6 | `above[r]`, `pick_above[r]`, `above_load` | `pick_above \| (~above_load & above)` |
| 7 | `above[7]`, `pick_above[7]`, `pick[7]` | `pick_above \| (~pick[7] & above)` |

```
search.search.residual[7].double_LUT4_B_Z_LUT4_D_Z_LUT4_Z INIT 0000000011110011
    B search.search.above[7]  C search.search.pick[7]  D search.search.pick_above[7]
search.search.residual[2].double_LUT4_D_Z_LUT4_D_Z_LUT4_Z INIT 0000111100000011
    B search.search.above[2]  C search.search.pick_above[2]  D search.search.above_load
```

Both forms equal the multiplexer only while `above_load` is true. With its
LUT inverted the pointer stays at zero, and the look-ahead then takes
`pick_above` whenever a queue is picked, which is what the good design
does. The 66 LUTs of the cone of `pick` were evaluated from their INIT
values on 262,144 random states of its 55 flops (queue flags, `pick`,
`above`):

| Comparison, pointer at zero | States that differ |
| --- | --- |
| good netlist against an RTL model of the order (pointer free) | 0 |
| netlist with the LUT inverted against the good netlist | 0 |
| netlist with the LUT inverted against the RTL with `above_load` inverted | 171,960 |

So the planted LUT only held the pointer at zero, which changes a pick made
after a cycle without one, and `v_uneven_queues` never showed it. No single
LUT of that netlist gives the RTL fault, because bit 7 never reads the
enable. The netlist of `2d87c27`, before the search lost its data-register
resets, has the same two forms, so the miss came with the look-ahead pick
(`fe70f7d`), whose fault was checked on RTL copies only.

## Fix

`above_load` is now a flop, loaded with `eligible_next != 0` and cleared
with `pick`. For every one of the 256 eligible vectors and 256 pointer
values the order picks a queue exactly when one is eligible, so the flop
equals `pick != 0` in every cycle and the function is unchanged. A
simulation check stops on a difference. Synthesis cannot see through a
flop, so every reader of the enable now takes the inverted value.

`scripts/smoke_netlist.py` follows the fault from the pointer's flops to
their shared enable, requires that enable to be one flop, and inverts the
LUT4 that loads it, refusing the fault when that LUT has other loads. An
enable made by a LUT is refused, and the netlists of `c1adea8` are refused
with `the clock enable of search.search.above is not held in one flop`.

| 23-offset netlist | Before | After |
| --- | --- | --- |
| LUT inverted | `above_load_LUT4_Z` | `above_load_TRELLIS_FF_Q_DI_LUT4_Z` |
| pointer readers without the enable | bit 7 | none |
| readers computing `enable ? pick_above : above` | none | bits 1 to 7 |
| inverted netlist against the RTL fault, 262,144 states | 171,960 differ | 0 differ |
| inverted netlist against the good netlist | 0 differ | 171,411 differ |
| `search.search` LUT4 and flops | 3,352 and 3,480 | 3,336 and 3,481 |

With the flop loaded inverted on the RTL, `v_uneven_queues` gave frames
ending at 5,228.386 and 7,228.346 us (latency 1.110 ms), the same as the
inverted `above_load` before, and without the fault the same frames as
`c1adea8`.

## Out of context

`scripts/ooc_units.py` at 150 MHz on `c1adea8` (before) and on the fix
(after), seeds 1 to 3, and seeds 4 to 6 for `search_array` at 23 offsets.

| Unit | Before (MHz) | After (MHz) |
| --- | --- | --- |
| `zone_search`, 21, seeds 1 to 3 | 166.1, 173.2, 164.4 | 161.0, 164.7, 171.3 |
| `zone_search`, 23, seeds 1 to 3 | 174.9, 157.2, 156.6 | 153.3, 167.9, 162.9 |
| `search_array`, 21, seeds 1 to 3 | 164.5, 156.4, 165.9 | 165.8, 160.9, 156.3 |
| `search_array`, 23, seeds 1 to 3 | 164.6, 162.3, 170.3 | 159.1, 163.7, **146.9** |
| `search_array`, 23, seeds 4 to 6 | 162.0, 164.1, 166.3 | 153.1, 155.3, 155.9 |

No worst path of either run passes `above_load`. The miss after, on
`search_array` at 23 offsets seed 3, is the merge's noise sum (`noise_1`
through the `noise_low` carry chain to `noise_0`, 1.65 ns logic and 5.16 ns
routing). `search_array` at 23 offsets is about 9 MHz slower on average
over the six seeds, and its worst paths after are the table compare into
`update_valid`, `in_data` to `pair_high` and `pop` to `pick`. In the 23-offset
netlist the enable flop is five LUT levels before `pick`, and its own input
is seven levels deep, where the enable LUT was three levels deep and four
before `pick`. The deepest input of `pick` is synthesis's choice in either
version and moves both ways:

| Netlist | LUT levels into `pick`, before | After |
| --- | --- | --- |
| whole device, 21 | 7 to 8 | 7 |
| whole device, 23 | 7 | 7 to 8 |
| `search_array` alone, 21 | 6 to 7 | 6 |
| `search_array` alone, 23 | 6 | 7 |

## Netlist smoke test

`make smoke PYTHON=... SMOKE_PARALLEL=2` on `dc8cca5`, with the netlists
synthesized again for the fix (935 and 942 s side by side), gave 25 passed
in 6,337 s. The netlists that the build folder held at first were those of
`2d87c27`, with time stamps newer than the sources, so `make synth` kept
them and the smoke runs would have refused them as stale. The netlist rule
now asks its stage on every run.

| Run | Result | Build | Simulation | Frames against the RTL |
| --- | --- | --- | --- | --- |
| `a_preambles`, 21 | pass | 2,078 s | 2,050 s | 2 at its times, with its bytes |
| `v_uneven_queues`, 23 | pass | 2,030 s | 1,859 s | 2 at its times, with its bytes |
| drain fault, `v_uneven_queues` | caught | 956 s | 1,124 s | both 12.904 and 12.912 us late |
| extraction fault, `a_preambles` | caught | 902 s | 1,230 s | no report |

```
netlist of sources c77e498d7cbfe0f6, search.search.above_load_TRELLIS_FF_Q_DI_LUT4_Z inverted
FAIL frame 0 ends at 5228.386 us on the netlist, 5215.482 us on the RTL
FAIL frame 1 ends at 7228.346 us on the netlist, 7215.434 us on the RTL
25 passed in 6337.21s (1:45:37)
```

The RTL runs of `e_full_load`, `b_back_to_back` and `h_resets_other`
through the top-level harness pass on the fix, as do the 15 tests of
`tests/unit/test_search.py` and `tests/unit/search_dev/test_search_array.py`
(291 s), `make lint`, `make flow-test` (120 passed) and the document check.

## Not run

`make top` in full, `make unit` beyond the search benches, and the place
and route of the whole device. The layout figures of the current RTL
(`runs/2026-12-25-layout/`, seed 4 at 21 offsets meeting every clock) are
for the netlists of `07c7157`, and the enable flop moves every placement.
