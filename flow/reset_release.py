# nextpnr-ecp5 script, run before placement and again before routing.
#
# The release nets of the domain resets reach hundreds of registers each. If
# the placer sees them, it pulls every unit's registers toward one flop and
# spreads the logic that carries data, and the design no longer routes. The
# placer skips a net without a driver, so before placement each release flop
# is taken off its net. Before routing the flop is moved to a free site at the
# middle of its registers and connected again, so that the router carries the
# release in general routing and the timing analysis covers it.
import re

RESET_NET = re.compile(r"^(?:(?:dsp_rst|eth_tx_rst|eth_rx_rst|sdram_rst|sdram_cold|control_rst|link_rst)(?:\[\d+\])?"
                       r"|group\[\d\]\.receiver\.link_rst)$")
MARK = "reset_release_net"


def marked():
    found = []
    for name, cell in ctx.cells:
        for key, value in cell.attrs:
            if key == MARK:
                found.append((name, cell, str(value)))
    return found


def detach():
    chosen = []
    for name, net in ctx.nets:
        if not RESET_NET.match(name):
            continue
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_FF" or net.driver.port != "Q":
            raise RuntimeError(f"reset_release: {name} is not driven by a flop output")
        chosen.append((name, driver.name, len(net.users)))
    if not chosen:
        raise RuntimeError("reset_release: no reset release net found")
    for net, flop, users in chosen:
        ctx.cells[flop].setAttr(MARK, net)
        ctx.disconnectPort(flop, "Q")
    print(f"reset_release: {len(chosen)} release nets hidden from the placer, "
          f"{sum(users for _, _, users in chosen)} loads")


def middle(net):
    points = []
    for user in net.users:
        if user.cell.bel is not None:
            points.append(ctx.getBelLocation(user.cell.bel))
    if not points:
        raise RuntimeError(f"reset_release: {net.name} has no placed load")
    return (sorted(p.x for p in points)[len(points) // 2], sorted(p.y for p in points)[len(points) // 2])


def packed_with_logic(cell):
    for port, info in cell.ports:
        if port == "DI" and info.net is not None:
            return True
    return False


def attach(found):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            sites.append((ctx.getBelLocation(bel), bel))
    for name, cell, net_name in sorted(found, key=lambda entry: entry[2]):
        net = ctx.nets[net_name]
        x, y = middle(net)
        old = cell.bel
        ctx.connectPort(net_name, name, "Q")
        cell.unsetAttr(MARK)
        if packed_with_logic(cell):
            print(f"reset_release: {net_name} flop stays with its LUT")
            continue
        ctx.unbindBel(old)
        for loc, bel in sorted(sites, key=lambda site: abs(site[0].x - x) + abs(site[0].y - y)):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_STRONG)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, STRENGTH_STRONG)
        moved = ctx.getBelLocation(cell.bel)
        print(f"reset_release: {net_name} flop at ({moved.x}, {moved.y}) for {len(net.users)} loads "
              f"around ({x}, {y})")


found = marked()
if found:
    attach(found)
else:
    detach()
