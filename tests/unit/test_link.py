import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT / "model") not in sys.path:
    sys.path.insert(0, str(ROOT / "model"))

from prach.constants_frontend import RETUNE_MIN_INDEX, SETTLE  # noqa: E402

BUILD = ROOT / "build" / "unit-link-tests" / "link"
BENCH = Path(__file__).resolve().parent / "link" / "tb_link.sv"
SOURCES = ([BENCH] + [ROOT / "sim" / "primitives" / f"{name}.v" for name in ("ECLKSYNCB", "CLKDIVF", "DELAYF", "IDDRX2F", "MULT18X18D", "DCCA")]
           + [ROOT / "rtl" / f"{name}.v" for name in ("link_rx", "link_supervisor", "frontend", "multiplier", "async_fifo",
                                                        "cdc_handshake", "reset_sync", "sync_bits")])

MS = 30720
PS_PER_MS = 10 ** 9
SAMPLE_PERIOD = PS_PER_MS / MS
DSP_PERIOD = 8889
DECIMATED_PERIOD = 12 * PS_PER_MS / MS
RESYNC_LIMIT = 10 * PS_PER_MS
RESYNC_TARGET = 4 * PS_PER_MS
SILENCE_CYCLES = 64
# up to one cycle to the first capture flop, the second flop and the register that declares the loss
SYNC_CYCLES = 3
RUN_TIMEOUT = 240
# samples with a bad frame word that are still delivered before a framing failure
FAILURE_WINDOW = 16 * SAMPLE_PERIOD

# fault lines: kind, millisecond, sample in it, value
SCENARIOS = {
    "errors_kept": dict(
        faults=[("flip", 1, 3000, 0x0001),
                ("flip", 1, 9000, 0x0001), ("flip", 1, 9001, 0x0100), ("flip", 1, 9002, 0x1000),
                ("flip", 1, 15000, 0x0001), ("flip", 1, 15002, 0x0002), ("flip", 1, 15003, 0x0004),
                ("flip", 1, 15004, 0x0080),
                ("marker", 1, 20000, 0),
                ("frame", 3, 0, 0)],
        retunes=[2], end=5 * MS + 300),
    "four_bad_words": dict(faults=[("flip", 1, 5000 + k, 1 << k) for k in range(4)], end=2 * MS + 2000),
    "marker_missing_twice": dict(faults=[("frame", 2, 0, 0), ("frame", 3, 0, 0)], end=5 * MS + 2000),
    "two_bit_slip": dict(faults=[("slip", 1, 5000, 2)], end=2 * MS + 2000),
    "lock_needs_eight": dict(faults=[("garble", 0, MS - 1500, 1500 - 7)], end=2 * MS + 2000),
    "dsp_reset": dict(faults=[("dsp_reset", 1, 5000, 50)], end=2 * MS + 2000),
    "dropout_500ns": dict(faults=[("clock", 1, 5000, 500_000)], end=2 * MS + 2000),
    "clock_stop": dict(faults=[("clock", 1, 5000, 2 * PS_PER_MS)], end=4 * MS + 2000),
}


# bench

def build():
    verilator = shutil.which("verilator")
    if verilator is None:
        return "verilator not found"
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               f"-I{ROOT / 'rtl' / 'generated'}", "--top-module", "tb_link", "-Mdir", str(BUILD / "obj"),
               "-o", "tb_link", "-j", "4", "-CFLAGS", "-O2"] + [str(path) for path in SOURCES]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=900)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"testbench build failed, see {BUILD / 'build.log'}:\n{result.stderr[-3000:]}"
    return None


