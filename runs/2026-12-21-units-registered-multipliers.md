# Units timed alone with registered multipliers

Every multiplier of the transforms, the engines and the front ends is now a
`multiplier` cell (MULT18X18D with registered inputs and output, commit
`c08776e`), and `async_fifo` has ready flops, a registered full compare and a
read pipeline (`649cce0`). The units were timed again on the RTL of commit
`e42ce38`, which also holds the window retire path (`e4f9207`) and the RGMII
output clear (`783a0e7`). The table below comes from one command:

    python3 scripts/ooc_units.py --out build/ooc-units

It took 6.0 min on 15 cores with 12 jobs. Each unit is synthesized alone with
`synth_ecp5 -nowidelut`, as `flow/synth.tcl` does for the whole design, and
placed and routed by nextpnr-ecp5 0.11.1 with `--out-of-context` on seeds 1, 2
and 3. Each clock is constrained at about a third above its own frequency: 150
MHz for `dsp_clk`, 164 MHz for the link clock and 166 MHz for `eth_tx_clk`.
The link group and the MAC are placed in their harnesses on the frozen pins as
before, with the forwarded clock of link A at 328 MHz so that the CLKDIVF
output is held at 164 MHz. Both FIFO configurations are timed in
`tests/unit/fifo_dev/fifo_ooc.v`, where a consumer decodes `rd_en` from the
head word. The front end reads the design's own coefficient header (third
stage of 24 taps), while the earlier runs used the 36-tap set of the front end
test. The LUTs column counts LUT sites (LUT4, two per CCU2C, six per
TRELLIS_DPR16X4), the same count as in
`runs/2026-12-21-units-out-of-context.md`.

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | LUT4 | LUTs | FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `fft_r22sdf` 2,048 forward | `clk` | 150 | 181.2 | 180.5 | 180.6 | 2,590 | 5,674 | 4,447 | 7 | 15 |
| `fft_r22sdf` 1,024 inverse | `clk` | 150 | 196.7 | 195.7 | 196.2 | 2,727 | 5,159 | 3,969 | 4 | 12 |
| `extraction` with its core | `clk` | 150 | 169.2 | 171.6 | 175.0 | 2,765 | 5,861 | 4,560 | 7 | 15 |
| `corr_engine` (engine 0, 21 offsets) | `clk` | 150 | 183.2 | 176.4 | 184.7 | 3,393 | 6,393 | 5,108 | 5 | 17 |
| `frontend` | `link_clk` | 164 | **155.1** | 167.3 | 166.2 | 1,238 | 3,526 | 3,480 | 1 | 13 |
| | `dsp_clk` | 150 | 255.2 | 234.8 | 276.5 | | | | | |
| link group on its pins | `link_clk` | 164 | **161.2** | 169.0 | **162.3** | 1,966 | 4,478 | 5,087 | 1 | 13 |
| | `dsp_clk` | 150 | 238.8 | 226.7 | 220.0 | | | | | |
| `eth_tx` with `rgmii_tx` on its pins | `clk` | 166 | 225.9 | 212.9 | 210.9 | 621 | 823 | 836 | 0 | 0 |
| same with `report_path` | `clk` | 166 | 171.6 | 170.3 | 168.3 | 835 | 1,133 | 1,301 | 1 | 0 |
| | `dsp_clk` | 150 | 228.8 | 267.4 | 229.8 | | | | | |
| `async_fifo` 35 x 16 (link to `dsp_clk`) | `wr_clk` | 164 | 253.6 | 288.4 | 256.1 | 157 | 223 | 315 | 0 | 0 |
| | `rd_clk` | 150 | 194.7 | 187.7 | 198.9 | | | | | |
| `async_fifo` 33 x 512 (`dsp_clk` to Ethernet) | `wr_clk` | 150 | 238.2 | 272.7 | 257.1 | 169 | 199 | 317 | 1 | 0 |
| | `rd_clk` | 166 | 180.9 | 169.3 | 178.6 | | | | | |
| `link_supervisor` | `clk` | 150 | 247.0 | 252.8 | 253.5 | 208 | 338 | 683 | 0 | 0 |
| | `link_clk` | 164 | 401.8 | 400.2 | 385.7 | | | | | |
| `window_rings` | `clk` | 150 | 154.8 | **142.7** | **146.8** | 829 | 895 | 719 | 40 | 0 |
| `bin_store` | `clk` | 150 | 187.5 | 192.5 | 189.4 | 1,116 | 1,116 | 616 | 16 | 0 |
| `profile_bank` (engine 0, 21 offsets) | `clk` | 150 | 168.4 | 168.4 | 172.2 | 434 | 490 | 933 | 11 | 0 |
| `profile_bank` (engine 0, 23 offsets) | `clk` | 150 | 170.2 | 171.8 | 172.2 | 451 | 507 | 991 | 12 | 0 |
| `zone_search` (21 offsets) | `clk` | 150 | 170.4 | 153.5 | 161.5 | 2,800 | 4,576 | 2,317 | 0 | 0 |
| `zone_search` (23 offsets) | `clk` | 150 | 156.6 | 161.6 | 156.5 | 2,790 | 4,566 | 2,321 | 0 | 0 |
| `merge_report` | `clk` | 150 | 185.4 | 181.9 | 177.8 | 1,001 | 1,195 | 606 | 0 | 0 |
| `search_array` (21 offsets) | `clk` | 150 | 157.2 | 157.9 | 151.8 | 5,395 | 7,571 | 6,515 | 42 | 0 |
| `search_array` (23 offsets) | `clk` | 150 | 153.0 | 153.2 | **146.6** | 5,538 | 7,714 | 6,751 | 46 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | `clk` | 150 | 158.7 | 154.8 | 157.9 | 3,968 | 5,996 | 5,300 | 2 | 0 |

