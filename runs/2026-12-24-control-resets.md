# Resets of the control block's data registers

The `dsp_clk` reset now leaves its synchronizer through one flop per unit in
general routing, so the branch of the control block is an ordinary net. Most
of its load were data registers that nothing reads before they are written
again. Out of context, 4,003 of the unit's 5,340 flops took their LSR from
`rst`, and 43 more took it on the clock enable because they sat in the else
branch of a reset block without a reset value of their own. Such a flop
mapped as a plain TRELLIS_FF once it carries no reset, with neither its LSR
nor its CE pin in use.

## Change

Every data register whose value after a reset cannot reach a register read,
a control decision or an output before it is written again was moved to an
always block without the reset term. The reset stays on every state
machine, valid, busy and pending flag, pointer and counter, on every host
register (the interface specifies that every register resets to zero, and
the network, readout, lane, schedule and sequence registers feed their units
directly), on `horizon` and `occasion_ms`, and on the fill pointer
(`next_q`, `next_index`, `next_start`, `next_fill_ms`). A one-bit decision
was left with its reset where its saving was a single pin.

| Register | Bits | Written before its first read by |
|---|---:|---|
| `hist_last_ms`, `hist_delay` | 128, 48 | the shift at each record fill, together with `hist_valid`. The retune choice and the snapshot test `hist_valid` first |
| `commit_check.snap_last_ms`, `snap_delay` | 128, 48 | the snapshot, together with `snap_valid`, which gates `cand_skip` |
| `act_period`, `act_last`, `act_sequence` | 11, 4, 64 | the commit load that sets `schedule_running`. The fill runs only while it is set |
| `issued_ms` | 64 | `SQ_ACT`, with `issued_valid`. `take_ms` is copied only while `arm_held`, which is set in the same write |
| `take_record`, `take_last`, `take_ms`, `lost_record`, `lost_last` | 4, 2, 16, 4, 2 | the take or loss of an arm, with `take_pending` or `lost_pending` |
| `cur_freq`, `cur_drift`, `cur_retune_ms`, `cur_retune_index`, `cur_seq` | 64, 64, 64, 24, 16 | `SQ_ISSUE`, with `cur_valid`. The replay zeroes frequency and drift of a group without it, and the sequence compare skips |
| `retune_freq`, `retune_drift`, `retune_n_apply`, `guard_index` | 64, 64, 24, 24 | `SQ_ISSUE`, with `retune_req` and `guard_valid`. The link supervisor takes the words at the request only |
| `arm_delay`, `arm_record`, `arm_last`, `arm_stream_valid` | 24, 4, 2, 8 | the arm, with `arm_valid` and `arm_held` |
| `retire_record`, `retire_last` | 4, 2 | every cycle of `SQ_ACT` and `SQ_EVENT_ACT`, the only states that set `retire_valid` |
| `root0`, `root1`, `inverse_target` | 10, 10, 2 | table word 3, with the inverse start. The walkers read them at start and done |
| `hz_source`, `hz_present`, `hz_ahead` | 32, 1, 1 | steps 0, 3 and 6 of the horizon pass, read from step 1 |
| fill pipeline (`fill_beam`, `fill_reps`, `fill_delay`, `fill_last_ms`, `fill_tail`, `fill_delta`, `fill_tune`, `fill_late`) | 101 | the fill state or table word ahead of the state that reads each |
| `fill_ahead`, `fill_now` | 2 | every cycle. Read in `SQ_FILL_TEST` only while the schedule runs |
| `close_word`, `close_word_slot`, `close_slot`, `close_due` | 37 | close steps 0 and 1. The close acts from step 2 |
| `prep_lead`, `prep_now_next`, `prep_issued_next`, `prep_seq`, `grp_next_ms` | 80, 32 | `SQ_PREP` and `SQ_PREP_TEST`, ahead of the scan |
| `scan_id`, `scan_reps`, `scan_win` | 39 | each scan step. The found flags count only with `found_step`, which `scan_step` sets from the same step |
| found flags, `beam_quarter`, `beam_pick`, `next_beam`, `fill_shift` | 45 | every cycle. These had no reset value and were only taken out of the reset block |
| `numbering.group_ms` | 64 | the first marker of the group, which sets `numbered`. Capture, the horizon and the replay read it only with `numbered` |
| `numbering.next_a`, `next_b`, `step_value`, `step_lead`, `apply_value`, `apply_ahead` | 161 | every cycle, read with `step_mark` and `apply_mark` |
| `commit_check.base_ms`, `first_gap`, `first_now`, `first_offset`, `period_next`, `range_bad` | 90 | the state before the one that reads each |
| `commit_check.div_quot`, `div_rem`, `div_den` | 55 | the entry to the division |
| `commit_check.cand_q`, `cand_start`, `cand_gap`, `rec_gap_q`, `rec_ms`, `cand_beam`, `cand_ok` | 165 | `ST_FIRST`, `ST_INDEX`, `ST_OFFSET`, `ST_CAND_GET` and `ST_CAND_PAIR` |
| `commit_check.first_occasion`, `first_start_ms` | 64 | the accepted candidate. A stop commit reaches `ST_APPLY` without them, and neither its status nor the controller (`apply_halt`) reads them |
| pair and record unit operands (`fetch_beam`, `beam_b`, `ok_b`, `delay_a`, `delay_b`, `delay_c`, `reps_a`, `reps_c`, `pair_gap`, `back_gap`, `pair_delta`, `back_delta`) | 89 | the state ahead of each read. The verdicts are taken after the four hold cycles |
| `commit_check.stage_addr`, `stage_data` | 40 | the copy tag, with `stage_we` |
| beam field checks and preamble mask (`field_ok`, `ncs_hold`, `low_*`, `high_*`, `mask_*` except `mask_step`) | 121 | beam words 0 to 9 in order and the mask steps. `beam_ok` takes the result at step 9 |
| `replay.freq`, `drift`, `delta`, `index`, `delta_ms`, `index_samples`, `elapsed_raw`, `acc_high`, `acc_low` | 237 | `IDLE` and each step ahead of the next |
| `replay.replay_freq`, `replay_drift` | 64, 64 | `SUM`, with `replay_valid` |
| modular inverse `inverse`, `step`, `step_less`, `product`, `count` (two walkers) | 102 | the start. `inverse` is read only with `done` |
| register file `read_group`, `read_word`, `unit_word`, `bus_rdata` | 224 | every read loads all four groups at its strobe, and `bus_rdata` is loaded in the read's last cycle only |
| SPI port `shift_in`, `read_hold`, `read_shift`, `bus_wdata` | 127 | the frame's own bits, before the address decode and before `bus_we`. Read data leaves only with the read bit |

