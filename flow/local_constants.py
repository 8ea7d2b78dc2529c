#!/usr/bin/env python3
"""Move constant inputs off the two device-wide constant nets of nextpnr-ecp5.

The packer drives every constant pin that it cannot fold into a LUT or a mode
bit from one GND and one VCC cell. In this design that is mostly the address
bits of LUT RAM shallower than 16 words, and the two nets then span the die.
A constant address bit equal on both ports takes a live address bit of the
same cell on both ports instead, which maps logical to physical addresses
one to one (INITVAL is moved with them). Other constant pins get local LUT
drivers per instance.
"""
import argparse
import json
import sys
from collections import defaultdict

GROUP_SIZE = 32

# inputs that the packer connects to its global constant nets
ROUTED_PORTS = {
    "TRELLIS_DPR16X4": None,
    "MULT18X18D": ("CLK", "CE", "RST", "SOURCE", "SIGNED"),
    "TRELLIS_FF": ("DI", "M"),
    "CCU2C": ("CIN",),
}


def fail(message):
    sys.exit(f"local_constants: {message}")


def is_constant(bit):
    return bit in ("0", "1")


def remap_lutram(cell):
    rad = cell["connections"]["RAD"]
    wad = cell["connections"]["WAD"]
    if len(rad) != 4 or len(wad) != 4:
        fail("TRELLIS_DPR16X4 without 4-bit RAD and WAD")
    tied = [i for i in range(4) if is_constant(rad[i]) and rad[i] == wad[i]]
    live = [i for i in range(4) if isinstance(rad[i], int) and isinstance(wad[i], int)]
    if not tied or not live:
        return 0

    source = {bit: live[n % len(live)] for n, bit in enumerate(tied)}
    old = cell["parameters"].get("INITVAL", "0" * 64)[::-1]
    new = ["x"] * 64
    for logical in range(16):
        if any(((logical >> bit) & 1) != int(rad[bit]) for bit in tied):
            continue
        physical = logical
        for bit, live_bit in source.items():
            physical &= ~(1 << bit)
            physical |= ((logical >> live_bit) & 1) << bit
        new[4 * physical:4 * physical + 4] = old[4 * logical:4 * logical + 4]
    cell["parameters"]["INITVAL"] = "".join(new)[::-1]

    for bit, live_bit in source.items():
        rad[bit] = rad[live_bit]
        wad[bit] = wad[live_bit]
    return len(tied)


def instance_of(name, cell):
    path = cell["attributes"].get("hdlname")
    parts = path.split(" ") if path else name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else ""


def routed(cell_type, port):
    if cell_type not in ROUTED_PORTS:
        return False
    prefixes = ROUTED_PORTS[cell_type]
    return prefixes is None or port.startswith(prefixes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="prach_top")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    if args.top not in design.get("modules", {}):
        fail(f"no module {args.top} in {args.netlist}")
    module = design["modules"][args.top]
    cells = module["cells"]

    remapped_cells = remapped_bits = 0
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_DPR16X4":
            init = cell["parameters"].get("INITVAL", "0" * 64)
            if not isinstance(init, str) or len(init) != 64 or set(init) - set("01x"):
                fail(f"{name} has an unexpected INITVAL {init!r}")
            count = remap_lutram(cell)
            remapped_bits += count
            remapped_cells += count > 0

    sinks = defaultdict(list)
    for name in sorted(cells):
        cell = cells[name]
        for port, bits in sorted(cell["connections"].items()):
            if cell["port_directions"].get(port) != "input" or not routed(cell["type"], port):
                continue
            for index, bit in enumerate(bits):
                if is_constant(bit):
                    sinks[(instance_of(name, cell), bit)].append((name, port, index))

    next_bit = 1 + max((b for net in module["netnames"].values() for b in net["bits"]
                        if isinstance(b, int)), default=1)
    drivers = 0
    for (instance, value), pins in sorted(sinks.items()):
        for start in range(0, len(pins), GROUP_SIZE):
            prefix = f"{instance}." if instance else ""
            driver = f"{prefix}tie_{'high' if value == '1' else 'low'}_{start // GROUP_SIZE}"
            net = f"{driver}_z"
            if driver in cells or driver in module["netnames"] or net in module["netnames"]:
                fail(f"name {driver} already used")
            cells[driver] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": (value * 16)},
                "attributes": {"keep": "00000000000000000000000000000001"},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                    "Z": "output"},
                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"],
                                "Z": [next_bit]},
            }
            module["netnames"][net] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            for name, port, index in pins[start:start + GROUP_SIZE]:
                cells[name]["connections"][port][index] = next_bit
            next_bit += 1
            drivers += 1

    json.dump(design, open(args.output, "w"))
    pins = sum(len(p) for p in sinks.values())
    print(f"local_constants: {remapped_bits} address bits of {remapped_cells} LUT RAMs tied to live "
          f"bits, {pins} constant pins on {drivers} local drivers")


if __name__ == "__main__":
    main()
