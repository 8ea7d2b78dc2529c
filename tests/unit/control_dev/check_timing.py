#!/usr/bin/env python3
"""Fail unless a nextpnr report shows the clock at or above the target frequency."""
import json
import sys


def main(argv):
    if len(argv) != 4:
        print("usage: check_timing.py REPORT CLOCK MHZ")
        return 2
    path, clock, target = argv[1], argv[2], float(argv[3])
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    fmax = report.get("fmax", {})
    if clock not in fmax or "achieved" not in fmax[clock]:
        print(f"FAIL no fmax entry for {clock} in {path}")
        return 1
    achieved = float(fmax[clock]["achieved"])
    verdict = "PASS" if achieved >= target else "FAIL"
    print(f"{verdict} {clock} {achieved:.2f} MHz against {target:.2f} MHz")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
