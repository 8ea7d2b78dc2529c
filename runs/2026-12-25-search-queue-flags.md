# Search array margin out of context

With the pointer's enable held in the flop `above_load` (`91d34f1`), the
search array at 23 offsets fell from 164.9 to 155.7 MHz on average over
seeds 1 to 6 of `scripts/ooc_units.py` at 150 MHz, and seed 3 missed at
146.9 MHz. The search sources of `c1adea8` and `31f4ce3` differ only in that
flop.

## Cause

The flop's input, `eligible_next != 0`, and the look-ahead pick were both
built on the queue flags `occupied`, `single` and `double` and on `pop`
and `entry_valid`, so synthesis took the eligibility of each queue from the
same deep cone for both. On the seeds of `31f4ce3` the worst paths were the
pick (`entry_valid` through seven LUTs to `pick_next`, 6.29 ns), the table
compare into `update_valid` and `in_data` into `pair_high`. Seed 3 missed on
the noise sum, whose loop from `noise_1` back to itself passed the LUT that
selects the root's sum, placed 10 columns and 14 rows away from the carry
chain:

```
Info:   clk-to-q  0.40  0.40 Source search.noise_1_TRELLIS_FF_Q.Q
Info:    routing  1.54  1.94 Net search.noise_1[0] (56,19) -> (46,5)
Info:    routing  1.85  3.97 Net search.noise_low_CCU2C_S1_9_A0 (46,5) -> (56,19)
Info:    routing  1.76  6.81 Net search.noise_low[16] (58,19) -> (46,2)
Info: 1.65 ns logic, 5.16 ns routing
```

## Fix

The pick's flags are registers. `one_next` and `two_next` (at least one and
at least two entries in the next cycle) are loaded a cycle ahead from the
level, the push and the pick, so the pick reads one LUT per queue in place of
the level arithmetic, and `above_load` is loaded from the same two flags. The
level arithmetic moved with them at first (attempt b), and its adder and
compares became the worst path (`pop` through the level adder to
`at_least`, 10 to 11 cells). The level is therefore also held as a
thermometer code, `at_least[k]` set while a queue holds `k` entries or more,
which shifts by one on a push or a pop. The flags and the stall select from
its low five bits by the push and pop of this cycle and the next. The noise
sum of each root has its own adder with the bins gated at its input, so no
select sits in a loop. Simulation checks compare `one_next`, `two_next`,
the stall and the thermometer code with the binary level in every cycle.

Attempt c also carried each queue entry's preamble enable from the mask in
the queue, to take the mask lookup off `check_valid`. It cost a 64-way
select per queue (about 420 LUT4 more) and gave a lower mean, so it was not
kept.

## Results

`scripts/ooc_units.py --units search_array_21 search_array_23 zone_search_21
zone_search_23 --seeds 1 2 3 4 5 6` at 150 MHz. The first two rows are the
figures of `c1adea8` and `31f4ce3`; attempt d is the RTL of `b8f9bae`.

| Search array, 23 offsets | Seed 1 | 2 | 3 | 4 | 5 | 6 | Mean | LUT4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `c1adea8` | 164.6 | 162.3 | 170.3 | 162.0 | 164.1 | 166.3 | 164.9 | |
| `31f4ce3` | 159.1 | 163.7 | **146.9** | 153.1 | 155.3 | 155.9 | 155.7 | 5,848 |
| a, registered flags, noise adders | 162.7 | 162.7 | 161.9 | 159.2 | 161.3 | **149.1** | 159.5 | 5,896 |
| b, flags selected from `at_least[5:1]` by the binary level | 159.6 | 155.0 | 159.4 | 155.7 | 154.9 | 159.9 | 157.4 | 5,974 |
| c, thermometer code and the enable in the queue | 163.7 | 166.3 | 157.5 | 167.4 | 158.1 | 156.7 | 161.6 | 6,418 |
| d, thermometer code | 180.1 | 173.9 | 172.5 | 174.3 | 172.5 | 169.6 | 173.8 | 5,998 |

| Search array, 21 offsets | Seed 1 | 2 | 3 | 4 | 5 | 6 | Mean | LUT4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `c1adea8` | 164.5 | 156.4 | 165.9 | 153.4 | 162.6 | 168.0 | 161.8 | |
| `31f4ce3` | 165.8 | 160.9 | 156.3 | 159.9 | 163.8 | 162.0 | 161.5 | 5,716 |
| a | 161.9 | 158.4 | 167.5 | 155.6 | 161.1 | 164.0 | 161.4 | 5,735 |
| b | 151.2 | 155.0 | 160.5 | 164.6 | 164.3 | 172.3 | 161.3 | 5,804 |
| c | 168.4 | 166.6 | 167.8 | 167.2 | 164.8 | 159.9 | 165.8 | 6,263 |
| d | 170.0 | 164.6 | 169.2 | 171.3 | 167.7 | 172.0 | 169.1 | 5,848 |

