#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import sys
import time
from pathlib import Path
from statistics import NormalDist

import numpy as np

from prach import detector, generator, search
from prach.correlation import TRANSFORM

FALSE_ALARM = 1e-3
DETECTION = 0.99
LOSS_LIMIT = 0.5
OFFSETS = 21
STEP = 8
ROOTS = (129, 700)
REPETITIONS = 2
DOPPLER = generator.Doppler(frequency=48e3, drift=-300.0)
DELAY_SPAN = 2400
WINDOW_DELAY = int(generator.sequence_start_decimated(0))
SNR_GRID = (-23.0, -22.5, -22.0, -21.5, -21.0, -20.5, -20.0, -19.5, -19.0)
NORMAL = NormalDist()


def occasion():
    retune = detector.retune_index([detector.Occasion(0, 1, 0, detector.Beam())], 0)
    i_apply = detector.LINK_MS * retune[0] + detector.DECIMATION * retune[1]
    freq, drift = DOPPLER.words(i_apply)
    beam = detector.Beam(delay=WINDOW_DELAY, root0=ROOTS[0], root1=ROOTS[1], ncs=0, step=STEP,
                         repetitions=REPETITIONS, threshold=0, mask=0b11, freq=freq, drift=drift)
    return detector.Occasion(number=0, start_ms=1, beam_number=0, beam=beam)


def offset_span():
    half = (OFFSETS - 1) // 2
    return -half * STEP - STEP / 2, half * STEP + STEP / 2


def trial(task):
    kind, snr, seed = task
    started = time.perf_counter()
    rng = np.random.default_rng([seed, 0 if kind == "noise" else 1])
    low, high = offset_span()
    offset = rng.uniform(low, high)
    delay = rng.uniform(0, DELAY_SPAN)
    preambles = []
    if kind == "signal":
        preambles.append(generator.Preamble(
            root=ROOTS[0], cyclic_shift=0, snr_db=snr, delay=delay,
            frequency_offset=offset * generator.SUBCARRIER,
            milliseconds=tuple(range(1, 1 + REPETITIONS))))
    capture = generator.generate(preambles, milliseconds=REPETITIONS + 1, doppler=DOPPLER,
                                 seed=int(rng.integers(1 << 62)))
    record = {"kind": kind, "snr": snr, "seed": seed, "offset": offset, "delay": delay,
              "clipped": capture.clipped}
    occasions = [occasion()]

    for name, fixed, data in (("fixed", True, capture.samples), ("float", False, capture.ideal)):
        groups = detector.decimate_link([data[:4], data[4:]], occasions, fixed=fixed)
        _, result = detector.run_occasion(groups, occasions[0], OFFSETS, fixed, threshold=0)
        if kind == "noise":
            best = max(result.candidates, key=lambda c: search.statistic(c, result))
        else:
            best = next(c for c in result.candidates if c.preamble == 0)
        noise = result.noise[best.root]
        record[name] = {
            "peak": best.peak, "noise": noise,
            "statistic": search.statistic(best, result),
            "timing": best.timing, "frequency": best.frequency,
        }
    record["seconds"] = time.perf_counter() - started
    return record