Four units miss on at least one seed: the front end and the link group on the
link clock, `window_rings`, and `search_array` at 23 offsets. Every other unit
meets its target on all three seeds.

Commit `ff93581`, which registers the start decision of the engine, landed
during these runs. `corr_engine` alone was timed on it (`--units corr_engine
--out build/ooc-units/ff93581`) and meets its target at 184.6, 166.3 and 187.0
MHz, with 6,398 LUT sites and 5,110 flops.

## Before and after

The RTL of commit `21157ad`, before the two changes, was run through the same
script, so its column and the `e42ce38` column differ only in the RTL.
`rtl/multiplier.v` was copied into that tree because the file lists name it,
although nothing there instantiates it.

    git archive 21157ad rtl | tar -x -C build/ooc-units/committed
    cp rtl/multiplier.v build/ooc-units/committed/rtl/
    python3 scripts/ooc_units.py --rtl build/ooc-units/committed/rtl \
        --out build/ooc-units/before --units fft2048 fft1024 extraction \
        corr_engine frontend link_group mac_tx mac_path fifo_samples \
        fifo_reports window_rings

| Unit | Clock | Earlier record (MHz) | `21157ad` (MHz) | `e42ce38` (MHz) | LUTs (`21157ad` / `e42ce38`) | FF (`21157ad` / `e42ce38`) |
| --- | --- | --- | --- | --- | --- | --- |
| `fft_r22sdf` 2,048 | `clk` | 171.9 | 165.1 to 168.8 | 180.5 to 181.2 | 5,331 / 5,674 | 4,933 / 4,447 |
| `fft_r22sdf` 1,024 | `clk` | 168.3, 173.8 | 170.8 to 174.2 | 195.7 to 196.7 | 4,903 / 5,159 | 4,358 / 3,969 |
| `extraction` | `clk` | 163.5 | 166.6 to 170.2 | 169.2 to 175.0 | 5,521 / 5,861 | 5,046 / 4,560 |
| `corr_engine` | `clk` | 164.1 to 171.1 | 167.4 to 171.7 | 176.4 to 184.7 | 6,234 / 6,393 | 5,671 / 5,108 |
| `frontend` | `link_clk` | 173.7 to 177.6 | 176.3 to 189.7 | **155.1** to 167.3 | 3,477 / 3,526 | 3,364 / 3,480 |
| link group | `link_clk` | 170.4 to 179.2 | 166.2 to 180.9 | **161.2** to 169.0 | 4,431 / 4,478 | 4,971 / 5,087 |
| MAC | `clk` | 217.8 to 230.3 | 211.2 to 230.7 | 210.9 to 225.9 | 816 / 823 | 835 / 836 |
| MAC with `report_path` | `clk` | **153.1** to 172.3 | **155.1** to **164.3** | 168.3 to 171.6 | 1,053 / 1,133 | 1,153 / 1,301 |
| `async_fifo` 35 x 16 | `wr_clk` | not run | **163.8** to 174.8 | 253.6 to 288.4 | 170 / 223 | 199 / 315 |
| `async_fifo` 33 x 512 | `rd_clk` | not run | **90.2** to **92.0** | 169.3 to 180.9 | 140 / 199 | 202 / 317 |
| `window_rings` | `clk` | 167.8 | **144.5** to 152.4 | **142.7** to 154.8 | 882 / 895 | 711 / 719 |

