# Data path registers without reset

The DSP reset now leaves its synchronizer through one flop per unit in
general routing, so every reset pin of a unit hangs on one routed net. At
`6e03890` the branch of each correlation engine reached 559 pins, the
extraction 424 and the flash bridge 587, and placement showed these nets
crowding the engine rows. Many of the pins were data registers whose value
after a reset is never looked at before it is written again, such as the
35-bit register delay line of the transform's second-last butterfly, the
accumulation word of each engine and the command fields of the flash bridge.

The reset was taken off every such register in the correlation engine, the
root generator, the transform, the extraction, the window rings, the bin
store and the flash bridge. The registers moved to always blocks without the
reset term, so that the reset also leaves their enable logic. Every state
machine, valid and busy flag, pointer, counter that sets a frame position or
a delay, and every host register keeps its reset.

## Registers without reset

| Register | Bits per instance | Why no reset is needed |
|---|---:|---|
| `fft_delay` register chain (engine `levels[8]`, extraction `levels[9]`) | 35 | a reset `written` flag per chain word gives `primed`, so the butterfly ignores the flag bit until the chain has been written once after reset, as a memory line does with `filled` |
| `corr_engine` `acc_addr`, `acc_power`, `acc_slot`, `acc_first`, `acc_record` | 35 | loaded with `power_valid_6`, the profile bank reads them only with `acc_valid`, and `acc_end` follows a valid word |
| `corr_engine` `occ_end_record` | 2 | loaded with `occ_end` |
| `root_gen` `phase`, `delta`, `delta_less`, `phase_out` | 41 | `start` loads them at count 0 of every transform, and `ref_valid` is reset |
| `extraction` `ring_stream`, `ring_block`, `ring_sample` | 17 | loaded when a valid window is taken, read only while `feeding` (reset) and qualified by `feed_valid` |
| `extraction` `chosen_stream`, `claim_*`, `complete_stream`, `flight` write | 13 | loaded with the choice, `claim`, `complete` or the first fed sample |
| `bin_store` `bins_record`, `bins_valid`, `bins_last_rep` | 32 | loaded with `claim`, read by the scheduler only once `bins_ready` is set |
| `window_rings` `count`, `count_last`, `count_overwrite` | 13 per group | cleared while `active` (reset) is low and read only with `active` or `start` |
| `flash_bridge` `opcode`, `command_address`, `data_left`, `data_index`, `fetch_index`, command flags | 75 | loaded at `take`, read only by the command that follows |
| `flash_bridge` `shift`, `miso_bit`, `rx_byte`, `rx_index`, `data_last` | 26 | written in WAIT and SHIFT before the bits reach `flash_mosi`, `rx_valid` or `rx_to_buffer` (all reset) |
| `flash_bridge` `crc`, `fetch_word` | 64 | `take` restarts the CRC and raises `fetch_pending` |
| `flash_bridge` `request_opcode`, `request_status`, rule results | 13 | read only with a request rule bit, which is reset and rises two cycles after reset at the earliest |
| `flash_bridge` `host_stage_read`, `port_stage_read`, `buffer_read` | 96 | reach `unit_rdata` only through `buffer_selected` and `recent_selected`, which are reset and loaded with them |

The job fields, hypothesis arithmetic and issue counters of the engine
(`stream`, `root_v0`, `shift`, `count`, `address_count` and the rest) had no
reset before, but sat in the reset block, so the reset reached their enables.
They now sit in a block of their own.

Some registers keep their reset on purpose. The sweep mask `kept` of the
flash bridge is read in the first cycle after reset. `register_read` keeps
its reset, because `unit_rdata` is ORed with the other register units and
must read zero until the bridge is read (the bridge testbench checks it from
the first cycle). `CRC_EXPECT`, `CRC_RESULT` and the other host registers
reset to zero as the interface specification states. The butterfly counts,
twiddle positions and exponents and the delay line addresses set the frame
position and the delay, and a wrong start value would never recover, so they
keep theirs, as does `last_count` of the engine, which the last-stream
decision reads.

