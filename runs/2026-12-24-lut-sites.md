# LUT sites of the control block and the search array

Out of context, the control unit of `scripts/ooc_units.py` took 6,270 LUT
sites at `ede0f3d` against 1,800 LUTs in the customer's table for "Register
bus, occasion timing, beam tables", and the search array 7,920 at 21 offsets
and 8,056 at 23 against 4,500. Sites count a LUT4 as one, a CCU2C as two and
a TRELLIS_DPR16X4 as six. This run measured what takes those sites, by
function, and cut the control block in the control files only.

## Method

Each unit was synthesized as `scripts/ooc_units.py` does it
(`synth_ecp5 -nowidelut`, flattened), so the totals are the figures of that
script. After flattening, yosys names every flop and RAM cell after its
register or memory with the instance path in front (for example
`occasions.commit_check.rec_gap_q_TRELLIS_FF_Q_7`), so every sequential cell
(TRELLIS_FF, TRELLIS_DPR16X4, DP16KD, MULT18X18D) was given to a function by
a pattern on that name. Each LUT4 and CCU2C was then charged to the
sequential cells and output ports its outputs reach through combinational
cells, in equal shares when it reaches more than one function. Logic shared
between functions is therefore split, not counted twice, and the rows add up
to the synthesis totals. The script and the patterns were kept with the
build outputs and are not part of the repository.

## Control block

| Function | LUT4 | CCU2C | DPR16X4 | Sites | FF | EBR | Sites, 1d283c6 | FF, 1d283c6 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| SPI port | 64 | 5 | 0 | 74 | 170 | 0 | 73 | 170 |
| register decode | 102 | 0 | 0 | 102 | 123 | 0 | 100 | 123 |
| register read multiplexer | 332 | 0 | 0 | 332 | 189 | 0 | 332 | 189 |
| register copies to the units (`unit_address_copy` and strobes) | 0 | 0 | 0 | 0 | 94 | 0 | 0 | 94 |
| host registers in flops (network, readout, lanes, sequence, reset pulses) | 112 | 18 | 0 | 148 | 571 | 0 | 110 | 565 |
| beam tables: register RAM, clear sweep, write port | 94 | 5 | 0 | 104 | 201 | 1 | 108 | 201 |
| beam tables: active table and its read pipeline | 42 | 0 | 0 | 42 | 212 | 1 | 44 | 212 |
| commit check: millisecond arithmetic (division, candidates, snapshot) | 270 | 166 | 0 | 602 | 461 | 0 | 586 | 429 |
| commit check: beam fields and preamble mask | 162 | 32 | 5 | 256 | 150 | 0 | 256 | 150 |
| commit check: pair, record and sequence checks | 580 | 105 | 0 | 790 | 539 | 0 | 782 | 459 |
| millisecond arithmetic of the sequencer (horizon, fill, close, scan, issued) | 482 | 196 | 0 | 874 | 674 | 0 | 732 | 674 |
| occasion records in LUT RAM | 62 | 16 | 90 | 634 | 130 | 0 | 634 | 130 |
| occasion record read ports | 12 | 1 | 0 | 14 | 201 | 0 | 14 | 201 |
| retune and replay state (`cur_*`, `retune_*`, guard) | 386 | 56 | 0 | 498 | 402 | 0 | 171 | 378 |
| occasion sequencer (states, scan flags, arms, retires) | 579 | 41 | 0 | 661 | 580 | 0 | 621 | 580 |
| numbering | 157 | 105 | 0 | 367 | 287 | 0 | 367 | 287 |
| replay | 445 | 84 | 0 | 613 | 369 | 0 | 486 | 369 |
| modular inverse (two walkers) | 72 | 44 | 0 | 160 | 129 | 0 | 160 | 129 |
| other outputs | 1 | 0 | 0 | 1 | 0 | 0 | 1 | 0 |
| Total | 3,952 | 874 | 95 | 6,270 | 5,482 | 2 | 5,576 | 5,340 |

No multiplier is used. The LUT RAM is 95 cells (570 sites): 90 hold the
four occasion records and five the delays and repetitions of the commit
check. The records take two copies of `start_r` and `seq_r`, because each
has two read ports. The largest single registers were the read groups of
the read multiplexer (239 sites), the replay's `delta` with its group and
millisecond selects (160), and the commit check's `cand_start` (129),
`rec_gap_q` (128, most of it the four-way select of the snapshot),
`div_quot` (102), `cand_q` (98) and `rec_ms` (97).

## Search array at ede0f3d

