# Reset release in general routing

In release 1.3 the DSP, transmit and both link resets were carried on
primary clock networks through a DCCA each. nextpnr-ecp5 gives such a net
no delay, so the release of those resets to 9,064, 554 and 618 pins was
timed by no analysis. Two checks now look at the routed design:
`make globals` (`scripts/check_globals.py`) fails when a net that is not a
clock is on a primary network, and `make resets` (`scripts/reset_paths.py`)
gives the worst routed release path of each domain and fails when a domain
has none or a reset net is driven by a DCCA. On the routed netlist of
release 1.3, seed 3 at 21 offsets, both fail:

    FAIL dsp_rst: driven by dsp_reset_global (DCCA), not a clock, reaches 8647 TRELLIS_FF.LSR, 186 TRELLIS_COMB.C, ...
    FAIL eth_tx_rst: driven by eth_tx_reset_global (DCCA), not a clock, reaches 536 TRELLIS_FF.LSR, ...
    FAIL link_rst[0]: driven by group[0].receiver.link_reset_global (DCCA), not a clock, reaches 611 TRELLIS_FF.LSR, 7 TRELLIS_COMB.D
    FAIL link_rst[1]: ...

    dsp_clk     period  8.888 ns  worst release  4.601 ns  margin  4.287 ns     40 endpoints  met  control_reset... (the power-on reset only)
    FAIL eth_tx_clk: no timed reset release
    FAIL link_a_clk: no timed reset release
    FAIL dsp_rst is driven by a DCCA and reaches 9064 pins untimed

The release over a primary network cannot be bounded by hand either,
because the network's insertion delay is paid once by a reset that is read
as data, and neither nextpnr nor the Trellis timing database has a figure
for it.

## Reset tree

`rtl/reset_tree.v` keeps the two-flop synchronizer and adds one flop per
branch, asserted with the source and released a cycle after the
synchronizer. The DSP reset has 20 branches (each unit, each engine its
own) and the transmit reset two. The link reset is the synchronizer's own
flop. Every unit of a domain leaves reset in the same cycle. The branches
of the DSP reset reach, at 21 offsets:

| Branch | Pins | Branch | Pins |
| --- | --- | --- | --- |
| occasion control | 3,388 | register file | 756 |
| flash bridge | 587 | each engine | 559 |
| extraction | 424 | search | 315 |
| host port | 186 | receive counters | 163 |
| window rings | 160 | capture | 159 |
| each link group | 147 | report path | 119 |
| MDIO master | 112 | engine scheduler | 74 |
| bin store | 64 | stream summary | 36 |

`make top` (44 passed), the engine and link unit tests (29 passed), `make
lint` and `make crossings` (0 errors) pass with the tree.

Removing the reset from data registers that are written before they are
read (`runs/2026-12-24-datapath-resets.md`,
`runs/2026-12-24-control-resets.md`) brought the DSP branches down to
5,208 pins at 21 offsets on `01bc57b`:

| Branch | Pins, `1d25117` | Pins, `01bc57b` |
| --- | --- | --- |
| occasion control | 3,388 | 671 |
| register file | 756 | 554 |
| flash bridge | 587 | 313 |
| each engine | 559 | 442 to 443 |
| extraction | 424 | 385 |
| host port | 186 | 60 |
| all 20 branches | 9,073 | 5,208 |

## Whole device

With the reset tree no seed has yet routed to a legal state, on any of the
variants tried (`runs/2026-12-24-closure/`). At 21 offsets the four seeds
of `1d25117` had 730 to 1,061 overused wires at router iteration 20,
against 326 to 530 on release 1.3, and turned upward between iterations 30
and 60. Neither the occasion control branch back on a primary network nor
the 43% fewer reset pins changed that. The release paths were therefore not
measured on the full device, and `make resets` has been run only on the
routed release 1.3 netlist and on the small designs of
`tests/test_reset_paths.py`. No placement picture was drawn, because no run
finished.

## Not run or not checked

- The tree at 23 offsets on `1d25117` was started and stopped unfinished to
  free processors.
- A second tree level inside the largest units, which would keep each
  release net inside its unit, was not tried.
