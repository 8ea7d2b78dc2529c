# Release 1.2 from clean checkouts of 4720637

Release 1.2 covers both grids on the same pins. Each grid was run in its
own fresh clone of `4720637` with an empty build folder and the Python
packages of `.ci/run`, side by side on the 15 cores:

    make release JOBS=10                 # 21 offsets, started 11:52 UTC
    make release-grid OFFSETS=23         # second clone, started 11:52 UTC

`4720637` differs from the RTL of run 6 of `runs/2026-12-23-closure/` only
in its identity stamp, and the seeds placed and routed exactly as in that
run. Seed 1 is the committed seed.

## Place and route

`make pnr` (static placer, router2 with the timing-driven rip-up, seeds
stopped after 90 minutes), MHz:

| Grid, seed | `dsp_clk` | link A | link B | `sdram_clk` | `eth_tx_clk` | `eth_rx_clk` | Setup, hold |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 21, 1 | 113.68 | 134.84 | 137.99 | 129.00 | 153.82 | 164.12 | met, met |
| 21, 3 | 111.62 | 124.53 | 142.33 | 129.77 | 126.58 | 171.91 | `dsp_clk` missed |
| 21, 2 | 112.35 | 149.03 | 123.84 | 113.93 | 151.26 | 175.35 | `dsp_clk` missed |
| 21, 4 | 112.38 | 131.27 | 133.21 | 117.66 | 158.60 | 175.84 | `dsp_clk` missed |
| 23, 1 | 113.77 | 137.06 | 123.96 | 124.36 | 149.34 | 175.10 | met, met |
| 23, 3 | 111.91 | 133.98 | 137.34 | 124.92 | 153.19 | 171.88 | `dsp_clk` missed |
| 23, 2 | - | - | - | - | - | - | stopped at 90 min, router iteration 220, overuse 13,836 wires |
| 23, 4 | - | - | - | - | - | - | stopped at 90 min, router iteration 103, overuse 16,748 wires |