The earlier record used other synthesis options for some units, one to four
seeds, and the 36-tap front end, so only the two `21157ad` and `e42ce38`
columns compare directly. With the products taken from the multiplier's own
output register, the worst seed gains 15 MHz on the 2,048-point transform, 25
MHz on the 1,024-point transform, 3 MHz on `extraction` and 9 MHz on the
engine. The flop count of these units falls by 389 to 563, because the operand
and product registers are now inside the blocks, and their LUT sites rise by
159 to 343. The FIFO read pipeline lifts the report FIFO read side of the
harness from 90 MHz to at least 169 MHz, and the MAC with `report_path`, which
missed on every seed before, now meets on all three.

## Misses

The front end and the link group miss on the same path, which is unchanged by
either commit. It runs from the stage-3 slot and phase registers through the
choice decode and the tap multiplexer into `far_operand` (seven LUTs, 1.65 ns
of logic). Its routing ranges from 4.0 ns to 4.8 ns over the seeds of both
commits, so its fmax depends on placement. The only difference between the two
front end netlists is the FIFO, whose extra flops move the placement. The
third stage has 24 taps on two multipliers, so each operand picks one of six
words. A fix is to decode the choice one cycle early into a registered one-hot
select.

```
Info: Critical path report for clock 'link_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source stage3.active_LUT4_B_Z_TRELLIS_FF_CE_2.Q
Info:      logic  0.18  3.99 Source stage3.multiplier[0].coef_operand_TRELLIS_FF_Q_5_DI_LUT4_D_1_Z_LUT4_Z.F
Info:    routing  0.98  4.97 Net stage3.multiplier[0].coef_operand_TRELLIS_FF_Q_5_DI_LUT4_D_1_Z[2] (45,6) -> (37,4)
Info:      setup  0.00  6.45 Source stage3.multiplier[0].far_operand_TRELLIS_FF_Q_5.DI
Info: 1.65 ns logic, 4.79 ns routing
ERROR: Max frequency for clock 'link_clk': 155.11 MHz (FAIL at 164.02 MHz)
```

`window_rings` misses in both commits, so the retire path is not the cause.
The path is the fill-level check `fits` of a group (the registered level plus
last cycle's and this cycle's pushes against 4) into the clock enables of the
queue, nine LUTs deep. The earlier record gave 167.8 MHz on one seed.

```
Info:   clk-to-q  0.40  0.40 Source group[0].pushed_q_TRELLIS_FF_Q.Q
Info:    routing  0.32  3.69 Net group[0].fits (40,5) -> (40,5)
Info:      setup  0.00  7.01 Source group[0].queue[3]_TRELLIS_FF_Q_6.CE
Info: 2.02 ns logic, 4.99 ns routing
```