`zone_search` alone on d gives 160.9 to 174.5 MHz at 21 offsets and 162.4 to
178.7 at 23. On d no worst path of the search array passes the queue flags.
They are the merge's `product_count` into the `preamble` reset (seeds 2 to 4
at 23 offsets, 1.94 ns logic and 3.8 ns routing), the table compare into
`update_valid`, and a residual tracker's zone compare:

```
search_array_23 seed 6: 'clk': 169.61 MHz (PASS at 150.01 MHz)
  search.residual[5].zone_TRELLIS_FF_Q.Q -> search.residual[5].before_base_TRELLIS_FF_Q.DI
  1.48 ns logic, 4.42 ns routing
```

## Layout of the first fix

The sign-off run of `b8f9bae` (attempt d) placed and routed both grids with
the release flags. At 23 offsets all four seeds missed `dsp_clk`, each by
less than 80 ps, and at 21 offsets the committed seed 3 met and seed 1
missed. Seeds 4 and 2 at 21 offsets were stopped when the run was given up.

| `b8f9bae`, `dsp_clk` (MHz) | Seed 3 | 4 | 1 | 2 |
| --- | --- | --- | --- | --- |
| 21 offsets | 113.66 | stopped | **110.55** | stopped |
| 23 offsets | **111.87** | **112.06** | **111.86** | **111.56** |

`scripts/routed_endpoints.py --margin 0.3` put the endpoints over or within
0.3 ns of the period in the search on every seed at 23 offsets: the queue
head register `front` (seed 3, 8.939 ns against 8.888, and seeds 1 and 2),
the table word (seeds 1 and 2, up to 8.964 ns) and the merge (seeds 2 and 4).
At 21 offsets seed 1 missed in engine 2 and had `front` and the merge's
`detected` enable next. Each of these paths spends 5 to 8 ns in routing:

```
Info: clk-to-q 0.40 0.40 Source search.search.residual[0].bank[3].pop_copy_TRELLIS_FF_Q.Q
Info: routing 5.30 6.81 Net search.search.residual[0].bank[3].pointer_copy_LUT4_D_Z[3] (107,78) -> (102,67)
Info: routing 4.19 4.59 Net search.search.table_bank[3].read_copy[1] (80,75) -> (74,68)
```

The second fix takes the select off both reads. A queue bank's read address
was `pop_copy ? next_copy : pointer_copy`, which equals the number of picks
so far, so each bank now counts the picks in its own address register and
reads the RAM from it directly. Each half of a table bank (32 entries) is
read through its own copy of the address, so an address net loads six
distributed RAMs in place of twelve. Attempt e, with these two, missed out of
context on `zone_search` at 23 offsets seed 1 (148.30 MHz, `issue_t` through
the `issue_t == 1023` compare to the `round` clock enable, 2.12 ns on one net),
so attempt f also sets a flag for the last bin index a cycle ahead
(`issue_last`).

| Search array | 23 offsets, seeds 1 to 6 | Mean | 21 offsets, seeds 1 to 6 | Mean | LUT4 at 23 |
| --- | --- | --- | --- | --- | --- |
| e, reads from address registers | 161.0, 162.9, 157.8, 171.2, 162.1, 160.5 | 162.6 | 181.4, 172.4, 184.3, 166.1, 173.6, 167.9 | 174.3 | 5,911 |
| f, and `issue_last` | 168.9, 167.9, 172.2, 173.3, 174.8, 172.9 | 171.7 | 161.5, 168.5, 169.5, 162.2, 171.2, 166.6 | 166.6 | 5,905 |

`zone_search` alone on f gives 166.7 to 175.3 MHz at 21 offsets and 159.3 to
174.6 at 23. Attempt f is the RTL of `53c831d`.

## Checks

`make lint` and the search benches (`tests/unit/test_search.py` and
`tests/unit/search_dev`, 15 tests, with the new simulation checks) pass on
each attempt. In the sign-off run of `b8f9bae` at 21 offsets, 48 of the 52
top-level cases and 388 of the 413 unit tests passed before the run was
stopped, and the stop ended the other four cases and the flash bridge bench.
No placement picture was kept of the `b8f9bae` layout. The netlist smoke test,
the whole test suite and the place and route of the RTL of `53c831d` are in
its sign-off (`runs/2026-12-25-signoff-53c831d/`).
