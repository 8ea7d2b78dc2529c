import copy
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

from prach import detector  # noqa: E402

BUILD = ROOT / "build" / "unit-dsp-tests" / "extraction"
BENCH = Path(__file__).resolve().parent / "extraction" / "tb_extraction_path.sv"
RTL = ROOT / "rtl"
SOURCES = [BENCH] + [RTL / f"{name}.v" for name in ("window_rings", "extraction", "bin_store")] + \
    [RTL / f"fft_{name}.v" for name in ("r22sdf", "butterfly", "twiddle", "delay")] + \
    [RTL / "multiplier.v", ROOT / "sim" / "primitives" / "MULT18X18D.v"]
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 240

MS = detector.MS
WINDOW = detector.WINDOW
# a waiting window is passed on invalid once the next window of its group has written this many samples
OVERWRITE_SAMPLES = 448
# first stream of a window ready for the engines after the window ends (X of the spacing derivation)
FIRST_STREAM_CYCLES = 4224
# an invalid window is ready within four extractions of other streams after its report
REPORT_SLACK = 10000
# group_valid and group_locked follow the FIFO write side, up to two samples ahead of the ring
REPORT_EARLY = 200


class Group:
    """Decimated samples of one group, from index `first` of the millisecond before its first marker.

    `lengths` gives the samples of milliseconds 0, 1, ... (2,560 unless a marker comes early).
    """

    def __init__(self, rng, first, lengths):
        self.first = first
        self.starts = np.concatenate([[MS - first], MS - first + np.cumsum(lengths)[:-1]]).astype(int)
        self.length = MS - first + int(np.sum(lengths))
        self.index = np.empty(self.length, dtype=np.int64)
        self.index[:MS - first] = np.arange(first, MS)
        for start, length in zip(self.starts, lengths):
            self.index[start:start + length] = np.arange(length)
        n = np.arange(self.length)
        streams = []
        for stream in range(4):
            tone = 9000 * np.exp(2j * np.pi * (0.013 + 0.071 * stream + 0.11 * rng.random()) * n)
            x = tone + rng.normal(0, 2185, self.length) + 1j * rng.normal(0, 2185, self.length)
            spikes = rng.integers(0, self.length, 40)
            x[spikes] = rng.choice([-32768, 32767], 40) + 1j * rng.choice([-32768, 32767], 40)
            streams.append(np.clip(np.rint(x.real), -32768, 32767) + 1j * np.clip(np.rint(x.imag), -32768, 32767))
        self.samples = np.array(streams)
        self.lengths = list(lengths)

    def local(self, ms, n):
        """Index into the samples of decimated index n of millisecond ms, or None past its end."""
        if n >= self.lengths[ms]:
            return None
        return int(self.starts[ms]) + n

    def entries(self):
        words = []
        for i in range(self.length):
            marker = self.index[i] == 0
            for stream in range(4):
                x = self.samples[stream, i]
                words.append((int(marker) << 34) | (stream << 32) | ((int(x.real) & 0xFFFF) << 16) |
                             (int(x.imag) & 0xFFFF))
        return words


