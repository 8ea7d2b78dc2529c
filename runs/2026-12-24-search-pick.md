# Search drain pick made a cycle ahead

The eight emission queues of `zone_search` are drained round-robin, one
entry a cycle. Until now the pick was combinational in the cycle of use.
It formed `eligible` from each queue's `occupied` and `single` flags and
`granted`, then the lowest set bit above the pointer and of all, by two
8-bit subtracts and a select. Its result went to the queue's `pop`, to the four
bank copies `pop_copy` beside the queue RAM, to `granted` and to the
pointer `above`. In the release 1.3 run of `make ooc` this path ended the
worst path of `search_array` at 21 offsets, seed 3 (145.10 MHz against
150), with seven LUT4 stages from `residual[0].single` to
`residual[1].bank[3].pop_copy` and 5.24 ns of the 6.89 ns in routing. The
other miss of that run, 23 offsets seed 1 at 147.58 MHz, is a different
path, the candidate table compare from `check_entry` to `update_valid`
(three LUT4 stages and five carry cells).

The pick is now a register, `pick`, which holds the queue popped in the
next cycle and is computed a cycle ahead. Each queue gives its eligibility
for that cycle from its flags, its `entry_valid` and its `pop`, with one
more flag (`double`, two entries) for a queue that is popped twice in a
row. The order is the same, the lowest eligible queue above the pointer,
else the lowest of all, written as an and-or per queue over the eligible
vector instead of subtract chains. The pointer takes its next value
through its enable `above_load`, which is kept as one net for the pointer
flops and the look-ahead, so the drain fault of `make smoke` still
inverts one LUT and still makes the drain serve the lowest eligible queue
first. `pop`, `pop_copy` and `granted` now load from `pick` through one
LUT4, which also takes the reset and `clear`. The loop from `pick` back
into `pick` is six or seven LUT4 stages in the synthesized netlist, and
ended the worst path of `zone_search` alone on seed 1 at both grids
(165.8 and 166.9 MHz). A simulation check was added that stops on a pop
of an empty queue, which the next flags rely on.

## Out of context

`scripts/ooc_units.py --units search_array_21 search_array_23
zone_search_21 zone_search_23 --seeds 1 2 3 --jobs 4` at 150 MHz on the
same machine, before into `build/ooc-search-base` and after into
`build/ooc-search`. The run before read a copy of `rtl/` at `ede0f3d`
(`--rtl build/base-rtl`), so that the worktree could be edited while it
ran. The summaries give `rtl/zone_search.v` as blob `8b7b92c` before and
`c071188` (commit `fe70f7d`) after. Stages are the logic entries of the routed critical path, LUT4 and
carry cells (c).

| Unit | Seed | Before (MHz) | Worst path before | Stages | After (MHz) | Worst path after | Stages |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `search_array`, 21 | 1 | 171.20 | `single` to `pop_copy` | 7 | 158.30 | `item` to `check_valid` | 6 |
| `search_array`, 21 | 2 | 158.15 | `table_word` to `update_valid` | 3 + 5c | 169.00 | `pop` to `stall` | 3 + 3c |
| `search_array`, 21 | 3 | **145.10** | `single` to `pop_copy` | 7 | 164.31 | `in_data` to `pair_high` | 3 + 3c |
| `search_array`, 23 | 1 | **147.58** | `check_entry` to `update_valid` | 3 + 5c | 163.45 | `check_entry` to `update_valid` | 3 + 5c |
| `search_array`, 23 | 2 | 152.44 | `granted` to `pop_copy` | 5 + 1c | 162.97 | `merge.product_count` to `merge.preamble` | 6 |
| `search_array`, 23 | 3 | 151.31 | `check_entry` to `update_valid` | 3 + 5c | 161.52 | `entry_valid` to `stall` | 3 + 3c |
| `zone_search`, 21 | 1 | 164.50 | `single` to `pop_copy` | 6 | 165.76 | `pop` to `pick` | 6 |
| `zone_search`, 21 | 2 | 157.33 | `occupied` to `pop_copy` | 4 + 4c | 160.41 | `pair_high` to `bin` | 3 + 4c |
| `zone_search`, 21 | 3 | 162.26 | `item` to `check_valid` | 6 | 160.51 | `issue_t` to `state` | 6 |
| `zone_search`, 23 | 1 | 166.06 | `granted` to `pop_copy` | 4 + 4c | 166.94 | `pop` to `pick` | 7 |
| `zone_search`, 23 | 2 | 161.55 | `granted` to `pop_copy` | 4 + 3c | 166.25 | `count` to `at_tail` | 7 |
| `zone_search`, 23 | 3 | 168.49 | `occupied` to `pop_copy` | 4 + 2c | 180.60 | `pair_high` to `bin` | 4 + 3c |