## Reset pins

The counts are from `synth_ecp5 -nowidelut` as `scripts/ooc_units.py` runs
it. A reset pin is a TRELLIS_FF whose LSR is the `rst` port, or a LUT4
input driven by it. yosys also maps some data clears (for example the
padding zero of the engine operands) onto LSR, and those are not counted.

| Unit | FF with LSR on `rst`, `6e03890` | after | LUT inputs on `rst`, `6e03890` | after | Reset pins, `6e03890` | after |
|---|---:|---:|---:|---:|---:|---:|
| `corr_engine` (engine 0, 21 offsets) | 546 | 433 | 13 | 11 | 559 | 444 |
| `extraction` | 417 | 381 | 7 | 4 | 424 | 385 |
| `flash_bridge` | 575 | 301 | 12 | 10 | 587 | 311 |

What is left on the engine branch is mostly the transform's counters and
delay line addresses (about 200 pins), `busy`, `last_count` and `slot_hot`.

## Checks

`make lint` is clean. The unit tests of the changed files pass:
`tests/unit/test_engine.py`, `test_transform_core.py` and
`test_extraction_path.py` (42 passed) and `test_flash_bridge.py` (28 passed,
after the fix below).

The development benches of these files were run as well.
`tests/unit/extraction_dev` and `tests/unit/flash_dev` pass (27 passed, with
`PYTHONPATH=model`), and `run.py root_gen` in `tests/unit/engine_dev` matches
6,712 outputs. `run.py engine --fft rtl` fails with `X 74032 slot 3 started
while busy`, and it fails the same way at `6e03890`. Its log of every start,
stall, accumulation word and occasion end (90,365 lines) is identical before
and after the change, so the engine computes exactly what it did. The check
flags a first accumulation that starts one cycle after a random `slot_busy`
pulse rises, which the engine's one-cycle `slot_busy` register allows.

The first version also took the reset off `register_read`. The bridge
testbench failed 13 cases with `unit_rdata xxxxxxxx after a read of 7fff`,
because the word is driven before the first read. `register_read` got its
reset back.

Out of context (`scripts/ooc_units.py --out build/ooc-dp --units corr_engine
extraction bin_store window_rings flash_bridge --seeds 1 2 3 --jobs 2`,
7.3 min) every unit meets 150 MHz on every seed. The same run on the RTL of
`6e03890` (`--rtl`, one job, 12.7 min) gives the left half of the table. A
unit alone sees none of the congestion of the full device, so the spread
between seeds is larger than the change.

| Unit | Seed 1, `6e03890` | Seed 2 | Seed 3 | Seed 1, after | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|---:|---:|
| `extraction` with its core | 184.3 | 184.0 | 169.2 | 170.9 | 177.6 | 177.1 |
| `corr_engine` (engine 0, 21 offsets) | 194.6 | 192.0 | 188.3 | 191.2 | 180.5 | 179.4 |
| `window_rings` | 180.6 | 197.8 | 197.0 | 198.5 | 187.6 | 197.1 |
| `bin_store` | 189.4 | 187.3 | 187.3 | 189.4 | 187.5 | 189.0 |
| `flash_bridge` | 186.6 | 185.1 | 179.6 | 185.0 | 183.0 | 190.9 |

`make top` passes all 45 tests in 42.5 min (`TOP_TB_JOBS=2`), the 23 cases
among them. The cases run in Verilator with `+verilator+rand+reset+2`, so a
register that is read before it is written would give a report that differs
from the model. The four-state run (`test_x_check`, Icarus) passes, in
`make top` and on its own:

    x_check: 0 unknown values in 16463 checks of the control outputs
    x_check: pass

The routed full device was not rebuilt, so the effect on the congestion of
the engine rows is not measured here.
