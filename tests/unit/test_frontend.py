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

from prach import generator  # noqa: E402
from prach.constants_frontend import RETUNE_MIN_INDEX, SETTLE  # noqa: E402
from prach.frontend import DECIMATION, SAMPLES_PER_MS, frontend_fixed  # noqa: E402

BUILD = ROOT / "build" / "unit-link-tests" / "frontend"
CASES = ROOT / "tests" / "cases"
BENCH = Path(__file__).resolve().parent / "frontend" / "tb_frontend.sv"
SOURCES = ([BENCH] + [ROOT / "rtl" / name for name in ("frontend.v", "multiplier.v", "async_fifo.v", "reset_sync.v", "sync_bits.v")]
           + [ROOT / "sim" / "primitives" / "MULT18X18D.v"])

LEAD_IN = 128
DECIMATED_PER_MS = SAMPLES_PER_MS // DECIMATION
RUN_TIMEOUT = 120
# entries whose last input came this many link samples before a reset may be lost with it
RESET_SLACK = 64


# bench

@pytest.fixture(scope="module")
def bench():
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    objects = BUILD / "obj"
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               f"-I{ROOT / 'rtl' / 'generated'}", "--top-module", "tb_frontend", "-Mdir", str(objects),
               "-o", "tb_frontend", "-j", "4"] + [str(path) for path in SOURCES]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=900)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"testbench build failed, see {BUILD / 'build.log'}:\n{result.stderr[-3000:]}")
    return objects / "tb_frontend"


class Run:
    def __init__(self, path, elapsed):
        self.elapsed = elapsed
        self.entries = []
        self.events = []
        self.errors = []
        self.end = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "E" and len(fields) == 2:
                self.entries.append(int(fields[1], 16))
            elif fields[0] in ("R", "A", "S", "L", "W", "M", "D", "C"):
                self.events.append((fields[0], len(self.entries), [int(f) for f in fields[1:]]
                                    if fields[0] != "C" else fields[1:]))
            elif fields[0] == "ERROR":
                self.errors.append(line)
            elif fields[0] == "END":
                self.end = dict(field.split("=") for field in fields[1:])
            else:
                raise AssertionError(f"{path}:{number}: unparsed log line {line!r}")

    def event(self, kind):
        return [e for e in self.events if e[0] == kind]


