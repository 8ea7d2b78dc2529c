#!/usr/bin/env python3
"""Worst routed release path of every domain reset, from the routed delays of a seed.

The setup analysis of routed_endpoints.py is run once to check it against
nextpnr's worst path of every clock, then again with only the reset nets as
launch points. A reset net on a primary clock network has no routed delay and
fails the check, because its release is not timed.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from routed_endpoints import Analysis, Disagreement, analyse  # noqa: E402

# the flops that release a domain's logic: reset tree branches, reset synchronizer outputs
RESET_NET = re.compile(r"^(?:dsp_rst|eth_tx_rst|eth_rx_rst|sdram_rst|sdram_cold|control_rst|link_rst)(?:\[\d+\])?$"
                       r"|^group\[\d\]\.receiver\.link_rst$")
CLOCK_NAMES = {"dsp_clk": "dsp_clk", "eth_tx_clk": "eth_tx_clk", "eth_rx_clk": "eth_rx_clk",
               "sdram_clk": "sdram_clk", "link_clk[0]": "link_a_clk", "link_clk[1]": "link_b_clk"}


class Failure(Exception):
    pass


class ResetAnalysis(Analysis):
    """Arrivals launched only at the reset nets."""

    def __init__(self, delays_json, report, parameters, reset_nets):
        super().__init__(delays_json, report, parameters)
        self.reset_nets = reset_nets

    def net_arrival(self, net):
        if net in self.arrival:
            return self.arrival[net]
        (cell, port), _users = self.nets[net]
        if net in self.reset_nets:
            clock = self.clock_at(cell, port)
            self.arrival[net] = {clock: (self.cell_delay("clk-to-q", cell, port, port), None)} if clock else {}
            return self.arrival[net]
        if self.types.get(cell) in ("TRELLIS_FF", "DP16KD", "MULT18X18D") and self.clock_at(cell, port):
            self.arrival[net] = {}
            return self.arrival[net]
        return super().net_arrival(net)


def clock_label(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return CLOCK_NAMES.get(name, name)


def reset_paths(folder):
    folder = Path(folder)
    analyse(folder, 3)
    delays_json = json.loads((folder / "routed_delays.json").read_text())
    report = json.loads((folder / "report.json").read_text())
    cells = json.loads((folder / "routed.json").read_text())["modules"]["top"]["cells"]
    parameters = {name: cell["parameters"] for name, cell in cells.items()
                  if cell["type"] in ("DP16KD", "MULT18X18D")}

    reset_nets = {}
    untimed = []
    for net in delays_json["nets"]:
        if net["driver"] is None or not RESET_NET.match(net["net"]):
            continue
        kind = delays_json["cells"].get(net["driver"][0])
        if kind == "DCCA":
            untimed.append(f"{net['net']} is driven by a DCCA and reaches {len(net['users'])} pins untimed")
            continue
        if kind != "TRELLIS_FF":
            raise Failure(f"{folder}: reset net {net['net']} is driven by {kind}, not a flop")
        reset_nets[net["net"]] = len(net["users"])
    if not reset_nets:
        raise Failure(f"{folder}: no reset net found")

    analysis = ResetAnalysis(delays_json, report, parameters, set(reset_nets))
    sys.setrecursionlimit(max(100000, sys.getrecursionlimit()))
    periods = {name: 1000.0 / figures["constraint"] for name, figures in report["fmax"].items()}
    worst = {}
    loads = collections.Counter()
    for arrival, clock, cell, pin, net in analysis.endpoints():
        source = analysis.source_of(net, clock)
        loads[clock] += 1
        if clock not in worst or arrival > worst[clock][0]:
            worst[clock] = (arrival, source, f"{cell}.{pin}")
    return reset_nets, worst, loads, periods, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="seed folders of pnr_seeds.py")
    parser.add_argument("--domains", nargs="+", default=sorted(CLOCK_NAMES.values()),
                        help="clock domains that must have a timed reset release")
    args = parser.parse_args()
    status = 0
    for folder in args.folders:
        print(f"== {folder}")
        try:
            reset_nets, worst, loads, periods, untimed = reset_paths(folder)
        except (OSError, ValueError, KeyError, Disagreement, Failure) as error:
            print(f"reset_paths: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"  {len(reset_nets)} reset nets, {sum(reset_nets.values())} loads")
        seen = set()
        for clock, (arrival, source, endpoint) in sorted(worst.items()):
            name = clock_label(clock)
            seen.add(name)
            period = periods.get(clock)
            if period is None:
                print(f"  FAIL {name}: no clock constraint")
                status = 1
                continue
            margin = period - arrival
            verdict = "met" if margin >= 0 else "FAIL"
            print(f"  {name:11s} period {period:6.3f} ns  worst release {arrival:6.3f} ns  margin {margin:6.3f} ns"
                  f"  {loads[clock]:5d} endpoints  {verdict}  {source} -> {endpoint}")
            if margin < 0:
                status = 1
        for name in args.domains:
            if name not in seen:
                print(f"  FAIL {name}: no timed reset release")
                status = 1
        for line in untimed:
            print(f"  FAIL {line}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