class Plan:
    """Windows of both groups, group_valid and group_locked gaps, late arms and late releases.

    arms: (group, ms) to (delay, record, last, stream bits), taken at the marker of ms. late: (group, ms)
    to the same and the decimated index of ms at which the late arm comes. invalid and unlocked: group
    to a list of ranges of local indices with group_valid or group_locked low. holds: (stream,
    occurrence) to the local index of its group before which the bin set is not released.
    """

    def __init__(self, groups, arms, invalid=None, holds=None, late=None, unlocked=None):
        self.groups = groups
        self.arms = arms
        self.late = late or {}
        self.invalid = invalid or {}
        self.unlocked = unlocked or {}
        self.holds = holds or {}
        for key in self.late:
            assert key not in self.arms, f"late arm of {key} after a marker that took an arm"

    def window_cases(self, group):
        """Each window of a group with how it ends: case, start if written, valid, report index."""
        source = self.groups[group]
        low_valid = self.invalid.get(group, [])
        low_locked = self.unlocked.get(group, [])

        def first_low(ranges, begin, end):
            falls = [max(low, begin) for low, high in ranges if low < end and high > begin]
            return min(falls) if falls else None

        def falls_in(ranges, begin, end):
            falls = [low for low, high in ranges if begin <= low < end]
            return min(falls) if falls else None

        cases = []
        running_end = -1
        for ms in sorted({m for g, m in list(self.arms) + list(self.late) if g == group}):
            late = (group, ms) in self.late
            delay, record, last, bits = (self.late[(group, ms)][:4] if late else self.arms[(group, ms)])
            start = source.local(ms, delay)
            waiting_from = source.local(ms, self.late[(group, ms)][4] if late else 0)
            next_marker = source.local(ms + 1, 0) if ms + 1 < len(source.lengths) else source.length
            assert first_low(low_locked, waiting_from, waiting_from + 1) is None, "arm given while unlocked"
            if late and start is not None:
                assert abs(start - waiting_from) >= 3, "late arm too close to its start index"
            deadline = start if start is not None else next_marker
            unlock = falls_in(low_locked, waiting_from + 1, deadline)
            started = False
            if late and start is not None and start <= waiting_from:
                case, reported = "missed", waiting_from
            elif unlock is not None:
                case, reported = "unlocked", unlock
            elif start is None:
                case, reported = "marker", next_marker
            elif start < running_end:
                case, reported = "running", start
            elif first_low(low_valid, start, start + 1) is not None:
                case, reported = "invalid start", start
            else:
                dipped = first_low(low_valid, waiting_from, start) is not None
                case, started = ("resumed" if dipped else "window"), True
                fall = first_low(low_valid, start, start + WINDOW)
                reported = start + WINDOW if fall is None else fall
                running_end = reported
            valid_group = started and reported == start + WINDOW
            cases.append(dict(ms=ms, delay=delay, record=record, last=last, bits=bits,
                              case=("late " if late else "") + case, start=start if started else None,
                              valid=valid_group, reported=reported))
        return cases

    def windows(self):
        """Expected bin sets of every stream in order: record, valid, last and the window samples."""
        result = {s: [] for s in range(8)}
        for group, source in enumerate(self.groups):
            for window in self.window_cases(group):
                start = window["start"]
                for local in range(4):
                    stream = 4 * group + local
                    samples = source.samples[local, start:start + WINDOW] if start is not None else None
                    result[stream].append(dict(group=group, ms=window["ms"], delay=window["delay"],
                                               record=window["record"], last=window["last"],
                                               valid=bool(window["bits"] >> local & 1) and window["valid"],
                                               start=start, case=window["case"], reported=window["reported"],
                                               samples=samples))
        # each window is queued when it is reported, which is not always in arm order
        for windows in result.values():
            windows.sort(key=lambda w: w["reported"])
        # the window behind a held bin set waits until the next one of its group has written 448 samples
        for (stream, occurrence), until in self.holds.items():
            following = result[stream][occurrence + 1]
            later = [w for w in result[stream] if w["start"] is not None and following["start"] is not None
                     and w["start"] > following["start"]]
            if later and until >= later[0]["start"] + OVERWRITE_SAMPLES:
                following["valid"] = False
                following["case"] = "overwritten"
        return result

    def write(self, folder):
        lines = []
        for group, source in enumerate(self.groups):
            words = source.entries()
            name = "ab"[group]
            (folder / f"entries_{name}.hex").write_text(
                "\n".join(["// generated by tests/unit/test_extraction_path.py"] +
                          [f"{w:09x}" for w in words]) + "\n")
            lines.append(f"E {group} {len(words)} 0 0 0 0")
        for (group, ms), (delay, record, last, bits) in sorted(self.arms.items()):
            lines.append(f"A {group} {ms} {delay} {record} {last} {bits}")
        for (group, ms), (delay, record, last, bits, index) in sorted(self.late.items()):
            lines.append(f"L {group} {self.groups[group].local(ms, index)} {delay} {record} {last} {bits}")
        for letter, ranges in (("V", self.invalid), ("U", self.unlocked)):
            for group, spans in sorted(ranges.items()):
                for low, high in spans:
                    lines.append(f"{letter} {group} {low} {high} 0 0 0")
        for (stream, occurrence), until in self.holds.items():
            lines.append(f"H {stream} {occurrence} {until} 0 0 0")
        (folder / "plan.txt").write_text("\n".join(lines) + "\n")


