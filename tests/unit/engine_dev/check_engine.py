"""Check the accumulation stream of correlation engines against the reference."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

import cases
import reference

GAP_LIMIT = 32


def parse(path):
    """Lines of the testbench log, grouped by engine."""
    events = {}
    done = False
    violations = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                values = [int(f) for f in fields[1:]]
            except ValueError:
                values = None
            if kind == "X":
                violations.append(line.strip())
            elif kind == "D" and values is not None and len(values) == 1:
                done = True
            elif kind in "ASEOH" and values is not None and len(values) == {"A": 6, "S": 5, "E": 4, "O": 3, "H": 3}[kind]:
                events.setdefault(values[0], []).append((kind, values[1:]))
            elif kind in ("R", "J", "P"):
                continue
            else:
                raise ValueError(f"{path}:{number}: cannot parse {line!r}")
    return events, done, violations


def check_engine(events, case, engine, model=None):
    failures = []
    expected, occasion_ends = cases.expected_transforms(case, engine)
    bitrev = [reference.bitrev(i, 10) for i in range(1024)]

    transforms = []
    current = []
    starts = []
    ends = []
    occ = []
    holds = []
    for kind, values in events:
        if kind == "A":
            current.append(values)
        elif kind == "E":
            transforms.append(current)
            ends.append(values[0])
            current = []
        elif kind == "S":
            starts.append(values)
        elif kind == "O":
            occ.append((values[1], len(transforms), values[0]))
        elif kind == "H":
            holds.append(values)
    if current:
        failures.append(f"engine {engine}: {len(current)} outputs after the last acc_end")

    if len(transforms) != len(expected):
        failures.append(f"engine {engine}: {len(transforms)} transforms, expected {len(expected)}")
    if len(starts) != len(expected):
        failures.append(f"engine {engine}: {len(starts)} starts, expected {len(expected)}")

    model_mismatches = 0
    for index, (got, want) in enumerate(zip(transforms, expected)):
        label = f"engine {engine} transform {index} (h {want['h']}, stream {want['stream']})"
        if len(got) != 1024:
            failures.append(f"{label}: {len(got)} outputs")
            continue
        slots = {g[0] for g in got}
        firsts = {g[3] for g in got}
        records = {g[4] for g in got}
        if slots != {want["slot"]} or firsts != {int(want["first"])} or records != {want["record"]}:
            failures.append(f"{label}: slot/first/record {slots}/{firsts}/{records}, "
                            f"expected {want['slot']}/{int(want['first'])}/{want['record']}")
        addresses = [g[1] for g in got]
        if addresses != bitrev:
            failures.append(f"{label}: addresses not in bit-reversed order")
            continue
        power = np.zeros(1024, dtype=np.int64)
        power[addresses] = [g[2] for g in got]
        reference_power = cases.expected_power(want)
        wrong = np.nonzero(power != reference_power)[0]
        if len(wrong):
            t = wrong[0]
            failures.append(f"{label}: {len(wrong)} powers differ, t = {t} got {power[t]} "
                            f"expected {reference_power[t]}")
        if model is not None:
            model_power, _ = model.engine(want["re"], want["im"], want["v"], want["shift"],
                                          want["power_shift"], scale=want["scale"])
            if not np.array_equal(model_power, reference_power):
                model_mismatches += 1
        if index < len(starts):
            start = starts[index]
            if start[1] != want["slot"] or start[2] != int(want["first"]) or start[3] != want["record"]:
                failures.append(f"{label}: start event {start} does not match")
    if model_mismatches:
        failures.append(f"engine {engine}: model/prach/correlation.py differs from the "
                        f"reference on {model_mismatches} transforms")

    # occasion ends: order, after every earlier transform, before any later one
    want_records = [record for record, _ in occasion_ends]
    got_records = [record for record, _, _ in occ]
    if got_records != want_records:
        failures.append(f"engine {engine}: occ_end records {got_records}, expected {want_records}")
    for (record, after), (got_record, ended, cycle) in zip(occasion_ends, occ):
        if ended < after:
            failures.append(f"engine {engine}: occ_end of record {record} at cycle {cycle} "
                            f"after {ended} transforms, expected at least {after}")
        later = [i for i in range(after, len(expected)) if expected[i]["record"] == record]
        if later and ended > later[0]:
            failures.append(f"engine {engine}: occ_end of record {record} after a later "
                            f"transform of the same record")

    # gap between transforms of one bin set, stalls for first transforms excepted
    largest = 0
    for index in range(1, min(len(starts), len(expected))):
        same_set = (expected[index]["stream"] == expected[index - 1]["stream"]
                    and expected[index]["slot"] == expected[index - 1]["slot"] + 1)
        if same_set and not expected[index]["first"]:
            gap = starts[index][0] - starts[index - 1][0] - 1024
            largest = max(largest, gap)
    if largest > GAP_LIMIT:
        failures.append(f"engine {engine}: gap of {largest} cycles between transforms")
    # the profile unit model holds slots after occ_end, so a first accumulation
    # that follows an occasion end must have been held back at least once
    if len(occasion_ends) > 1 and not holds:
        failures.append(f"engine {engine}: slot_busy never held back a first transform")
    summary = (f"engine {engine}: {len(transforms)} transforms, {len(occ)} occasion ends, "
               f"{len(holds)} stalls on slot_busy, largest gap {largest} cycles")
    return failures, summary


def load_model():
    """The project model, or the reason why it cannot be used."""
    sys.path.insert(0, str(cases.REPO))
    try:
        from model.prach import correlation
    except ImportError as error:
        return None, f"model/prach/correlation.py cannot be imported: {error}"
    return correlation, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--log", default="engine.out")
    parser.add_argument("--engines", type=int, nargs="+", required=True)
    parser.add_argument("--no-model", action="store_true")
    args = parser.parse_args()
    folder = Path(args.folder)
    case = json.loads((folder / "case.json").read_text())
    try:
        events, done, violations = parse(folder / args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    model, problem = (None, None) if args.no_model else load_model()
    failures = [problem] if problem else []
    if not done:
        failures.append("simulation did not reach its end")
    failures += violations
    for engine in args.engines:
        engine_failures, summary = check_engine(events.get(engine, []), case, engine, model)
        failures += engine_failures
        print(summary)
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
