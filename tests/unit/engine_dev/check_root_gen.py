"""Compare the root_gen simulation output with the closed form of p(k)."""

import argparse
import sys

import numpy as np

import reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--roots", type=int, nargs="+", required=True)
    parser.add_argument("--passes", type=int, default=2)
    args = parser.parse_args()

    rows = []
    try:
        with open(args.output) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or not all(f.lstrip("-").isdigit() for f in fields):
                    print(f"FAIL: {args.output}:{number}: cannot parse {line!r}")
                    return 1
                rows.append(tuple(int(f) for f in fields))
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    expected = []
    for _ in range(args.passes):
        for u in args.roots:
            v = reference.modular_inverse(u)
            expected += [(v, c, s) for c, s in reference.root_reference(v)]

    failures = 0
    if len(rows) != len(expected):
        print(f"FAIL: {len(rows)} outputs, expected {len(expected)}")
        failures += 1
    for index, (got, want) in enumerate(zip(rows, expected)):
        if got != want:
            failures += 1
            if failures <= 10:
                print(f"FAIL: output {index} (k = {index % 839}) got {got}, expected {want}")

    # the reference against the DFT of the time-domain sequence
    n = np.arange(839)
    for u in args.roots:
        v = reference.modular_inverse(u)
        spectrum = np.fft.fft(np.exp(-1j * np.pi * u * n * (n + 1) / 839))
        ref = np.array([c - 1j * s for c, s in reference.root_reference(v)]) / 32767
        sequence_index = (np.arange(839) + 419) % 839
        error = np.max(np.abs(np.angle(spectrum[sequence_index] * ref / spectrum[0])))
        if error > 1e-4:
            print(f"FAIL: root {u} phase error {error:.2e} rad against the DFT")
            failures += 1
        else:
            print(f"root {u} (v = {v}): phase error {error:.2e} rad against the DFT")

    if failures:
        print(f"root_gen: {failures} failures")
        return 1
    print(f"root_gen: {len(rows)} outputs match for roots {args.roots}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