| Function | LUT4 | CCU2C | DPR16X4 | Sites | FF | EBR | Sites, 23 | FF, 23 | EBR, 23 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| profile banks: profile EBR and word registers | 666 | 0 | 0 | 666 | 1,596 | 42 | 720 | 1,748 | 46 |
| profile banks: accumulate pipeline | 324 | 40 | 0 | 404 | 892 | 0 | 440 | 892 | 0 |
| profile banks: search read port | 258 | 0 | 0 | 258 | 198 | 0 | 294 | 202 | 0 |
| profile banks: fill and end bookkeeping | 279 | 12 | 0 | 303 | 210 | 0 | 320 | 222 | 0 |
| profile banks: record queue | 68 | 0 | 17 | 170 | 28 | 0 | 172 | 28 | 0 |
| zone search: queues (RAM, pointers, front words, drain) | 1,072 | 16 | 104 | 1,728 | 837 | 0 | 1,724 | 837 | 0 |
| zone search: tracker compares and run maxima | 1,031 | 172 | 0 | 1,375 | 1,100 | 0 | 1,360 | 1,100 | 0 |
| zone search: candidate table and its compares | 544 | 39 | 48 | 910 | 407 | 0 | 913 | 407 | 0 |
| zone search: engine maxima and bin input | 270 | 77 | 0 | 424 | 516 | 0 | 419 | 521 | 0 |
| zone search: noise sums | 37 | 29 | 0 | 95 | 72 | 0 | 95 | 72 | 0 |
| zone search: scaling, zone geometry and divider | 288 | 91 | 0 | 470 | 378 | 0 | 471 | 378 | 0 |
| zone search: sequencer | 106 | 4 | 0 | 114 | 150 | 0 | 114 | 150 | 0 |
| merge: threshold product and scaling | 200 | 44 | 0 | 288 | 241 | 0 | 288 | 241 | 0 |
| merge: timing and frequency | 76 | 31 | 0 | 138 | 87 | 0 | 138 | 87 | 0 |
| merge: report words | 384 | 28 | 0 | 440 | 338 | 0 | 440 | 338 | 0 |
| merge: sequencer | 47 | 0 | 0 | 47 | 27 | 0 | 47 | 27 | 0 |
| outputs only | 91 | 0 | 0 | 91 | 0 | 0 | 100 | 0 | 0 |
| Total | 5,740 | 583 | 169 | 7,920 | 7,077 | 42 | 8,056 | 7,250 | 46 |

The first columns are for 21 offsets. At 23 offsets the totals are 5,876
LUT4, 583 CCU2C and 169 DPR16X4. No multiplier is used at either grid.
There is one zone search, which serves all four banks. Its eight residual
queues hold 104 of the DPR16X4 cells (624 sites) and its candidate table 48
(288 sites), and the compares and run maxima of the eight residual trackers
take 1,375 sites. The profile banks spend 666 sites on the selects of the
two word registers behind every profile EBR (`acc_word` and `search_word`,
756 flops each at 21 offsets). The search array was measured only, and its
files were not changed.

## Changes to the control block

| Change | Commit | LUT4 | CCU2C | Sites | FF | ooc seeds 1, 2, 3 (MHz) |
|---|---|---:|---:|---:|---:|---|
| none | `ede0f3d` | 3,952 | 874 | 6,270 | 5,482 | 177.2, 171.6, 172.9 |
| per-group enables | `9ff1ef9` | 3,341 | 874 | 5,659 | 5,458 | 168.3, 171.4, 170.3 |
| no schedule copy, four-bit reset pulses | `3c62590` | 3,329 | 856 | 5,611 | 5,340 | 166.1, 170.1, 163.3 |
| zero tests from the differences | `1d283c6` | 3,294 | 856 | 5,576 | 5,340 | 179.0, 170.1, 164.6 |

The target is 150 MHz, a third above `dsp_clk`, and every seed met it before
and after each change. DPR16X4 stayed at 95 and DP16KD at 2 throughout. Each
run took the `rtl/` tree of its commit through `--rtl`. At `1d283c6` the
worst path of every seed starts at an EBR output (4.26 ns clock to output)
and passes one LUT to its fabric register, 5.58 to 6.07 ns in all, as on
seed 3 of `ede0f3d`:

```
Info:   clk-to-q  4.26  4.26 Source occasions.beam_table.0.0.DOB1
Info:    routing  1.51  5.78 Net occasions.beam_table.0.0_DOB17[19] (64,22) -> (69,13)
Info:      logic  0.18  5.96 Source occasions.table_rdata_LUT4_Z_16.F
Info:    routing  0.12  6.07 Net occasions.table_rdata[19] (69,13) -> (69,13)
Info: Max frequency for clock 'clk': 164.64 MHz (PASS at 150.01 MHz)
```

Per-group enables. The sequencer and the replay wrote each group's fields
through `grp` (or `group`) as an index, as in `retune_freq[grp*32 +: 32]`.
Synthesis built that as one shared enable and a multiplexer on every bit
that fed the flop's own output back. 774 flops of the unit had such a LUT in
front, 608 of them in `cur_freq`, `cur_drift`, `cur_retune_ms`, `issued_ms`,
`retune_freq`, `retune_drift`, `replay_freq`, `replay_drift`, the three
12-bit fields, `cur_seq` and `arm_stream_valid`, and 147 have one after the
change. The writes are now made in a loop over the two groups, each under
its own enable, so the fields load through the flop enables. The retune and
replay state fell from 498 to 171 sites and the replay from 613 to 486. The
guard index and `retune_n_apply` of a group are now written alike and were
merged by synthesis, which is the 24 flops.

