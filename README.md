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
| `doc/interface.rst` | ports, registers and concurrent requests |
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
| `constraints/` | the frozen pin constraints |
| `flow/`, `scripts/` | synthesis, place and route, checks |
| `tests/` | unit and top-level testbenches, cases and planted faults |

## Tests

The test command, which `.ci/run` calls:

    make test

It checks the documents, lints the RTL, checks the pin plan against the
Trellis database, runs the model tests, the unit testbenches and the
top-level testbench, synthesizes the whole design, packs it for the device,
and applies the planted faults of `tests/mutants.csv`, each of which its check
must catch. The tools are Yosys, nextpnr-ecp5, Verilator, Icarus Verilog and
Python 3 with NumPy and pytest.

Full-size runs are outside CI:

    make release

It places and routes the design on four seeds (`make pnr`) and runs the
detection-loss comparison of the fixed-point and floating-point models
(`make loss`). `OFFSETS=23` selects the widened grid for every target.

`build/` may be a link to a folder elsewhere (for example under `/var/cache`).
Every synthesis stage is redone when the content of its inputs changes.

## Status

Figures are from commit `c662923` unless a run record names another.

### Met

- The main path is built at full size: both link receivers and front ends,
  window rings, the 2,048-point extraction, the bin store, four correlation
  engines, 42 profiles with zone search and merge, occasion timing and
  records, the register port, and the report path over RGMII. `OFFSETS = 23`
  elaborates and runs in the top-level testbench.
- Detection loss of the bit-exact model against the floating-point model:
  0.04 dB, upper 95% bound 0.12 dB, limit 0.5 dB
  (`runs/2026-12-21-loss-run.md`).
- Pin plan: 127 balls, checked bank by bank against the Trellis database.
  nextpnr accepts every constraint (`doc/pins.rst`).
- Top-level testbench: 8 of 10 cases equal the model. Report latency is 0.81
  to 1.15 ms against the 2 ms limit. The busiest engine runs 88 transforms per
  millisecond (96 at 23 offsets) of the 110 available.
- Units timed alone meet a third of margin except two seeds of two harnesses
  (`runs/2026-12-21-units-out-of-context.md`).
- Every clock crossing of the netlist matches a row of the crossing table
  and has a synchronizer, Gray pointer, handshake or FIFO structure
  (`runs/2026-12-21-crossings.md`).
- CI (`make test`) passes from a fresh clone with an empty `HOME` in about 14
  minutes on 15 cores.

### Open

- The whole device does not route yet. router1 did not converge, and router2
  reached 376 to 1,800 overused wires before diverging. The post-placement
  estimate for `dsp_clk` is 64 to 69 MHz against 112.5 MHz
  (`runs/2026-12-21-placement-1/`).
- Not yet run: the crossing delays of the whole design (it must be routed
  first), hold, the four release seeds, the netlist smoke test, and the
  full-length Verilator rate runs.

### Not built yet

- SDRAM controller, capture and readout. Their pins are held idle: clock
  enable low, chip select high, data bus not driven.
- Ethernet receive path and ARP replies. Their pins are unused.
- MDIO master and the flash update bridge. Their pins are held idle, with the
  flash deselected.

### Known issues

| Item | Reason |
| --- | --- |
| Top-level cases `h_resets_link` and `j_link_faults` fail | They are kept as strict expected failures. After a dropout or reset of one link group, the record of the next occasion is never freed, so its report is missing and four milliseconds later the ring of four records is full and an occasion is dropped. The group's window rings hold the arm that occasion control gave for the millisecond after the loss, and take it at the group's first marker after relock, one or more milliseconds late. Arms of a lost group must be retired as invalid windows in their own millisecond. |
| Whole-device routing and timing | The static placer spreads each engine over the die and moves link A's front end away from bank 7. The first floorplan (`flow/floorplan.py`) does not legalise with the analytical placer. |
| Hold | nextpnr-ecp5 0.11 reports no hold analysis, and no hold check from the routed delays exists yet. |
| Out-of-context misses | `search_array` at 23 offsets reaches 146.7 MHz on one seed of three (block RAM output). The report FIFO read pointer reaches 153 and 159 MHz on two seeds of four against 166 MHz. |
| LUT counts above the customer's table | One engine takes about 6,800 LUTs against 5,200, the extraction unit about 7,550 against 6,500, the search about 8,000 against 4,500, and the control block about 6,100 against 1,800. The design was neither padded nor cut to match. |
| Extraction EBR | The 2,048-point core uses 7 EBR where the plan left 6 beside the 40 ring EBR. |
| Loss run coverage | The reference configuration uses `Ncs = 0` with two enabled preambles and 2 repetitions. Other repetition counts and small zones were not run. |
| Alias separation | A preamble can alias onto a disabled zone through the whole-bin shift. The host must keep the aliases of enabled preambles apart (specification, Search). |
| Lint waivers | `PINCONNECTEMPTY`, `DECLFILENAME` and `SYNCASYNCNET` are waived for the whole tree. The resets are released synchronously, and some units use them as asynchronous resets. |
