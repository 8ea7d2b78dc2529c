import argparse
import sys
from fractions import Fraction
from math import ceil, comb, log2
from pathlib import Path

import numpy as np

LINK_RATE = 30.72e6
OUTPUT_RATE = 2.56e6
PASSBAND = 640e3
COEF_BITS = 18
COEF_SCALE = 1 << 17
MIN_REJECTION_DB = 70.0
MAX_RIPPLE_DB = 0.1

# front end sharing: 4 streams x I/Q per group, 4 link cycles per link sample
CHANNELS = 8
CYCLES_PER_SAMPLE = 4
STAGE_FACTORS = (2, 2, 3)
STAGE_MULTIPLIERS = (2, 2, 2)
MIXER_MULTIPLIERS = 4

REFERENCE_RMS = 1024
HEADROOM_DB = 20.0
RETUNE_MIN_INDEX = 32

CONSTANTS_PATH = Path(__file__).resolve().parent / "prach" / "constants_frontend.py"


def stage_rates():
    rates = [LINK_RATE]
    for factor in STAGE_FACTORS:
        rates.append(rates[-1] / factor)
    return rates[:-1]


def fold_bands(rate_in, factor):
    # input bands of one stage that its decimation folds onto the passband
    rate_out = rate_in / factor
    bands = []
    for m in range(1, factor // 2 + 1):
        centre = m * rate_out
        bands.append((centre - PASSBAND, min(centre + PASSBAND, rate_in / 2)))
    return bands


def output_fold_bands():
    bands = []
    m = 1
    while m * OUTPUT_RATE - PASSBAND < LINK_RATE / 2:
        centre = m * OUTPUT_RATE
        bands.append((centre - PASSBAND, min(centre + PASSBAND, LINK_RATE / 2)))
        m += 1
    return bands


def halfband_maxflat(order):
    # cos^(2K)(w/2) P(sin^2(w/2)) in exact arithmetic, scaled to a DC gain of 2^17
    def multiply(a, b):
        out = [Fraction(0)] * (len(a) + len(b) - 1)
        for i, x in enumerate(a):
            for j, y in enumerate(b):
                out[i + j] += x * y
        return out

    def add_centred(a, b):
        if len(a) < len(b):
            a, b = b, a
        shift = (len(a) - len(b)) // 2
        out = list(a)
        for i, y in enumerate(b):
            out[i + shift] += y
        return out

    lowpass = [Fraction(1)]
    for _ in range(2 * order):
        lowpass = multiply(lowpass, [Fraction(1, 2), Fraction(1, 2)])
    sine = [Fraction(-1, 4), Fraction(1, 2), Fraction(-1, 4)]
    poly = [Fraction(0)]
    term = [Fraction(1)]
    for k in range(order):
        poly = add_centred(poly, [comb(order - 1 + k, k) * t for t in term])
        term = multiply(term, sine)
    taps = [t * COEF_SCALE for t in multiply(lowpass, poly)]
    if any(t.denominator != 1 for t in taps):
        raise ValueError(f"half-band of order {order} is not integer at 2^17")
    return tuple(int(t) for t in taps)


def lawson_lowpass(taps, rate, passband, stopbands, stop_weight, iterations=400):
    passgrid = np.linspace(0.0, passband, 256)
    stopgrid = np.concatenate([np.linspace(a, b, 384) for a, b in stopbands])
    freq = np.concatenate([passgrid, stopgrid])
    target = np.concatenate([np.ones(passgrid.size), np.zeros(stopgrid.size)])
    weight = np.concatenate([np.ones(passgrid.size), np.full(stopgrid.size, stop_weight)])
    omega = 2 * np.pi * freq / rate
    half = taps // 2
    if taps % 2:
        basis = np.cos(np.outer(omega, np.arange(half + 1)))
        basis[:, 1:] *= 2
    else:
        basis = 2 * np.cos(np.outer(omega, np.arange(half) + 0.5))
    envelope = np.full(freq.size, 1.0 / freq.size)
    for _ in range(iterations):
        root = np.sqrt(envelope) * weight
        amplitude = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ amplitude - target) * weight
        envelope = envelope * error
        envelope /= envelope.sum()
    if taps % 2:
        return np.concatenate([amplitude[:0:-1], amplitude])
    return np.concatenate([amplitude[::-1], amplitude])


