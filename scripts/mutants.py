#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutants.csv, or run every row and require its check to fail."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check"]
COPY = ["rtl", "sim", "constraints", "flow", "model", "scripts", "tests", "doc", "Makefile"]

# operator name -> (pattern, replacement); the first match on the anchor line is replaced
OPERATORS = {
    "eq-to-ne": (r"==", "!="),
    "ne-to-eq": (r"!=", "=="),
    "lt-to-le": (r"(?<![<=])<(?![<=])", "<="),
    "gt-to-ge": (r"(?<![>=])>(?![>=])", ">="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "plus-one-to-two": (r"\+ 1\b", "+ 2"),
    "minus-one-to-zero": (r"- 1\b", "- 0"),
    "bit-one-to-zero": (r"1'b1", "1'b0"),
    "bit-zero-to-one": (r"1'b0", "1'b1"),
    "site-shift": (r'SITE "([A-Z]+)(\d+)"', None),
    "iotype-lvds-to-lvcmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "frequency-halve": (r"FREQUENCY PORT (\S+) ([\d.]+) MHZ", None),
}


def apply(operator, line):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "site-shift":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "frequency-halve":
        new = f"FREQUENCY PORT {match.group(1)} {float(match.group(2)) / 2:g} MHZ"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def load():
    with open(TABLE) as f:
        return list(csv.DictReader(f))


def draw(args):
    rows = load() if os.path.exists(TABLE) else []
    rng = random.Random(args.seed)
    candidates = []
    for path in args.files:
        seen = {}
        for line in open(path):
            stripped = line.strip()
            seen[stripped] = seen.get(stripped, 0) + 1
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for operator in OPERATORS:
                if apply(operator, stripped) is not None:
                    candidates.append((path, stripped, seen[stripped], operator))
    taken = {(r["file"], r["anchor"], int(r["occurrence"])) for r in rows}
    pool = [c for c in candidates if c[:3] not in taken]
    if len(pool) < args.count:
        sys.exit("mutants: not enough candidate lines")
    next_id = max([int(r["id"]) for r in rows], default=0) + 1
    for path, anchor, occurrence, operator in rng.sample(pool, args.count):
        rows.append({"id": next_id, "file": path, "anchor": anchor, "occurrence": occurrence,
                     "operator": operator, "check": args.check})
        next_id += 1
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def run(args):
    rows = load()
    if len(rows) < 3:
        sys.exit("mutants: fewer than three rows in the table")
    survivors = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        work = os.path.join("build", "mutants", row["id"])
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for name in COPY:
            if os.path.isdir(name):
                shutil.copytree(name, os.path.join(work, name), ignore=shutil.ignore_patterns("__pycache__"))
            elif os.path.exists(name):
                shutil.copy(name, work)
        target = os.path.join(work, row["file"])
        lines = open(target).read().split("\n")
        hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
        occurrence = int(row["occurrence"])
        if len(hits) < occurrence:
            sys.exit(f"mutants: row {row['id']}: anchor found {len(hits)} times in {row['file']}")
        line = hits[occurrence - 1]
        mutated = apply(row["operator"], lines[line])
        if mutated is None:
            sys.exit(f"mutants: row {row['id']}: operator {row['operator']} does not apply")
        lines[line] = mutated
        open(target, "w").write("\n".join(lines))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        log = os.path.join("build", "mutants", row["id"] + ".log")
        with open(log, "w") as out:
            result = subprocess.run(["sh", "-c", row["check"]], cwd=work, stdout=out, stderr=subprocess.STDOUT)
        caught = result.returncode != 0
        print(f"mutant {row['id']} {row['file']} {row['operator']}: {'caught' if caught else 'SURVIVED'}")
        if not caught:
            survivors.append(row["id"])
    if survivors:
        print(f"mutants: {len(survivors)} survived: {' '.join(survivors)}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True)
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