Every run meets 150 MHz, and no worst path ends at `pop_copy`. The table
compare into `update_valid` is unchanged and met on the new placement
(163.45 MHz on 23 offsets seed 1), so it is still the closest search path
at 23 offsets. `search_array` grows from 5,740 to 5,757 LUT4 and 7,077 to
7,092 flops at 21 offsets, and from 5,876 to 5,907 LUT4 and 7,250 to 7,265
flops at 23.

```
before search_array_21 seed3: ERROR: Max frequency for clock 'clk': 145.10 MHz (FAIL at 150.01 MHz)
before search_array_23 seed1: ERROR: Max frequency for clock 'clk': 147.58 MHz (FAIL at 150.01 MHz)
after  search_array_21 seed3: Info: Max frequency for clock 'clk': 164.31 MHz (PASS at 150.01 MHz)
after  search_array_23 seed1: Info: Max frequency for clock 'clk': 163.45 MHz (PASS at 150.01 MHz)
before Info:    routing  0.84  6.17 Net search.pick[1] (58,24) -> (55,24)
before Info:                          Sink search.residual[1].bank[3].pop_copy_TRELLIS_FF_Q.M
before Info: 1.65 ns logic, 5.24 ns routing
```

## Same behaviour

The new and the old `zone_search` were run side by side in a scratch copy
of the repository, with every output compared at each cycle after reset
(data outputs while their valid is asserted) and `pick`, `granted` and
`above` compared as well. The old `pick` is the combinational one. The
benches of `tests/unit/test_search.py` and
`tests/unit/search_dev/test_search_array.py` (lint left out) and
`tests/unit/search_dev/pace.py` at step 8 over the clustered roots
(Ncs 1, 3 and 6) ran without a difference.

| Bench | Cycles compared | Cycles with a pick |
| --- | --- | --- |
| `test_search.py`, 21 and 23 offsets | 236,851 and 255,388 | 5,599 and 6,108 |
| `test_search_array.py`, reports at 21 and 23 offsets | 410,606 and 452,290 | 30,965 and 32,484 |
| `pace.py`, 21 offsets | 952,245 | 203,654 |
| `pace.py`, 23 offsets | 1,034,393 | 222,168 |

`pace.py` gave the longest back passes of the round-robin column of the
verification chapter (12,653, 11,777 and 10,642 cycles at 21 offsets, and
15,131, 14,092 and 12,730 at 23).
With `above_load` inverted in the new copy, the comparison stopped at the
first pointer difference in both benches of `test_search.py` (its 8 tests
failed). With `above_load` inverted and
the old `pick` taken from the lowest eligible queue alone, the two copies
ran equal through `test_search.py` (8 passed) and `pace.py`, which gave
the fixed-priority column (12,901, 12,365 and 11,236 cycles), so the
netlist drain fault keeps its documented effect.

## Checks

| Check | Result |
| --- | --- |
| `pytest -q tests/unit/test_search.py tests/unit/search_dev/test_search_array.py` | 15 passed in 198 s |
| `make top` | 44 passed in 2,405 s (40 minutes) |
| `make lint` | passed |
| out of context, 4 units, seeds 1 to 3 | 12 of 12 meet 150 MHz |

Not run: place and route of the whole device (the `dsp_clk` path of seed 1
at 23 offsets that this drain ended in release 1.3 is not re-timed),
`make smoke` (so the drain fault was checked on the RTL copies above, not
on a netlist), the rest of `make unit`, `make mutants` and the hold runs.