def quantize(h):
    h = np.asarray(h, dtype=np.float64)
    h = h / h.sum()
    q = np.round(h * COEF_SCALE).astype(np.int64)
    centre = (len(q) - 1) // 2
    residual = COEF_SCALE - int(q.sum())
    if len(q) % 2:
        q[centre] += residual
    else:
        if residual % 2:
            raise ValueError("odd residual on an even-length filter")
        q[centre] += residual // 2
        q[centre + 1] += residual // 2
    return tuple(int(v) for v in q)


def response(coefficients, freq, rate):
    h = np.asarray(coefficients, dtype=np.float64) / COEF_SCALE
    n = np.arange(h.size)
    return np.exp(-2j * np.pi * np.outer(np.asarray(freq, dtype=np.float64) / rate, n)) @ h


def composite_response(stages, freq):
    total = np.ones(np.size(freq), dtype=np.complex128)
    for coefficients, rate in zip(stages, stage_rates()):
        total = total * response(coefficients, freq, rate)
    return total


def band_grid(low, high, step=250.0):
    return np.linspace(low, high, int(ceil((high - low) / step)) + 1)


def db(value):
    return 20 * np.log10(np.maximum(np.abs(value), 1e-300))


def figures(stages):
    passgrid = band_grid(0.0, PASSBAND)
    result = {"stages": []}
    for coefficients, rate, factor in zip(stages, stage_rates(), STAGE_FACTORS):
        passband = db(response(coefficients, passgrid, rate))
        stop = max(db(response(coefficients, band_grid(a, b), rate)).max()
                   for a, b in fold_bands(rate, factor))
        result["stages"].append({
            "taps": len(coefficients),
            "rate": rate,
            "bands": fold_bands(rate, factor),
            "ripple_db": float(passband.max() - passband.min()),
            "rejection_db": float(-stop),
        })
    passband = db(composite_response(stages, passgrid))
    stop = max(db(composite_response(stages, band_grid(a, b))).max() for a, b in output_fold_bands())
    result["ripple_db"] = float(passband.max() - passband.min())
    result["rejection_db"] = float(-stop)
    return result


def upsample(coefficients, factor):
    out = np.zeros((len(coefficients) - 1) * factor + 1)
    out[::factor] = coefficients
    return out


def composite_taps(stages):
    # impulse response at the link rate, unit DC gain
    total = np.array([1.0])
    spacing = 1
    for coefficients, factor in zip(stages, STAGE_FACTORS):
        total = np.convolve(total, upsample(np.asarray(coefficients) / COEF_SCALE, spacing))
        spacing *= factor
    return total


def settle(lengths):
    # outputs n_apply .. n_apply + settle - 1 still hold input from before i = 12 n_apply
    first, second, third = lengths
    return ceil((4 * third + 2 * second + first - 18) / 12)


def longest_lengths():
    lengths = []
    for index, (multipliers, factor) in enumerate(zip(STAGE_MULTIPLIERS, STAGE_FACTORS)):
        products = multipliers * CYCLES_PER_SAMPLE * np.prod(STAGE_FACTORS[:index + 1]) // CHANNELS
        lengths.append(4 * products - 1 if factor == 2 else 2 * products)
    return tuple(int(v) for v in lengths)


def multipliers(stages):
    counts = []
    for index, coefficients in enumerate(stages):
        half = len(coefficients) // 2
        products = sum(1 for v in coefficients[:half] if v != 0)
        centre = coefficients[half] if len(coefficients) % 2 else 0
        if centre and centre & (centre - 1):
            products += 1
        outputs_per_cycle = CHANNELS / (CYCLES_PER_SAMPLE * np.prod(STAGE_FACTORS[:index + 1]))
        counts.append(int(ceil(products * outputs_per_cycle)))
    return counts


