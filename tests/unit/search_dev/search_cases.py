"""Occasions for the search testbench and their expected report words from the bit-exact model."""

import random
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

from prach import correlation, search  # noqa: E402
from prach.report import FLAG_DROPPED, FLAG_NO_DATA, FLAG_STREAM_INVALID  # noqa: E402
from prach.report import Entry, Report, encode, words  # noqa: E402

HERE = Path(__file__).resolve().parent
RTL = REPO / "rtl"
BUILD = REPO / "build" / "rtl-search"
SOURCES = [HERE / "tb_search.v"] + [RTL / name for name in (
    "search_array.v", "profile_bank.v", "zone_search.v", "merge_report.v")]
PROFILE_MAX = correlation.PROFILE_MAX

SERIAL = 1
DROP = 2


@dataclass
class Occasion:
    ncs: int
    step: int
    roots: tuple
    mask: int
    jobs: list                      # powers (hypotheses, 1024) of each accumulation
    threshold: int = 256
    number: int = 0
    start_ms: int = 0
    beam: int = 0
    repetitions: int = 1
    streams_all: int = 0xFF
    any_invalid: int = 0
    options: int = 0
    delays: tuple = (0, 0, 0, 0)
    notes: list = field(default_factory=list)

    @property
    def roots_v(self):
        return tuple(correlation.inverse(u) for u in self.roots)

    def profiles(self):
        profile = None
        for job in self.jobs:
            profile = correlation.accumulate(profile, job, profile is None)
        return profile


def zone_positions(v, ncs, residual, zone):
    zone_of, _ = search.zone_map(v, ncs, residual)
    return np.flatnonzero(zone_of == zone)


def noise_jobs(rng, offsets, count, floor):
    return [rng.integers(0, floor, size=(2 * offsets, 1024), dtype=np.int64) for _ in range(count)]