def main_plan():
    """Delays 0, 512 and 2,000 in both groups, an invalid stream, a group_valid drop and late releases."""
    rng = np.random.default_rng(12)
    groups = [Group(rng, 2400, [MS] * 7), Group(rng, 1000, [MS] * 7)]
    arms = {
        (0, 1): (0, 0, 0, 0xF),
        (0, 2): (512, 0, 1, 0xB),
        (0, 3): (2000, 1, 1, 0xF),
        (0, 5): (100, 2, 1, 0xF),
        (1, 1): (2000, 3, 0, 0xF),
        (1, 3): (0, 3, 1, 0xF),
        (1, 4): (512, 0, 0, 0xF),
        (1, 5): (1000, 0, 1, 0x7),
    }
    start = groups[1].local(4, 512 + 1000)
    holds = {(1, 0): groups[0].local(3, 8600 - 3 * MS), (3, 1): groups[0].local(5, 14000 - 5 * MS)}
    return Plan(groups, arms, invalid={1: [(start, start + 200)]}, holds=holds)


def edge_plan():
    """The largest delay, a start while the window before still runs, group_valid low for a while
    as an arm waits, an early marker before the start index, and both groups closing together."""
    rng = np.random.default_rng(31)
    groups = [Group(rng, 2400, [MS] * 5 + [2000, MS, MS]), Group(rng, 1000, [MS] * 8)]
    arms = {
        (0, 1): (2559, 1, 0, 0xF),
        (0, 2): (100, 2, 0, 0xF),
        (0, 3): (200, 2, 0, 0xE),
        (0, 4): (600, 3, 1, 0xF),
        (0, 5): (2100, 0, 1, 0xF),
        (0, 6): (0, 0, 1, 0xF),
        (1, 1): (0, 1, 0, 0xF),
        (1, 3): (1760, 3, 1, 0xD),
        (1, 5): (300, 0, 1, 0xF),
    }
    waiting = groups[0].local(3, 10)
    return Plan(groups, arms, invalid={0: [(waiting, waiting + 140)]})


def late_plan():
    """Late arms before, on and after their start index and while the window before still runs,
    group_valid low at the start index and group_locked falling while an arm waits, in both groups,
    group B taking its first window late."""
    rng = np.random.default_rng(47)
    groups = [Group(rng, 2400, [MS] * 11), Group(rng, 1000, [MS] * 10)]
    a, b = groups[0].local, groups[1].local
    arms = {
        (0, 1): (100, 0, 0, 0xF),
        (0, 7): (800, 1, 0, 0xF),
        (0, 9): (400, 3, 1, 0xF),
        (0, 10): (0, 0, 1, 0xF),
        (1, 2): (400, 1, 0, 0x7),
        (1, 3): (2100, 2, 0, 0xF),
        (1, 6): (600, 0, 0, 0xF),
        (1, 9): (100, 2, 1, 0xF),
    }
    late = {
        (0, 2): (1200, 1, 0, 0xF, 3),
        (0, 3): (500, 0, 0, 0xF, 3),
        (0, 4): (1200, 2, 0, 0xF, 3),
        (0, 5): (0, 3, 0, 0xF, 5),
        (0, 6): (1000, 0, 1, 0xF, 1500),
        (0, 8): (2000, 2, 0, 0xF, 3),
        (1, 0): (900, 0, 0, 0xF, 2),
        (1, 5): (20, 3, 0, 0xF, 30),
        (1, 7): (1000, 1, 1, 0xB, 3),
    }
    invalid = {
        0: [(a(1, 2300), a(2, 700)), (a(3, 1000), a(4, 1500)), (a(6, 2400), a(7, 300)), (a(8, 900), a(8, 1400)),
            (a(9, 2500), a(10, 100))],
        1: [(0, b(0, 300)), (b(2, 20), b(2, 450)), (b(6, 300), b(7, 900))],
    }
    unlocked = {0: [(a(8, 900), a(8, 1100))], 1: [(0, b(0, 0) - 3), (b(6, 300), b(6, 320))]}
    return Plan(groups, arms, invalid=invalid, late=late, unlocked=unlocked)


