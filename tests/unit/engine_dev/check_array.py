"""Check the engine array log: every engine's stream, releases and readers."""

import argparse
import json
import sys
from pathlib import Path

import cases
import check_engine


def releases(path):
    ready, released = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "P":
                ready.append(int(fields[2]))
            elif fields and fields[0] == "R":
                released.append(int(fields[2]))
    return ready, released


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--log", default="engine.out")
    parser.add_argument("--no-model", action="store_true")
    args = parser.parse_args()
    folder = Path(args.folder)
    case = json.loads((folder / "case.json").read_text())
    try:
        events, done, violations = check_engine.parse(folder / args.log)
        ready, released = releases(folder / args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    model, problem = (None, None) if args.no_model else check_engine.load_model()
    failures = [problem] if problem else []
    if not done:
        failures.append("simulation did not reach its end")
    failures += violations
    want = [entry["stream"] for entry in case["sets"]]
    if ready != want:
        failures.append(f"bin sets presented {ready}, expected {want}")
    if released != want:
        failures.append(f"bin sets released in the order {released}, expected {want}")
    for engine in range(4):
        engine_failures, summary = check_engine.check_engine(events.get(engine, []), case, engine, model)
        failures += engine_failures
        print(summary)
    print(f"{len(released)} of {len(want)} bin sets released")
    print("model cross-check:", "model/prach/correlation.py" if model else "not run (--no-model)")
    for failure in failures[:30]:
        print("FAIL:", failure)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
