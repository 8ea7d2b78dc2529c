# First placement of the whole device

Synthesis of commit `936044f` (`make synth`, 9 min) and nextpnr-ecp5 0.11 on
LFE5U-85F CABGA756 speed 8 with `constraints/prach.lpf`, all six clocks
constrained (two from the LPF, the rest derived through the PLLs and
CLKDIVF). `--timing-allow-fail` was given so that the run reports instead of
stopping; it decides nothing about closure.

## Synthesis

| Cell | Count | Device | Use |
| --- | --- | --- | --- |
| LUT4 | 31,748 | | |
| CCU2C | 8,599 | | |
| TRELLIS_DPR16X4 | 1,127 | | |
| TRELLIS_COMB after packing | 60,254 | 83,640 | 72% |
| TRELLIS_FF | 50,832 | 83,640 | 61% |
| DP16KD | 130 | 208 | 62% |
| MULT18X18D | 109 | 156 | 70% |
| EHXPLLL | 2 | 4 | |

The plan expected 170 EBR and 107 to 123 multipliers. The extraction and
correlation cores keep their short delay lines in LUT RAM, which moves EBR
into LUTs, and the front ends use 14 multipliers per group instead of up to
20.

## Runs

| Run | Placer | Router | Netlist | Outcome |
| --- | --- | --- | --- | --- |
| 1 | static | router1 | preliminary, before the search merge fixes | routing did not converge: 261,000 of 274,861 arcs still to route after 82,000 iterations and 1,575 s; stopped |
| 2 | static | router2 | preliminary | overuse fell to 1,801 wires at iteration 19 and rose again to 4,799 at 31; stopped |
| 3 | static, seeds 1 and 2 | router2 | `936044f` | placed; overuse stayed between 4,800 and 8,400 wires from iteration 12 to 20 and was rising; stopped |
| 5 | heap, seed 1 | router2 | `936044f`, fresh synthesis for the crossing check | overuse fell to 376 wires at iteration 32, then rose to 4,653 by iteration 67; stopped |
| 6 | heap, seed 1 | router2 | `936044f` | overuse fell to 4,270 wires at iteration 14, then rose to 12,005 by iteration 24; stopped |
| 4 | heap with `flow/floorplan.py` | router2 | `936044f` | failed to legalise: split carry chains outside every region, then LUT RAM cells of the search banks after the chains were given regions |

Post-placement estimates of run 3 (seed 1, then seed 2):

```
Max frequency for clock '$glbnet$link_clk[1]': 118.85 MHz (FAIL at 122.94 MHz)
Max frequency for clock '$glbnet$link_clk[0]':  95.04 MHz (FAIL at 122.94 MHz)
Max frequency for clock  '$glbnet$eth_tx_clk': 112.79 MHz (FAIL at 125.00 MHz)
Max frequency for clock     '$glbnet$dsp_clk':  63.78 MHz (FAIL at 112.51 MHz)

Max frequency for clock '$glbnet$link_clk[1]': 103.47 MHz (FAIL at 122.94 MHz)
Max frequency for clock '$glbnet$link_clk[0]':  83.70 MHz (FAIL at 122.94 MHz)
Max frequency for clock  '$glbnet$eth_tx_clk': 116.04 MHz (FAIL at 125.00 MHz)
Max frequency for clock     '$glbnet$dsp_clk':  69.28 MHz (FAIL at 112.51 MHz)
```

## Placement

![placement of run 3, seed 1](placement.png)

One colour per top-level instance, drawn by `scripts/placement_png.py` from
the placement written before routing. The four engines (orange) spread over
almost the whole die; link A's front end (magenta) lands along the top edge
instead of beside bank 7 in rows 29 to 44, which matches link A's clock being
the slower of the two; extraction (cyan) and the search (olive) sit in the
lower half between the engines.

## Cause and next step

Every unit closes alone with a third of margin, so the loss comes from
placement: the static placer at 72% use spreads each engine over the die and
pulls the front ends away from their banks (the HPWL grows from 255,000 to
549,000 at legalisation). The floorplan of the plan is the fix, but the first
version of `flow/floorplan.py` could not be legalised by the analytical placer.
router2 diverges on every placement tried, after first reducing the overuse,
which points at local congestion rather than a shortage of wires overall:
the carry-heavy transform cores and the search's LUT RAM sit together in the
densest areas. Next: regions only for the engines and front ends, sized from
the cell counts above with the LUT RAM of the profile banks counted, a lower
placement density (`--placer-heap-beta`), and the critical paths of a routed
run read before any RTL change.

No run finished routing, so there is no routed timing report, no hold
figure and no crossing delay for the whole design.
