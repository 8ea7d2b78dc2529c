#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import harness  # noqa: E402

TARGET = 90.0


def merge(data_files, info):
    missing = [str(path) for path in data_files if not Path(path).exists()]
    if missing:
        raise SystemExit(f"coverage: no coverage data in {', '.join(missing)}")
    run = subprocess.run(["verilator_coverage", "--write-info", str(info), *map(str, data_files)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not Path(info).exists():
        raise SystemExit(f"coverage: verilator_coverage failed\n{run.stdout}{run.stderr}")


def line_coverage(info, under):
    files = {}
    current = None
    for number, line in enumerate(Path(info).read_text().splitlines(), 1):
        if line.startswith("SF:"):
            path = Path(line[3:])
            if not path.is_absolute():
                path = (harness.ROOT / path).resolve()
            current = files.setdefault(path, {}) if _inside(path, under) else None
        elif line.startswith("DA:") and current is not None:
            try:
                row, count = line[3:].split(",")[:2]
                current[int(row)] = max(current.get(int(row), 0), int(count))
            except ValueError:
                raise SystemExit(f"coverage: {info}:{number}: unparsed line {line!r}") from None
    return {path: (sum(1 for c in rows.values() if c > 0), len(rows)) for path, rows in files.items()}


def _inside(path, folder):
    try:
        path.resolve().relative_to(folder.resolve())
        return True
    except ValueError:
        return False


def report(table, target):
    if not table:
        print("coverage: no line of rtl/ was instrumented")
        return 1
    hit = sum(h for h, _ in table.values())
    total = sum(t for _, t in table.values())
    for path, (lines_hit, lines) in sorted(table.items()):
        print(f"{lines_hit * 100.0 / max(lines, 1):6.1f} %  {lines_hit:5d} / {lines:5d}  "
              f"{path.relative_to(harness.ROOT.resolve())}")
    figure = hit * 100.0 / total
    print(f"coverage: {figure:.1f} % of {total} rtl lines (target {target:.0f} %)")
    return 0 if figure >= target else 1


def main():
    parser = argparse.ArgumentParser(description="line coverage of rtl/ by the top-level testbench")
    parser.add_argument("cases", nargs="*", help="cases to run (default: every case)")
    parser.add_argument("--stub", action="store_true", help="run against the stub top")
    parser.add_argument("--data", nargs="+", help="merge these coverage files instead of running")
    parser.add_argument("--target", type=float, default=TARGET)
    args = parser.parse_args()

    folder = harness.BUILD / ("coverage-stub" if args.stub else "coverage")
    folder.mkdir(parents=True, exist_ok=True)
    data = [Path(d) for d in args.data] if args.data else []
    if not args.data:
        names = args.cases or harness.case_names()
        for name in names:
            result = harness.run_case(name, stub=args.stub, coverage=True, folder=folder / name)
            print(result.summary().splitlines()[0] + ("" if not result.failures else " (failed)"))
            data.append(folder / name / "coverage.dat")
    info = folder / "coverage.info"
    merge(data, info)
    return report(line_coverage(info, harness.ROOT / "rtl"), args.target)


if __name__ == "__main__":
    sys.exit(main())