Targets: `dsp_clk` 112.51 (nextpnr's rounding of 112.5), links 122.94,
`sdram_clk` 100, Ethernet 125. No allow-fail or allow-unconstrained option
is used. Both runs end with

    pnr: setup and hold not met on the committed seed and at least one other

so the release bar is not met at either grid: the committed seed 1 meets
every clock at both grids, and the three others miss `dsp_clk` by 0.01 to
0.07 ns or did not converge. nextpnr exits with an error on a missed clock, so the
hold of those seeds is not judged. The golden build of seed 1 met at both grids
(`pnr: setup and hold met on seed 1`).

Synthesis: 38,640 LUT4 and 60,533 flip-flops at 21 offsets, 39,305 and
61,354 at 23; after packing 65,083 and 66,602 LUT4 of 83,640, 152 of 208
DP16KD and 109 of 156 MULT18X18D.

The smallest margins of the committed seed are 91 ps on `dsp_clk` at 21
offsets (`flash_update.kept`) and 67 ps on link B at 23 offsets
(`group[1].front.feed_q_words` enable), both below the 250 ps aimed at.

![placement at 21 offsets, seed 1](../2026-12-23-closure/placement-6dd7200-21-seed1.png)
![placement at 23 offsets, seed 1](../2026-12-23-closure/placement-6dd7200-23-seed1.png)

The placements are those of run 6, drawn by `scripts/placement_png.py`.

## After routing

| Check | 21 offsets | 23 offsets |
| --- | --- | --- |
| `make crossings` | 0 errors | 0 errors |
| `make crossing-delays`, seed 1 | 1,942 crossing bits, 0 failed | 1,942 crossing bits, 0 failed |
| `make endpoints` | every seed listed (worst `dsp_clk` endpoint 8.959 ns on seed 3) | seeds 1 and 3 listed, then fails because the stopped seeds 2 and 4 have no routed delays |
| `make hold`, seed 1 | smallest 0.317 ns, 226 endpoints short of the assumed skew of their class, fails | smallest 0.317 ns, 239 short, fails |
| `make flash-image` | primary and golden of seed 1, 2,280,061 bytes each, identities read back (release 1.2, commit 47206374, grid 21), check passes | the same at grid 23, check passes |

The hold endpoints short of the skew are of the kinds in
`runs/2026-12-23-hold-slack.md`: LUT RAM write addresses and data and block
RAM addresses one register away, in neighbouring tiles on either side of a
row branch boundary, against the assumed 0.5 ns. `eth_rx_clk`, `eth_tx_clk`
and the reference clock cover their skew at both grids:

    $glbnet$dsp_clk      94062   92527     0.317  FAIL, 135 endpoints below the skew of their class     (21)
    $glbnet$link_clk[0]  14203   13727     0.359  FAIL, 42 endpoints below the skew of their class      (21)
    $glbnet$link_clk[1]  14203   13727     0.359  FAIL, 44 endpoints below the skew of their class      (21)
    $glbnet$sdram_clk     6039    5860     0.317  FAIL, 5 endpoints below the skew of their class       (21)
    $glbnet$dsp_clk      98577   97030     0.317  FAIL, 168 endpoints below the skew of their class     (23)


## Other checks

`make test` passed in both clones except where listed: 247 model, 53
pin, 99 flow, 392 unit and 44 top-level tests, the lint, the synthesis and
pack of the grid, and the six planted faults of `tests/mutants.csv`, each
caught.

Results that do not depend on the grid, from the 21-offset clone:

| Step | Result |
| --- | --- |
| `make loss` | one run of all five configurations, 93 minutes with 10 jobs, every one meets: reference 0.041 dB (upper 95% bound 0.110), 23 offsets 0.000 (0.073), one repetition 0.000 (0.171), 16 repetitions 0.014 (0.194), `Ncs = 26` 0.000 (0.071); 1.01 s per 16-repetition trial; no profile bin saturated |
| `make rate-sdram` | 853 ms, verdict pass: capture 81.92 MB/s, readout reads 49.74 MB/s, refresh 3.59 MB/s, 135.25 of 280 MB/s, worst capture FIFO fill 116, 41,440 datagrams |
| `make long` | 20 reports equal to the model at 23 offsets, worst latency 1.162 ms (limit 2 ms), 96 transforms in the busiest millisecond, 960 readout datagrams equal at 50.2 MB/s of SDRAM reads, `DROPPED` unchanged |
| `make coverage` | 97.5% of 6,049 RTL lines (target 90%), lowest `prach_top.v` 85.7% and `lane_check.v` 89.1% |
| `make ooc` | every unit a third above its clock on seeds 1 to 3 except one run: the MAC transmit path with the report path, 165.70 MHz against 166 on seed 1 (173.1 and 166.6 on seeds 2 and 3); 6.1 minutes |
| `make smoke` | 3 failed, 20 passed in 55 minutes, see below; 23 passed when run again alone |

The loss figures equal those of `runs/2026-12-23-loss-configurations.md`,
as the faster model gives byte-identical trials.


## Failed, skipped or not run

- The release bar is not met at either grid (Place and route), and `make
  hold` fails at both against its assumed skew figures.
- `make smoke` failed three tests: the builds of both netlist cases
  (`a_preambles` at 21 offsets, `v_uneven_queues` at 23) and of the search
  fault at 23 offsets. Verilator was stopped by the kernel for lack of
  memory (three `verilator_bin` processes of about 4.8 GB each killed while
  both clones, the loss run and coverage shared the 47 GB machine). The 20
  other smoke tests, the extraction fault at 21 offsets among them, passed.
  `make smoke` was started again by hand in the same clone at 13:32 UTC,
  after the loss run and the 23-offset routing had ended; it passed all 23 tests in 19 minutes (both netlist cases give frames equal
  to their RTL runs, and the drain, extraction and search faults are
  caught). That rerun is not part of the one-command release.
- `make ooc` missed on one run of one unit (Other checks).
- The ECP5 data sheet's skew figures were not at hand, so the hold verdict
  rests on assumed figures, as before.