`search_array` at 23 offsets gives the same three figures as the earlier
record to 0.1 MHz. The earlier record put the seed 3 miss down to the block
RAM output, but the path logged here runs from `ncs` in `zone_search` through
the zone decode into the synchronous reset of `shifts`.

```
Info:   clk-to-q  0.40  0.40 Source search.ncs_TRELLIS_FF_Q_8.Q
Info:      logic  0.18  4.25 Source search.pass_LUT4_C_Z_LUT4_D_Z_LUT4_Z_6_D_LUT4_Z.F
Info:      setup  0.29  6.82 Source search.shifts_TRELLIS_FF_Q_9.LSR
Info: 1.76 ns logic, 5.06 ns routing
```

None of these fixes is made. Wide-LUT mapping is not a general remedy. With
wide LUTs on the same commit, the front end reaches 183.5 to 189.4 MHz, the
link group 174.4 to 182.0 MHz and `window_rings` 155.7 to 172.6 MHz, but
`search_array` misses at 23 offsets on all three seeds (145.3 to 148.3 MHz)
and at 21 offsets on seed 1 (147.5 MHz), and `corr_engine` misses on seed 3
(138.5 MHz).

    git archive e42ce38 rtl | tar -x -C build/ooc-units/e42ce38
    python3 scripts/ooc_units.py --widelut --rtl build/ooc-units/e42ce38/rtl \
        --out build/ooc-units/widelut

## Again on 38008ae

`make ooc` on commit `38008ae` (6.8 min, exit 1), after the tap choice of
the front end was decoded a cycle early, the link reset moved to a primary
clock network, and the window rings, extraction, zone search and control
gained the registers listed in `runs/2026-12-21-dsp-paths`. Units whose
figures changed:

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- | --- |
| `extraction` with its core | `clk` | 150 | 181.7 | 171.6 | 177.1 |
| `frontend` | `link_clk` | 164 | 193.2 | 194.7 | 189.7 |
| link group on its pins | `link_clk` | 164 | 175.7 | 184.8 | 188.0 |
| same with `report_path` | `clk` | 166 | 184.0 | 171.8 | 173.9 |
| `window_rings` | `clk` | 150 | **134.7** | **142.5** | **135.9** |
| `zone_search` (21 / 23 offsets) | `clk` | 150 | 171.7 / 171.2 | 170.5 / 167.9 | 160.3 / 157.1 |
| `search_array` (21 offsets) | `clk` | 150 | **143.3** | 153.1 | 157.0 |
| `search_array` (23 offsets) | `clk` | 150 | **145.1** | 151.8 | **142.3** |
| control | `clk` | 150 | **149.1** | 152.0 | 155.2 |

The front end and the link group now meet 164 MHz on every seed. Four units
miss. `window_rings` misses on the queue fill check (`first_push` or
`second_push` through the fill sum into the enables of the queue entries,
7.4 ns), which none of the changes touched; its placement moved with the
registered FIFO head. `search_array` misses on the profile RAM output, read
without its output register (4.26 ns clock-to-out), into a word register
29 to 58 columns away. Control misses by 0.9 MHz on seed 1 in the schedule
check's candidate index.

## Not run

- Paths between clocks. nextpnr does not time the FIFO pointers, the
  synchronizers and the handshakes, and it reports no hold.
- The RGMII pins. `clk90` of the MAC harness clocks only the TXC output
  register, so no fabric path is timed on it, and the pin timing is not
  analysed.
- Link group B on the bank 2 pins, `corr_engine` at 23 offsets and engines
  other than engine 0, and the front end with the 36-tap test set.

The script exits with 1 when a target is missed and with 2 when a run cannot
be judged: a missing source, a failed or timed-out tool run, a log or report
without the routed fmax of an expected clock, or a source that changed during
the run. Each case was planted once in a copy (a deleted source, a syntax
error, a 3 s time-out, a log with its fmax lines removed, a deleted report and
a source edited during a run), and each was reported as a failure.
