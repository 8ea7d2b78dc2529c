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
| `doc/implementation.rst` | clock crossings, interface timing budgets, placement |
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

Figures are from commit `936044f` unless a run record says otherwise.

### Met

- The whole function is built at full size for the main path: both link
  receivers and front ends, window rings, the 2,048-point extraction, the bin
  store, four correlation engines, 42 profiles with zone search and merge, the
  occasion timing and records, the register port and the report path over
  RGMII. `OFFSETS = 23` elaborates and runs in the top-level testbench.
- Detection loss of the bit-exact model against the floating-point model:
  0.04 dB, upper 95% bound 0.12 dB, limit 0.5 dB
  (`runs/2026-12-21-loss-run.md`).
- Pin plan: 127 balls, checked bank by bank against the Trellis database;
  nextpnr accepts every constraint (`doc/pins.rst`).
- Top-level testbench: 8 of 10 cases equal to the model, report latency 0.81
  to 1.15 ms against 2 ms, busiest engine 88 transforms per millisecond (96 at
  23 offsets) of 110 available.
- Units alone out of context: extraction transform 172 MHz, one engine 164 to
  171 MHz, the control block 156 to 164 MHz (dsp_clk units against 150 MHz),
  a link group on its pins 170 to 179 MHz against 164 MHz, the Ethernet
  transmitter 218 to 230 MHz against 166 MHz.

### Open

- Timing closure of the whole device is not reached; see the placement run
  record in `runs/`.
- The release items not yet run: four seeds with every clock met and hold
  checked, the netlist smoke test, full-length Verilator rate runs.

### Not built yet

- SDRAM controller, capture and readout (pins held idle: clock enable low,
  chip select high, data bus not driven).
- Ethernet receive path and ARP replies (pins unused).
- MDIO master and the flash update bridge (pins held idle; the flash is
  deselected).

### Known issues

| Item | Reason |
| --- | --- |
| Top-level cases `h_resets_link` and `j_link_faults` fail (kept as strict expected failures) | after a reset or dropout of one link group, one occasion is counted as dropped and its report is missing while the other group was valid; the cause is not isolated (suspected in the fill horizon of `rtl/occasion_ctrl.v` at relock) |
| Whole-device timing | the first full placement estimates `dsp_clk` at 72 MHz against 112.5 MHz; the floorplan and the fixes from the routed paths are still to be done |
| Hold | nextpnr-ecp5 0.11 reports no hold analysis; a hold check from the routed delays is not written yet |
| LUT counts above the customer's table | one engine takes about 6,800 LUTs against 5,200, the extraction unit about 7,550 against 6,500 and the control block about 6,100 against 1,800; the design was neither padded nor cut to match |
| Extraction EBR | the 2,048-point core uses 7 EBR where the plan left 6 beside the 40 ring EBR |
| Loss run coverage | the reference configuration uses `Ncs = 0` with two enabled preambles and 2 repetitions; other repetition counts and small zones were not run |
| Alias separation | a preamble can alias onto a disabled zone through the whole-bin shift; the host must keep the aliases of enabled preambles apart (specification, Search) |
| CI duration | about 40 minutes of work against the 20-minute aim, most of it synthesis and the top-level cases |
| Lint waivers | `PINCONNECTEMPTY`, `DECLFILENAME` and `SYNCASYNCNET` are waived for the whole tree: the resets are released synchronously, and some units use them as asynchronous resets |
