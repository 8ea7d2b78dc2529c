# Release 1.3 from clean checkouts of 0a0d30f

Release 1.3 covers both grids on the same pins. Each grid was run in its
own fresh clone of `0a0d30f` with an empty build folder and the Python
packages of `.ci/run` in `build/venv`, side by side on the 15 cores and
47 GB of one machine:

    make release JOBS=10 PYTHON=build/venv/bin/python           # 21 offsets, started 22:39 UTC
    make release-grid OFFSETS=23 PYTHON=build/venv/bin/python   # second clone, started 22:39 UTC

`0a0d30f` has the RTL of run 11 of `runs/2026-12-23-closure-2/`
(`31b6604`). It sets the release number to 1.3 and runs the loss run
under `nice`, so that the place and route seeds beside it keep their
processors within their wall-clock limit. Seed 3, the only seed of run 11
that met every clock at both grids, is the committed seed. Every seed that
finished routing gave the clock figures of run 11, the three seeds that
turned upward in run 11 did so again, and the placement pictures of seed 3
drawn from the release's routed netlists are byte for byte those of run 11.

## Place and route

`make pnr` (static placer, router2 with the timing-driven rip-up, seeds
stopped after 90 minutes), MHz:

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Setup, hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 3 | 115.77 | 142.73 | 135.98 | 121.95 | 149.23 | 175.96 | met, met |
| 21, 2 | 111.84 | 135.61 | 128.24 | 125.28 | 141.78 | 158.73 | `dsp_clk` missed |
| 21, 1 | - | - | - | - | - | - | stopped at 90 min, router iteration 104, overuse 12,879 wires |
| 21, 4 | - | - | - | - | - | - | stopped at 90 min, router iteration 596, overuse 5,502 wires |
| 23, 3 | 115.10 | 132.89 | 140.98 | 117.50 | 150.94 | 177.27 | met, met |
| 23, 4 | 112.26 | 127.36 | 129.55 | 125.98 | 147.43 | 183.82 | `dsp_clk` missed |
| 23, 1 | 110.85 | 147.19 | 129.87 | 112.15 | 141.64 | 181.13 | `dsp_clk` missed |
| 23, 2 | - | - | - | - | - | - | stopped at 90 min, router iteration 114, overuse 12,869 wires |

