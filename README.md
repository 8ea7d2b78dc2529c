# jawor-prach

Production image for the PRACH detector board of an NTN gateway gNB. The
design runs on an LFE5U-85F (speed grade 8, CABGA756). It receives eight
antenna streams on two LVDS radio links, derotates and decimates them to
2.56 Msps, searches 42 Zadoff-Chu root and frequency hypotheses (46 after the
widening to 23 offsets) with four 1,024-point correlation engines, and reports
every PRACH occasion as a UDP datagram over gigabit RGMII.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | formats, arithmetic, sizes, clocks, resets and crossings |
| `doc/interface.rst` | ports, registers, concurrent requests and the host's rule for roots, cyclic shift and grid |
| `doc/host.rst` | host reference module `prach_host` |
| `doc/pins.rst` | frozen pin and bank plan |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/verification.rst` | top-level testbench and its cases |
| `doc/implementation.rst` | clock crossings and external interface timing budgets |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | Verilog of every unit, `rtl/ecp5/` the top level and clocking |
| `rtl/generated/` | parameter header written by `scripts/gen_params.py` |
| `sim/primitives/` | behavioural models of the ECP5 primitives for simulation |
| `model/` | floating-point and bit-exact models, generator, loss run |
| `host/` | host reference module `prach_host` (register port, start-up, beams, datagrams, alias rule) |
| `constraints/` | the frozen pin constraints |
| `flow/`, `scripts/` | synthesis, place and route, checks |
| `tests/` | unit and top-level testbenches, cases and planted faults |

## Tests

The test command, which `.ci/run` calls:

    make test

It checks the documents, lints the RTL, checks the pin plan against the
Trellis database, runs the model tests, the tests of the host module, the
unit testbenches and the top-level testbench (which drives the image through
the host module), synthesizes the whole design, packs it for the device,
and applies the planted faults of `tests/mutants.csv`, each of which its check
must catch. The tools are Yosys, nextpnr-ecp5, Verilator, Icarus Verilog and
Python 3, with pytest, NumPy and docutils installed by `.ci/run` into
`build/venv`.

Full-size runs are outside CI. They need the Python packages of `.ci/run`
in `build/venv` (`python3 -m venv build/venv` and the `pip install` line of
`.ci/run`):

    make release PYTHON=build/venv/bin/python
    make release-grid OFFSETS=23 PYTHON=build/venv/bin/python

`make release` runs, beside the detection-loss comparison in every
configuration (`make loss`), the following steps in turn, so that both
release targets fit one 47 GB machine side by side: `make test`; then the
place and route of the design with the floorplan on four seeds (`make
pnr`), the golden image on the committed seed (`make golden`) and every
unit alone out of context (`make ooc`); then the netlist smoke test at both
grids with two netlist builds at a time (`make smoke`) and the line coverage
of the top-level cases (`make coverage`); then full load for 20 ms (`make
long`) and the SDRAM rate over one ring wrap (`make rate-sdram`). Once every
seed has finished it checks the crossings of the netlist (`make
crossings`), lists the endpoints near each period (`make endpoints`), bounds
every crossing in the routed delays of the committed seed (`make
crossing-delays`), computes its hold slack against the clock skew (`make
hold`) and builds and checks the flash image from the primary and golden
bitstreams (`make flash-image`). `make release-grid` repeats `make test`,
the routed part and the golden image for another grid. Both targets log the
memory in use on the machine every 5 seconds, with its peak and the largest
processes at the peak, in `build/release-memory.txt`
(`scripts/memory_log.py`).
`OFFSETS=23` selects the widened grid for every target. `make ooc` times
the engine and the search at both grids, `make long` runs at 23 offsets,
the loss run has its own 23-offset configuration, and the SDRAM rate does
not depend on the grid. `make loss` keeps every trial in
`build/loss/<configuration>/trials.jsonl` and resumes from it, and `make
loss-check` judges the trials on file.

The release number is `RELEASE` in the `Makefile`. The flow writes it, the
commit, a flag for uncommitted changes, the grid and the image kind into the
identity ROM after synthesis (`flow/identity.py`), so a new commit repeats
only place and route.

`build/` may be a link to a folder elsewhere (for example under `/var/cache`).
Every synthesis stage is redone when the content of its inputs changes.

## Releases

Releases 1.0 and 1.1 are built from commit `b7d0bc2` on the same pins, and
their runs are recorded in `runs/2026-12-22-release/`. Release 1.2 adds the
identity registers, the golden image, the endpoint fixes and the loss
configurations, and is built from commit `4720637` at both grids, each grid
from its own fresh clone (`runs/2026-12-23-release/`). Release 1.3 adds the
report timing rule, the timing-correct loss criterion with seven
configurations, the host module and the endpoint fixes after release 1.2,
and is built from commit `0a0d30f` in the same way
(`runs/2026-12-23-release-1.3/`).

| Release | Grid | Commit | Built with | Committed seed |
| --- | --- | --- | --- | --- |
| 1.0 | 21 offsets, 42 hypotheses | `b7d0bc2` | `make release` | 3 |
| 1.1 | 23 offsets, 46 hypotheses, the later change | `b7d0bc2` | `make release-grid OFFSETS=23` after `make release` | 3 |
| 1.2 | both grids | `4720637` | `make release JOBS=10` and `make release-grid OFFSETS=23`, side by side | 1 |
| 1.3 | both grids | `0a0d30f` | `make release JOBS=10` and `make release-grid OFFSETS=23`, side by side | 3 |

Release 1.1 takes the grid-independent results of the `make release` run.
The loss run and the SDRAM rate run come from a clean checkout of
`d633cc2`, whose `model/` and capture RTL are those of `b7d0bc2`; the only
file that differs is `rtl/frontend.v`.

### Release 1.3, both grids

Met at both grids:

- The committed seed 3 meets every clock, setup and hold as nextpnr-ecp5
  reports them: `dsp_clk` 115.77 MHz at 21 offsets and 115.10 at 23 (250
  and 200 ps), the link clocks 132.89 to 142.73, `sdram_clk` 121.95 and
  117.50, `eth_tx_clk` 149.23 and 150.94, `eth_rx_clk` 175.96 and 177.27.
  The golden build of seed 3 meets as well, and the flash image with both
  identities passes its check at both grids.
- Crossings (0 errors) and the routed delays of all 1,942 crossing bits
  of seed 3 at both grids.
- `make test` in both clones (263 model, 109 host module, 53 pin, 101
  flow, 400 unit and 44 top-level tests, seven planted faults caught) and
  `make loss` in one run of 121 minutes: all seven configurations meet
  0.5 dB on detection (largest loss 0.041 dB), and `step1` meets it on
  timing-correct detection. `make smoke` passes all 23 tests in one run
  (both netlist cases equal to their RTL runs, its planted faults
  caught), `make coverage` covers 97.6% of 6,088 lines, `make long` gives
  20 reports equal to the model with the worst 1.162 ms after its last
  repetition, and `make rate-sdram` passes (135.25 of 280 MB/s). The peak
  memory of both targets together was 26.4 GiB.

Open: the three other seeds miss `dsp_clk` by 0.02 to 0.13 ns (seed 2 at
21 offsets, seeds 1 and 4 at 23) or were stopped at 90 minutes with their
overuse rising (seeds 1 and 4 at 21, seed 2 at 23), so the bar of the
committed seed and one other is not met at either grid. `make hold` fails
against its assumed skew, and the search array misses out of context on
two of six runs (145.10 and 147.58 MHz against 150). Every
item is in the known issues.

### Release 1.2, both grids

Met at both grids:

- The committed seed 1 meets every clock, setup and hold as nextpnr-ecp5
  reports them: `dsp_clk` 113.68 MHz at 21 offsets and 113.77 at 23,
  `eth_rx_clk` 164.12 and 175.10, the link clocks 123.96 to 137.99. The
  golden build of seed 1 meets as well, and the flash image with both
  identities passes its check.
- Crossings (0 errors) and the routed delays of all 1,942 crossing bits.
- `make test` in both clones (247 model, 53 pin, 99 flow, 392 unit and 44
  top-level tests, six planted faults caught), `make loss` in one run (all
  five configurations meet, the largest loss 0.041 dB), `make rate-sdram`
  (135.25 of 280 MB/s), `make long` (worst latency 1.162 ms) and `make
  coverage` (97.5% of 6,049 lines).

Open: the three other seeds miss `dsp_clk` by 0.01 to 0.07 ns or did not
converge, so the bar of the committed seed and one other is not met at
either grid. `make hold` fails against its assumed skew (226 and 239
endpoints), one unit misses out of context by 0.3 MHz, and the netlist smoke
test lost three builds to the machine's memory (all 23 passed when run
again alone). Every item is in the known
issues.

### Release 1.0, 21 offsets

Met:

- Every clock, setup and hold, on seeds 3 (committed), 2 and 4: `dsp_clk`
  118.11, 113.22 and 115.43 MHz. Crossings and routed crossing delays pass,
  the bitstream packs and the flash image checks.
- `make test`, `make ooc`, `make long`, `make rate-sdram`, `make loss`,
  `make smoke` and `make coverage` as listed under Status.

Open: seed 1 misses link A (122.00 MHz), and the known issues below.

### Release 1.1, 23 offsets

Met:

- Every clock, setup and hold, on seeds 3 (committed), 1 and 4: `dsp_clk`
  115.10, 117.61 and 113.47 MHz. Crossings and routed crossing delays pass,
  the bitstream packs and the flash image checks, and `make test` passes
  with the 23-offset synthesis and pack.
- The grid-independent results of release 1.0 apply, and `make long` runs
  the full load at 23 offsets.

Open: seed 2 misses `dsp_clk` (111.78 MHz), and the known issues below.

## Status

The lists under Met and Open are the state of releases 1.0 and 1.1: their
figures are from commit `b7d0bc2` and its release runs
(`runs/2026-12-22-release/`) unless a line names another run. Releases 1.2
(`4720637`) and 1.3 (`0a0d30f`) are summarized under Releases and below.
The known issues are those of release 1.3 and the current commit, with the
commit of each figure named.

### Since release 1.3

The commits after `0a0d30f` change records and documents only. Run 12 of
`runs/2026-12-23-closure-2/` held the occasion controller in a region left
of the bin store, on the release netlists: at 21 offsets seeds 1, 2 and 4
routed to a legal state within 132 iterations and seed 2 met `dsp_clk`
with 650 ps (119.83 MHz), but at 23 offsets every seed diverged, so the
floorplan does not use the region. CI (`.ci/run` with `make test`, empty
`HOME`) passes from a fresh clone of `50cab46` in 22 minutes (1,344 s) on
15 cores, with the release's netlist smoke test and coverage beside it.

### Release 1.3 against release 1.2

Release 1.3 (`0a0d30f`) carries the changes below. Their figures come
from the commits and runs named, and those of the release itself are in
`runs/2026-12-23-release-1.3/`.

- Report timing: the specification states the delay and frequency ridge
  of a Zadoff-Chu preamble, when the reported timing and preamble are
  unique, and why no merge rule can recover the timing otherwise (Search,
  Delay and frequency ridge, Unique timing, Limits of the merge). The
  interface document gives the host's rule for roots, `Ncs`, step and mask
  with worked examples at both grids (Root, cyclic shift and grid), and
  `tests/host/test_alias.py` checks the rule against the bit-exact model.
- Loss run: timing-correct detection within 1.04 us (assumed) is judged
  beside detection, with the share read within half a bin and the entries
  of preambles not sent. Seven configurations, four repetitions, a
  configuration with unique timing (`step1`) and a strong preamble with an
  in-band tone in each among them, all meet 0.5 dB on detection, and
  `step1` meets it on timing-correct detection as well
  (`runs/2026-12-23-loss-timing.md`, trials at `e7d1223` and `5cadb56`).
- Host module: `prach_host` (`doc/host.rst`) encodes the register port,
  beams, commits, the start-up sequence and the identity read, decodes the
  datagrams and computes the alias rule. The top-level bench writes and
  decodes through it, and every case passes (`make top` on `a34e978` and
  `31b6604`).
- The cause of the margin lost in release 1.2 is named in
  `runs/2026-12-23-margin-cause/`: congestion in the middle of the die
  between the bin store's read buses and the occasion controller, which had
  moved there. The endpoint fixes that followed are in
  `runs/2026-12-23-closure-2/` (runs 7 to 11). On `31b6604` seed 3, now
  the committed seed, meets every clock at both grids (`dsp_clk` 115.77 and
  115.10 MHz), and no other seed does (known issues).
- The report FIFO lands its word in the block RAM output register, and the
  MAC transmit path with the report path reaches 174.1, 182.5 and 176.7 MHz
  out of context on seeds 1 to 3 against 166 (`bf1446a`).
- The release targets run their memory-heavy steps in turn beside the
  loss run and log the machine's memory (`scripts/memory_log.py`).
- CI (`.ci/run` with `make test`, empty `HOME`) passes from a fresh clone
  of `528aacc` in 19 minutes (1,141 s) on 15 cores while place and route
  ran beside it. The clone of `31b6604` before it failed five tests of the
  receive dev bench, which gave the bus address and read strobe in the
  same cycle; `78e3f19` gives the address a cycle ahead.

### Since release 1.1

Release 1.2 (`4720637`, Releases) carries the endpoint fixes of both
domains, the identity ROM, registered host writes in the flash bridge and
registered count and reply requests in the receive MAC. Its figures are in
the release section above and in `runs/2026-12-23-release/`. The way there
is in `runs/2026-12-23-closure/` (runs 1 to 6). Besides the RTL:

- The identity ROM is bound to the middle of row 46. On row 82 it drew the
  register read path, the flash bridge and the receive counters to the
  bottom edge, and `eth_rx_clk` missed on every seed (run 5).
- A trial of the loss run takes 2.3 to 2.7 times less time (0.51 to 0.56 s
  against 1.47 to 1.54 s at 16 repetitions, on one core of a loaded
  machine). Every record compared is byte-identical to the earlier model: a
  sample of each configuration and 124 trials of each configuration from the
  stored trials of `runs/2026-12-23-loss-configurations.md`. The whole loss
  run now fits in one `make loss` of a release.
- `make pnr` and `make golden` stop a seed after 90 minutes
  (`PNR_TIME_LIMIT`) and count it as not met, so a router whose overuse rises
  again cannot hold a release. Seed 1 is now the committed seed.
- The hold, crossing and endpoint tests place and route on the LFE5U-85F in
  CABGA756, as the image does, instead of a smaller device.

### Met

- The whole function is built at full size: both link receivers with their
  lane checks and front ends, window rings, the 2,048-point extraction, the
  bin store, four correlation engines, 42 profiles (46 at 23 offsets) with
  zone search and merge, occasion timing and records, the register port,
  the report path and ARP replies over RGMII, Ethernet receive with its
  delay cells and counters, the MDIO master, the SDRAM controller with
  capture and readout, and the flash update bridge.
- Timing at both grids: `make pnr` meets every clock, setup and hold as
  nextpnr-ecp5 0.11.1 analyses them after routing, on the committed seed 3
  and on two of the three others, all four reported. 21 offsets, seeds 3, 2
  and 4: `dsp_clk` 118.11, 113.22 and 115.43 MHz against 112.5, the link
  clocks 127.96 to 143.68 against 122.88, `sdram_clk` 121.54 to 133.73
  against 100, `eth_tx_clk` 130.48 to 135.12 and `eth_rx_clk` 149.61 to
  157.70 against 125. 23 offsets, seeds 3, 1 and 4: `dsp_clk` 115.10,
  117.61 and 113.47, the link clocks 124.81 to 138.75, `sdram_clk` 109.76
  to 123.43, `eth_tx_clk` 132.21 to 154.39 and `eth_rx_clk` 135.08 to
  170.59.
- Clock crossings: `make crossings` finds 0 errors at both grids, and the
  routed delays of all 1,940 crossing bits pass on seed 3 at both grids.
- Top-level testbench: `make top` passes (21 cases with the bench's own
  checks, 42 tests), `u_bringup` among them, which follows the start-up
  sequence of `doc/interface.rst` from reset to the first reports. Every
  report equals the model, every readout datagram that is not flagged
  equals the model's decimated samples, and the SDRAM, MDIO PHY and flash
  models report no error. The unit testbenches pass (`make unit`, 390
  tests), the lane check bench and the skewed-lane bench of the lane tap
  procedure among them.
- RGMII receive: the five inputs pass DELAYG cells in `SCLK_CENTERED` mode;
  the budget has 0.38 ns of setup and hold margin at the pins on the data
  sheet window and the RGMII-ID figures (`doc/impl/ethernet_rx.rst`), and
  the timed unit bench captures every byte with the delay and none without.
- Out of context, every unit meets a third above its clock on seeds 1 to 3
  (`make ooc`, 7.2 minutes in the release run).
- Full load for 20 ms at 23 offsets with readout at its cap (`make long`):
  20 reports equal to the model, the worst 1.162 ms after its last
  repetition (limit 2 ms), 96 transforms per millisecond on the busiest
  engine, no occasion dropped, 960 readout datagrams equal to the model at
  50.2 MB/s of SDRAM reads.
- Capture and readout over one ring wrap, 853 ms (`make rate-sdram` on
  `d633cc2`): verdict pass, capture 81.92 MB/s, readout reads 49.74 MB/s,
  refresh 3.59 MB/s, 135.3 of 280 MB/s, worst capture FIFO fill 116 of
  1,024, no SDRAM model error, 41,280 datagrams equal.
- Detection loss of the bit-exact model against the floating-point model
  (`make loss` on `d633cc2`): 0.04 dB, upper 95% bound 0.12 dB, limit
  0.5 dB.
- Pin plan: 127 balls, every port with its pin and I/O standard, checked
  bank by bank against the Trellis database (`doc/pins.rst`).
- Bitstream and flash image: seed 3 packs at both grids (2,277,743 bytes),
  and the flash image built from it passes `scripts/check_flash_image.py`.
- Line coverage of `rtl/` by the 21 top-level cases (`make coverage`):
  97.4% of 5,936 lines (target 90%); the lowest files are `prach_top.v`
  (85.7%), `lane_check.v` (89.1%) and `fft_twiddle.v` (89.9%). The lane
  check's reset and lock-loss lines are exercised by its unit bench, which
  is not merged into this figure.
- Netlist smoke test (`make smoke`) on the synthesized netlist at 21
  offsets: 12 passed and the drain fault as its one expected failure, in
  1 hour 24 minutes. `a_preambles` gives both reports equal to the model,
  and the LUT inverted in the extraction is caught.
- Planted faults: the six rows of `tests/mutants.csv`, one of them in the
  pin constraints, are each caught.
- CI (`.ci/run`, which calls `make test`) passes from a fresh clone of
  `b7d0bc2` with an empty `HOME` in 16 minutes 14 seconds on 15 cores,
  while the release's coverage run and netlist smoke test shared the
  machine.

### Open

- Seed 1 at 21 offsets misses link A (122.00 MHz) in front end A's retune
  index compare, and seed 2 at 23 offsets misses `dsp_clk` (111.78 MHz) on
  the reset input of a window ring's flag. The committed seed and two
  others meet at each grid.

### Known issues

| Item | Reason |
| --- | --- |
| Closure, release 1.3 | In release 1.3 (`0a0d30f`, `runs/2026-12-23-release-1.3/`) the committed seed 3 meets every clock at both grids (`dsp_clk` 115.77 MHz at 21 offsets and 115.10 at 23), but no second seed does, so the bar of the committed seed and one other is missed at both grids: seed 2 at 21 offsets and seeds 1 and 4 at 23 miss `dsp_clk` at 110.85 to 112.26 MHz, and seeds 1 and 4 at 21 and 2 at 23 were stopped at 90 minutes with their overuse rising in the router. The release reproduces run 11 of `runs/2026-12-23-closure-2/` seed for seed. The cause of the margin lost since `b7d0bc2` (`runs/2026-12-23-margin-cause/`) is congestion in the middle of the die, where the occasion controller sits above the bin store. Three attempts have missed the bar: the endpoint fixes of runs 7 to 11 (the committed seed's margin rose from 91 to 250 ps at 21 offsets, no second seed), the bin store with one select register (diverged at 23 offsets, run 9), and the occasion controller held in a region (run 12: three seeds routed and seed 2 met with 650 ps at 21 offsets, every seed diverged at 23). The closest endpoints left are the bin store words into the engines' first register, the search's `update_valid`, table word and queue `pop_copy`, and the register read into the flash bridge. Releases 1.0 and 1.1 on `b7d0bc2` met the bar. |
| Release 1.3 steps | Both release targets ran as one command each from clean clones of `0a0d30f`, side by side, and both failed as the bar, `make hold` and `make ooc` fail (`runs/2026-12-23-release-1.3/`). `make release-grid OFFSETS=23` took 122 minutes and `make release` 227, with 26.4 GiB of the 47 GB machine in use at the peak. The release 1.2 failure of the netlist smoke test for lack of memory did not recur: it passed all 23 tests in one run with two builds at a time. `make endpoints` fails at both grids, since the stopped seeds have no routed delays, and at 21 offsets it refuses seed 2, whose `eth_tx_clk` worst path by its own analysis (6.867 ns) differs from nextpnr's (7.053 ns); that difference was not looked into. |
| Margins | The smallest margins of the committed seed 3 in release 1.3 (`0a0d30f`) are 250 ps on `dsp_clk` at 21 offsets (bin store to `engine[0]`'s `bin_word`) and 200 ps at 23 (the search's `bin`), against the 250 ps aimed at for every clock; every other clock has more. The other seeds' smallest `dsp_clk` margins are -53 ps (21, seed 2), -133 and -20 ps (23, seeds 1 and 4), and the stopped seeds have none. Any change to the design moves every placement, so these margins hold only for the netlists that were routed. |
| Router rip-up | With `--tmg-ripup`, router2 reroutes the failing nets after each pass. On placements that cannot meet `dsp_clk` it runs to its 1,500-iteration limit, and on some seeds the overuse rises again with the failing arcs until the seed is stopped (seeds 2 and 4 at 23 offsets of `4720637`, seeds 1 and 4 at 21 and seed 2 at 23 of `31b6604` and of release 1.3 on `0a0d30f`, every seed at 23 with the controller region of run 12). `make pnr` stops such a seed after 90 minutes and counts it as not met. The heat maps of `runs/2026-12-23-margin-cause/` place the overuse at the turn in the middle of the die, half of it on the bin store's nets. |
| Hold against clock skew | nextpnr-ecp5 gives nets on global clock networks no routing delay, so its own hold check includes no clock skew. `make hold` computes the hold slack of every endpoint from the tool's minimum delays and compares it with the skew of the clock branches that feed the pair. Both skew figures are assumed (0.5 ns across spines or quadrants, 0.1 ns within a row branch), because the data sheet table is not in the stored references (searched again for the primary clock skew of the ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, without a match), and the tool's clock tree has a flat 50 ps per pip, so it cannot give the skew itself. On the committed seed 3 of release 1.3 (`0a0d30f`) the smallest slack is 0.359 ns at 21 offsets and 0.317 ns at 23, and 248 and 259 endpoints between neighbouring tiles on different row branches are short of the assumed device figure (`runs/2026-12-23-release-1.3/`), so `make hold` fails. The edge clock to `CLKDIVF` transfer inside the `IDDRX2F` cells is not timed, and 131 I/O logic inputs have no hold figure in the Trellis database. |
| Reset nets on the global network | The four resets that nextpnr promotes to `DCCA` (`dsp_rst`, `eth_tx_rst`, `link_rst[0]`, `link_rst[1]`) show no routed wires when the design is reloaded, and the tool gives them no delay, so their release to 561 to 8,861 registers is timed by no analysis. |
| RGMII receive timing | The budget has 0.38 ns of setup and hold margin on the data sheet window, which assumes that the 39 taps nextpnr writes for `SCLK_CENTERED` are the factory setting. That, the tap size and the board skew are assumed, no tool times the pad-to-register path, and the board check of the implementation document has not been run. The top-level bench's RGMII source gives 2 ns of valid data on each side, so receive timing is checked only by `tests/unit/test_rgmii_rx.py`. |
| PHY setup | The MDIO writes of the receive clock delay are those of a DP83867-class PHY, which is assumed. The MDIO PHY model stores the extended registers but models no autonegotiation, RGMII mode or reset timing. |
| Lane taps | The tap procedure needs a training pattern from the radio boards and lane skews within 0.5 ns, both assumed. The sweep is shown on the skewed-lane unit bench; the top-level case `u_bringup` writes stored taps and confirms them with one lane check. The 25 ps tap of the models is assumed. |
| SDRAM read capture | The ECP5 I/O figures in the derivation come from the Trellis timing database, not from the data sheet, and must be compared with it. |
| Flash fallback | The golden fallback of the configuration engine is described from the vendor's guides and was not exercised; it needs a board. The identity registers tell the host which image came up (top-level case `v_identity` and the flash check read them), but a reload that ends in the golden image was not run. |
| LUT counts above the customer's table | Out of context on `4ac3bc0`, counting carry cells as two sites and distributed RAM as six: one engine takes 6,161 LUT sites against 5,200, the extraction with rings and bin store about 7,600 against 6,500, the search array 7,737 against 4,500 and the control block 6,239 against 1,800; the capture path took about 3,400 with the SDRAM controller about 300 against 1,800 on `77c33c7`. The whole device takes 69,945 of 83,640 LUT sites at 21 offsets and 71,424 at 23 (`runs/2026-12-22-release/`). The design was neither padded nor cut to match. |
| Block RAM | The capture path uses 16 DP16KD (capture FIFOs, row buffers, tags, reorder buffer, readout FIFO) against 4 in the table; the device uses 151 of 208, and row 22 of the floorplan is full at both grids. |
| Extraction EBR | The 2,048-point core uses 8 EBR (its 63-word delay line among them) where the plan left 6 beside the 40 ring EBR. |
| Netlist smoke | `make smoke` passed in release 1.3 (`0a0d30f`): 23 tests in 79 minutes, `a_preambles` on the 21-offset and `v_uneven_queues` on the 23-offset netlist equal to their RTL runs, the extraction and search faults caught. It runs two cases only, because a netlist build takes about 20 minutes and 4.8 GB. |
| Search array out of context | In the `make ooc` run of release 1.3 the search array misses its third above the clock on two of six runs: 145.10 MHz at 21 offsets on seed 3 and 147.58 at 23 on seed 1, against 150 (the others 151.3 to 171.2). The worst path is the round-robin drain of the eight candidate queues, from a queue's `single` flag through eligibility, the lowest-set-bit pick and `pop` to each bank's `pop_copy`, nine LUT levels with 1.65 ns of logic in 6.89 ns; the same path ends the worst `dsp_clk` path of seed 1 at 23 offsets on the full device (9.021 ns). The pick is not yet restructured. |
| Link group bench | `make link` in `tests/unit/link_dev` reports an unknown control output on the link side at 18 ns, with the RTL of `b7d0bc2` as after the link clock endpoint fixes. The bench is not part of `make unit`; the link units pass their `make unit` testbenches. |
| Loss run coverage | `runs/2026-12-23-loss-timing.md` (trials at `e7d1223` and `5cadb56`) runs seven configurations, four repetitions and the strong preamble with an in-band tone in each among them, and judges detection and timing-correct detection (within 1.04 us, an assumed figure of the 3GPP base-station PRACH requirements, which are not in the stored references). All seven meet 0.5 dB on detection. Only `step1` (step 1, roots 552 and 22, `Ncs = 26`, preambles 0 and 32), whose settings follow the host's rule for a unique timing, reaches 99% timing-correct detection, and it meets 0.5 dB on both criteria. In the other six the floating-point model stays at 1.7 to 31% timing-correct detection at every SNR, because their spans of 168 to 184 bins read each preamble at an alias in its own zone, and with `Ncs = 26` and every preamble enabled each detection also brings 31 entries, one on every zone of the transmitted root. Fading channels, other tone frequencies and levels, and `make loss` as one invocation from a clean clone were not run. |
| Repeated code | `rtl/cdc_handshake.v` writes out the two-flop peer reset synchronizers of `rtl/reset_sync.v` once per direction, kept apart so that synthesis does not merge them into one reset of over a hundred pins, and the DELAYF and DELAYG models share a mode table (both found by the `duplicates` tool). The host module repeats the report field layout of `model/prach/report.py` and the beam field ranges of `model/prach/detector.py`, because it must run with the standard library alone on the host; `tests/host` compares both with the model. The DP16KD instances of the report FIFO and the profile banks share their parameter lists. |
| Alias separation | A preamble is read at every whole-bin offset of the span, at a timing moved by `-v d`, so the report's timing and preamble index are unique only for the beam settings of the host's rule (interface, Root, cyclic shift and grid; specification, Search, Delay and frequency ridge). No change to the merge can recover the timing, because every point of the ridge has the same readings. The image does not check the rule at commit; the host module computes it (`Beam.timing_unique`, `Beam.aliases_apart`). |
| Lint waivers | `PINCONNECTEMPTY` and `DECLFILENAME` are waived for the whole tree. `SYNCASYNCNET` is waived only on the reset nets that are taken synchronously by their domain and also clear the crossing FIFOs and handshakes asynchronously; some unit benches lint their unit alone with it waived. |

## Hand-off

| Item | Where |
| --- | --- |
| Pin and bank plan | `doc/pins.rst`, checked against the Trellis database by `make pins`; `constraints/prach.lpf` |
| Clock and reset plan | `doc/spec/clocks.rst` (clocks, resets of each domain alone, crossing table) and `doc/implementation.rst` (Clock nets, Clock crossings) |
| Floorplan | `doc/implementation.rst` (Floorplan: block RAM and multiplier rows by unit, bound by `flow/floorplan.py`), with the placement of the committed seed of each release in `runs/2026-12-22-release/` and `runs/2026-12-23-closure/` (release 1.2, seed 1), and of release 1.3 and the current commit in `runs/2026-12-23-closure-2/` (seed 3, the same placement in `runs/2026-12-23-release-1.3/`) |
| External interface budgets | `doc/implementation.rst` (External interface timing: link lanes, RGMII transmit, host SPI port, reference clock), `doc/impl/ethernet_rx.rst` (RGMII receive timing), `doc/impl/sdram.rst` and `doc/impl/flash.rst`; assumed figures are marked in each table |
| Register interface | `doc/interface.rst` (Registers, Concurrent requests) |
| Start-up sequence | `doc/interface.rst` (Start-up sequence) and `doc/spec/link.rst` (Lane check, Lane tap procedure) |