def gain_shift(stages):
    unity_rms = REFERENCE_RMS * np.sqrt(np.sum(composite_taps(stages) ** 2))
    limit = 32767 * 10 ** (-HEADROOM_DB / 20)
    return int(np.floor(log2(limit / unity_rms))), float(unity_rms)


def group_delay(stages):
    delay = 0
    spacing = 1
    for coefficients, factor in zip(stages, STAGE_FACTORS):
        delay += spacing * (len(coefficients) - 1) // 2
        spacing *= factor
    return delay


def design():
    first = halfband_maxflat(2)
    second = halfband_maxflat(3)
    rate = stage_rates()[2]
    third = quantize(lawson_lowpass(24, rate, PASSBAND, fold_bands(rate, 3), stop_weight=10.0))
    return first, second, third


def render(stages):
    shift, unity_rms = gain_shift(stages)
    delay = group_delay(stages)
    if (11 - delay) % 12:
        raise ValueError(f"chain delay {delay} is not a whole number of outputs")
    lines = [
        "# generated by model/design_filters.py, do not edit",
        f"DEC1_COEF = {stages[0]}",
        f"DEC2_COEF = {stages[1]}",
        f"DEC3_COEF = {stages[2]}",
        f"DEC_GAIN_SHIFT = {shift}",
        f"REFERENCE_RMS = {REFERENCE_RMS}",
        f"DECIMATED_RMS = {unity_rms * 2 ** shift:.1f}",
        f"DECIMATOR_DELAY = {delay - 11}",
        f"SETTLE = {max(settle([len(s) for s in stages]), settle(longest_lengths()))}",
        f"RETUNE_MIN_INDEX = {RETUNE_MIN_INDEX}",
    ]
    return "\n".join(lines) + "\n"


def check(stages):
    failures = []
    for index, coefficients in enumerate(stages, 1):
        if sum(coefficients) != COEF_SCALE:
            failures.append(f"stage {index} DC gain {sum(coefficients)}")
        if tuple(coefficients) != tuple(reversed(coefficients)):
            failures.append(f"stage {index} not symmetric")
        if max(coefficients) >= 1 << (COEF_BITS - 1) or min(coefficients) < -(1 << (COEF_BITS - 1)):
            failures.append(f"stage {index} exceeds {COEF_BITS} bits")
    result = figures(stages)
    for index, stage in enumerate(result["stages"], 1):
        if stage["rejection_db"] < MIN_REJECTION_DB:
            failures.append(f"stage {index} rejection {stage['rejection_db']:.1f} dB")
    if result["ripple_db"] > MAX_RIPPLE_DB:
        failures.append(f"ripple {result['ripple_db']:.4f} dB")
    if result["rejection_db"] < MIN_REJECTION_DB:
        failures.append(f"rejection {result['rejection_db']:.1f} dB")
    return failures, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed constants")
    args = parser.parse_args()

    stages = design()
    failures, result = check(stages)
    for index, stage in enumerate(result["stages"], 1):
        print(f"stage {index}: {stage['taps']} taps, ripple {stage['ripple_db']:.4f} dB, "
              f"rejection {stage['rejection_db']:.1f} dB")
    print(f"chain: ripple {result['ripple_db']:.4f} dB, rejection {result['rejection_db']:.1f} dB")
    print(f"multipliers: mixer {MIXER_MULTIPLIERS}, stages {multipliers(stages)}")
    if failures:
        print("design fails: " + "; ".join(failures))
        return 1

    text = render(stages)
    if args.check:
        committed = CONSTANTS_PATH.read_text() if CONSTANTS_PATH.exists() else ""
        if committed != text:
            print(f"{CONSTANTS_PATH} differs from the design")
            return 1
        print(f"{CONSTANTS_PATH} matches the design")
        return 0
    CONSTANTS_PATH.write_text(text)
    print(f"wrote {CONSTANTS_PATH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
