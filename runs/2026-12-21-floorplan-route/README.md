# Floorplanned route of the whole device

Synthesis of commit `e42ce38` (`make synth`, `flow/local_constants.py`), placed
and routed by nextpnr-ecp5 0.11.1 on seeds 1 to 4 side by side:

    python3 scripts/pnr_seeds.py --json build/synth-21/prach_top_pnr.json \
        --lpf constraints/prach.lpf --pre-place flow/floorplan.py \
        --out build/route-e42ce38 --seeds 1 2 3 4 --allow-fail

This is `make pnr` with `--allow-fail`, so that every seed reports instead of
stopping at the first failed clock; the figures decide nothing about closure.
The static placer and router2 were used with timing-driven placement and
routing, and every clock was constrained through the PLLs and CLKDIVF. The
four seeds took 16 minutes of wall time together.

Since the first routed run (`runs/2026-12-21-first-route`), the multipliers
are registered inside their blocks, the FIFO resets and read enables are out
of the pointer logic, a lost link group retires its windows, `dsp_rst` runs
on a primary clock network, the constant nets are driven locally, and
`flow/floorplan.py` binds every MULT18X18D and DP16KD to a row span of its
unit before placement.

## Routed fmax

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `dsp_clk` | 112.5 | 96.6 | 89.4 | 95.6 | 97.5 |
| `link_clk[0]` (link A) | 122.88 | **120.9** | 134.0 | 138.4 | 141.1 |
| `link_clk[1]` (link B) | 122.88 | 133.8 | **113.4** | **115.4** | 128.6 |
| `eth_tx_clk` | 125 | 161.5 | 173.6 | 173.9 | 176.7 |

router2 reached zero overused wires at iterations 42, 66, 45 and 59 (135 to
188 s). The legalised wirelength was 427,000 to 431,000. On the netlist of
the same RTL before the RGMII and FIFO head changes, one seed without the
floorplan legalised at 569,000, still had 3,193 overused wires at router2
iteration 11 and was stopped; router1 with the floorplan had 22,466 arcs
queued after 285,000 iterations (639 s) and was stopped. The two floorplanned
seeds of that netlist routed `dsp_clk` at 91.4 and 99.7 MHz.

Seed 4 is the best on `dsp_clk` and meets both link clocks and `eth_tx_clk`.
No seed meets every clock.

## Worst paths

`dsp_clk`, on every seed a control path of one engine with 8.3 to 9.8 ns of
routing: the first-accumulation check (`busy[slot]`, queue flags) into the tag
queue write and the issued count, or the last-stream compare into the end
queue write. The control flops of engines 2 and 3 are spread along the bottom
rows next to the shared zone search, while their multipliers and RAM sit in
their floorplan rows. Seed 4:

```
from engines.engine[2].unit.end_write       (109,92)
to   engines.engine[2].unit.tag_fifo WRE     (97,83)
10.26 ns, logic 1.92 ns, routing 8.34 ns, 17 segments
```

Seed 1 has a different worst path, the read row of the window rings, one
route of 9.79 ns from (16,50) to a RAM address pin of group 1 at (118,46).

Link clocks, the stage-3 tap select of the front end into `far_operand` (the
same path that misses out of context, `runs/2026-12-21-units-registered-multipliers.md`),
7.1 to 8.8 ns, or on seed 1 the link reset into the supervisor's error
transfer enable, 7.5 to 8.3 ns with 6.7 to 7.3 ns of routing.

`eth_tx_clk` has 1.4 ns of slack or more. Its worst path is the clock-to-out
of the report FIFO RAM (4.26 ns) into the fabric register behind it.

## Resources

Cell counts of the routed netlist by top-level instance (seed 4). Names are
those of the flattened netlist, so a few cells are counted with a neighbour,
and 4,708 LUT cells made by the constant pass or by ABC carry no instance
name.

| Instance | TRELLIS_COMB | TRELLIS_FF | LUT RAM | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| each engine (4) | 6,688 to 6,765 | 5,105 | 87 | 5 | 17 |
| extraction | 6,098 | 4,560 | 81 | 7 | 15 |
| zone search and merge | 5,387 | 2,929 | 152 | 0 | 0 |
| profile banks (4) | 407 to 502 | 871 to 930 | 4 to 5 | 10 or 11 | 0 |
| occasion control | 4,645 | 4,034 | 47 | 1 | 0 |
| front end (2) | 3,517, 3,556 | 3,475, 3,478 | 240 | 1 | 13 |
| link receiver (2) | 510, 530 | 642, 643 | 0 | 0 | 0 |
| link supervisor (2) | 460, 234 | 672, 606 | 0 | 0 | 0 |
| window rings | 896 | 758 | 0 | 40 | 0 |
| bin store | 352 | 619 | 0 | 16 | 0 |
| register file | 735 | 768 | 0 | 1 | 0 |
| report path and MAC | 998 | 946 | 2 | 1 | 0 |
| device total | 62,479 of 83,640 | 48,685 | 1,127 | 130 of 208 | 109 of 156 |

## Placement

![placement, seed 4](placement.png)

One colour per top-level instance (`scripts/placement_png.py --depth 1`):
engines purple, extraction magenta, front end A lime on the left, front end B
pink on the right, occasion control brown, search grey at the bottom centre,
rings and bin store dark blue and red between them.

## Fixes that follow

- The engine start decision and the last-stream compare are registered
  (`ff93581`); both were the worst `dsp_clk` paths of the seeds above.
- The stage-3 tap select of the front end is to be decoded a cycle early
  into a registered select, and the link reset kept out of the supervisor's
  transfer enables.
- The engines' control logic follows the shared zone search to the bottom of
  the die. A floorplan that keeps the search beside the profile banks, or a
  register stage on the search side of each engine, is the next step.

Not checked in this run: hold (nextpnr-ecp5 0.11.1 reports no hold
analysis), the routed crossing delays, and the bitstream.