Constant bits of these registers are removed by synthesis, so the netlist
counts below are lower than the sum of the widths.

In `occasion_check.v` the record rule is now evaluated in a continuous
assignment (`record_ok`) that feeds `unit_record`. With the call to
`record_check` left inside the clocked block, the control testbench under
Verilator 5.046 failed the `reject` scenario at both grids and `transition`
at 23 offsets. A trace showed `unit_record` cleared while `back_delta` and
`delay_c` held the same values as in the passing run, and the function
called on those values returned 1. Restoring the old `occasion_check.v`
alone also passed. The cause was not traced further.

## Results

The control unit was synthesized as `scripts/ooc_units.py` does it. A pin
was counted as a TRELLIS_FF whose LSR is the `rst` port, or a LUT4 input
driven by it.

| Figure | Before (`6e03890`) | After |
|---|---:|---:|
| TRELLIS_FF with LSR from `rst` | 4,003 | 1,174 |
| of which occasion control | 3,127 | 594 |
| of which register file | 721 | 551 |
| of which SPI port | 155 | 29 |
| TRELLIS_FF with CE from `rst` | 43 | 0 |
| LUT4 inputs from `rst` | 88 | 87 |
| Reset pins, LSR and LUT | 4,091 | 1,261 |
| TRELLIS_FF with any LSR (including `por_rst`) | 4,259 | 1,630 |
| LUT4 | 3,294 | 3,266 |
| TRELLIS_FF | 5,340 | 5,340 |

Timed out of context with `scripts/ooc_units.py --out build/ooc-control
--units control --seeds 1 2 3`, the unit met 150 MHz on every seed at 175.3,
166.8 and 173.9 MHz, against 179.0, 170.1 and 164.6 MHz for the same
sources at `1d283c6` in the record of the control block's LUT sites. The
run used `--jobs 1` to keep within the machine's share, which changes only
the order of the seeds. The worst
path of seeds 1 and 3 is the register file's EBR read into `ram_data`, as
before. On seed 2 it is now the clock enable of the retune words:

```
Info:   clk-to-q  0.40  0.40 Source occasions.grp_TRELLIS_FF_Q.Q
Info:    routing  2.14  3.76 Net occasions.act_issue_LUT4_D_Z[1] (26,18) -> (61,13)
Info:    routing  2.06  5.99 Net occasions.act_issue_LUT4_D_Z_LUT4_D_Z (61,13) -> (29,20)
Info:                          Sink occasions.guard_index[1]_TRELLIS_FF_Q_3.CE
Info: Max frequency for clock 'clk': 166.83 MHz (PASS at 150.01 MHz)
```

The checks were run on the changed tree.

| Check | Result |
|---|---|
| `make lint` | passes |
| `tests/unit/control_dev` (lint, inverse table, spacing model, scenarios at 21 and 23 offsets and a 300-sample settling) | 4 passed |
| `make top` with `TOP_TB_JOBS=3` | 45 passed in 30 min, of which 23 cases run with `+verilator+rand+reset+2` against the model |
| `test_x_check` (Icarus, four-state) | `x_check: 0 unknown values in 16463 checks of the control outputs` |

The control scenarios failed once before the `record_ok` change (`reject`
at both grids with 4 errors each, `transition` at 23 offsets with 2), and
that first top-level run was stopped.

## Not changed or not run

`mdio_master.v` still resets its 63-bit frame shift register, which is loaded
at each start and read only while busy. It was left because the top-level run
was already under way. The full design was not placed and routed, so the
routed reset net of the control block in the whole device was not measured.
Of the unit tests only the control tests were run (`make unit`, `synth` and
`pack` were not).