Targets: `dsp_clk` 112.51 (nextpnr's rounding of 112.5), links 122.94,
`sdram_clk` 100, Ethernet 125. No allow-fail or allow-unconstrained option
is used. Both runs end with

    pnr: setup and hold not met on the committed seed and at least one other

so the release bar is not met at either grid. The committed seed 3 meets
every clock at both grids, and each other seed misses `dsp_clk` by 0.02 to
0.13 ns or was stopped while its overuse rose with the failing arcs of the
timing-driven rip-up. nextpnr exits with an error on a missed clock, so the
hold of those seeds is not judged. The golden build of seed 3 meets every
clock at both grids (`pnr: setup and hold met on seed 3`), with the same
figures as the primary.

The smallest margin of each seed on `dsp_clk`, from the figures above:

| Grid | Seed 3 | Seed 1 | Seed 2 | Seed 4 |
| --- | --- | --- | --- | --- |
| 21 | +250 ps | not routed | -53 ps | not routed |
| 23 | +200 ps | -133 ps | not routed | -20 ps |

Every other clock of the routed seeds has more than 250 ps. The committed
seed's closest endpoints (`make endpoints`):

    21 seed 3  dsp_clk  8.638  bin_memory -> engines.engine[0].unit.bin_word DI
    23 seed 3  dsp_clk  8.688  search.search.bin DI (8 endpoints)
                        8.498  occasions.hz_ahead DI
    23 seed 1  dsp_clk  9.021  search.search -> residual[2].bank[0].pop_copy M
                        8.948  registers -> flash_update.register_read DI
                        8.886  bin_memory -> engines.engine[0].unit.bin_word DI
    23 seed 4  dsp_clk  8.908  search.search.update_valid DI (12 endpoints)

Synthesis: 38,593 LUT4 and 60,834 flip-flops at 21 offsets, 39,287 and
61,655 at 23; after packing 70,169 and 71,711 of 83,640 logic cells (83
and 85%), 152 of 208 DP16KD and 109 of 156 MULT18X18D.

![placement at 21 offsets, seed 3](../2026-12-23-closure-2/placement-31b6604-21-seed3.png)
![placement at 23 offsets, seed 3](../2026-12-23-closure-2/placement-31b6604-23-seed3.png)

## After routing

| Check | 21 offsets | 23 offsets |
| --- | --- | --- |
| `make crossings` | 0 errors | 0 errors |
| `make crossing-delays`, seed 3 | 1,942 crossing bits, 0 failed | 1,942 crossing bits, 0 failed |
| `make endpoints` | seed 3 listed; seed 2 refused (`eth_tx_clk` worst path 6.867 ns here, 7.053 ns by nextpnr), seeds 1 and 4 have no routed delays, so it fails | seeds 3, 1 and 4 listed, then fails because the stopped seed 2 has no routed delays |
| `make hold`, seed 3 | smallest 0.359 ns, 248 endpoints short of the assumed skew of their class, fails | smallest 0.317 ns, 259 endpoints short of the assumed skew of their class, fails |
| `make flash-image` | primary and golden of seed 3, 2,280,061 bytes each, identities read back (release 1.3, commit 0a0d30f0, grid 21), check passes | primary and golden of seed 3, 2,280,061 bytes each, identities read back (release 1.3, commit 0a0d30f0, grid 23), check passes |

The hold endpoints short of the skew are of the kinds in
`runs/2026-12-23-hold-slack.md`, in neighbouring tiles on either side of a
row branch boundary, against the assumed 0.5 ns. `eth_rx_clk`,
`eth_tx_clk` and the reference clock cover their skew:

    $glbnet$dsp_clk      98956   97409     0.317  FAIL, 174 endpoints below the skew of their class     (23)
    $glbnet$link_clk[0]  14205   13729     0.359  FAIL, 48 endpoints below the skew of their class      (23)
    $glbnet$link_clk[1]  14205   13729     0.359  FAIL, 33 endpoints below the skew of their class      (23)
    $glbnet$sdram_clk     6039    5860     0.359  FAIL, 4 endpoints below the skew of their class       (23)
    $glbnet$dsp_clk      94441   92906     0.359  FAIL, 154 endpoints below the skew of their class     (21)
    $glbnet$link_clk[0]  14205   13729     0.359  FAIL, 40 endpoints below the skew of their class      (21)
    $glbnet$link_clk[1]  14205   13729     0.359  FAIL, 50 endpoints below the skew of their class      (21)
    $glbnet$sdram_clk     6039    5860     0.359  FAIL, 4 endpoints below the skew of their class       (21)

## Other checks

`make test` passed in both clones: 263 model, 109 host module, 53 pin,
101 flow, 400 unit and 44 top-level tests, the document and lint checks,
the synthesis and pack of the grid, and the seven planted faults of
`tests/mutants.csv`, each caught.

Results that do not depend on the grid, from the 21-offset clone:

| Step | Result |
| --- | --- |
| `make loss` | one run of all seven configurations, 121 minutes with 10 jobs at low priority; every one meets 0.5 dB on detection, `step1` on timing-correct detection too (table below) |
| `make ooc` | every unit a third above its clock on seeds 1 to 3 except two runs of the search array: 145.10 MHz at 21 offsets on seed 3 (171.2 and 158.2 on seeds 1 and 2) and 147.58 at 23 offsets on seed 1 (152.4 and 151.3), against 150; the MAC transmit path with the report path reaches 174.1 to 182.5 against 166; 7.6 minutes |
| `make smoke` | 23 passed in 79 minutes with two netlist builds at a time: `a_preambles` on the 21-offset netlist and `v_uneven_queues` on the 23-offset netlist give the reports and frames of their RTL runs, the inverted extraction LUT gives no reports and is caught, and the search fault delays the reports by 13 us (1.110 against 1.097 ms) and is caught |
| `make coverage` | 97.6% of 6,088 RTL lines (target 90%), lowest `prach_top.v` 85.7%, `lane_check.v` 89.1% and `fft_twiddle.v` 89.9% |
| `make long` | 20 reports equal to the model at 23 offsets, worst latency 1.162 ms (limit 2 ms), 96 transforms in the busiest millisecond, 960 readout datagrams equal at 50.2 MB/s of SDRAM reads, `DROPPED` unchanged, no SDRAM model error; 7.9 minutes |
| `make rate-sdram` | 853 ms in 19.5 minutes, verdict pass: capture 81.92 MB/s, readout reads 49.74 MB/s, refresh 3.59 MB/s, 135.25 of 280 MB/s, worst capture FIFO fill 116 of 1,024, worst row wait 6.7 us, 41,440 datagrams (41,280 equal, 160 flagged near the ring edge), no SDRAM model error |

| Configuration | Loss on detection, dB (95% interval) | Timing-correct detection | Wall time |
| --- | --- | --- | --- |
| `step1` | 0.000 (-0.103 to 0.049) | loss 0.000 dB (same interval) | 1,362 s |
| `reference` | 0.041 (-0.172 to 0.110) | not reached by the floating-point model (0.025 at -19 dB) | 783 s |
| `ncs26` | 0.000 (-0.046 to 0.070) | not reached (0.309 at -19 dB), 31.0 entries of other preambles per trial at -19 dB | 774 s |
| `repetitions1` | 0.000 (-0.057 to 0.170) | not reached (0.023 at -17.5 dB) | 639 s |
| `offsets23` | 0.000 (-0.073 to 0.073) | not reached (0.017 at -19 dB) | 424 s |
| `repetitions4` | 0.000 (-0.047 to 0.038) | not reached (0.018 at -22 dB) | 766 s |
| `repetitions16` | 0.014 (-0.040 to 0.193) | not reached (0.023 at -25.5 dB) | 2,523 s |

No profile bin or correlation output saturated in any trial. The figures
equal those of `runs/2026-12-23-loss-timing.md`, as the model is unchanged.

The out-of-context miss of the search array is the round-robin drain of
its eight candidate queues: from a queue's `single` flag through the
eligibility, the lowest-set-bit pick over eight queues and the queue's
`pop` to each bank's `pop_copy`, nine LUT levels in 6.89 ns (1.65 ns of
logic). It is the same path that ends the worst `dsp_clk` path of seed 1
at 23 offsets on the full device.

