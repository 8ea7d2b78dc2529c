# nextpnr-ecp5 script, run before placement and again before routing.
#
# The release nets of the domain resets reach hundreds of registers each. If
# the placer sees them whole, it pulls every unit's registers toward one flop
# and spreads the logic that carries data, and the design no longer routes.
# Before placement each net keeps a few of its flop loads, spread over the
# unit, so that the release flop is placed among them, and the other flop
# loads are moved to a net without a driver, which the placer skips. Before
# routing they are moved back, so that the router carries the whole release
# in general routing and the timing analysis covers it.
import re

RESET_NET = re.compile(r"^(?:(?:dsp_rst|eth_tx_rst|eth_rx_rst|sdram_rst|sdram_cold|control_rst|link_rst)(?:\[\d+\])?"
                       r"|group\[\d\]\.receiver\.link_rst)$")
HIDDEN = "$placer_hidden"
SHOWN_LOADS = 8


def release_nets():
    found = []
    for name, net in ctx.nets:
        if RESET_NET.match(name):
            found.append((name, net))
    return found


def hide():
    nets = release_nets()
    if not nets:
        raise RuntimeError("reset_release: no reset release net found")
    moves = []
    for name, net in nets:
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_FF" or net.driver.port != "Q":
            raise RuntimeError(f"reset_release: {name} is not driven by a flop output")
        flops = []
        for user in net.users:
            if user.cell.type == "TRELLIS_FF":
                flops.append((user.cell.name, user.port))
        flops.sort()
        if len(flops) <= SHOWN_LOADS:
            continue
        step = len(flops) / SHOWN_LOADS
        shown = {flops[int((k + 0.5) * step)] for k in range(SHOWN_LOADS)}
        moves.append((name, [load for load in flops if load not in shown]))

    for name, loads in moves:
        hidden = name + HIDDEN
        ctx.createNet(hidden)
        for cell, port in loads:
            ctx.disconnectPort(cell, port)
            ctx.connectPort(hidden, cell, port)
    print(f"reset_release: {sum(len(loads) for _, loads in moves)} loads of {len(moves)} release nets "
          f"hidden from the placer")


def show(hidden_nets):
    count = 0
    for hidden, net in hidden_nets:
        loads = []
        for user in net.users:
            loads.append((user.cell.name, user.port))
        name = hidden[:-len(HIDDEN)]
        for cell, port in loads:
            ctx.disconnectPort(cell, port)
            ctx.connectPort(name, cell, port)
        count += len(loads)
    print(f"reset_release: {count} loads of {len(hidden_nets)} release nets connected again")


hidden_nets = []
for name, net in ctx.nets:
    if name.endswith(HIDDEN):
        hidden_nets.append((name, net))
if hidden_nets:
    show(hidden_nets)
else:
    hide()
