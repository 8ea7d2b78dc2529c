import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT / "model") not in sys.path:
    sys.path.insert(0, str(ROOT / "model"))

from prach import correlation, detector, report, search, vectors  # noqa: E402

BUILD = ROOT / "build" / "unit-dsp-tests" / "search"
BENCH = Path(__file__).resolve().parent / "search" / "tb_search_array.sv"
RTL = ROOT / "rtl"
SOURCES = [BENCH] + [RTL / f"{name}.v" for name in ("search_array", "profile_bank", "zone_search", "merge_report")]
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 240
PROFILE_MAX = correlation.PROFILE_MAX


class Case:
    def __init__(self, name, beam, profiles, valid, number, start_ms, beam_number, rounds=1, dropped=False,
                 summary=None):
        self.name = name
        # streams and invalid flag held by the stream summary, when not those of the windows
        self.summary = summary
        self.beam = beam
        self.profiles = profiles
        self.valid = np.asarray(valid, dtype=bool)
        self.number = number
        self.start_ms = start_ms
        self.beam_number = beam_number
        self.rounds = rounds
        self.dropped = dropped

    def expected(self, offsets):
        self.beam.check(offsets)
        result = None
        if self.profiles is not None:
            result = search.search(self.profiles, self.beam.roots_v, self.beam.ncs, self.beam.step,
                                   self.beam.mask, offsets)
        occasion = detector.Occasion(self.number, self.start_ms, self.beam_number, self.beam,
                                     dropped=int(self.dropped))
        value = detector.make_report(occasion, offsets, self.valid, result, self.beam.threshold)
        return value, report.words(report.encode(value))


# profiles

def background(rng, offsets, low, high):
    return rng.integers(low, high, (2 * offsets, 1024))


def plant(profiles, beam, offsets, root, offset, residual, zone, value, pick=0):
    """Put a value on a bin of the given zone and residual of one hypothesis."""
    zones, _ = search.zone_map(beam.roots_v[root], beam.ncs, residual)
    places = np.flatnonzero(zones == zone)
    assert places.size > pick, f"zone {zone} of residual {residual} has {places.size} bins"
    t = int(places[pick])
    h = root * offsets + offset + (offsets - 1) // 2
    profiles[h, t] = value
    return h, t


