# Units timed alone

Each unit was synthesized alone with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context` at about a
third above its clock: 150 MHz for `dsp_clk` units (112.5 MHz), 164 MHz for
the link clock (122.88 MHz) and 166 MHz for `eth_tx_clk` (125 MHz). Units with
DELAYF or ODDRX1F cannot be placed out of context, because nextpnr needs those
cells on a pin; they were timed in small harnesses on their frozen pins
(`tests/unit/link_dev/link_group_timing.v`, `tests/unit/mac_dev/mac_ooc.v`).
The figures are from the RTL as committed with each unit; later commits
changed the search unit and the link receiver (the error totals and the
marker rule), which were not timed again.

| Unit | Target (MHz) | fmax (MHz), by seed | LUTs | FF | EBR | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| `fft_r22sdf` 2,048 forward | 150 | 171.9 | 5,244 | 4,933 | 7 | 15 |
| `fft_r22sdf` 1,024 inverse | 150 | 168.3, 173.8 | 4,793 | 4,358 | 4 | 12 |
| `extraction` with its core | 150 | 163.5 | 5,466 | 5,046 | 7 | 15 |
| `window_rings` | 150 | 167.8 | 966 | 711 | 40 | 0 |
| `bin_store` | 150 | 187.8 (output multiplexer not checked) | 1,116 | 616 | 16 | 0 |
| `corr_engine` | 150 | 169.6, 164.1, 171.1 | 6,810 | 5,671 | 5 | 17 |
| `profile_bank` (engine 0, 21 / 23 offsets) | 150 | 168.4 / 170.2 | 500 / 517 | 933 / 991 | 11 / 12 | 0 |
| `zone_search` (21 / 23) | 150 | 170.4 / 156.6 | 4,890 / 4,880 | 2,317 / 2,321 | 0 | 0 |
| `merge_report` | 150 | 202.1 | 1,266 | 606 | 0 | 0 |
| `search_array` (21) | 150 | 157.2 | 7,989 | 6,515 | 42 | 0 |
| `search_array` (23) | 150 | 153.0, 153.2, **146.7** | 8,132 | 6,751 | 46 | 0 |
| control (`spi_slave`, `regfile`, `occasion_ctrl`) | 150 | 164.1, 156.3, 158.9 | 6,135 | 5,112 | 2 | 0 |
| `frontend` | 164 | 173.7, 177.1, 177.6, 177.1 | 4,128 | 3,522 | 1 | 14 |
| link group on its pins (`link_rx`, `frontend`, `link_supervisor`) | 164 | 174.9, 179.2, 170.4, 175.4 | 5,160 | 5,109 | 1 | 14 |
| `link_supervisor` | 150 | 257 (`dsp_clk`), 352 (link) | 375 | 666 | 0 | 0 |
| `eth_tx` with `rgmii_tx` | 166 | 230.3, 217.8, 227.1, 225.6 | 651 | 489 | 0 | 0 |
| same with `report_path`, Ethernet side | 166 | 172.3, **153.1**, 167.1, **158.6** | 794 | 814 | 1 | 0 |

Misses: `search_array` at 23 offsets on seed 3 (the DP16KD output at about
4.3 ns clock-to-out plus the route to its fabric register) and the report FIFO
read pointer on seeds 2 and 4 in the Ethernet harness. The fixes are a
registered EBR output (DP16KD with `REGMODE = OUTREG`, which needs its own
simulation model) and a registered pointer compare in `async_fifo`; neither is
made yet.

Several units are well above the customer's LUT table: one engine takes
about 6,800 against 5,200 (the 1,024-point core alone is 4,800), extraction
with rings and bins about 7,550 against 6,500, the search unit about 8,000
against 4,500 and the control block about 6,100 against 1,800. The front ends
are below theirs (about 5,200 per group against 5,600 with the receivers).