class ExtractionRun:
    KINDS = "MCXDHTYNLKZ"

    def __init__(self, path):
        self.events = {kind: [] for kind in self.KINDS}
        self.errors = []
        self.end = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "K" and len(fields) == 5:
                self.events["K"].append([int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)])
            elif fields[0] == "T" and len(fields) == 7:
                self.events["T"].append([int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                                         int(fields[5], 16), int(fields[6])])
            elif fields[0] in self.KINDS and fields[0] not in "KT":
                self.events[fields[0]].append([int(f) for f in fields[1:]])
            elif fields[0] == "ERROR":
                self.errors.append(line)
            elif fields[0] == "END":
                self.end = dict(field.split("=") for field in fields[1:])
            else:
                raise AssertionError(f"{path}:{number}: unparsed log line {line!r}")

    def bin_sets(self):
        """Per stream, in order, the bin set as it became ready, with the bins read back."""
        sets = {s: [] for s in range(8)}
        for cycle, stream, record, valid, last in self.events["Y"]:
            sets[stream].append(dict(cycle=cycle, record=record, valid=valid, last=last, bins={}))
        # reads of a stream belong to the latest bin set that became ready before them
        for cycle, stream, address, data in self.events["K"]:
            current = [b for b in sets[stream] if b["cycle"] <= cycle]
            if current:
                current[-1]["bins"][address] = data
        return sets

    def state_at(self, kind, cycle):
        value = 0
        for row in self.events[kind]:
            if row[0] > cycle:
                break
            value = row[1]
        return value


def expected_words(samples):
    re_part, im_part = detector.extract_fixed(samples[None])
    return ((re_part[0] & 0x1FFFF) << 17) | (im_part[0] & 0x1FFFF)


def compare_bins(run, expected, limit=12):
    """Flags and read-back bins of every bin set against the model's extraction of its window."""
    problems = []
    got = run.bin_sets()
    for stream in range(8):
        if len(got[stream]) != len(expected[stream]):
            problems.append(f"stream {stream}: {len(got[stream])} bin sets, {len(expected[stream])} expected")
        for index, (have, want) in enumerate(zip(got[stream], expected[stream])):
            label = f"stream {stream} window of ms {want['ms']} delay {want['delay']}"
            flags = (have["record"], bool(have["valid"]), have["last"])
            if flags != (want["record"], want["valid"], want["last"]):
                problems.append(f"{label}: record, valid, last {flags}, expected "
                                f"{(want['record'], want['valid'], want['last'])}")
                continue
            if not want["valid"]:
                continue
            if sorted(have["bins"]) != list(range(1024)):
                problems.append(f"{label}: {len(have['bins'])} bins read back")
                continue
            words = expected_words(want["samples"])
            data = np.array([have["bins"][a] for a in range(1024)], dtype=np.int64)
            wrong = np.flatnonzero(data != words)
            if wrong.size:
                a = int(wrong[0])
                problems.append(f"{label}: {wrong.size} bins differ, first at address {a}: "
                                f"{data[a]:09x}, expected {words[a]:09x}")
    return problems[:limit] + ([f"{len(problems) - limit} more"] if len(problems) > limit else [])


