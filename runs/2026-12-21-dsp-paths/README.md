# Worst paths of the floorplanned device, one commit at a time

Each row is a synthesis of the named commit, `flow/local_constants.py`, and
`scripts/pnr_seeds.py` with `--pre-place flow/floorplan.py` and
`--allow-fail`, the same flow as `runs/2026-12-21-floorplan-route`. The four
seeds of a commit ran side by side in 16 to 25 minutes. Each run was read
for the worst path of every clock and seed, and the fixes of the next commit
follow from them. `--allow-fail` lets every seed report; the figures decide
nothing about closure.

## Routed fmax

| Commit | Seed | `dsp_clk` | Link A | Link B | `eth_tx_clk` |
| --- | --- | --- | --- | --- | --- |
| target | | 112.5 | 122.88 | 122.88 | 125 |
| `e42ce38` | 1 to 4 | 96.6, 89.4, 95.6, 97.5 | **120.9**, 134.0, 138.4, 141.1 | 133.8, **113.4**, **115.4**, 128.6 | 161.5 to 176.7 |
| `ff93581` | 1, 2 | 101.2, 102.6 | 138.1, 132.6 | **122.4**, 144.0 | 179.5, 177.2 |
| `cd59ebe` | 1 to 4 | 100.4, 89.9, 93.1, 96.8 | 135.8, 144.7, 134.0, 129.7 | 153.5, 131.1, 144.7, 147.7 | 161.8 to 176.7 |
| `d66644b` | 1 to 4 | 87.2, 90.4, 87.4, 87.8 | 138.0, 157.3, 142.8, 123.2 | 141.1, 133.4, 128.1, 134.7 | 154.6 to 175.7 |
| `743624b` | 1 to 4 | 103.3, 103.4, 100.5, 100.5 | 142.0, 137.7, 126.3, **121.3** | 139.4, 144.8, 147.3, 143.6 | 146.8 to 183.2 |
| `4971bd6` | 1 to 4 | 98.4, 107.4, 100.4, 102.2 | 138.9, 153.1, 135.1, 142.2 | 140.6, 125.8, 134.7, 148.1 | 160.2 to 177.6 |
| `38008ae` | 1 to 4 | 100.6, 105.2, 102.5, 98.6 | 129.3, 132.8, 140.1, 141.1 | 149.8, 148.1, 142.7, 143.2 | 162.2 to 181.9 |

Every seed routed with router2, in 42 to 86 iterations where the log was
kept. The `ff93581` run had two seeds only, and on `cd59ebe` two more seeds
with `--tmg-ripup` were stopped after 199 and 232 router2 iterations, still
with 2 and 4 overused wires and 156 and 43 timing failures.

## Paths and fixes

| Commit | Worst `dsp_clk` path | Fix in |
| --- | --- | --- |
| `e42ce38` | engine control: first-accumulation check and last-stream compare into the tag and end queue writes (all seeds but 1), window ring read row to 40 RAMs (seed 1) | `ff93581`, `88e3bb3` |
| `ff93581` | occasion sequencer sequence compare (seed 1), window ring FIFO head decode with the reset into the sample count clear (seed 2) | `0cb25ab`, `d66644b` |
| `cd59ebe` | zone search result flag through the candidate table to the merge (seed 1), window ring FIFO head decode (seeds 2, 3), extraction chooser: valid flag of the chosen window through the ring queue multiplexer to the ring read counters (seed 4) | `587f703`, `d66644b`, `743624b` |
| `d66644b` | extraction chooser (every seed, 11.1 to 11.5 ns) | `743624b` |
| `743624b` | report FIFO full flag through `rpt_ready` into the merge's header state (seeds 1, 3, 9.7 and 10.0 ns), window ring start decision with the 12-bit delay compare into the window registers' enables (seeds 2, 4, 9.7 and 10.0 ns) | `bf29fff`, `0ec9bdc` |
| `4971bd6` | window ring stream decode of the registered FIFO head into the start decision and the pending delay compare (seeds 1, 3, 4, 9.8 to 10.2 ns), occasion numbering from `group_locked` (seed 2, 9.3 ns) | `e213064`, `d225c78` |
| `38008ae` | zone search candidate compare into `update_valid` (seeds 1, 2, 9.9 and 9.5 ns), occasion numbering reference step (seed 3, 9.8 ns), window ring queue fill check into the queue enables, with group B's queue placed at (14,84) beside the extraction chooser (seed 4, 10.2 ns) | open |

The link clocks missed on `e42ce38` in the front end's stage-3 tap select
and in the link reset; `7cadf7a` decodes the tap choice a cycle early and
`cd59ebe` carries the link reset on a primary clock network, after which no
link path of `cd59ebe` or `d66644b` missed. On `743624b` seed 4, link A
missed at 121.3 MHz in the receiver's error-count change detect (a 16-bit
compare into the enables of the sent counts, 8.25 ns), which is now
registered.