def split(rng, profiles, rounds):
    """Powers of each accumulation that add up, with saturation, to the profiles."""
    if rounds == 1:
        return [profiles.copy()]
    first = rng.integers(0, profiles + 1)
    second = profiles - first
    full = profiles == PROFILE_MAX
    first[full] = rng.integers(PROFILE_MAX // 2 + 1, PROFILE_MAX + 1, int(full.sum()))
    second[full] = rng.integers(PROFILE_MAX // 2 + 1, PROFILE_MAX + 1, int(full.sum()))
    parts = [first, second]
    total = correlation.accumulate(None, parts[0], True)
    total = correlation.accumulate(total, parts[1], False)
    assert np.array_equal(total, profiles)
    return parts


def all_valid(repetitions):
    return np.ones((repetitions, 8), dtype=bool)


def cases(offsets, seed):
    rng = np.random.default_rng(seed)
    found = vectors.search_cases(seed, offsets)
    model_cases = [Case(f"model_{index}", occasion.beam, profiles, valid, occasion.number, occasion.start_ms,
                        occasion.beam_number) for index, (profiles, occasion, valid) in enumerate(found)]
    model_cases[0].rounds = 2
    model_cases[1].dropped = True
    model_cases[4].rounds = 2
    result = [model_cases[0], model_cases[1]]

    # ncs 13 and step 1 with peaks in four enabled zones, a hypothesis tie and a masked zone
    beam = detector.Beam(root0=25, root1=34, ncs=13, step=1, repetitions=4, threshold=8 * 256,
                         mask=(1 << 3) | (1 << 17) | (1 << 40) | (1 << 63) | (1 << 20))
    profiles = background(rng, offsets, 20, 60)
    plant(profiles, beam, offsets, 0, -10, 0, 3, 9000)
    plant(profiles, beam, offsets, 0, 0, 0, 17, 7000, pick=5)
    plant(profiles, beam, offsets, 0, 7, 0, 17, 7000, pick=2)
    plant(profiles, beam, offsets, 0, 10, 0, 40, 200000)
    plant(profiles, beam, offsets, 0, 3, 0, 63, 300)
    plant(profiles, beam, offsets, 0, -4, 0, 5, 50000)
    plant(profiles, beam, offsets, 1, 2, 0, 0, 90000)
    result.append(Case("ncs13_step1", beam, profiles, all_valid(4), 0x12345678, 0xABCDEF01, 9, rounds=2))

    # ncs 119 and step 2 with both residuals, a residual tie and a timing tie
    beam = detector.Beam(root0=129, root1=700, ncs=119, step=2, repetitions=1, threshold=12 * 256,
                         mask=((1 << 14) - 1) & ~(1 << 4))
    profiles = background(rng, offsets, 50, 150)
    plant(profiles, beam, offsets, 0, -7, 1, 2, 40000)
    plant(profiles, beam, offsets, 0, 9, 0, 5, 30000)
    plant(profiles, beam, offsets, 0, 0, 0, 4, 99999)
    plant(profiles, beam, offsets, 1, 1, 0, 3, 25000, pick=10)
    plant(profiles, beam, offsets, 1, 1, 1, 3, 25000, pick=3)
    plant(profiles, beam, offsets, 1, -3, 0, 6, 18000, pick=7)
    plant(profiles, beam, offsets, 1, -3, 0, 6, 18000, pick=50)
    result.append(Case("ncs119_step2", beam, profiles, all_valid(1), 3, 77, 2))

    # ncs 119 and step 8 with the outer residuals and offsets, and peaks on both sides of the threshold
    beam = detector.Beam(root0=838, root1=1, ncs=119, step=8, repetitions=8, threshold=10 * 256,
                         mask=(1 << 14) - 1)
    profiles = background(rng, offsets, 80, 120)
    half = (offsets - 1) // 2
    plant(profiles, beam, offsets, 0, -half, -3, 0, 5000)
    plant(profiles, beam, offsets, 0, half, 4, 6, 1500)
    plant(profiles, beam, offsets, 0, 2, -1, 3, 900)
    plant(profiles, beam, offsets, 1, -half, 4, 1, 4000)
    plant(profiles, beam, offsets, 1, half, -3, 5, 1100)
    plant(profiles, beam, offsets, 1, 0, 2, 2, 20000)
    valid = all_valid(8)
    valid[3, 1] = valid[5, 6] = False
    result.append(Case("ncs119_step8", beam, profiles, valid, 1000, 1001, 4))

    # no accumulation at all, with occasions dropped before it
    beam = detector.Beam(root0=5, root1=9, ncs=26, step=4, repetitions=2, threshold=256, mask=0xFFFF)
    result.append(Case("no_data", beam, None, np.zeros((2, 8), dtype=bool), 55, 56, 15, dropped=True))

    # closed with no window claimed, so the summary still holds its fill values
    beam = detector.Beam(root0=129, root1=700, ncs=26, step=2, repetitions=1, threshold=256, mask=0xFFFF)
    result.append(Case("closed", beam, None, np.zeros((1, 8), dtype=bool), 57, 60, 3, summary=(0xFF, 0)))

    # peak exactly on the threshold in root 0 and one count below it in root 1
    beam = detector.Beam(root0=3, root1=836, ncs=0, step=2, repetitions=1, threshold=offsets * 256, mask=0b11)
    bins = offsets * 1024
    peak = bins - 1
    profiles = np.full((2 * offsets, 1024), 1024 - 1, dtype=np.int64)
    plant(profiles, beam, offsets, 0, 4, 1, 0, peak, pick=333)
    plant(profiles, beam, offsets, 1, -6, 0, 0, peak, pick=900)
    profiles[offsets + 3, 17] += 1
    result.append(Case("threshold_edge", beam, profiles, all_valid(1), 9, 10, 0))

    result += [model_cases[2], model_cases[3], model_cases[4]]
    return result


def sanity(offsets, case_list):
    """The planted cases must give the entries they were made for."""
    entries = {c.name: c.expected(offsets)[0].entries for c in case_list}
    assert {e.preamble for e in entries["ncs13_step1"]} == {3, 17, 40}
    assert any(e.residual == 1 for e in entries["ncs119_step2"])
    assert len(entries["ncs119_step8"]) >= 3
    assert {e.residual for e in entries["ncs119_step8"]} >= {-3, 4}
    assert [e.preamble for e in entries["threshold_edge"]] == [0]
    noise = case_list[-1].expected(offsets)[0].noise
    assert noise[0] > (1 << 32), "the saturated case does not exceed 32 bits"


# files

def write_case(folder, case_list, offsets, seed):
    rng = np.random.default_rng(seed + 1)
    hypotheses = 2 * offsets
    blocks, occasion_lines = [], []
    scripts = {e: [] for e in range(4)}
    for k, case in enumerate(case_list):
        record = k % 4
        beam = case.beam
        value, _ = case.expected(offsets)
        v0, v1 = beam.roots_v
        fields = [record, v0, v1, beam.ncs, beam.step, beam.repetitions, beam.threshold, beam.mask >> 32,
                  beam.mask & 0xFFFFFFFF, case.beam_number, case.number & 0xFFFFFFFF, case.start_ms & 0xFFFFFFFF,
                  *(case.summary or (value.streams, int(not np.all(case.valid)))), int(case.dropped)]
        occasion_lines.append(" ".join(f"{f:x}" for f in fields))
        parts = [] if case.profiles is None else split(rng, case.profiles, case.rounds)
        bases = []
        for part in parts:
            bases.append(len(blocks))
            blocks.append(part)
        for engine in range(4):
            script = scripts[engine]
            script.append(f"N {k} 0 0 0")
            for round_index, base in enumerate(bases):
                if round_index and engine == k % 4:
                    script.append(f"G {300 * (engine + 1)} 0 0 0")
                for h in range(engine, hypotheses, 4):
                    start = (base * hypotheses + h) * 1024
                    script.append(f"T {h // 4} {int(round_index == 0)} {record} {start}")
            if engine == (k + 1) % 4:
                script.append(f"G {57 * (k + 1)} 0 0 0")
            script.append(f"O {record} 0 0 0")
    powers = np.concatenate([b.reshape(-1) for b in blocks]) if blocks else np.zeros(0, dtype=np.int64)
    (folder / "powers.hex").write_text("\n".join(["// generated by tests/unit/test_search.py"] +
                                                 [f"{int(p):05x}" for p in powers]) + "\n")
    (folder / "occasions.txt").write_text("\n".join(occasion_lines) + "\n")
    for engine, script in scripts.items():
        (folder / f"engine_{engine}.txt").write_text("\n".join(script) + "\n")


class SearchRun:
    def __init__(self, path):
        self.events = {kind: [] for kind in "PRDWFBOT"}
        self.errors = []
        self.end = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "W" and len(fields) == 4:
                self.events["W"].append([int(fields[1]), int(fields[2], 16), int(fields[3])])
            elif fields[0] == "B" and len(fields) == 3:
                self.events["B"].append([int(fields[1]), int(fields[2], 16)])
            elif fields[0] in self.events and fields[0] not in "WB":
                self.events[fields[0]].append([int(f) for f in fields[1:]])
            elif fields[0] == "ERROR":
                self.errors.append(line)
            elif fields[0] == "END":
                self.end = dict(field.split("=") for field in fields[1:])
            else:
                raise AssertionError(f"{path}:{number}: unparsed log line {line!r}")

    def reports(self):
        result, current = [], []
        for cycle, word, last in self.events["W"]:
            current.append((cycle, word))
            if last:
                result.append(current)
                current = []
        if current:
            result.append(current)
        return result

    def busy_at(self, cycle):
        value = 0
        for when, mask in self.events["B"]:
            if when > cycle:
                break
            value = mask
        return value


def describe_words(words):
    return " ".join(f"{w:08x}" for w in words)


def compare_reports(run, expected, limit=12):
    """Report words against the model's encoding, occasion by occasion."""
    problems = []
    got = run.reports()
    if len(got) != len(expected):
        problems.append(f"{len(got)} reports, {len(expected)} expected")
    for k, (words, want) in enumerate(zip(got, expected)):
        values = [w for _, w in words]
        if values != want:
            first = next((i for i, (a, b) in enumerate(zip(values, want)) if a != b), min(len(values), len(want)))
            problems.append(f"report {k}: word {first} differs, {len(values)} words, {len(want)} expected\n"
                            f"  got      {describe_words(values)}\n  expected {describe_words(want)}")
    return problems[:limit]


def compare_frees(run, records):
    """rec_free once per report, after its last word, with the record of its occasion."""
    problems = []
    frees = run.events["F"]
    reports = run.reports()
    if [f[1] for f in frees] != records:
        problems.append(f"rec_free ids {[f[1] for f in frees]}, expected {records}")
    for k, (free, words) in enumerate(zip(frees, reports)):
        if free[0] < words[-1][0]:
            problems.append(f"report {k}: record freed at {free[0]} before its last word at {words[-1][0]}")
    return problems


def compare_busy(run, case_list, offsets):
    """The slots of an engine are busy in the cycle after its occ_end.

    How long they stay busy is checked by the reports: the engines start the next occasion in the
    first cycle that the spec allows, so a slot freed before the search has read it corrupts a report.
    """
    problems = []
    ends = {}
    for cycle, engine, record in run.events["O"]:
        ends.setdefault(engine, []).append(cycle)
    for k, case in enumerate(case_list):
        if case.profiles is None:
            continue
        for engine in range(4):
            slots = sum(1 << (16 * engine + h // 4) for h in range(engine, 2 * offsets, 4))
            cycle = ends[engine][k] + 1
            if run.busy_at(cycle) & slots != slots:
                problems.append(f"occasion {k} engine {engine}: slots not busy at {cycle} "
                                f"(occ_end at {ends[engine][k]})")
    return problems


@pytest.fixture(scope="module", params=[21, 23])
def search_run(request):
    offsets = request.param
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator not found")
    folder = BUILD / f"search_array_{offsets}"
    folder.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               f"-I{RTL / 'generated'}", "--top-module", "tb_search_array", f"-GOFFSETS={offsets}",
               "-Mdir", str(folder / "obj"), "-o", "tb_search_array", "-j", "4"] + [str(p) for p in SOURCES]
    start = time.monotonic()
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"search_array_{offsets}: testbench build failed, see {folder / 'build.log'}:\n{result.stderr[-3000:]}")
    print(f"search_array_{offsets}: built in {time.monotonic() - start:.1f} s")

    case_list = cases(offsets, seed=offsets - 17)
    sanity(offsets, case_list)
    write_case(folder, case_list, offsets, seed=offsets - 17)
    log = folder / "search.log"
    log.unlink(missing_ok=True)
    command = [str(folder / "obj" / "tb_search_array"), f"+folder={folder}", "+max_cycles=3000000",
               "+verilator+seed+9", "+verilator+rand+reset+2"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"search_array_{offsets}: simulation timed out after {RUN_TIMEOUT} s")
    elapsed = time.monotonic() - start
    (folder / "search.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"search_array_{offsets}: simulation exited with {result.returncode}:\n{(result.stdout + result.stderr)[-3000:]}")
    if not log.exists():
        pytest.fail(f"search_array_{offsets}: no log written")
    run = SearchRun(log)
    if run.end is None:
        pytest.fail(f"search_array_{offsets}: log ends without the END line")
    if run.errors or run.end["errors"] != "0":
        pytest.fail(f"search_array_{offsets}: testbench errors:\n" + "\n".join(run.errors[:20]))
    if not run.events["W"]:
        pytest.fail(f"search_array_{offsets}: no report word produced")
    print(f"search_array_{offsets}: {run.end['cycles']} cycles, {len(run.reports())} reports, {elapsed:.1f} s")
    return dict(offsets=offsets, cases=case_list, run=run,
                expected=[c.expected(offsets)[1] for c in case_list])


def test_reports_match_model(search_run):
    assert compare_reports(search_run["run"], search_run["expected"]) == []


def test_records_freed(search_run):
    records = [k % 4 for k in range(len(search_run["cases"]))]
    assert compare_frees(search_run["run"], records) == []


def test_slots_busy_after_occ_end(search_run):
    assert compare_busy(search_run["run"], search_run["cases"], search_run["offsets"]) == []


def test_compare_catches_faults(search_run):
    run = search_run["run"]
    expected = search_run["expected"]
    assert compare_reports(run, expected) == []
    for k, word in ((0, 5), (2, 9), (3, 12), (4, 3), (6, 6)):
        corrupted = [list(w) for w in expected]
        corrupted[k][word] ^= 1 << (k + 3)
        assert compare_reports(run, corrupted) != [], f"a corrupted word {word} of report {k} passes"
    corrupted = [list(w) for w in expected]
    corrupted[2] = corrupted[2][:-3]
    assert compare_reports(run, corrupted) != [], "a missing entry passes"
    assert compare_reports(run, expected[:-1]) != [], "a missing report passes"
    records = [k % 4 for k in range(len(search_run["cases"]))]
    assert compare_frees(run, records) == []
    assert compare_frees(run, records[1:] + records[:1]) != [], "a wrong rec_free id passes"
    assert compare_busy(run, search_run["cases"], search_run["offsets"]) == []
    assert compare_busy(run, search_run["cases"], search_run["offsets"] + 2) != [], \
        "slots outside the engine's own pass the busy check"