def compare_handshakes(run):
    """Ready after the last write or at once when invalid, every address written once, ready low after release."""
    problems = []
    claims = {s: [c for c in run.events["C"] if c[1] == s] for s in range(8)}
    writes = {s: [x for x in run.events["X"] if x[1] == s] for s in range(8)}
    for stream in range(8):
        readies = [y for y in run.events["Y"] if y[1] == stream]
        if len(claims[stream]) != len(readies):
            problems.append(f"stream {stream}: {len(claims[stream])} claims, {len(readies)} ready bin sets")
            continue
        for claim, ready in zip(claims[stream], readies):
            inside = [x for x in writes[stream] if claim[0] <= x[0] <= ready[0]]
            if not ready[3]:
                if inside or ready[0] - claim[0] > 2:
                    problems.append(f"stream {stream}: invalid bin set ready {ready[0] - claim[0]} cycles after "
                                    f"its claim with {len(inside)} writes")
                continue
            if sorted(x[2] for x in inside) != list(range(1024)):
                problems.append(f"stream {stream}: {len(inside)} writes between claim {claim[0]} and ready")
            elif ready[0] != inside[-1][0] + 1:
                problems.append(f"stream {stream}: ready at {ready[0]}, last write at {inside[-1][0]}")
        releases = [row[0] for row in run.events["L"] if row[1] == stream]
        falls = [row[0] for row in run.events["N"] if row[1] == stream]
        if [r + 1 for r in releases] != falls:
            problems.append(f"stream {stream}: releases {releases[:4]}, ready falls {falls[:4]}")
    return problems


def first_stream_delays(run):
    """Cycles from the end of a valid window to its bins, for windows taken while extraction was idle."""
    delays = []
    previous = 0
    for cycle, mask in run.events["D"]:
        for stream in range(8):
            if (mask & ~previous) >> stream & 1:
                claims = [c for c in run.events["C"] if c[1] == stream and c[0] >= cycle]
                if claims and claims[0][3] and claims[0][0] - cycle <= 4:
                    ready = next(y[0] for y in run.events["Y"] if y[1] == stream and y[0] > claims[0][0])
                    delays.append(ready - cycle)
        previous = mask
    return delays


def compare_order(run):
    """Claims go in cyclic order from the stream after the last one, skipping held streams."""
    problems = []
    previous = 7
    skipped = 0
    for cycle, stream, *_ in run.events["C"]:
        between = [(previous + k) % 8 for k in range(1, (stream - previous) % 8 or 8)]
        for other in between:
            ready = all((run.state_at("D", c) & ~run.state_at("H", c)) >> other & 1 for c in range(cycle - 5, cycle))
            if ready:
                problems.append(f"claim of stream {stream} at {cycle} passes over waiting stream {other}")
        held_waiting = run.state_at("D", cycle - 1) & run.state_at("H", cycle - 1)
        if held_waiting & ~(1 << stream):
            skipped += 1
        previous = stream
    return problems, skipped


def compare_taps(run, plan):
    """Every entry from the first marker on, with its stream and decimated index."""
    problems = []
    for group, source in enumerate(plan.groups):
        got = [row for row in run.events["T"] if row[1] == group]
        first = source.local(0, 0)
        expected = [(s, int(source.index[i]), source.samples[s, i])
                    for i in range(first, source.length) for s in range(4)]
        if len(got) != len(expected):
            problems.append(f"group {group}: {len(got)} tap entries, {len(expected)} expected")
        for index, (row, (stream, n, x)) in enumerate(zip(got, expected)):
            word = ((int(x.real) & 0xFFFF) << 16) | (int(x.imag) & 0xFFFF)
            if (row[2], row[3], row[4]) != (stream, n, word):
                problems.append(f"group {group} entry {index}: stream {row[2]} n {row[3]} {row[4]:08x}, "
                                f"expected {stream} {n} {word:08x}")
                break
        low = sum(1 for row in got if row[5] == 0)
        spans = plan.invalid.get(group, [])
        wanted = 4 * sum(max(0, min(high, source.length) - max(low, first)) for low, high in spans)
        if abs(low - wanted) > 8:
            problems.append(f"group {group}: {low} tap entries with group_valid low, about {wanted} expected")
    return problems


def compare_report_times(run, plan, expected, slack=REPORT_SLACK):
    """Invalid windows become ready soon after the entry at which they are reported."""
    problems = []
    got = run.bin_sets()
    taps = {g: [row[0] for row in run.events["T"] if row[1] == g and row[2] == 0] for g in range(2)}
    for stream in range(8):
        for have, want in zip(got[stream], expected[stream]):
            if want["start"] is not None:
                continue
            group = want["group"]
            position = want["reported"] - plan.groups[group].local(0, 0)
            if not 0 <= position < len(taps[group]):
                problems.append(f"stream {stream} window of ms {want['ms']}: no tap entry at its report")
                continue
            cycle = taps[group][position]
            if not cycle - REPORT_EARLY <= have["cycle"] <= cycle + slack:
                problems.append(f"stream {stream} {want['case']} window of ms {want['ms']} delay {want['delay']}: "
                                f"ready at {have['cycle']}, reported at {cycle}")
    return problems


