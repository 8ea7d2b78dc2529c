"""Search time per record over shifts and roots, at step 8 with every preamble enabled."""

import argparse
import re

import numpy as np

import search_cases as cases

CLUSTERED = [1, 2, 3, 4, 280, 419, 420, 559, 835, 836, 837, 838]


def occasions(offsets, ncs_values, roots, seed=1):
    rng = np.random.default_rng(seed)
    result = []
    for ncs in ncs_values:
        for u in roots:
            o = cases.Occasion(ncs=ncs, step=8, roots=(u, u), mask=(1 << 64) - 1,
                               jobs=cases.noise_jobs(rng, offsets, 1, 1000), threshold=0xFFFF)
            o.notes.append(f"ncs {ncs} root {u}")
            result.append(o)
    for number, o in enumerate(result):
        o.number = number
    return result


def measure(offsets, ncs_values, roots, folder):
    found = occasions(offsets, ncs_values, roots)
    reports, freed = cases.run(folder, found, offsets)
    problems = cases.compare(reports, freed, cases.expected_reports(found, offsets))
    lines = re.findall(r"search record \d+: \d+ cycles, (\d+) after the back pair, (\d+) stalled",
                       (folder / "simulation.log").read_text())
    if len(lines) != len(found):
        raise RuntimeError(f"{len(lines)} search times for {len(found)} occasions")
    return [(o.ncs, o.roots[0], int(c), int(s)) for o, (c, s) in zip(found, lines)], problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--offsets", type=int, default=21)
    parser.add_argument("--ncs", type=int, nargs="+", default=[0, 1, 2, 3, 4, 5, 6, 7, 8, 13])
    args = parser.parse_args()
    roots = [pow(v, -1, 839) for v in CLUSTERED]
    folder = cases.BUILD / f"pace_o{args.offsets}"
    rows, problems = measure(args.offsets, args.ncs, roots, folder)
    for ncs in args.ncs:
        mine = [r for r in rows if r[0] == ncs]
        worst = max(mine, key=lambda r: r[3])
        print(f"ncs {ncs:3d}: longest {max(r[2] for r in mine)} cycles, "
              f"most stalled {worst[3]} (root {worst[1]})")
    if problems:
        print("\n".join(problems))
        raise SystemExit(1)


if __name__ == "__main__":
    main()
