#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

# one register write over the host port, 56 clocks at 10 MHz
QUASI_STATIC_BOUND = 5600.0

# yosys names the flop data input DI, nextpnr uses M when no LUT sits in front of it
PORT_NAMES = {"DI": ("DI", "M")}


class DelayError(Exception):
    pass


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise DelayError(f"{what} {path}: {error}")


def endpoint_records(report):
    if "detailed_net_timings" not in report:
        raise DelayError("report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    records = defaultdict(list)
    for net in report["detailed_net_timings"]:
        try:
            start = net["event"]
            for position, endpoint in enumerate(net["endpoints"]):
                low, high = endpoint["delay"]
                records[(endpoint["cell"], endpoint["port"])].append({
                    # only the first endpoint of a net carries its launch event
                    "start": start if position == 0 else None,
                    "end": endpoint["event"], "delay": float(high), "net": net["net"]})
        except (KeyError, TypeError, ValueError) as error:
            raise DelayError(f"report entry not understood ({error}): {str(net)[:200]}")
    return records


def lookup(records, cell, port):
    found = []
    for name in PORT_NAMES.get(port, (port,)):
        found.extend(records.get((cell, name), []))
    return found


def clock_events(crossings, records):
    events = {"<async>": {"pins", "async"}}
    mapping = defaultdict(set)
    for name, domain in crossings["domains"].items():
        for cell in domain["sample"]:
            for record in lookup(records, cell, "DI"):
                mapping[record["end"]].add(name)
    for crossing in crossings["crossings"]:
        if crossing["internal"]:
            continue
        for record in lookup(records, crossing["capture"], crossing["capture_port"]):
            mapping[record["end"]].add(crossing["to"])
    for event, names in mapping.items():
        if len(names) != 1:
            raise DelayError(f"clock event {event} belongs to several domains: {', '.join(sorted(names))}")
        events[event] = names
    return events


def period(crossings, domain):
    frequency = crossings["domains"].get(domain, {}).get("frequency")
    return 1000.0 / frequency if frequency else None


def measure(crossings, report):
    records = endpoint_records(report)
    events = clock_events(crossings, records)
    results = []
    for crossing in crossings["crossings"]:
        source, target = crossing["from"], crossing["to"]
        result = dict(crossing)
        result.update({"delay": None, "bound": None, "problem": None, "note": None, "resolution": None})
        results.append(result)

        rule = crossing["bound"]
        if rule is None:
            result["problem"] = "no bound for a crossing that is not synchronized"
            continue
        target_period = period(crossings, target)
        source_period = period(crossings, source)
        if rule == "quasi-static":
            result["bound"] = QUASI_STATIC_BOUND
        elif rule == "destination" and target_period:
            result["bound"] = target_period
        elif rule == "smaller" and target_period and source_period:
            result["bound"] = min(target_period, source_period)
        else:
            missing = [d for d, p in ((target, target_period), (source, source_period)) if not p]
            result["problem"] = f"no frequency for {', '.join(missing)} in the specification"
            continue

        if crossing["internal"]:
            result["delay"] = 0.0
            result["note"] = "inside the block RAM, no routed path"
            continue

        sources = set(source.split("+"))
        candidates = []
        ambiguous = False
        memory = crossing["class"] == "fifo read"
        for record in lookup(records, crossing["capture"], crossing["capture_port"]):
            if target not in events.get(record["end"], set()):
                continue
            if memory:
                candidates.append(record)
            elif record["start"] is None:
                if set(crossing["cone"]) - sources:
                    ambiguous = True
                candidates.append(record)
            elif sources & events.get(record["start"], set()):
                candidates.append(record)
        if not candidates:
            result["problem"] = "no routed delay for the capture input in the report"
            continue
        result["delay"] = max(record["delay"] for record in candidates)
        if memory:
            result["note"] = ("no write clock arc through distributed RAM in the timing model, "
                              "arrival through the read address taken")
        elif ambiguous:
            result["note"] = "launch clock not named in the report, worst arrival taken"
        if result["delay"] >= result["bound"]:
            result["problem"] = f"{result['delay']:.3f} ns is not below {result['bound']:.3f} ns"

        if crossing["second"] and target_period:
            second = [r["delay"] for r in lookup(records, crossing["second"], "DI")
                      if target in events.get(r["end"], set())]
            if second:
                result["resolution"] = target_period - max(second)
    return results


def summary(results, out):
    groups = defaultdict(list)
    for result in results:
        key = (result["from"], result["to"], result["class"] or "unsynchronized", result["instance"] or "(top)")
        groups[key].append(result)
    failed = 0
    print(f"  {'':4s} {'from':12s} {'to':12s} {'class':20s} {'instance':42s} {'bits':>4s} "
          f"{'worst ns':>9s} {'bound ns':>9s} {'margin ns':>9s}", file=out)
    for key in sorted(groups):
        members = groups[key]
        bad = [r for r in members if r["problem"]]
        failed += len(bad)
        delays = [r["delay"] for r in members if r["delay"] is not None]
        bounds = [r["bound"] for r in members if r["bound"] is not None]
        worst = max(delays) if delays else None
        bound = min(bounds) if bounds else None
        margin = min((r["bound"] - r["delay"] for r in members
                      if r["delay"] is not None and r["bound"] is not None), default=None)

        def figure(value):
            return f"{value:9.3f}" if value is not None else f"{'-':>9s}"

        print(f"  {'FAIL' if bad else 'pass'} {key[0]:12s} {key[1]:12s} {key[2]:20s} {key[3]:42s} "
              f"{len(members):4d} {figure(worst)} {figure(bound)} {figure(margin)}", file=out)
        notes = sorted({r["note"] for r in members if r["note"]})
        for note in notes:
            print(f"       {note}", file=out)
        resolution = [r["resolution"] for r in members if r["resolution"] is not None]
        if resolution:
            print(f"       second flop reached with at least {min(resolution):.3f} ns left for resolution",
                  file=out)
        for result in bad[:6]:
            print(f"       {result['capture_name']} ({result['capture']} {result['capture_port']}) from "
                  f"{result['launch']}: {result['problem']}", file=out)
        if len(bad) > 6:
            print(f"       ... {len(bad) - 6} more", file=out)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("crossings", help="crossing list written by check_crossings.py --json")
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--json", help="write the measured delays")
    args = parser.parse_args()
    try:
        crossings = load(args.crossings, "crossing list")
        report = load(args.report, "report")
        if not crossings.get("crossings"):
            raise DelayError(f"{args.crossings} lists no crossings")
        results = measure(crossings, report)
    except DelayError as error:
        print(f"crossing_delays: {error}", file=sys.stderr)
        return 2
    failed = summary(results, sys.stdout)
    print(f"\n{len(results)} crossing bits, {failed} failed", file=sys.stdout)
    if args.json:
        Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
