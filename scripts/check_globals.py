#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

# clock pins of the cell types that a primary clock network may reach
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "EHXPLLL": {"CLKI", "CLKFB"},
    "DCCA": {"CLKI"},
    "DCSC": {"CLK0", "CLK1"},
    "CLKDIVF": {"CLKI"},
    "ECLKSYNCB": {"ECLKI"},
    "TRELLIS_ECLKBUF": {"A"},
    "DDRDLLA": {"CLK"},
}

GLOBAL_DRIVERS = {"DCCA", "DCSC"}
PRIMARY_WIRE = re.compile(r"(HPBX|VPTX|HPRX)\d{4}")


class Failure(Exception):
    pass


def top_module(design, path):
    modules = design.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise Failure(f"{path}: no modules")
    for module in modules.values():
        if module.get("attributes", {}).get("top") or len(modules) == 1:
            return module
    raise Failure(f"{path}: no top module among {sorted(modules)}")


def global_nets(module, path):
    if "cells" not in module or "netnames" not in module:
        raise Failure(f"{path}: the top module has no cells or nets")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise Failure(f"{path}: cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                raise Failure(f"{path}: cell {name} port {port} has no direction")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell["type"])
                else:
                    loads[bit].append((name, cell["type"], port))

    nets = []
    seen = set()
    for name, net in module["netnames"].items():
        bits = net.get("bits", [])
        if len(bits) != 1 or not isinstance(bits[0], int) or bits[0] in seen:
            continue
        bit = bits[0]
        driver = drivers.get(bit)
        routing = net.get("attributes", {}).get("ROUTING", "")
        if (driver and driver[1] in GLOBAL_DRIVERS) or PRIMARY_WIRE.search(routing):
            seen.add(bit)
            nets.append((name, driver, loads[bit], routing))
    return nets


def check(path):
    design = json.loads(Path(path).read_text())
    module = top_module(design, path)
    nets = global_nets(module, path)
    if not nets:
        raise Failure(f"{path}: no net on a global network, so this is not a routed image")

    rows = []
    faults = []
    for name, driver, loads, routing in sorted(nets):
        kinds = collections.Counter()
        bad = collections.Counter()
        for cell, kind, port in loads:
            if kind not in CLOCK_PINS:
                bad[f"{kind}.{port} (unknown cell type)"] += 1
            elif port not in CLOCK_PINS[kind]:
                bad[f"{kind}.{port}"] += 1
            else:
                kinds[f"{kind}.{port}"] += 1
        source = f"{driver[0]} ({driver[1]})" if driver else "no driver"
        rows.append((name, source, sum(kinds.values()), sum(bad.values())))
        if bad:
            listed = ", ".join(f"{count} {pin}" for pin, count in bad.most_common())
            faults.append(f"{name}: driven by {source}, not a clock, reaches {listed}")
        elif not routing and loads:
            faults.append(f"{name}: driven by {source}, has {len(loads)} loads and no routed wires")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Fail when a net that is not a clock uses a global network.")
    parser.add_argument("routed", nargs="+", help="routed netlists written by nextpnr-ecp5 --write")
    args = parser.parse_args()

    status = 0
    for path in args.routed:
        try:
            rows, faults = check(path)
        except (OSError, ValueError, KeyError, Failure) as error:
            print(f"globals: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{path}: {len(rows)} nets on global networks")
        for name, source, clocks, others in rows:
            print(f"  {name:40s} {source:50s} clock pins {clocks:6d}  other pins {others}")
        for fault in faults:
            print(f"  FAIL {fault}")
        if faults:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
