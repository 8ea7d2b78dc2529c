#!/usr/bin/env python3
"""Place and route the synthesized design on several seeds side by side."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROUTED_DELAYS = Path(__file__).resolve().parent / "nextpnr_routed_delays.py"

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'[^']+': [\d.]+ MHz "
                  r"\((?:PASS|FAIL) at [\d.]+ MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
PATH_ROW = re.compile(r"^Info:\s+([a-z-]+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$")
ROUTER_ITERATION = re.compile(r"^Info:\s+iter=\d+ ")


def run_seed(args, seed):
    out = os.path.join(args.out, f"seed{seed}")
    os.makedirs(out, exist_ok=True)
    command = ["nextpnr-ecp5", f"--{args.device}", "--package", args.package, "--speed", args.speed,
               "--json", args.json, "--lpf", args.lpf,
               "--seed", str(seed), "--placer", args.placer, "--router", args.router,
               "--textcfg", os.path.join(out, "prach_top.config"),
               "--write", os.path.join(out, "routed.json"),
               "--report", os.path.join(out, "report.json"), "--detailed-timing-report",
               "--post-route", str(ROUTED_DELAYS),
               "--log", os.path.join(out, "nextpnr.log")]
    if args.timing_ripup:
        command.append("--tmg-ripup")
    for script in args.pre_place:
        command += ["--pre-place", script]
    for script in args.pre_route:
        command += ["--pre-route", script]
    if args.allow_fail:
        command.append("--timing-allow-fail")
    with open(os.path.join(out, "command.txt"), "w") as f:
        f.write(" ".join(command) + "\n")
    environment = dict(os.environ, ROUTED_DELAYS_JSON=os.path.join(out, "routed_delays.json"))
    limit = args.time_limit * 60 if args.time_limit else None
    with open(os.path.join(out, "console.txt"), "w") as console:
        process = subprocess.Popen(command, stdout=console, stderr=subprocess.STDOUT, env=environment)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = STOPPED
    return seed, code, out


STOPPED = "stopped"


def last_iteration(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return None
    found = [line for line in lines if ROUTER_ITERATION.match(line)]
    return found[-1].removeprefix("Info:").strip() if found else None


def clock_of(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def read_log(path, code):
    """Hold and setup as nextpnr printed them after routing."""
    result = {"routed_section": False, "count": 0, "violations": [], "problem": None}
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        result["problem"] = f"no log ({error.strerror})"
        return result
    starts = [i for i, line in enumerate(lines) if line == "Info: Routing complete."]
    if not starts:
        result["problem"] = "no routing in the log"
        return result
    section = lines[starts[-1] + 1:]

    unparsed = []
    current = None
    for line in section:
        if FMAX.match(line) or line == "Info: No Fmax available; no interior timing paths found in design.":
            result["routed_section"] = True
            continue
        count = HOLD_COUNT.match(line)
        if count:
            result["count"] = int(count.group(1))
            continue
        header = HOLD_PATH.match(line)
        if header:
            launch = header.group(1) or header.group(2)
            capture = header.group(1) or header.group(3)
            current = {"from": clock_of(launch), "to": clock_of(capture), "slack": None, "endpoint": None}
            result["violations"].append(current)
            continue
        if "Hold/min" in line or re.search(r"hold (violation|slack|time)", line, re.I):
            unparsed.append(line)
            continue
        if current is not None:
            row = PATH_ROW.match(line)
            if row:
                current["slack"] = float(row.group(3))
                if row.group(1) == "hold":
                    current["endpoint"] = row.group(4).removeprefix("Source ")
            elif not line.startswith("Info: ") or not line.strip():
                current = None

    if result["count"] and len(result["violations"]) != min(10, result["count"]):
        unparsed.append(f"{result['count']} violations counted, {len(result['violations'])} listed")
    if any(v["slack"] is None or v["endpoint"] is None for v in result["violations"]):
        unparsed.append("a hold violation without its hold slack")
    if result["violations"] and not result["count"]:
        unparsed.append("hold violations listed without their count")
    if unparsed:
        result["problem"] = "log not understood: " + unparsed[0][:160]
    elif not result["routed_section"]:
        result["problem"] = "no timing analysis after routing in the log"
    elif code != 0:
        result["problem"] = f"nextpnr exited with {code}"
    return result


def summarize(seed, code, out, limit=None):
    if code == STOPPED:
        iteration = last_iteration(os.path.join(out, "nextpnr.log"))
        where = f", last router line: {iteration}" if iteration else ", before routing"
        line = {"seed": seed, "exit": code, "clocks": {}, "setup_met": False, "hold_met": False,
                "met": False, "hold_violations": 0, "worst_hold": [],
                "problem": f"stopped after {limit:g} min without a result{where}"}
        return line
    log = read_log(os.path.join(out, "nextpnr.log"), code)
    line = {"seed": seed, "exit": code, "clocks": {}, "setup_met": False, "hold_met": False,
            "hold_violations": log["count"], "worst_hold": log["violations"], "problem": log["problem"]}
    report = os.path.join(out, "report.json")
    try:
        fmax = json.load(open(report)).get("fmax", {})
    except (OSError, ValueError) as error:
        fmax = {}
        line["problem"] = line["problem"] or f"report.json not read ({error})"
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        line["clocks"][clock] = {"achieved": round(achieved, 2), "target": round(target, 2),
                                 "setup_met": achieved >= target, "hold_violations": 0,
                                 "worst_hold_slack": None}
    for violation in log["violations"]:
        entry = line["clocks"].setdefault(violation["to"], {"achieved": None, "target": None,
                                                            "setup_met": None, "hold_violations": 0,
                                                            "worst_hold_slack": None})
        entry["hold_violations"] += 1
        if violation["slack"] is None:
            continue
        if entry["worst_hold_slack"] is None or violation["slack"] < entry["worst_hold_slack"]:
            entry["worst_hold_slack"] = violation["slack"]
    timed = [entry for entry in line["clocks"].values() if entry["setup_met"] is not None]
    line["setup_met"] = code == 0 and bool(timed) and all(entry["setup_met"] for entry in timed)
    line["hold_met"] = log["problem"] is None and log["count"] == 0 and not log["violations"]
    line["met"] = line["setup_met"] and line["hold_met"]
    return line


def show(line, out=sys.stdout):
    setup = "met" if line["setup_met"] else "NOT MET"
    hold = "met" if line["hold_met"] else "NOT MET"
    print(f"seed {line['seed']}: exit {line['exit']}, setup {setup}, hold {hold}", file=out)
    if line["problem"]:
        print(f"  {line['problem']}", file=out)
    print(f"  {'clock':40s} {'MHz':>8s} {'target':>8s}  {'setup':6s} {'hold':s}", file=out)
    for clock, entry in sorted(line["clocks"].items()):
        achieved = f"{entry['achieved']:8.2f}" if entry["achieved"] is not None else f"{'-':>8s}"
        target = f"{entry['target']:8.2f}" if entry["target"] is not None else f"{'-':>8s}"
        setup = {True: "met", False: "FAIL", None: "-"}[entry["setup_met"]]
        if entry["hold_violations"] and entry["worst_hold_slack"] is not None:
            hold = f"FAIL, {entry['hold_violations']} shown, worst {entry['worst_hold_slack']:.2f} ns"
        elif entry["hold_violations"]:
            hold = f"FAIL, {entry['hold_violations']} shown"
        else:
            hold = "no violation" if line["hold_met"] else "undecided"
        print(f"  {clock:40s} {achieved} {target}  {setup:6s} {hold}", file=out)
    if line["hold_violations"]:
        print(f"  hold violations: {line['hold_violations']}, worst paths:", file=out)
        for violation in line["worst_hold"]:
            slack = f"{violation['slack']:7.2f}" if violation["slack"] is not None else f"{'?':>7s}"
            print(f"    {slack} ns  {violation['from']} -> {violation['to']}  "
                  f"at {violation['endpoint']}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--jobs", type=int, help="seeds run at once, all by default")
    parser.add_argument("--device", default="85k")
    parser.add_argument("--package", default="CABGA756")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--placer", default="static")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--timing-ripup", action=argparse.BooleanOptionalAction, default=True,
                        help="let router2 rip up and reroute critical nets")
    parser.add_argument("--pre-place", action="append", default=[])
    parser.add_argument("--pre-route", action="append", default=[])
    parser.add_argument("--allow-fail", action="store_true")
    parser.add_argument("--time-limit", type=float, metavar="MINUTES",
                        help="stop a seed that runs longer, which then counts as not met")
    parser.add_argument("--committed-only", action="store_true",
                        help="judge the first seed alone, for an image built on the committed seed only")
    args = parser.parse_args()

    with ThreadPoolExecutor(args.jobs or len(args.seeds)) as pool:
        results = list(pool.map(lambda s: run_seed(args, s), args.seeds))

    lines = [summarize(*r, limit=args.time_limit) for r in results]
    with open(os.path.join(args.out, "summary.json"), "w") as f:
        json.dump(lines, f, indent=1)
    for line in lines:
        show(line)
    committed = lines[0]
    if args.committed_only:
        if not committed["met"]:
            print(f"pnr: setup and hold not met on seed {committed['seed']}", file=sys.stderr)
            return 1
        print(f"pnr: setup and hold met on seed {committed['seed']}")
        return 0
    others = [line["met"] for line in lines[1:]]
    if not committed["met"] or not any(others):
        print("pnr: setup and hold not met on the committed seed and at least one other", file=sys.stderr)
        return 1
    print("pnr: setup and hold met on the committed seed and at least one other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