`d66644b` is worse than `cd59ebe` on every seed because the chooser path,
which was the worst path of one `cd59ebe` seed, became the worst of all four
once the ring head was registered. Its fix in `743624b` gave 103.4 MHz, and
`4971bd6` reached 107.4 MHz on seed 2, 4.6% under the target, with both
link clocks and `eth_tx_clk` met on all four seeds. `38008ae` removed the
ring start paths but gained nothing overall (98.6 to 105.2 MHz): the next
paths were within a few hundred picoseconds of them. The spread of `dsp_clk`
over the seeds of one commit (9 MHz on `4971bd6`) is as large as the gain of
one fix, so each commit was judged on all four seeds.

The logic of the window rings of group B was placed as far left as x = 37,
while its RAM lies at x = 78 to 114. One run on the `743624b` netlist added
a region for each group's ring logic to the pre-place script (x 6 to 58 and
70 to 122, y 38 to 60, 841 and 804 cells); the static placer's strict
legalisation did not finish in 13 minutes, and the run was stopped. The
floorplan therefore still binds only RAM and multipliers.

Two `743624b` paths, for the record:

```
from reports.length_fifo full flag                (72,15)
to   search.merge.header_word LSR                 (66,65)
9.68 ns, logic 1.76 ns, routing 7.92 ns, 15 segments

from rings.group[0].pending                       (16,81)
to   rings.group[0].active_record CE              (15,80)
9.67 ns, logic 1.30 ns, routing 8.38 ns (3.17 ns to (11,56) and back)
```

## Placement

![placement, cd59ebe seed 1](placement.png)

`cd59ebe`, seed 1 (`dsp_clk` 100.4 MHz), one colour per top-level instance
as in `runs/2026-12-21-floorplan-route`. The control logic of the window rings
and of the extraction chooser lies along the bottom rows, next to the engine
0 and 3 profile banks, while their RAM is in row 46.

## Profile memories on row 70

In every run above, the profile memories of engines 0 and 3 sat on block RAM
row 82, the bottom row, and the worst paths ran between logic crowded into
the bottom rows and RAM rows further up. `9cdf9dc` binds them to row 70
instead, beside the RAM of their engines and the bin store. The same netlist
of `38008ae`, with only the floorplan changed:

| Floorplan | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| profiles 0, 3 on row 82 | 100.6 | 105.2 | 102.5 | 98.6 |
| profiles 0, 3 on row 70 | 106.6 | **112.8** | **115.5** | 108.9 |

`dsp_clk` in MHz. With row 70, seeds 2 and 3 meet every clock: link A at
139.6 and 138.9 MHz, link B at 142.3 and 146.5 MHz, `eth_tx_clk` at 168.6
and 182.1 MHz. The legalised wirelength rose slightly (430,682 against
425,239 on seed 1). Seeds 1 and 4 still miss in occasion control: the
numbering's reference step from the group lock (9.38 ns) and the close
decision from the fill horizon (9.18 ns). Seed 3 became the committed seed
of `make pnr` after this run.

![placement with the profiles on row 70, seed 3](placement-row70.png)

## 23 offsets

`make pnr OFFSETS=23` on the same RTL first stopped in the pre-place script:
the 12 profile memories of engine 0 did not fit the 11 free sites of their
span on row 70. The script now lets a short span take the nearest free sites
of its row toward the middle of the die, which leaves the 21-offset binding
unchanged. The four seeds then routed (router2, 35 to 58 iterations):

| Clock | Target | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `dsp_clk` | 112.5 | 105.8 | 105.8 | 103.9 | 98.3 |
| link A | 122.88 | **114.4** | 149.8 | 133.1 | 130.1 |
| link B | 122.88 | 137.9 | 140.4 | 154.0 | 140.9 |
| `eth_tx_clk` | 125 | 149.4 | 170.0 | 174.1 | 165.5 |

No seed meets `dsp_clk` at 23 offsets. The worst paths are the window rings'
pending delay compare and active flag (9.5 to 10.2 ns), whose flops lie 20
to 35 rows below the rings' RAM, and engine 2's start decision (9.5 ns).

## Routed crossing delays

`scripts/crossing_delays.py` was run on `38008ae` seed 2, with the crossing
list of `scripts/check_crossings.py` on the same synthesis (0 errors). Of
1,311 crossing bits, 1,309 are within their bounds; the worst FIFO pointer
bit leaves 7.0 ns of the `dsp_clk` period. The two PLL lock synchronizers
fail the check because the report holds no routed delay for their first
flop's input from the EHXPLLL LOCK output, so their delay is unbounded by
the routed figures.

```
FAIL async        dsp_clk      synchronizer         dsp_lock_sync      1   -   8.889   -
FAIL async        dsp_clk      synchronizer         io_lock_sync       1   -   8.889   -
1311 crossing bits, 2 failed
```

The same check on the committed seed 3 of `make pnr` on `9cdf9dc` gives the
same outcome: 1,309 bits within their bounds and the two lock synchronizers
failed for want of a routed delay.

Not checked in these runs: hold and the bitstream.
