#!/usr/bin/env python3
"""Every failing setup endpoint of a routed run, grouped by source and sink unit.

nextpnr-ecp5 prints one critical path per clock. This script repeats its
setup analysis over the whole netlist from the routed delay of every net user
(routed_delays.json, written by nextpnr_routed_delays.py after routing) and
the cell delays that nextpnr itself printed in report.json. It refuses to
report when its worst path of a clock differs from nextpnr's by more than the
tolerance, because the cell delays it does not see in the report are
estimates.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.05

# used only where report.json has no entry of the same kind; block RAM and
# multiplier output delays by register mode, speed grade 8, from the Trellis
# timing database
DEFAULT_DELAYS = {
    ("clk-to-q", "TRELLIS_FF"): 0.395,
    ("setup", "LSR"): 0.287,
}
RAM_CLOCK_TO_OUT = {"NOREG": 4.263, "OUTREG": 0.718}
MULT_CLOCK_TO_OUT = {"output": 0.578, "pipeline": 1.113, "input": 3.045}
COMB_INPUTS = {"A", "B", "C", "D", "FCI", "M"}
# a reset put on a global buffer (DCCA) is timed through the buffer like logic
PASSING_INPUTS = {"TRELLIS_COMB": COMB_INPUTS, "DCCA": {"CLKI"}}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3"}
LAUNCHING = {"TRELLIS_FF", "DP16KD", "MULT18X18D"}
CAPTURING = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_COMB"}
# the two ports of a block RAM may run on different clocks (a crossing FIFO)
RAM_PORT = re.compile(r"^(?:AD|DI|DO|CS|CE|OCE|WE|RST|CLK)([AB])\d*$")


class Disagreement(Exception):
    pass


def clock_name(event):
    return event.split(" ", 1)[1] if event.startswith(("posedge ", "negedge ")) else event


def half_of(cell):
    # the two halves of a carry slice have different carry delays
    return cell.rsplit("$", 1)[-1] if "$CCU2_COMB" in cell else ""


def parameter_value(text):
    """A cell parameter as nextpnr writes it, a binary string or a decimal number."""
    text = str(text)
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def learn_delays(report, types):
    """Cell delays by kind, from the entries of nextpnr's critical paths."""
    seen = collections.defaultdict(set)
    for path in report["critical_paths"]:
        for step in path["path"]:
            if step["type"] in ("routing", "source"):
                continue
            cell = step["from"]["cell"]
            key = (step["type"], types.get(cell), half_of(cell), step["from"]["port"], step["to"]["port"])
            seen[key].add(round(step["delay"], 4))
    delays = {}
    for key, values in seen.items():
        delays[key] = max(values)
    return delays


class Analysis:
    def __init__(self, delays_json, report, parameters=None):
        self.types = delays_json["cells"]
        self.parameters = parameters or {}
        self.learned = learn_delays(report, self.types)
        self.nets = {}
        self.inputs = collections.defaultdict(list)
        self.clock_of = {}
        self.port_clock = {}
        for net in delays_json["nets"]:
            if net["driver"] is None:
                continue
            self.nets[net["net"]] = (tuple(net["driver"]), net["users"])
            for cell, port, delay in net["users"]:
                if port in CLOCK_PINS:
                    self.clock_of[cell] = net["net"]
                    if self.types.get(cell) == "DP16KD":
                        self.port_clock[(cell, port[-1])] = net["net"]
                else:
                    self.inputs[cell].append((port, net["net"], delay))
        self.arrival = {}

    def clock_at(self, cell, port):
        """Clock of a register pin; a block RAM pin takes the clock of its own port."""
        if self.types.get(cell) == "DP16KD":
            match = RAM_PORT.match(port)
            if match:
                side = match.group(1)
                # 36 bits wide, port A writes all data inputs and port B reads all outputs
                widths = [parameter_value(self.parameters.get(cell, {}).get(name, "0"))
                          for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
                if 36 in widths and port.startswith(("DI", "DO")):
                    side = "A" if port.startswith("DI") else "B"
                return self.port_clock.get((cell, side))
        return self.clock_of.get(cell)

    def cell_delay(self, kind, cell, source_port, sink_port):
        half = half_of(cell)
        key = (kind, self.types.get(cell), half, source_port, sink_port)
        if key in self.learned:
            return self.learned[key]
        if kind == "logic" and self.types.get(cell) == "TRELLIS_RAMW":
            # the write port buffer of a distributed RAM passes its inputs to the RAM cells
            return self.learned.get(key, 0.0)
        if kind == "logic" and self.types.get(cell) == "DCCA":
            # nextpnr times the buffer at zero, as it does the global network behind it
            return 0.0
        if kind == "logic" and self.types.get(cell) == "MULT18X18D":
            # an unregistered multiplier, one delay for every input and output
            learned = [delay for key, delay in self.learned.items() if key[:2] == ("logic", "MULT18X18D")]
            return max(learned, default=3.07)
        if kind == "logic":
            comb = ("logic", "TRELLIS_COMB")
            if source_port == "FCI":
                return self.learned.get(comb + (half, "FCI", sink_port),
                                        0.056 if sink_port == "FCO" else 0.328)
            if sink_port == "FCO":
                return self.learned.get(comb + (half, "A", "FCO"), 0.355)
            return self.learned.get(comb + ("", "D", "F"), 0.18)
        if kind == "clk-to-q" and self.types.get(cell) == "DP16KD":
            mode = self.parameters.get(cell, {}).get("REGMODE_" + source_port[2], "NOREG")
            return RAM_CLOCK_TO_OUT[mode]
        if kind == "clk-to-q" and self.types.get(cell) == "MULT18X18D":
            found = self.parameters.get(cell, {})
            for stage in ("output", "pipeline", "input"):
                if found.get(f"REG_{stage.upper()}_CLK", "NONE") != "NONE":
                    return MULT_CLOCK_TO_OUT[stage]
            return MULT_CLOCK_TO_OUT["input"]
        if kind == "clk-to-q":
            return DEFAULT_DELAYS[(kind, self.types.get(cell))]
        return DEFAULT_DELAYS.get(("setup", sink_port), 0.0)

    def net_arrival(self, net):
        """Latest arrival at the driver of a net, per launching clock."""
        if net in self.arrival:
            return self.arrival[net]
        self.arrival[net] = {}
        (cell, port), _users = self.nets[net]
        kind = self.types.get(cell)
        result = {}
        if kind in LAUNCHING and self.clock_at(cell, port) is not None:
            result[self.clock_at(cell, port)] = (self.cell_delay("clk-to-q", cell, port, port), None)
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "DCCA") or kind == "MULT18X18D" and cell not in self.clock_of:
            for pin, source, delay in self.inputs[cell]:
                if pin not in PASSING_INPUTS.get(kind, {pin}) or source not in self.nets:
                    continue
                step = self.cell_delay("logic", cell, pin, port)
                for clock, (time, _via) in self.net_arrival(source).items():
                    total = time + delay + step
                    if clock not in result or total > result[clock][0]:
                        result[clock] = (total, source)
        self.arrival[net] = result
        return result

    def endpoints(self):
        for cell, kind in self.types.items():
            if kind not in CAPTURING:
                continue
            if cell not in self.clock_of:
                continue
            for pin, net, delay in self.inputs[cell]:
                if kind == "TRELLIS_COMB" and pin in COMB_INPUTS:
                    continue
                if net not in self.nets:
                    continue
                clock = self.clock_at(cell, pin)
                if clock is None:
                    continue
                launched = self.net_arrival(net).get(clock)
                if launched is None:
                    continue
                setup = self.cell_delay("setup", cell, pin, pin)
                yield launched[0] + delay + setup, clock, cell, pin, net

    def source_of(self, net, clock):
        while True:
            _time, via = self.arrival[net][clock]
            if via is None:
                return self.nets[net][0][0]
            net = via