def simulate(binary, name, link, retune=None, **options):
    log = BUILD / f"{name}.log"
    log.unlink(missing_ok=True)
    command = [str(binary), f"+log={log}", f"+link={link}", f"+verilator+seed+{7 + len(name)}",
               "+verilator+rand+reset+2"]
    if retune is not None:
        command.append(f"+retune={retune}")
    command += [f"+{key}={value}" for key, value in options.items()]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{name}: simulation timed out after {RUN_TIMEOUT} s")
    elapsed = time.monotonic() - start
    (BUILD / f"{name}.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"{name}: simulation exited with {result.returncode}:\n{(result.stdout + result.stderr)[-3000:]}")
    if not log.exists():
        pytest.fail(f"{name}: no log written")
    run = Run(log, elapsed)
    if run.end is None:
        pytest.fail(f"{name}: log ends without the END line")
    if run.errors or run.end["errors"] != "0":
        pytest.fail(f"{name}: testbench errors:\n" + "\n".join(run.errors[:20]))
    if not run.entries:
        pytest.fail(f"{name}: no FIFO entry was read")
    print(f"{name}: {len(run.entries)} entries, {elapsed:.1f} s")
    return run


# expected entries

def read_hex_rows(path, words, digits):
    """Rows of a vector file in the format of the link specification."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ValueError(f"{path}: first line does not name the generator")
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("//") or not line.strip():
            continue
        fields = line.split(" ")
        if len(fields) != words or any(len(f) != d for f, d in zip(fields, digits)):
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        rows.append([int(f, 16) for f in fields])
    return np.array(rows, dtype=np.int64)


def pack(marker, stream, i, q):
    return (int(marker) << 34) | (stream << 32) | ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def entries_from_file(path):
    rows = read_hex_rows(path, 9, [4] * 9)
    if np.any((rows[:, 0] != 0) & (rows[:, 0] != 1)):
        raise ValueError(f"{path}: marker word other than 0000 or 0001")
    return [pack(row[0], s, row[1 + 2 * s], row[2 + 2 * s]) for row in rows for s in range(4)]


def entries_from_model(decimated):
    """FIFO entries of a model output that starts at n = 0 of a millisecond."""
    decimated = np.asarray(decimated)
    return [pack(n % DECIMATED_PER_MS == 0, s, decimated[s, n].real, decimated[s, n].imag)
            for n in range(decimated.shape[1]) for s in range(4)]


def signed16(bits):
    return bits - 0x10000 if bits & 0x8000 else bits


def describe(entry):
    return (f"marker {entry >> 34 & 1} stream {entry >> 32 & 3} "
            f"i {signed16(entry >> 16 & 0xFFFF)} q {signed16(entry & 0xFFFF)}")


MARKER_AND_STREAM = 0x7 << 32


def compare(got, expected, unchecked=0, limit=10):
    """Differences between FIFO entries and the expected entries, entry by entry.

    The values of the first `unchecked` decimated indices are not compared,
    only their marker and stream fields.
    """
    problems = [f"{len(got)} entries, {len(expected)} expected"] if len(got) != len(expected) else []
    for index, (g, e) in enumerate(zip(got, expected)):
        mask = MARKER_AND_STREAM if index < 4 * unchecked else (1 << 35) - 1
        if g & mask != e & mask:
            problems.append(f"entry {index} (n {index // 4}): got {describe(g)}, expected {describe(e)}")
    return problems[:limit] + ([f"{len(problems) - limit} more"] if len(problems) > limit else [])


def after_first_marker(run):
    first = next((k for k, e in enumerate(run.entries) if e >> 34 & 1), None)
    assert first is not None, "no entry carries a marker"
    assert run.entries[first] >> 32 & 3 == 0, "the first marker is not on stream 0"
    return first


def check_retunes(run, count, lost=(), skipped=()):
    sent = [e[2][0] for e in run.event("R")]
    applied = [e[2][0] for e in run.event("A")]
    assert [e[2][0] for e in run.event("S")] == list(skipped), "retune skipped by the testbench"
    assert [e[2][0] for e in run.event("L")] == list(lost), "retune lost in a reset"
    assert sent == [r for r in range(count) if r not in skipped], "retunes sent"
    assert applied == [r for r in sent if r not in lost], "retunes applied"


# cases written at test time

def write_case(folder, name, samples, retunes, note):
    folder.mkdir(parents=True, exist_ok=True)
    comments = [f"case {name}, group a", note]
    stem = folder / f"{name}_a"
    generator.write_link_vectors(f"{stem}_link.hex", samples, comments=comments)
    generator.write_retunes(f"{stem}_retune.hex", retunes, comments=comments)
    decimated = frontend_fixed(samples, retunes, samples.shape[1])
    generator.write_decimated_vectors(f"{stem}_decimated.hex", decimated, comments=comments)
    return stem


def retune_schedule_samples(milliseconds, seed):
    doppler = generator.Doppler(frequency=-61e3, drift=-4e5)
    preamble = generator.Preamble(root=700, cyclic_shift=0, snr_db=15.0, delay=777.5,
                                  frequency_offset=3.4 * generator.SUBCARRIER,
                                  milliseconds=tuple(range(milliseconds)))
    capture = generator.generate([preamble], milliseconds=milliseconds, doppler=doppler, seed=seed,
                                 tones=[(0, 0.0, 4000.0), (2, 210e3, 3000.0), (3, -2.3e6, 6000.0)])
    return capture.group(0), doppler


def case_retune_schedule(folder):
    samples, doppler = retune_schedule_samples(3, seed=21)
    other = generator.Doppler(frequency=48e3, drift=-300.0)
    retunes = [doppler.retune(0, RETUNE_MIN_INDEX), other.retune(0, 1311), doppler.retune(1, 2559),
               other.retune(2, 33), (2 * SAMPLES_PER_MS + DECIMATION * 34, -(1 << 31), -(1 << 31)),
               doppler.retune(2, 2000)]
    return write_case(folder, "retune_schedule", samples, retunes,
                      "retunes at n_apply 32, 1311, 2559, 33, 34 and 2000, one with extreme words")


def case_saturation(folder):
    length = SAMPLES_PER_MS
    index = np.arange(length)
    rng = np.random.default_rng(5)
    doppler = generator.Doppler(frequency=30e3)
    tone = 46341 * np.exp(2j * np.pi * doppler.cycles(index))
    alternate = np.where(index % 2 == 0, -32768, 32767)
    x = np.zeros((4, length), dtype=np.complex128)
    x[0], _ = generator.quantize(tone)
    x[1] = alternate + 1j * (-1 - alternate)
    x[2] = -32768 - 32768j
    x[3] = rng.choice([-32768, 32767], size=length) + 1j * rng.choice([-32768, 32767], size=length)
    retunes = [doppler.retune(0, RETUNE_MIN_INDEX)]
    return write_case(folder, "saturation", x, retunes,
                      "full-scale tone clipped at the link, Nyquist, DC and random full-scale words")


# tests

def test_committed_vectors(bench):
    run = simulate(bench, "committed", CASES / "frontend_retune_a_link.hex", CASES / "frontend_retune_a_retune.hex")
    first = after_first_marker(run)
    assert compare(run.entries[first:], entries_from_file(CASES / "frontend_retune_a_decimated.hex")) == []
    check_retunes(run, 3)


@pytest.mark.parametrize("lead", [1, 3])
def test_committed_vectors_late_request(bench, lead):
    run = simulate(bench, f"committed_lead{lead}", CASES / "frontend_retune_a_link.hex",
                   CASES / "frontend_retune_a_retune.hex", lead=lead)
    first = after_first_marker(run)
    assert compare(run.entries[first:], entries_from_file(CASES / "frontend_retune_a_decimated.hex")) == []
    check_retunes(run, 3)


@pytest.mark.parametrize("group", ["a", "b"])
def test_preamble_doppler(bench, group):
    folder = BUILD / "cases"
    generator.write_case("preamble_doppler", folder)
    stem = folder / f"preamble_doppler_{group}"
    run = simulate(bench, f"preamble_doppler_{group}", f"{stem}_link.hex", f"{stem}_retune.hex")
    first = after_first_marker(run)
    expected = entries_from_file(f"{stem}_decimated.hex")
    assert len(expected) == 4 * 2 * DECIMATED_PER_MS
    assert compare(run.entries[first:], expected) == []
    check_retunes(run, 1)


@pytest.mark.parametrize("timing", ["marker", "lead1", "early"])
def test_retune_schedule(bench, timing):
    """Requests sent at the marker, one cycle ahead of their sample, or in the millisecond before."""
    stem = case_retune_schedule(BUILD / "cases")
    options = {"marker": {}, "lead1": {"lead": 1}, "early": {"early": 1}}[timing]
    run = simulate(bench, f"retune_schedule_{timing}", f"{stem}_link.hex", f"{stem}_retune.hex", **options)
    first = after_first_marker(run)
    assert compare(run.entries[first:], entries_from_file(f"{stem}_decimated.hex")) == []
    check_retunes(run, 6)
    if timing == "early":
        sent = {e[2][0]: e[2][1] for e in run.event("R")}
        assert sent[2] == 0 and sent[3] == 1, f"requests not sent a millisecond ahead: {sent}"


def test_saturation(bench):
    stem = case_saturation(BUILD / "cases")
    expected = entries_from_file(f"{stem}_decimated.hex")
    clipped = sum(1 for e in expected[4 * 20:] if (e >> 16 & 0xFFFF) in (0x7FFF, 0x8000))
    assert clipped > 100, "the case does not reach the output saturation"
    run = simulate(bench, "saturation", f"{stem}_link.hex", f"{stem}_retune.hex")
    first = after_first_marker(run)
    assert compare(run.entries[first:], expected) == []
    check_retunes(run, 1)


def test_link_reset_midstream(bench):
    """Link reset in millisecond 1 with a retune pending, resumed at the marker of millisecond 2."""
    samples, doppler = retune_schedule_samples(3, seed=33)
    reset_at = SAMPLES_PER_MS + 1500 * DECIMATION + 5
    resume_at = 2 * SAMPLES_PER_MS
    retunes = [doppler.retune(0, RETUNE_MIN_INDEX), doppler.retune(1, 2000), doppler.retune(2, RETUNE_MIN_INDEX)]
    stem = write_case(BUILD / "cases", "link_reset", samples, retunes, "retune 1 is pending at the link reset")
    run = simulate(bench, "link_reset", f"{stem}_link.hex", f"{stem}_retune.hex",
                   link_reset_line=LEAD_IN + reset_at, link_reset_cycles=37)

    before = frontend_fixed(samples[:, :reset_at], retunes[:1])
    i_apply, freq, drift = retunes[2]
    after = frontend_fixed(samples[:, resume_at:], [(i_apply - resume_at, freq, drift)])

    first = after_first_marker(run)
    [(_, stop, _)] = run.event("W")
    [(_, resume, [line, _])] = run.event("M")
    assert line == LEAD_IN + resume_at
    assert stop == resume, "entries read while the write side was in reset"

    kept = run.entries[first:stop]
    required = 4 * ((reset_at - RESET_SLACK) // DECIMATION)
    assert len(kept) >= required, f"{required - len(kept)} entries lost before the reset"
    assert compare(kept, entries_from_model(before)[:len(kept)]) == []
    assert compare(run.entries[resume:], entries_from_model(after), unchecked=SETTLE) == []
    check_retunes(run, 3, lost=[1])


def test_dsp_reset_midstream(bench):
    """Read side reset alone: entries before it and after it are runs of the same stream."""
    stem = case_retune_schedule(BUILD / "cases")
    reset_line = LEAD_IN + SAMPLES_PER_MS + 7001
    run = simulate(bench, "dsp_reset", f"{stem}_link.hex", f"{stem}_retune.hex",
                   dsp_reset_line=reset_line, dsp_reset_cycles=40)
    expected = entries_from_file(f"{stem}_decimated.hex")
    first = after_first_marker(run)
    [(_, stop, _)] = run.event("D")
    kept = run.entries[first:stop]
    required = 4 * ((reset_line - LEAD_IN - RESET_SLACK) // DECIMATION)
    assert len(kept) >= required, f"{required - len(kept)} entries lost before the reset"
    assert compare(kept, expected[:len(kept)]) == []
    tail = run.entries[stop:]
    assert 0 < len(tail) < len(expected) - len(kept), "no entry was dropped during the reset"
    assert compare(tail, expected[len(expected) - len(tail):]) == []
    check_retunes(run, 6)


# the comparison itself

def test_compare_catches_faults(bench):
    run = simulate(bench, "checker", CASES / "frontend_retune_a_link.hex", CASES / "frontend_retune_a_retune.hex")
    got = run.entries[after_first_marker(run):]
    expected = entries_from_file(CASES / "frontend_retune_a_decimated.hex")
    assert compare(got, expected) == []
    faults = {
        "one bit of Q": lambda e: e[:300] + [e[300] ^ 1] + e[301:],
        "one bit of I": lambda e: e[:301] + [e[301] ^ (1 << 31)] + e[302:],
        "stream": lambda e: e[:5] + [e[5] ^ (1 << 32)] + e[6:],
        "marker": lambda e: e[:4] + [e[4] | (1 << 34)] + e[5:],
        "missing": lambda e: e[:100] + e[101:],
        "extra": lambda e: e[:100] + [e[100]] + e[100:],
        "missing at the end": lambda e: e[:-1],
    }
    for name, fault in faults.items():
        assert compare(got, fault(list(expected))) != [], f"a corrupted {name} passes the comparison"
    assert compare(got, faults["one bit of Q"](list(expected)), unchecked=100) == []
    assert compare(got, faults["stream"](list(expected)), unchecked=100) != []
