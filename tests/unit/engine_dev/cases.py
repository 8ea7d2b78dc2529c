"""Test cases for the engine testbenches: records, bin sets and their order."""

import json
import re
from pathlib import Path

import numpy as np

import reference

REPO = Path(__file__).resolve().parents[3]
STREAMS = 8


def corr_scale(params):
    text = Path(params).read_text()
    found = re.search(r"CORR_SCALE\s*=\s*10'b([01_]+)\s*;", text)
    if not found:
        raise RuntimeError(f"CORR_SCALE not found in {params}")
    return int(found.group(1).replace("_", ""), 2)


def preamble_bins(rng, u, offsets, step, amplitude):
    """Bins k = -512 .. 511 at address k mod 1024 of one preamble with noise."""
    n = np.arange(reference.SEQUENCE)
    delay = int(rng.integers(0, reference.SEQUENCE))
    sequence = np.exp(-1j * np.pi * u * n * (n + 1) / reference.SEQUENCE)
    spectrum = np.fft.fft(np.roll(sequence, delay)) / np.sqrt(reference.SEQUENCE)
    half = (offsets - 1) // 2
    frequency = int(rng.integers(-half * step, half * step + 1))
    bins = np.zeros(1024, dtype=np.complex128)
    k = np.arange(-419, 420)
    bins[(k + frequency) % 1024] = spectrum[k % reference.SEQUENCE]
    bins += (rng.normal(size=1024) + 1j * rng.normal(size=1024)) * 0.5
    bins *= amplitude
    return bins


def quantize(bins):
    re_part = np.clip(np.round(bins.real), -65536, 65535).astype(np.int64)
    im_part = np.clip(np.round(bins.imag), -65536, 65535).astype(np.int64)
    return re_part, im_part


def make_records(rng, offsets):
    roots = [(129, 700), (1, 838), (25, 34), (400, 563)]
    steps = [3, 8, 1, 5]
    shifts = [5, 0, 13, 9]
    records = []
    for r in range(4):
        u0, u1 = roots[r]
        records.append({
            "u0": u0, "u1": u1,
            "v0": reference.modular_inverse(u0), "v1": reference.modular_inverse(u1),
            "step": steps[r], "power_shift": shifts[r]})
    return records


def engine_sequence():
    """(record, valid streams, last repetition) of each repetition, in order."""
    return [
        (0, [0, 2, 5], False),
        (1, [3], True),
        (0, [1, 7], True),
        (3, [0], True),
        (2, [], True),
        (1, [6], True),
    ]


def bin_sets(rng, offsets, records, sequence, stream_orders=None):
    sets = []
    for index, (record, valid_streams, last_rep) in enumerate(sequence):
        order = stream_orders[index] if stream_orders else list(range(STREAMS))
        for stream in order:
            valid = stream in valid_streams
            entry = {"stream": stream, "record": record, "valid": valid, "last_rep": last_rep}
            if valid:
                rec = records[record]
                if rng.integers(0, 4) == 0:
                    re_part = rng.integers(-65536, 65536, 1024)
                    im_part = rng.integers(-65536, 65536, 1024)
                else:
                    u = rec["u0"] if rng.integers(0, 2) == 0 else rec["u1"]
                    amplitude = float(rng.choice([300.0, 3000.0, 20000.0]))
                    re_part, im_part = quantize(preamble_bins(rng, u, offsets, rec["step"], amplitude))
                entry["re"] = [int(x) for x in re_part]
                entry["im"] = [int(x) for x in im_part]
            else:
                entry["re"] = [0] * 1024
                entry["im"] = [0] * 1024
            sets.append(entry)
    return sets


def write_hex(path, sets):
    with open(path, "w") as handle:
        for entry in sets:
            for re_part, im_part in zip(entry["re"], entry["im"]):
                word = ((re_part & 0x1FFFF) << 17) | (im_part & 0x1FFFF)
                handle.write(f"{word:09x}\n")


def write_case(folder, case):
    """Case files, with a copy of the constants header that the simulation and
    the check then share."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = (REPO / "rtl" / "generated" / "prach_params.vh").read_text()
    (folder / "prach_params.vh").write_text(header)
    case["corr_scale"] = corr_scale(folder / "prach_params.vh")
    (folder / "case.json").write_text(json.dumps(case))
    write_hex(folder / "sets.hex", case["sets"])
    with open(folder / "jobs.txt", "w") as handle:
        for entry in case["sets"]:
            rec = case["records"][entry["record"]]
            handle.write(f"{entry['stream']} {entry['record']} {int(entry['valid'])} "
                         f"{int(entry['last_rep'])} {rec['v0']} {rec['v1']} {rec['step']} "
                         f"{rec['power_shift']}\n")
    with open(folder / "records.txt", "w") as handle:
        for rec in case["records"]:
            handle.write(f"{rec['v0']} {rec['v1']} {rec['step']} {rec['power_shift']}\n")


def engine_case(seed, offsets):
    rng = np.random.default_rng(seed)
    records = make_records(rng, offsets)
    sequence = engine_sequence()
    return {"offsets": offsets, "records": records,
            "sets": bin_sets(rng, offsets, records, sequence)}


def expected_transforms(case, engine):
    """Every transform of one engine in order, and the occasion ends among them."""
    offsets = case["offsets"]
    scale = case["corr_scale"]
    pending_first = [True] * 4
    last_seen = [0] * 4
    transforms = []
    occasion_ends = []
    for entry in case["sets"]:
        record = entry["record"]
        rec = case["records"][record]
        if entry["valid"]:
            first = pending_first[record]
            for slot, h, root_slot, offset in reference.hypotheses(offsets, engine):
                v = rec["v1"] if root_slot else rec["v0"]
                transforms.append({
                    "slot": slot, "h": h, "first": first, "record": record,
                    "stream": entry["stream"], "v": v, "shift": offset * rec["step"],
                    "power_shift": rec["power_shift"], "re": entry["re"], "im": entry["im"]})
            pending_first[record] = False
        if entry["last_rep"]:
            last_seen[record] += 1
            if last_seen[record] == STREAMS:
                last_seen[record] = 0
                pending_first[record] = True
                occasion_ends.append((record, len(transforms)))
    for t in transforms:
        t["scale"] = scale
    return transforms, occasion_ends


def expected_power(transform):
    return reference.correlate(np.array(transform["re"]), np.array(transform["im"]),
                               transform["v"], transform["shift"],
                               transform["power_shift"], transform["scale"])


def array_sequence():
    """(record, valid streams, last repetition, stream order) of each repetition."""
    return [
        (0, [0, 3, 6], False, [0, 1, 2, 3, 4, 5, 6, 7]),
        (1, [2], True, [4, 5, 6, 7, 0, 1, 2, 3]),
        (0, [1, 5], True, [7, 6, 5, 4, 3, 2, 1, 0]),
        (2, [4], True, [0, 1, 2, 3, 4, 5, 6, 7]),
        (3, [], True, [3, 1, 2, 0, 7, 5, 6, 4]),
    ]


def array_case(seed, offsets, short=False):
    rng = np.random.default_rng(seed)
    records = make_records(rng, offsets)
    sequence = array_sequence()
    if short:
        sequence = [(0, [2], True, list(range(STREAMS))), (1, [5], True, list(range(STREAMS)))]
    plain = [(record, valid, last) for record, valid, last, _ in sequence]
    orders = [order for _, _, _, order in sequence]
    return {"offsets": offsets, "records": records,
            "sets": bin_sets(rng, offsets, records, plain, orders)}