def fires_up_to(entry):
    """Largest integer threshold that still detects, 65,536 when even 65,535 does."""
    if entry["noise"] <= 0:
        return 1 << 16
    return min(entry["peak"] * OFFSETS * TRANSFORM * 256 // entry["noise"], 1 << 16)


def fixed_threshold(records):
    # above 65,535 no threshold of the beam table reaches the rate
    fires = sorted((fires_up_to(r["fixed"]) for r in records), reverse=True)
    allowed = int(np.floor(FALSE_ALARM * len(fires)))
    return int(fires[allowed]) + 1


def float_threshold(records):
    values = sorted((256 * r["float"]["statistic"] for r in records), reverse=True)
    allowed = int(np.floor(FALSE_ALARM * len(values)))
    return float(np.nextafter(values[allowed], np.inf))


def detected(record, name, threshold):
    entry = record[name]
    return entry["peak"] * OFFSETS * TRANSFORM * 256 >= threshold * entry["noise"]


def snr_for_detection(points):
    points = sorted(points)
    target = NORMAL.inv_cdf(DETECTION)
    for (snr_low, p_low, n_low), (snr_high, p_high, n_high) in zip(points, points[1:]):
        if p_low < DETECTION <= p_high:
            low = NORMAL.inv_cdf(min(max(p_low, 0.5 / n_low), 1 - 0.5 / n_low))
            high = NORMAL.inv_cdf(min(max(p_high, 0.5 / n_high), 1 - 0.5 / n_high))
            if high <= low:
                return snr_high
            return snr_low + (target - low) / (high - low) * (snr_high - snr_low)
    return float("nan")


def evaluate(noise, signal):
    thresholds = {"fixed": fixed_threshold(noise), "float": float_threshold(noise)}
    result = {"threshold": thresholds}
    by_snr = {}
    for record in signal:
        by_snr.setdefault(record["snr"], []).append(record)
    for name in ("fixed", "float"):
        points = []
        for snr, records in sorted(by_snr.items()):
            hits = sum(detected(r, name, thresholds[name]) for r in records)
            points.append((snr, hits / len(records), len(records)))
        result[name] = {"points": points, "snr99": snr_for_detection(points)}
    result["loss"] = result["fixed"]["snr99"] - result["float"]["snr99"]
    return result


def bootstrap(noise, signal, rounds, seed):
    rng = np.random.default_rng(seed)
    by_snr = {}
    for record in signal:
        by_snr.setdefault(record["snr"], []).append(record)
    values = {"fixed": [], "float": [], "loss": []}
    for _ in range(rounds):
        noise_sample = [noise[i] for i in rng.integers(len(noise), size=len(noise))]
        signal_sample = []
        for records in by_snr.values():
            signal_sample += [records[i] for i in rng.integers(len(records), size=len(records))]
        outcome = evaluate(noise_sample, signal_sample)
        values["fixed"].append(outcome["fixed"]["snr99"])
        values["float"].append(outcome["float"]["snr99"])
        values["loss"].append(outcome["loss"])
    intervals = {}
    for name, sample in values.items():
        sample = np.array(sample)
        finite = sample[np.isfinite(sample)]
        if finite.size < 0.95 * rounds:
            intervals[name] = None
        else:
            intervals[name] = [float(np.percentile(finite, 2.5)), float(np.percentile(finite, 97.5))]
    return intervals


def main():
    parser = argparse.ArgumentParser(description="0.5 dB loss run of the bit-exact model")
    parser.add_argument("--trials", type=int, default=1000, help="preamble trials per SNR point")
    parser.add_argument("--noise-trials", type=int, default=None,
                        help="noise-only trials (default 20 per preamble trial)")
    parser.add_argument("--snr", type=float, nargs="+", default=list(SNR_GRID))
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bootstrap", type=int, default=400)
    parser.add_argument("--out", default="build/loss")
    args = parser.parse_args()
    noise_trials = args.noise_trials or 20 * args.trials
    if noise_trials * FALSE_ALARM < 1:
        print(f"note: {noise_trials} noise trials cannot resolve a false-alarm rate of "
              f"{FALSE_ALARM}; the threshold is the largest noise statistic", file=sys.stderr)

    tasks = [("noise", None, args.seed * 10_000_000 + i) for i in range(noise_trials)]
    for index, snr in enumerate(args.snr):
        base = args.seed * 10_000_000 + (index + 1) * 1_000_000
        tasks += [("signal", snr, base + i) for i in range(args.trials)]

    started = time.perf_counter()
    with multiprocessing.Pool(args.jobs) as pool:
        records = list(pool.imap_unordered(trial, tasks, chunksize=4))
    wall = time.perf_counter() - started

    noise = [r for r in records if r["kind"] == "noise"]
    signal = [r for r in records if r["kind"] == "signal"]
    result = evaluate(noise, signal)
    result["interval"] = bootstrap(noise, signal, args.bootstrap, args.seed)
    result["trials"] = {"noise": len(noise), "signal_per_point": args.trials,
                        "snr": args.snr, "wall_seconds": wall,
                        "seconds_per_trial": float(np.mean([r["seconds"] for r in records])),
                        "clipped_trials": sum(r["clipped"] > 0 for r in records)}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "loss.json").write_text(json.dumps(result, indent=2) + "\n")
    with open(out / "trials.jsonl", "w") as handle:
        for record in sorted(records, key=lambda r: r["seed"]):
            handle.write(json.dumps(record) + "\n")

    lines = [
        f"noise trials {len(noise)}, preamble trials {args.trials} per point, "
        f"{result['trials']['seconds_per_trial']:.2f} s per trial on one core, "
        f"{wall:.0f} s wall with {args.jobs} jobs",
        f"threshold fixed {result['threshold']['fixed']} / 256, "
        f"float {result['threshold']['float'] / 256:.4f}",
    ]
    for name in ("float", "fixed"):
        points = ", ".join(f"{snr:g} dB {p:.3f}" for snr, p, _ in result[name]["points"])
        lines.append(f"{name}: detection {points}")
        lines.append(f"{name}: SNR at 99% {result[name]['snr99']:.2f} dB, "
                     f"95% interval {result['interval'][name]}")
    lines.append(f"loss {result['loss']:.3f} dB, 95% interval {result['interval']['loss']}, "
                 f"limit {LOSS_LIMIT} dB")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if result["threshold"]["fixed"] >= 1 << 16:
        print("loss run failed: no 16-bit threshold gives the false-alarm rate", file=sys.stderr)
        return 1
    if not np.isfinite(result["loss"]):
        print("loss run failed: the SNR grid does not bracket 99% detection for both models",
              file=sys.stderr)
        return 1
    if result["loss"] > LOSS_LIMIT:
        print("loss run failed: loss above the limit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