## Memory and time

`scripts/memory_log.py` logged the machine's memory in both targets. The
peak was 26.4 GiB of 47 GB in use at 23:39 UTC, 60 minutes after the start,
while both targets placed and routed their four seeds and the golden image
beside the loss run; the four largest processes then were nextpnr-ecp5 at
2.3 to 3.4 GiB. No step ran short of memory, and the netlist smoke test
ran its builds two at a time without a failure. `make release-grid
OFFSETS=23` ended after 122 minutes and `make release` after 227 minutes,
both with exit status 2. The place and route seeds took the 90 minutes of
their limit, since three seeds were stopped by it, and the netlist smoke
test took 79 minutes beside the coverage run.

## Failed, skipped or not run

- The release bar is not met at either grid (Place and route), and `make
  hold` fails at both against its assumed skew figures.
- `make ooc` missed on two runs of the search array (Other checks).
- `make endpoints` fails at both grids, because the stopped seeds have no
  routed delays, and at 21 offsets it refused seed 2, whose `eth_tx_clk`
  worst path by its own analysis (6.867 ns) differs from nextpnr's
  (7.053 ns), as in runs 8 and 11. The cause of that difference was not
  looked into.
- Hold was not judged on the seeds that missed or were stopped.
- The ECP5 data sheet's skew figures were not at hand, so the hold verdict
  rests on assumed figures, as before.
