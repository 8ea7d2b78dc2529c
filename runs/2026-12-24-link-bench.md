# Link receiver bench, unknown link-side outputs after start

`make -C tests/unit/link_dev link` failed its four-state check on the link
side. Every link clock edge from 18 ns to 51 ns saw an unknown control
output while `link_rst` was low, and the run ended with one error:

    FAIL 18306: unknown control output on the link side
    FAIL 26442: unknown control output on the link side
    ...
    FAIL 701817778: no unknown control output after reset
    FAIL tb_link errors 1

## Cause

The supervisor's `link_reset` is the asynchronous input of the group's link
reset synchronizer (`link_reset_sync` in `rtl/link_rx.v`). It was a flop with
a synchronous reset on `dsp_clk`. The DSP reset is asserted from 1 ns, but
`dsp_clk` comes from the PLL and does not run until the PLL has locked, so
`link_reset` stayed unknown. The forwarded link clock runs from the start,
and with an unknown `arst` the synchronizer shifts in zeros, so `link_rst`
fell to 0 at 10.2 ns without ever having been high. The link-side state
(`locked`, `failed`, `sample_marker` and the receiver state behind them) was
never reset and read as unknown until the start-up sequence reset the link
at 57 us. A trace of the first cycles:

    t=10170 link_clk^ link_rst=x link_reset=x stages=x0 locked=x dsp_rst=1 pll_lock=0
    t=18306 link_clk^ link_rst=0 link_reset=x stages=00 locked=x dsp_rst=1 pll_lock=0

The bench is right to check here, because the link domain is out of reset.
The fault is in the RTL. The earlier change to synchronous resets in the
supervisor assumed that its clock runs whenever its reset is asserted, which
does not hold for `dsp_clk` while its PLL is out of lock.

## Fix

`link_reset` in `rtl/link_supervisor.v` is now its own flop, set
asynchronously by the DSP reset and otherwise set and cleared on the same
state transitions as before (cleared when the start-up sequence enters
`RUN`, set on a fault or a restart from `RUN`). Every other flop of the
supervisor keeps its synchronous reset. A DSP reset now holds both link
groups in reset at once, as the specification describes a DSP reset, instead of at
the first `dsp_clk` edge. The reset lines of `rtl/link_rx.v` are unchanged.

    t=1000  change link_rst=1 link_reset=1 dsp_rst=1
    t=18306 link_clk^ link_rst=1 link_reset=1 stages=11 locked=0 failed=0 dsp_rst=1 pll_lock=0

| Run | Before | After |
| --- | --- | --- |
| `link` (`tb_link`) | FAIL, 5 unknown reports from 18.3 ns, 1 error | PASS, no unknown control output |
| `tests` (fifo, handshake, pll, frontend, link) | link failed | all pass |
| `negative` | not run | passes (both planted faults detected) |
| `tests/unit/test_link.py`, `test_lane_check.py`, `test_frontend.py` | not run | 37 passed |
| `make lint` | not run | passes |
| `make top` | not run | 44 passed in 63 minutes, two cases at a time |

## Not checked

The `lint` target of `tests/unit/link_dev` stops at `rtl/frontend.v`, whose
three empty `out_valid_early` connections give PINCONNECTEMPTY warnings that
this target does not waive (the top-level `make lint` does). That file was
not changed, and `link_supervisor` lints clean in the same settings. The
`synth`, `timing` and `group-timing` targets and the whole-device place and
route were not run for the change.