def plant(occasion, offsets, rng, root, zone, residual, offset_index, value, t_pick=None):
    """Add value to the first job at a bin of the zone for that residual and hypothesis."""
    v = occasion.roots_v[root]
    positions = zone_positions(v, occasion.ncs, residual, zone)
    t = int(positions[len(positions) // 2] if t_pick is None else positions[t_pick])
    h = root * offsets + offset_index
    job = occasion.jobs[0]
    job[h, t] = min(job[h, t] + value, PROFILE_MAX)
    return h, t


def statistic_threshold(occasion, offsets, rank):
    """Threshold that sits exactly on the detection boundary of the candidate of that rank."""
    result = search.search(occasion.profiles(), occasion.roots_v, occasion.ncs, occasion.step,
                           occasion.mask, offsets)
    values = []
    for c in result.candidates:
        noise = result.noise[c.root]
        values.append((c.peak * offsets * 1024 * 256) // noise if noise else 0)
    if not values:
        return 256
    values.sort(reverse=True)
    return min(values[min(rank, len(values) - 1)], 0xFFFF)


def build(offsets, seed):
    rng = np.random.default_rng(seed)
    pick = random.Random(seed)
    half = (offsets - 1) // 2
    occasions = []

    # planted peaks in several zones and residuals, all 64 preambles on root 0
    o = Occasion(ncs=13, step=2, roots=(129, 700), mask=(1 << 64) - 1,
                 jobs=noise_jobs(rng, offsets, 2, 300))
    for zone, residual, index in [(3, 0, 4), (17, 1, 9), (40, 0, 0), (63, 1, offsets - 1),
                                  (0, 1, half)]:
        plant(o, offsets, rng, 0, zone, residual, index, 60000 + 1000 * zone)
    o.threshold = statistic_threshold(o, offsets, 3)
    o.notes.append("ncs 13 step 2, planted peaks, boundary threshold")
    occasions.append(o)

    # both roots, every residual of step 8
    o = Occasion(ncs=119, step=8, roots=(1, 838), mask=0b0011_1101_1011_0111,
                 jobs=noise_jobs(rng, offsets, 3, 200), delays=(0, 40, 900, 1500))
    for root, zone, residual, index in [(0, 0, -3, 1), (0, 2, 4, 7), (0, 5, 1, 12),
                                        (1, 0, 0, 3), (1, 3, -2, offsets - 2), (1, 6, 2, 0)]:
        plant(o, offsets, rng, root, zone, residual, index, 90000)
    o.threshold = statistic_threshold(o, offsets, 4)
    o.notes.append("ncs 119 step 8, both roots")
    occasions.append(o)

    # ties: equal peaks in two hypotheses, two bins of one zone and two residuals
    o = Occasion(ncs=0, step=1, roots=(25, 34), mask=0b11, jobs=noise_jobs(rng, offsets, 1, 50))
    plant(o, offsets, rng, 0, 0, 0, 6, 50000, t_pick=100)
    plant(o, offsets, rng, 0, 0, 0, 2, 50000, t_pick=900)
    plant(o, offsets, rng, 1, 0, 0, 5, 40000, t_pick=700)
    plant(o, offsets, rng, 1, 0, 0, 5, 40000, t_pick=300)
    o.threshold = 1
    o.notes.append("ncs 0 step 1, hypothesis and t ties")
    occasions.append(o)

    o = Occasion(ncs=13, step=8, roots=(2, 3), mask=(1 << 64) - 1,
                 jobs=noise_jobs(rng, offsets, 2, 20))
    v = o.roots_v[0]
    shared = None
    for t in range(1024):
        zones = [search.zone_map(v, 13, d)[0][t] for d in search.residuals(8)]
        same = [d for d, z in zip(search.residuals(8), zones) if z == 10]
        if len(same) >= 2:
            shared = t
            break
    if shared is not None:
        o.jobs[0][8, shared] = 30000
        o.notes.append(f"residual tie at t {shared}")
    o.jobs[0][8, 5] = 30000
    o.jobs[0][12, 5] = 30000
    o.threshold = 0
    o.notes.append("ncs 13 step 8, every preamble detected")
    occasions.append(o)

    # equal peaks in both runs of the zone that holds bin 0, same hypothesis and residual
    o = Occasion(ncs=119, step=3, roots=(pow(800, -1, 839), 34), mask=0b1,
                 jobs=noise_jobs(rng, offsets, 1, 50))
    first, last = zone_positions(800, 119, -1, 0)[[0, -1]]
    assert first < 200 and last > 800
    o.jobs[0][6, first + 10] = 70000
    o.jobs[0][6, last - 10] = 70000
    o.threshold = 1
    o.notes.append("split zone tie")
    occasions.append(o)

    # no data, with streams left in the summary and a drop before it
    o = Occasion(ncs=13, step=2, roots=(129, 700), mask=(1 << 64) - 1, jobs=[],
                 streams_all=0x0F, any_invalid=1, options=SERIAL | DROP)
    o.notes.append("no data")
    occasions.append(o)

    # saturation of the profiles and of the noise words
    o = Occasion(ncs=119, step=2, roots=(700, 129), mask=(1 << 14) - 1,
                 jobs=[rng.integers(PROFILE_MAX // 2, PROFILE_MAX, size=(2 * offsets, 1024),
                                    dtype=np.int64) for _ in range(2)])
    o.threshold = 270
    o.notes.append("saturated profiles")
    occasions.append(o)

    # clustered residuals at Ncs 1 fill the emission queues
    for ncs, roots in [(1, (1, 838)), (2, (838, 1)), (5, (420, 419))]:
        o = Occasion(ncs=ncs, step=8, roots=roots, mask=(1 << 64) - 1,
                     jobs=noise_jobs(rng, offsets, 1, 1000))
        plant(o, offsets, rng, 0, 7, 2, 3, 100000)
        o.threshold = statistic_threshold(o, offsets, 10)
        o.notes.append(f"ncs {ncs} step 8, emission stalls")
        occasions.append(o)

    # random configurations
    for _ in range(4):
        ncs = pick.choice([15, 22, 38, 59, 76, 93, 167, 279, 419, pick.randrange(1, 420)])
        step = pick.choice([1, 2, 3, 4, 5, 6, 7, 8])
        roots = (pick.randrange(1, 839), pick.randrange(1, 839))
        o = Occasion(ncs=ncs, step=step, roots=roots, mask=pick.getrandbits(64),
                     jobs=noise_jobs(rng, offsets, pick.randrange(1, 4), 2000),
                     delays=tuple(pick.randrange(0, 256) for _ in range(4)))
        shifts = search.shifts_per_root(ncs)
        for _ in range(4):
            root = pick.randrange(2)
            zone = pick.randrange(min(shifts, 64))
            residual = pick.choice(search.residuals(step))
            plant(o, offsets, rng, root, zone, residual, pick.randrange(offsets),
                  pick.randrange(20000, 200000))
        o.threshold = statistic_threshold(o, offsets, pick.randrange(8))
        o.notes.append(f"random ncs {ncs} step {step}")
        occasions.append(o)

    for number, o in enumerate(occasions):
        o.number = 1000 + 7 * number + seed
        o.start_ms = 0x12340000 + 3 * number
        o.beam = number % 16
        o.repetitions = 1 + number % 16
        if o.jobs:
            o.streams_all = pick.getrandbits(8)
            o.any_invalid = int(o.streams_all != 0xFF)
    return occasions


def expected_report(occasion, offsets, dropped):
    flags = FLAG_DROPPED if dropped else 0
    if occasion.any_invalid:
        flags |= FLAG_STREAM_INVALID
    entries = []
    noise = (0, 0)
    streams = occasion.streams_all
    if occasion.jobs:
        result = search.search(occasion.profiles(), occasion.roots_v, occasion.ncs, occasion.step,
                               occasion.mask, offsets)
        noise = tuple(result.noise)
        for c in search.detections(result, occasion.threshold):
            entries.append(Entry(preamble=c.preamble, root=c.root, frequency=c.frequency,
                                 residual=c.residual, timing=c.timing, t=c.t, peak=c.peak))
    else:
        # a report without data names no stream, whatever the summary holds
        flags |= FLAG_NO_DATA | FLAG_STREAM_INVALID
        streams = 0
    report = Report(occasion=occasion.number, start_ms=occasion.start_ms, beam=occasion.beam,
                    repetitions=occasion.repetitions, streams=streams, flags=flags,
                    noise=noise, offsets=offsets, step=occasion.step, entries=entries)
    return words(encode(report))


def write_case(folder, occasions, offsets):
    folder.mkdir(parents=True, exist_ok=True)
    info = []
    powers = []
    for o in occasions:
        delays = sum(d << (8 * e) for e, d in enumerate(o.delays))
        info += [o.roots_v[0], o.roots_v[1], o.ncs, o.step, o.repetitions, o.threshold,
                 o.mask & 0xFFFFFFFF, o.mask >> 32, o.beam, o.number, o.start_ms, o.streams_all,
                 o.any_invalid, len(o.jobs), o.options, delays]
        for job in o.jobs:
            assert job.shape == (2 * offsets, 1024)
            powers.append(np.asarray(job, dtype=np.int64).reshape(-1))
    (folder / "occasions.hex").write_text("".join(f"{w:08x}\n" for w in info))
    flat = np.concatenate(powers) if powers else np.zeros(1024, dtype=np.int64)
    (folder / "powers.hex").write_text("\n".join(f"{w:05x}" for w in flat) + "\n")
    return len(flat)


def expected_reports(occasions, offsets):
    return [expected_report(o, offsets, bool(o.options & DROP)) for o in occasions]


def parse_words(text):
    """Reports as lists of words, split at the last flag, and the freed records in order."""
    reports, current, freed = [], [], []
    for number, line in enumerate(text.splitlines(), 1):
        parts = line.split()
        if len(parts) == 3 and parts[0] == "free":
            freed.append(int(parts[1]))
            continue
        if len(parts) != 2 or parts[0] not in ("0", "1"):
            raise ValueError(f"line {number} not understood: {line!r}")
        current.append(int(parts[1], 16))
        if parts[0] == "1":
            reports.append(current)
            current = []
    if current:
        raise ValueError(f"{len(current)} words after the last complete report")
    return reports, freed


def compare(reports, freed, expected):
    """Mismatches between the simulated and the expected reports, as readable lines."""
    problems = []
    if len(reports) != len(expected):
        problems.append(f"{len(reports)} reports, expected {len(expected)}")
    for index, (got, want) in enumerate(zip(reports, expected)):
        if got != want:
            first = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b),
                         min(len(got), len(want)))
            problems.append(f"report {index}: {len(got)} words, expected {len(want)}, "
                            f"first difference at word {first}")
    if freed != [i % 4 for i in range(len(expected))]:
        problems.append(f"records freed in the order {freed}")
    return problems


def simulate(folder, offsets, occasions, power_words, plusargs=()):
    """Build the testbench with Verilator and run it, returning the process result."""
    parameters = [f"-GOFFSETS={offsets}", f"-GOCCASIONS={occasions}",
                  f"-GPOWER_WORDS={power_words}"]
    build_dir = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_search", "-I" + str(RTL / "generated"),
               "--Mdir", str(build_dir), "-j", "4"] + parameters + [str(s) for s in SOURCES]
    built = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "verilator.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        raise RuntimeError(f"verilator failed, see {folder / 'verilator.log'}")
    result = subprocess.run([str(build_dir / "Vtb_search")] + list(plusargs), cwd=folder,
                            capture_output=True, text=True, timeout=1200)
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    return result


def run(folder, occasions, offsets, seed=1):
    count = write_case(folder, occasions, offsets)
    result = simulate(folder, offsets, len(occasions), count, [f"+seed={seed}"])
    if result.returncode or "done after" not in result.stdout:
        raise RuntimeError(f"simulation failed, see {folder / 'simulation.log'}")
    return parse_words((folder / "report_words.txt").read_text())
