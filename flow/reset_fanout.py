#!/usr/bin/env python3
"""Duplicate the release flops of the domain resets, one copy per group of loads.

Each branch of a reset tree reaches a few hundred registers spread over its
unit. As one net, the placer times it against every one of them and the
router carries it across the unit. Every copy here takes the same clock, data
and asynchronous set as its original, so it holds the same value in every
cycle, and the loads are split between the copies in order of their
hierarchical names, so that each copy serves registers that are placed
together. The copies drive nets named after the original with a ``$fanout``
suffix.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

MAX_LOADS = 48

# the release nets of reset_tree branches and reset synchronizers
RESET_NET = re.compile(r"^(?:dsp_rst|eth_tx_rst|eth_rx_rst|sdram_rst|sdram_cold|control_rst|link_rst"
                       r"|group\[\d\]\.receiver\.link_rst)$")

OUTPUTS = ("Q", "F", "DO", "Z", "S0", "S1", "COUT", "P")
FABRIC = ("TRELLIS_FF", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def fail(message):
    sys.exit(f"reset_fanout: {message}")


def public(name):
    return not name.startswith("$")


def net_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    return {bit: sorted(found, key=lambda n: (not public(n), n.count("$"), n))[0]
            for bit, found in names.items()}


def place_key(name, cell, names):
    """Hierarchical name of the logic a load belongs to."""
    path = cell["attributes"].get("hdlname")
    if path:
        return path.replace(" ", ".")
    if public(name):
        return name
    for port in OUTPUTS:
        for bit in cell["connections"].get(port, []):
            if isinstance(bit, int) and bit in names and public(names[bit]):
                return names[bit]
    return "~" + name


def movable(cell, pad_bits):
    """Fabric loads only. A register beside a pad is packed into the pad's
    IOLOGIC, whose registers share one LSR, so it keeps the original net."""
    if cell["type"] not in FABRIC:
        return False
    if cell["type"] == "TRELLIS_FF":
        return not any(bit in pad_bits for port in ("Q", "DI") for bit in cell["connections"].get(port, []))
    return True


def groups(loads, size):
    """Loads in name order, cut into near-equal runs of at most size."""
    count = -(-len(loads) // size)
    step = len(loads) / count
    return [loads[round(k * step):round((k + 1) * step)] for k in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="prach_top")
    parser.add_argument("--max-loads", type=int, default=MAX_LOADS)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    if args.top not in design.get("modules", {}):
        fail(f"no module {args.top} in {args.netlist}")
    module = design["modules"][args.top]
    cells = module["cells"]
    names = net_names(module)

    drivers = {}
    loads = defaultdict(list)
    for name in sorted(cells):
        cell = cells[name]
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port, index))

    pad_bits = {bit for cell in cells.values() if cell["type"] == "TRELLIS_IO"
                for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)}

    reset_bits = {}
    for name, net in module["netnames"].items():
        if not RESET_NET.match(name):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                reset_bits[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    if not reset_bits:
        fail("no reset release net found")

    next_bit = 1 + max((b for net in module["netnames"].values() for b in net["bits"]
                        if isinstance(b, int)), default=1)
    copies = 0
    for bit, net in sorted(reset_bits.items(), key=lambda item: item[1]):
        if bit not in drivers:
            fail(f"{net} has no driver")
        source, port = drivers[bit]
        flop = cells[source]
        if flop["type"] != "TRELLIS_FF" or port != "Q":
            fail(f"{net} is driven by {flop['type']}.{port}, not a flop output")
        pins = sorted((pin for pin in loads[bit] if movable(cells[pin[0]], pad_bits)),
                      key=lambda pin: (place_key(pin[0], cells[pin[0]], names), pin))
        if len(pins) <= args.max_loads:
            continue

        for number, part in enumerate(groups(pins, args.max_loads)):
            if number == 0:
                continue
            copy = f"{source}$fanout{number}"
            copy_net = f"{net}$fanout{number}"
            if copy in cells or copy_net in module["netnames"]:
                fail(f"name {copy} already used")
            duplicate = json.loads(json.dumps(flop))
            duplicate["connections"]["Q"] = [next_bit]
            cells[copy] = duplicate
            module["netnames"][copy_net] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            for cell, pin_port, index in part:
                cells[cell]["connections"][pin_port][index] = next_bit
            next_bit += 1
            copies += 1
        print(f"{net}: {len(pins)} loads on {number + 1} flops, {len(loads[bit]) - len(pins)} kept on the first")

    json.dump(design, open(args.output, "w"))
    print(f"reset_fanout: {copies} copies added")


if __name__ == "__main__":
    main()