PLANS = {"main": main_plan, "edges": edge_plan, "late": late_plan}


@pytest.fixture(scope="module")
def extraction_bench():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator not found")
    folder = BUILD
    folder.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               f"-I{RTL / 'generated'}", "--top-module", "tb_extraction_path", "-Mdir", str(folder / "obj"),
               "-o", "tb_extraction_path", "-j", "4"] + [str(p) for p in SOURCES]
    start = time.monotonic()
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"testbench build failed, see {folder / 'build.log'}:\n{result.stderr[-3000:]}")
    print(f"extraction path: built in {time.monotonic() - start:.1f} s")
    return folder / "obj" / "tb_extraction_path"


@pytest.fixture(scope="module", params=sorted(PLANS))
def extraction_run(request, extraction_bench):
    name = request.param
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    plan = PLANS[name]()
    plan.write(folder)
    log = folder / "extraction.log"
    log.unlink(missing_ok=True)
    command = [str(extraction_bench), f"+folder={folder}", "+verilator+seed+3",
               "+verilator+rand+reset+2"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{name}: simulation timed out after {RUN_TIMEOUT} s")
    elapsed = time.monotonic() - start
    (folder / "extraction.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"{name}: simulation exited with {result.returncode}:\n{(result.stdout + result.stderr)[-3000:]}")
    if not log.exists():
        pytest.fail(f"{name}: no log written")
    run = ExtractionRun(log)
    if run.end is None:
        pytest.fail(f"{name}: log ends without the END line")
    if run.errors or run.end["errors"] != "0":
        pytest.fail(f"{name}: testbench errors:\n" + "\n".join(run.errors[:20]))
    if not run.events["K"]:
        pytest.fail(f"{name}: no bin was read back")
    print(f"{name}: {run.end['cycles']} cycles, {len(run.events['Y'])} bin sets, {elapsed:.1f} s")
    return dict(name=name, plan=plan, run=run, expected=plan.windows())


def test_markers(extraction_run):
    plan, run = extraction_run["plan"], extraction_run["run"]
    for group, source in enumerate(plan.groups):
        markers = [row[2] for row in run.events["M"] if row[1] == group]
        assert markers == list(range(len(source.lengths))), f"group {group}: markers {markers}"


def test_bins_match_model(extraction_run):
    expected = extraction_run["expected"]
    cases = {w["case"] for ws in expected.values() for w in ws}
    wanted = {"main": {"window", "overwritten"}, "edges": {"window", "running", "resumed", "marker"},
              "late": {"window", "resumed", "invalid start", "unlocked", "late resumed", "late invalid start",
                       "late missed", "late unlocked", "late running"}}
    assert cases >= wanted[extraction_run["name"]], f"the plan gives only {sorted(cases)}"
    assert sum(w["valid"] for ws in expected.values() for w in ws) >= 12
    assert compare_bins(extraction_run["run"], expected) == []


def test_handshakes(extraction_run):
    assert compare_handshakes(extraction_run["run"]) == []


def test_extraction_order(extraction_run):
    problems, skipped = compare_order(extraction_run["run"])
    assert problems == []
    if extraction_run["name"] == "main":
        assert skipped > 0, "no claim was made while a held stream had a window waiting"


def test_first_stream_ready(extraction_run):
    delays = first_stream_delays(extraction_run["run"])
    assert delays, "no window was taken while extraction was idle"
    print(f"window end to ready bins: {min(delays)} to {max(delays)} cycles")
    assert max(delays) <= FIRST_STREAM_CYCLES


def test_late_arms_given(extraction_run):
    plan, run = extraction_run["plan"], extraction_run["run"]
    for group, source in enumerate(plan.groups):
        given = [row[2] for row in run.events["Z"] if row[1] == group]
        wanted = sorted(source.local(ms, entry[4]) for (g, ms), entry in plan.late.items() if g == group)
        assert given == wanted, f"group {group}: late arms at {given}, planned at {wanted}"


def test_report_times(extraction_run):
    assert compare_report_times(extraction_run["run"], extraction_run["plan"], extraction_run["expected"]) == []


def test_capture_tap(extraction_run):
    assert compare_taps(extraction_run["run"], extraction_run["plan"]) == []


def test_compare_catches_faults(extraction_run):
    run, expected = extraction_run["run"], extraction_run["expected"]
    assert compare_bins(run, expected) == []
    faults = []
    for stream, index, change in ((0, 0, "sample"), (5, 1, "sample"), (2, 1, "valid"), (6, 0, "record"),
                                  (3, 2, "last")):
        corrupted = {s: [dict(w) for w in ws] for s, ws in expected.items()}
        if change == "sample":
            index = [w["valid"] for w in corrupted[stream]].index(True, index)
        window = corrupted[stream][index]
        if change == "sample":
            # a change of one LSB at the input is rounded away by the eleven halvings
            samples = window["samples"].copy()
            samples[1000] += 4096
            window["samples"] = samples
        elif change == "valid":
            window["valid"] = not window["valid"]
        elif change == "record":
            window["record"] = (window["record"] + 1) % 4
        else:
            window["last"] = 1 - window["last"]
        faults.append((f"{change} of stream {stream} window {index}", corrupted))
    shorter = {s: list(ws) for s, ws in expected.items()}
    shorter[4] = shorter[4][:-1]
    faults.append(("missing window", shorter))
    for name, corrupted in faults:
        assert compare_bins(run, corrupted) != [], f"a corrupted {name} passes"

    assert compare_handshakes(run) == []
    def late_ready(rows):
        index = next(i for i, row in enumerate(rows) if row[3])
        return rows[:index] + [[rows[index][0] + 1] + rows[index][1:]] + rows[index + 1:]

    for kind, change in (("X", lambda rows: rows[:500] + rows[501:]), ("Y", late_ready),
                         ("N", lambda rows: rows[:-1])):
        faulty = copy.copy(run)
        faulty.events = dict(run.events)
        faulty.events[kind] = change(list(run.events[kind]))
        assert compare_handshakes(faulty) != [], f"a corrupted {kind} event passes the handshake check"

    assert compare_order(run)[0] == []
    swapped = copy.copy(run)
    swapped.events = dict(run.events)
    claims = [list(c) for c in run.events["C"]]
    first = next(i for i in range(len(claims) - 1) if claims[i][1] != claims[i + 1][1] and
                 claims[i + 1][0] - claims[i][0] < 10)
    claims[first][1], claims[first + 1][1] = claims[first + 1][1], claims[first][1]
    swapped.events["C"] = claims
    assert compare_order(swapped)[0] != [], "claims out of the cyclic order pass"

    late = copy.copy(run)
    late.events = dict(run.events)
    late.events["Y"] = [[row[0] + 100] + row[1:] for row in run.events["Y"]]
    assert max(first_stream_delays(late)) > FIRST_STREAM_CYCLES, "late bins pass the latency check"

    plan = extraction_run["plan"]
    assert compare_report_times(run, plan, expected) == []
    for case, shift in (("late invalid start", -400), ("late missed", 400), ("late unlocked", 400),
                        ("invalid start", -300), ("unlocked", 400), ("marker", -400)):
        moved = {s: [dict(w) for w in ws] for s, ws in expected.items()}
        window = next((w for ws in moved.values() for w in ws if w["case"] == case), None)
        if window is not None:
            window["reported"] += shift
            assert compare_report_times(run, plan, moved) != [], f"a {case} window reported {shift} samples off passes"

    assert compare_taps(run, plan) == []
    samples = plan.groups[1].samples
    samples[2, 3000] += 1
    try:
        assert compare_taps(run, plan) != [], "a corrupted tap sample passes"
    finally:
        samples[2, 3000] -= 1
    assert compare_taps(run, plan) == []
