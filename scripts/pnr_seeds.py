#!/usr/bin/env python3
"""Place and route the synthesized design on several seeds side by side."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def run_seed(args, seed):
    out = os.path.join(args.out, f"seed{seed}")
    os.makedirs(out, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", args.json, "--lpf", args.lpf,
               "--seed", str(seed), "--placer", args.placer, "--router", args.router,
               "--textcfg", os.path.join(out, "prach_top.config"),
               "--write", os.path.join(out, "routed.json"),
               "--report", os.path.join(out, "report.json"), "--detailed-timing-report",
               "--log", os.path.join(out, "nextpnr.log")]
    if args.pre_place:
        command += ["--pre-place", args.pre_place]
    if args.allow_fail:
        command.append("--timing-allow-fail")
    with open(os.path.join(out, "command.txt"), "w") as f:
        f.write(" ".join(command) + "\n")
    with open(os.path.join(out, "console.txt"), "w") as console:
        result = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT)
    return seed, result.returncode, out


def summarize(seed, code, out):
    report = os.path.join(out, "report.json")
    line = {"seed": seed, "exit": code, "fmax": {}, "met": False}
    if not os.path.exists(report):
        return line
    data = json.load(open(report))
    met = True
    for clock, figures in sorted(data.get("fmax", {}).items()):
        achieved, target = figures["achieved"], figures["constraint"]
        line["fmax"][clock] = (round(achieved, 2), round(target, 2))
        met &= achieved >= target
    line["met"] = met and code == 0
    # nextpnr-ecp5 0.11 has no hold analysis; a log without one leaves hold
    # undecided, never passed
    log = open(os.path.join(out, "nextpnr.log")).read()
    if re.search(r"hold (slack|time|analysis|check)", log, re.I):
        line["hold_violations"] = len(re.findall(r"hold violation", log, re.I))
    else:
        line["hold_violations"] = None
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--placer", default="static")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--pre-place")
    parser.add_argument("--allow-fail", action="store_true")
    args = parser.parse_args()

    with ThreadPoolExecutor(len(args.seeds)) as pool:
        results = list(pool.map(lambda s: run_seed(args, s), args.seeds))

    lines = [summarize(*r) for r in results]
    with open(os.path.join(args.out, "summary.json"), "w") as f:
        json.dump(lines, f, indent=1)
    for line in lines:
        print(json.dumps(line))
    committed = lines[0]
    others = [line["met"] for line in lines[1:]]
    if not committed["met"] or not any(others):
        print("pnr: timing not met on the committed seed and at least one other", file=sys.stderr)
        return 1
    print("pnr: setup met on the committed seed and at least one other")
    judged = [line for line in lines if line["met"]]
    if any(line["hold_violations"] is None for line in judged):
        print("pnr: hold not analysed by nextpnr on a passing seed, so timing is not signed off",
              file=sys.stderr)
        return 1
    if any(line["hold_violations"] for line in judged):
        print("pnr: hold violations on a passing seed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