def simulate(name):
    scenario = SCENARIOS[name]
    faults = BUILD / f"{name}.faults"
    faults.write_text("".join(f"{kind} {ms} {offset} {value}\n" for kind, ms, offset, value in scenario["faults"]))
    log = BUILD / f"{name}.log"
    log.unlink(missing_ok=True)
    command = [str(BUILD / "obj" / "tb_link"), f"+log={log}", f"+faults={faults}", f"+end_sample={scenario['end']}",
               f"+verilator+seed+{len(name)}", "+verilator+rand+reset+2"]
    command += [f"+retune{k}={ms}" for k, ms in enumerate(scenario.get("retunes", []))]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return f"{name}: simulation timed out after {RUN_TIMEOUT} s", None
    elapsed = time.monotonic() - start
    (BUILD / f"{name}.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"{name}: simulation exited with {result.returncode}:\n{(result.stdout + result.stderr)[-3000:]}", None
    if not log.exists():
        return f"{name}: no log written", None
    return None, Run(log, elapsed)


@pytest.fixture(scope="module")
def runs():
    """Every scenario, run in parallel once the bench is built."""
    problem = build()
    if problem:
        pytest.fail(problem)
    workers = max(1, min(len(SCENARIOS), os.cpu_count() or 1))
    with ThreadPoolExecutor(workers) as pool:
        return dict(zip(SCENARIOS, pool.map(simulate, SCENARIOS)))


class Run:
    def __init__(self, path, elapsed):
        self.elapsed = elapsed
        self.events = []
        self.errors = []
        self.end = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if fields and fields[0] == "ERROR":
                self.errors.append(line)
                continue
            if len(fields) < 2 or not fields[0].isdigit():
                raise AssertionError(f"{path}:{number}: unparsed log line {line!r}")
            if fields[1] == "END":
                self.end = dict(field.split("=") for field in fields[2:])
                self.end_time = int(fields[0])
            self.events.append((int(fields[0]), fields[1], fields[2:]))

    def of(self, *kinds):
        return [e for e in self.events if e[1] in kinds]

    def first(self, kind, after=0, value=None):
        for t, k, args in self.events:
            if k == kind and t >= after and (value is None or args[0] == value):
                return t, args
        return None, None


def result(runs, name):
    problem, run = runs[name]
    if problem:
        pytest.fail(problem)
    print(f"{name}: {run.elapsed:.1f} s")
    if run.end is None:
        pytest.fail(f"{name}: log ends without the END line")
    if run.errors or run.end["errors"] != "0":
        pytest.fail(f"{name}: testbench errors:\n" + "\n".join(run.errors[:20]))
    if int(run.end["samples"]) == 0:
        pytest.fail(f"{name}: no sample delivered")
    return run


# checks shared by every scenario

def check_releases(run):
    """Start-up sequence, lane delay replay, NCO replay and settling after every link reset."""
    problems = []
    releases = [t for t, _, args in run.of("LINKRESET") if args == ["0"]]
    if not releases:
        return ["the link reset is never released"]
    control = [(t, k, args[0]) for t, k, args in run.of("ECLKSTOP", "GEARRESET", "LINKRESET")]
    for release in releases:
        before = [(k, v) for t, k, v in control if t <= release][-5:]
        if before != [("ECLKSTOP", "1"), ("GEARRESET", "1"), ("GEARRESET", "0"), ("ECLKSTOP", "0"),
                      ("LINKRESET", "0")]:
            problems.append(f"start-up sequence before the release at {release}: {before}")

    valid_rises = [t for t, _, args in run.of("VALID") if args == ["1"]]
    for index, release in enumerate(releases):
        following = releases[index + 1] if index + 1 < len(releases) else run.end_time + 1
        rise = next((t for t in valid_rises if release < t < following), None)
        if rise is None:
            if following <= run.end_time:
                problems.append(f"group not valid between the releases at {release} and {following}")
                continue
            problems.append(f"group not valid again after the release at {release}")
            continue

        loads = [args for t, _, args in run.of("DELAYLOAD") if release < t < rise]
        taps, _ = run.first("TAPS", after=rise)
        if not loads or not run.first("LOADN", after=release)[0] or run.first("LOADN", after=release)[0] > rise:
            problems.append(f"lane delays not loaded after the release at {release}")
        if taps is None:
            problems.append("no tap report")
        else:
            for lane, text in enumerate(run.first("TAPS", after=rise)[1]):
                moves, tap, target = (int(v) for v in text.split("/"))
                if not moves == tap == target:
                    problems.append(f"lane {lane} after the release at {release}: {moves} steps, tap {tap}, "
                                    f"register {target}")
                if loads and (int(loads[-1][0], 16) >> (7 * lane)) & 0x7F != target:
                    problems.append(f"lane {lane} loaded with a tap other than the register")

        replay_time, replay = run.first("REPLAY", after=release)
        if replay_time is None or replay_time > rise:
            problems.append(f"no replay between the release at {release} and valid at {rise}")
            continue
        load = [(t, args) for t, _, args in run.of("RETUNELOAD") if replay_time < t < rise
                and args[1:3] == replay and args[3] == str(RETUNE_MIN_INDEX)]
        if not load:
            problems.append(f"replay {replay} not sent to the front end at index {RETUNE_MIN_INDEX}")
            continue
        sequence = load[0][1][0]
        applied = [t for t, _, args in run.of("APPLIED") if load[0][0] < t < rise and args[0] == sequence]
        if not applied:
            problems.append(f"replay {replay} not applied before the group was valid")
            continue
        if rise - applied[0] < SETTLE * DECIMATED_PERIOD - 4 * DSP_PERIOD:
            problems.append(f"group valid {(rise - applied[0]) / 1e6:.2f} us after the replay was applied, "
                            f"less than {SETTLE} decimated samples")
        first, args = run.first("FIRST", after=release)
        if first is None or int(args[0]) % MS:
            problems.append(f"first sample after the release at {release} is not a marker sample: {args}")
    return problems


def check_mismatches(run):
    """Every sample that differs from the source lies just ahead of a link reset."""
    mismatches = [t for t, kind, _ in run.events if kind == "MISMATCH"]
    if len(mismatches) != int(run.end["mismatches"]):
        return [f"{run.end['mismatches']} mismatches, {len(mismatches)} in the log"]
    resets = [t for t, _, args in run.of("LINKRST") if args == ["1"]]
    return [f"sample at {t} differs from the source and no link reset follows within "
            f"{FAILURE_WINDOW / 1e3:.0f} ns" for t in mismatches
            if not any(0 <= r - t <= FAILURE_WINDOW for r in resets)]


def resync_time(run, after):
    rise, _ = run.first("VALID", after=after, value="1")
    return None if rise is None else rise - after


# scenarios

def test_lock_and_errors_kept(runs):
    """Lock, markers, the 30,720 count, isolated bad words and single marker errors, and a retune."""
    run = result(runs, "errors_kept")
    assert check_releases(run) == []
    assert len(run.of("LINKRST")) == 1, "link reset after the start"
    assert [args for _, _, args in run.of("VALID")] == [["1"]], "group validity changed after lock"
    assert run.end["resyncs"] == "0"
    assert run.end["mismatches"] == "0", "delivered samples differ from the serialized words"
    assert run.end["valid"] == "1"
    assert int(run.end["bad"]) == 8, "bad frame words: 1, 3 in a row, and 4 with a good word after the first"
    assert int(run.end["merr"]) == 2, "marker errors: one extra marker, one missing marker"
    marks = [int(args[0]) for _, _, args in run.of("MARK")]
    assert marks == [MS * m for m in range(1, 6)], f"markers at {marks}"

    request, args = run.first("REQUEST")
    assert request is not None
    load = [a for t, _, a in run.of("RETUNELOAD") if t > request and a[1:] == args]
    assert load, "retune request not passed to the front end"
    assert run.first("ACK", after=request)[0] is not None, "retune request not acknowledged"
    assert [a for t, _, a in run.of("APPLIED") if t > request and a[0] == load[0][0]], "retune not applied"


def check_resync(run, name, fault_time):
    problems = check_releases(run) + check_mismatches(run)
    assert problems == [], problems
    assert run.end["resyncs"] == "1", f"{name}: {run.end['resyncs']} resynchronizations"
    drop, _ = run.first("VALID", after=fault_time, value="0")
    assert drop is not None, "group never marked invalid"
    took = resync_time(run, drop)
    assert took is not None and took < RESYNC_LIMIT, f"resynchronized after {took} ps"
    assert run.end["valid"] == "1"
    print(f"{name}: invalid {(drop - fault_time) / 1e3:.0f} ns after the fault, valid again after "
          f"{took / 1e9:.3f} ms")
    return drop, took


def fault_time(run, kind):
    t, _ = run.first("FAULT", value=kind)
    assert t is not None, f"fault {kind} not injected"
    return t


def test_four_bad_words(runs):
    run = result(runs, "four_bad_words")
    start = fault_time(run, "flip")
    assert run.first("FAILED", after=start, value="1")[0] is not None, "no framing failure"
    check_resync(run, "four_bad_words", start)


def test_four_bad_words_counted(runs):
    """All four bad frame words reach the error count, though the fourth resets the link."""
    run = result(runs, "four_bad_words")
    assert run.end["bad"] == "4", f"{run.end['bad']} of 4 bad frame words counted"


def test_marker_missing_twice(runs):
    run = result(runs, "marker_missing_twice")
    start = fault_time(run, "frame")
    failed, _ = run.first("FAILED", after=start, value="1")
    assert failed is not None, "no framing failure"
    assert int(run.end["merr"]) >= 2
    print(f"marker_missing_twice: failure {(failed - start) / 1e9:.3f} ms after the first missing marker")
    check_resync(run, "marker_missing_twice", start)


def test_marker_missing_twice_fails_at_second(runs):
    """The framing failure follows the second consecutive marker error, not the end of its millisecond."""
    run = result(runs, "marker_missing_twice")
    second = run.of("FAULT")[1][0]
    failed, _ = run.first("FAILED", after=second, value="1")
    assert failed is not None
    assert failed - second < PS_PER_MS // 1000, f"failure {(failed - second) / 1e6:.1f} us after the second error"


def test_two_bit_slip(runs):
    run = result(runs, "two_bit_slip")
    check_resync(run, "two_bit_slip", fault_time(run, "slip"))


def test_lock_needs_eight_words(runs):
    """Seven good frame words and a marker do not lock, the next marker does."""
    run = result(runs, "lock_needs_eight")
    assert check_releases(run) == []
    first = [int(args[0]) for _, _, args in run.of("FIRST")]
    assert first == [2 * MS], f"first samples after lock: {first}"
    assert run.end["resyncs"] == "0" and run.end["valid"] == "1" and run.end["mismatches"] == "0"


def test_dsp_reset_midstream(runs):
    """A dsp_clk reset restarts the group and clears its counters."""
    run = result(runs, "dsp_reset")
    reset, _ = run.first("DSPRST", value="1")
    release, _ = run.first("DSPRST", value="0")
    assert reset is not None and release is not None
    drop, _ = run.first("VALID", after=reset, value="0")
    assert drop is not None and drop <= reset + DSP_PERIOD, "group still valid during the dsp_clk reset"
    assert run.first("LINKRESET", after=reset, value="1")[0] is not None, "link group not restarted"
    assert run.first("ECLKSTOP", after=release, value="1")[0] is not None, "no start-up sequence after the reset"
    problems = check_releases(run) + check_mismatches(run)
    assert problems == [], problems
    assert run.end["resyncs"] == "0" and run.end["bad"] == "0" and run.end["merr"] == "0"
    took = resync_time(run, release)
    assert took is not None and took < RESYNC_LIMIT
    print(f"dsp_reset: valid {took / 1e9:.3f} ms after the reset ended")


def test_dropout_500ns(runs):
    run = result(runs, "dropout_500ns")
    off, _ = run.first("CLKOFF")
    on, _ = run.first("CLKON")
    assert off is not None and on is not None and 500_000 <= on - off < 510_000
    check_resync(run, "dropout_500ns", off)


def test_clock_stop_and_return(runs):
    run = result(runs, "clock_stop")
    off, _ = run.first("CLKOFF")
    on, _ = run.first("CLKON")
    assert off is not None and on is not None
    lost = run.of("LOST")
    assert len(lost) == 1, f"{len(lost)} clock losses declared"
    lost_time, _, (last_edge,) = lost[0]
    cycles = (lost_time - int(last_edge)) / DSP_PERIOD
    print(f"clock_stop: lost {cycles:.1f} dsp_clk cycles after the last link clock edge")
    assert cycles <= SILENCE_CYCLES + SYNC_CYCLES, f"clock loss declared after {cycles:.1f} cycles"
    assert cycles >= SILENCE_CYCLES, f"clock loss declared after {cycles:.1f} cycles"
    drop, _ = run.first("VALID", after=off, value="0")
    assert drop is not None and drop <= lost_time + 2 * DSP_PERIOD, "group still valid after the clock loss"
    assert run.first("ECLKSTOP", after=on, value="1")[0] is not None, "no start-up sequence after the return"
    assert run.first("ECLKSTOP", after=off, value="1")[0] > on, "start-up sequence before the clock returned"
    problems = check_releases(run) + check_mismatches(run)
    assert problems == [], problems
    assert run.end["resyncs"] == "1"
    took = resync_time(run, on)
    assert took is not None, "group not valid after the clock returned"
    print(f"clock_stop: valid {took / 1e9:.3f} ms after the clock returned "
          f"(target {RESYNC_TARGET / 1e9:.0f} ms, limit {RESYNC_LIMIT / 1e9:.0f} ms)")
    assert took < RESYNC_LIMIT


def test_checks_catch_faults(runs):
    """The release checks and the scenario checks reject a corrupted log."""
    run = result(runs, "errors_kept")
    assert check_releases(run) == []
    for kind in ("REPLAY", "LOADN", "TAPS", "APPLIED"):
        broken = Run.__new__(Run)
        broken.__dict__.update(run.__dict__)
        if kind == "TAPS":
            broken.events = [(t, k, ["0/0/68"] + a[1:]) if k == kind else (t, k, a) for t, k, a in run.events]
        elif kind == "REPLAY":
            broken.events = [(t, k, ["deadbeef", a[1]]) if k == kind else (t, k, a) for t, k, a in run.events]
        else:
            broken.events = [e for e in run.events if e[1] != kind]
        assert check_releases(broken) != [], f"a log without a proper {kind} passes"
    slip = result(runs, "two_bit_slip")
    assert check_mismatches(slip) == []
    stray = Run.__new__(Run)
    stray.__dict__.update(slip.__dict__)
    stray.end = dict(slip.end, mismatches=str(int(slip.end["mismatches"]) + 1))
    stray.events = slip.events + [(slip.end_time - 1000, "MISMATCH", ["1", "lane", "2"])]
    assert check_mismatches(stray) != [], "a wrong sample far from a link reset passes"
    late = Run.__new__(Run)
    late.__dict__.update(run.__dict__)
    applied, _ = run.first("APPLIED")
    late.events = [(applied + 1000 if k in ("VALID", "TAPS") else t, k, a) for t, k, a in run.events]
    assert check_releases(late) != [], "valid right after the replay passes"
