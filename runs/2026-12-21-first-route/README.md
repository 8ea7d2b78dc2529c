# First routed run of the whole device

Synthesis of commit `4d40d06` (`make synth`, 8.5 min, same cell counts as
`runs/2026-12-21-placement-1` within 20 cells), placed by nextpnr-ecp5 0.11
with `--placer static --seed 1 --no-route --write`, then routed from that
placement in separate runs with `--no-pack --no-place`. The route-only runs
lost the clock constraints derived through the PLLs and CLKDIVF (every clock
reads "PASS at 12.00 MHz"), so router2 ran without timing weights. The delays
below are routed delays all the same.

| Run | Router | Outcome |
| --- | --- | --- |
| static seed 1 | router2 with `--router2-heatmap` | routed: 0 overused wires at iteration 93, router2 633 s, router1 check 21 s |
| static seed 1 | router2 `--router2-alt-weights` | 1,762 overused wires at iteration 56, stopped |
| static seed 1 | router1 | 88,600 arcs left after 261,000 iterations (913 s), stopped |
| heap seed 1 | router2 | 10,269 overused wires at iteration 11, stopped |
| heap seed 1 | router2 `--router2-alt-weights` | 14,255 overused wires at iteration 11, stopped |

The earlier runs that diverged (`runs/2026-12-21-placement-1`) ran router2
with timing weights on the same kind of placement.

## Routed fmax

| Clock | Target (MHz) | Routed (MHz) |
| --- | --- | --- |
| `dsp_clk` | 112.5 | 79.6 |
| `link_clk[0]` (link A) | 122.88 | 120.5 |
| `link_clk[1]` (link B) | 122.88 | 98.1 |
| `eth_tx_clk` | 125 | 123.7 |

## Critical paths

`dsp_clk`, a twiddle multiplier of engine 2 (logic 3.46 ns, route 9.11 ns):

```
clk-to-q  0.40  engines.engine[2].unit.transform.levels[5].rotation.twiddle.mult_ab  (96,57)
routing   3.90  mult_ab[9]                                        (96,57) -> (63,58)
logic     3.07  mult_c_MULT18X18D A9 -> P7
routing   5.20  product                                           (63,58) -> (102,57)
```

Link B, the write side of front end B's sample FIFO. The link reset reaches
`push`, the pointer increment and the full compare combinationally, and the
FIFO sits at x = 34 to 68, far from bank 2 on the right edge:

```
clk-to-q  0.40  group[1].front.link_rst                           (118,6)
routing   3.12  link_rst[1]                                       (118,6) -> (68,23)
logic     0.18  samples.wr_reset
routing   1.94  samples.wr_reset                                  (68,23) -> (48,35)
logic     0.18  samples.push
routing   1.13  samples.push                                      (48,35) -> (34,35)
...       3.22  wr_bin_next carry, done logic                     total 10.19 ns
```

`eth_tx_clk`, the read side of the report length FIFO. The consumer's read
enable is combinational from the FIFO head, and the pointer increment depends
on it (logic 2.33 ns, route 5.76 ns).

## Congestion

The heatmap of iteration 1 names the GND net of the packer as the most
congested net (2,180 congested wires), then `dsp_rst` (812). In the packed
netlist the GND net has 5,422 sinks and the VCC net 1,309. Almost all are
pins of LUT RAM shallower than 16 words: 4,300 constant read and write address
bits and 540 write enables tied high. Later iterations concentrate on a
band at rows 56 to 59 across the whole width, the multiplier row at y = 58,
which holds 52 of the 52 blocks of that row (engines and extraction); rows 10
and 34 hold 19 and 38.

| MULT18X18D row | Blocks used | Units |
| --- | --- | --- |
| 10 | 19 | both front ends |
| 34 | 38 | engines, extraction, front ends |
| 58 | 52 | engines, extraction, front end B |

## Placement

![routed placement, static seed 1](placement.png)

One colour per top-level instance (`scripts/placement_png.py --depth 1`). The
four engines (purple) fill the lower three quarters, link A's front end
(lime) lies along the top left, link B's front end (pink) along the top right
with part of it in the middle of the die, and the window rings and bin store
sit between them.

## Fixes that follow

- `flow/local_constants.py` between synthesis and nextpnr: constant LUT RAM
  address bits take a live address bit of the same cell on both ports, and the
  remaining constant pins (carry-in of chain heads included) get local LUT
  drivers, at most 32 pins each. In the packed netlist the GND net falls from
  5,422 to 77 sinks and the VCC net from 1,309 to 19, all of them I/O and
  clocking cells, for 473 added LUTs (TRELLIS_COMB 60,262 to 60,735).
- Multipliers of the transform cores and engines with their input and output
  registers inside the MULT18X18D, so a far block costs two register-to-register
  routes instead of one path of two routes and 3.07 ns of logic.
- `async_fifo` with the resets and the consumer's read enable out of the
  pointer logic.

Not checked in this run: hold (nextpnr 0.11 reports none), timing-driven
routing, and other seeds.