def unit_of(cell, depth):
    parts = cell.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def analyse(folder, depth, margin=0.0):
    folder = Path(folder)
    try:
        delays_json = json.loads((folder / "routed_delays.json").read_text())
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Disagreement(f"{folder}: {error}") from error
    parameters = {}
    netlist = folder / "routed.json"
    if netlist.exists():
        cells = json.loads(netlist.read_text())["modules"]["top"]["cells"]
        parameters = {name: cell["parameters"] for name, cell in cells.items()
                      if cell["type"] in ("DP16KD", "MULT18X18D")}
    analysis = Analysis(delays_json, report, parameters)
    sys.setrecursionlimit(max(100000, sys.getrecursionlimit()))
    worst = {}
    rows = []
    for arrival, clock, cell, pin, net in analysis.endpoints():
        worst[clock] = max(worst.get(clock, 0.0), arrival)
        rows.append((arrival, clock, cell, pin, net))

    clocks = {}
    for name, figures in report["fmax"].items():
        period = 1000.0 / figures["constraint"]
        nextpnr = 1000.0 / figures["achieved"]
        own = worst.get(name)
        if own is None:
            raise Disagreement(f"{name}: nextpnr reports {nextpnr:.3f} ns, the analysis finds no path")
        if abs(own - nextpnr) > TOLERANCE_NS:
            raise Disagreement(f"{name}: worst path {own:.3f} ns here, {nextpnr:.3f} ns by nextpnr")
        clocks[name] = {"period": period, "worst": own, "failing": []}
    for arrival, clock, cell, pin, net in sorted(rows, reverse=True):
        entry = clocks.get(clock)
        if entry is None or arrival <= entry["period"] - margin:
            continue
        entry["failing"].append((arrival, unit_of(analysis.source_of(net, clock), depth),
                                 unit_of(cell, depth), f"{cell}.{pin}"))
    return clocks


def show(clocks, margin=0.0, out=sys.stdout, families=20):
    for name, entry in sorted(clocks.items()):
        failing = entry["failing"]
        limit = "over the period" if margin == 0 else f"within {margin:.2f} ns of the period or over"
        print(f"{name}: period {entry['period']:.3f} ns, worst {entry['worst']:.3f} ns, "
              f"{len(failing)} endpoints {limit}", file=out)
        groups = collections.OrderedDict()
        for arrival, source, sink, endpoint in failing:
            group = groups.setdefault((source, sink), [0, arrival, endpoint])
            group[0] += 1
        for (source, sink), (count, arrival, endpoint) in list(groups.items())[:families]:
            print(f"  {count:5d} {arrival:7.3f}  {source} -> {sink}  ({endpoint})", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="seed folders of pnr_seeds.py")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--margin", type=float, default=0.0, help="also list endpoints this close, in ns")
    args = parser.parse_args()
    status = 0
    for folder in args.folders:
        print(f"== {folder}")
        try:
            show(analyse(folder, args.depth, args.margin), args.margin)
        except Disagreement as error:
            print(f"routed_endpoints: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