Schedule copy. The commit checks kept their own copy of the period, start,
length and sequence (112 flops) from the commit request on. The register
file refuses writes to all of them while the checks are busy, and the only
cycle between the request and busy cannot carry a bus write, because bus
writes are a whole SPI transaction apart. The checks now read the register
file's outputs. The six reset pulse counters count from 15 to 0 in four
bits and the pulse is the counter being non-zero, which gives the same 16
cycles as the five-bit count from 16 and its compare with 1 (72 to 33
sites).

Zero tests. `fill_now` compared the horizon with `next_fill_ms` in a 32-bit
equality beside the subtraction that gives `fill_ahead`, and the commit
check's `first_now` did the same with `base_ms` and `start_ms`. Both now
test the difference for zero (`fill_now` 28 to 27 sites with `fill_ahead`
31 to 16, `first_now` 42 to 27).

The summary rows of `scripts/ooc_units.py --units control --seeds 1 2 3`,
in the order of the table:

```
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 177.2 | 171.6 | 172.9 | 3,952 | 6,270 | 5,482 | 2 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 168.3 | 171.4 | 170.3 | 3,341 | 5,659 | 5,458 | 2 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 166.1 | 170.1 | 163.3 | 3,329 | 5,611 | 5,340 | 2 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 179.0 | 170.1 | 164.6 | 3,294 | 5,576 | 5,340 | 2 | 0 |
```

## Millisecond widths

The millisecond arithmetic was kept at 32 bits. `OCCASION_MS`,
`SCHED_START`, `DROPPED` and the occasion number and start millisecond of a
report are 32-bit values at the register port and in the reports, and the
specification puts no limit on the start millisecond. The differences that
the sequencer and the commit checks take (fill lead, candidate gaps, record
gaps, the tail after the last window, the close) are all clamped or tested
for sign, and their operands can lie far apart: a schedule started minutes
ahead, or a history of windows left from a schedule stopped long before.
A narrower difference gives another verdict once the operands are more than
half its range apart, for example a 16-bit one after 32.8 s, so the
behaviour at the register port and in the reports would change. The replay
needs the signed 32-bit difference `m - m_r` to saturate at 65,535 ms as
specified. The widths that the specification does allow to be narrow are
already narrow (the eight-bit leads between group numbers and issued
milliseconds, the 16-bit saturated elapsed time, the 12-bit indices). The
64-bit buses are the two groups' 32-bit fields side by side. No width
named in the specification was changed, so the documents are unchanged.

## Block RAM

Row 22 holds all 52 of its DP16KD sites, and the control block's two
memories are bound there with the capture path (`doc/implementation.rst`,
Floorplan). The free sites of the device are on rows 46, 70 and 82, and a
new memory would need its own binding in `flow/floorplan.py`, which this
run did not change. The free words of the two control memories cannot take
another table either, because both ports of each are in use: the beam
shadow by host writes and by host reads with the commit copy, the active
table by the commit copy and by the fill reads. The record fields are read
every cycle at any record number by the search and the report builder, and
each read port of a LUT RAM copy serves one of them, so the records were
left in LUT RAM. The modular inverses could come from a 1,024-word table in
one DP16KD instead of the two walkers (160 sites), which would need a site
and a binding as above.

## Checks

The control unit tests (`tests/unit/control_dev/test_control_dev.py`:
lint, the inverse table, the spacing model and the Verilator scenarios)
passed at every step, 4 of 4 each time, in 336 s at `ede0f3d`, 716 s at
`9ff1ef9`, 778 s at `3c62590` and 547 s at `1d283c6` on a loaded machine.
At `1d283c6` the 16 scenario runs (10 at 21 offsets, 5 at 23 and one with
a settling override) each reported `RESULT PASS`. `make lint` passed at
`1d283c6` with no warning. `make top` passed at `1d283c6`, 44 of 44 in
3,314 s, from a clean export of the commit. It was not run at the two
commits before. `make docs` passed.

The first and third changes were also checked for equivalence in yosys
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`). `occasion_ctrl` and
`occasion_replay` of `1d283c6` were compared with those of `ede0f3d`, both
with the commit checks, numbering and inverses of `ede0f3d`, flattened and
with their memories mapped to registers. The signals were matched by name,
and all 23,920 matched bits were proved equal, the outputs among them. The
commit checks of `3c62590` and `1d283c6` were proved equal in the same way
(1,681 bits). The schedule copy and the reset pulse counters change the
registers themselves, so they rest on the argument above and on the tests.

## Not done

The control unit still takes 5,576 sites against 1,800 in the table, and the
search array 7,920 and 8,056 against 4,500. The largest items left in the
control block are the commit checks (1,624 sites), the sequencer's
millisecond arithmetic (732), the occasion records (648), the sequencer
(621), the replay (486) and the read multiplexer (332). No table was moved
into block RAM and no width was narrowed, for the reasons above. Removing
`next_start`, which is always `next_fill_ms + 1` once a schedule has been
loaded, would save about 32 sites and 32 flops, and was not tried. The
search array was not changed. The whole device was not placed and routed on
these commits, and the floorplan was not run with them.
