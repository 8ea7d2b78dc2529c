import os
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from dataclasses import replace
from pathlib import Path

import pytest

import harness

STUB = os.environ.get("TOP_TB_STUB") == "1"
JOBS = int(os.environ.get("TOP_TB_JOBS", "8"))
CASE_NAMES = harness.case_names()


def record(result):
    folder = harness.BUILD
    folder.mkdir(parents=True, exist_ok=True)
    text = result.summary()
    (folder / f"summary-{'stub-' if STUB else ''}{result.name}.txt").write_text(text + "\n")
    print(text)


@pytest.fixture(scope="session")
def case_runs(request):
    """Selected cases run side by side, each test waiting for its own."""
    wanted = [item.callspec.params["name"] for item in request.session.items
              if item.originalname == "test_case" and hasattr(item, "callspec")]
    for offsets in sorted({harness.load_case(name)["offsets"] for name in wanted}):
        try:
            harness.build(offsets, stub=STUB)
        except harness.CaseError:
            pass
    pool = ThreadPoolExecutor(max_workers=JOBS)
    futures = {name: pool.submit(harness.run_case, name, STUB) for name in wanted}
    yield futures
    pool.shutdown(wait=True)


# cases the design does not pass yet; they stay in and are listed in the
# known issues of the README
KNOWN_MISSES = {
}


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(reason=KNOWN_MISSES[name], strict=True))
    if name in KNOWN_MISSES and not STUB else name
    for name in CASE_NAMES])
def test_case(name, case_runs):
    result = case_runs[name].result()
    record(result)
    assert not result.failures, result.summary()


# the bench itself, against the stub top

@pytest.fixture(scope="module")
def stub_run():
    result = harness.run_case("a_preambles", stub=True, folder=harness.BUILD / "bench-stub")
    record(replace(result, name="bench-stub a_preambles"))
    return result


def test_bench_on_stub(stub_run):
    assert not stub_run.failures, stub_run.summary()
    assert stub_run.reports >= 2


def test_bench_link_faults_on_stub():
    result = harness.run_case("j_link_faults", stub=True, folder=harness.BUILD / "bench-stub-faults")
    record(replace(result, name="bench-stub j_link_faults"))
    assert not result.failures, result.summary()
    for streams in ("streams 0f", "streams f0"):
        assert any(streams in line for line in result.lines), result.summary()


def reevaluate(tamper):
    """The stub run checked again after its recorded pin activity was altered."""
    source = harness.BUILD / "bench-stub"
    target = harness.BUILD / "bench-stub-tampered"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    prepared = harness.prepare("a_preambles", stub=True, folder=target)
    for name in ("events.log", "frames.hex", "stub_link_a.txt", "stub_link_b.txt"):
        shutil.copy(source / name, target / name)
    tamper(target)
    return harness.evaluate(prepared, 0, "", {})


def edit(path, change):
    path.write_text(change(path.read_text()))


def test_checker_catches_wrong_field(stub_run):
    def corrupt(folder):
        lines = (folder / "frames.hex").read_text().splitlines()
        status, data = lines[0].split()
        payload = bytearray.fromhex(data)
        payload[42 + 32 + 5] ^= 0x01
        lines[0] = f"{status} {payload.hex()}"
        (folder / "frames.hex").write_text("\n".join(lines) + "\n")
    result = reevaluate(corrupt)
    assert any("entry 0 timing" in f for f in result.failures), result.summary()


def test_checker_catches_missing_report(stub_run):
    def drop(folder):
        lines = (folder / "frames.hex").read_text().splitlines()
        (folder / "frames.hex").write_text("\n".join(lines[1:]) + "\n")
        events = (folder / "events.log").read_text().splitlines()
        first = next(i for i, line in enumerate(events) if line.split()[1] == "frame")
        (folder / "events.log").write_text("\n".join(events[:first] + events[first + 1:]) + "\n")
    result = reevaluate(drop)
    assert any(f.startswith("no report of occasion") for f in result.failures), result.summary()


def test_checker_catches_late_report(stub_run):
    def delay(folder):
        events = []
        for line in (folder / "events.log").read_text().splitlines():
            words = line.split()
            if words[1] == "frame":
                words[0] = f"{float(words[0]) + 2.0e6:.3f}"
            events.append(" ".join(words))
        (folder / "events.log").write_text("\n".join(events) + "\n")
    result = reevaluate(delay)
    assert any("exceeds 2 ms" in f for f in result.failures), result.summary()


def test_checker_catches_unparsed_log(stub_run):
    def garble(folder):
        edit(folder / "events.log", lambda text: text + "garbage line\n")
    result = reevaluate(garble)
    assert any("unparsed line" in f for f in result.failures), result.summary()


def test_link_check_catches_wrong_word(stub_run):
    folder = harness.BUILD / "bench-stub"
    prepared = harness.prepare("a_preambles", stub=True, folder=harness.BUILD / "bench-stub-link")
    sent = harness.sent_rows(prepared["streams"]["a"])
    sent[harness.LEAD_IN + 5000, 3] ^= 0x0100
    checked, bad, _ = harness.compare_link_log(folder / "stub_link_a.txt", sent)
    assert checked > 0 and bad, bad


# four-state run after reset

def x_check(stub, planted=False):
    folder = harness.BUILD / ("x-stub" if stub else "x-top") / ("planted" if planted else "clean")
    folder.mkdir(parents=True, exist_ok=True)
    bench = Path(harness.BENCH) / "x_check" / "tb_x.v"
    if stub:
        design = [harness.BENCH / "stub" / "prach_top.v"] + [harness.ROOT / "rtl" / f for f in (
            "fft_r22sdf.v", "fft_butterfly.v", "fft_delay.v", "fft_twiddle.v", "multiplier.v")] + [
            harness.ROOT / "sim" / "primitives" / "MULT18X18D.v"]
    else:
        design = harness.sources(stub=False)[5:]
    command = ["iverilog", "-g2012", "-o", str(folder / "tb_x"), "-I", str(harness.ROOT / "rtl" / "generated"),
               "-s", "tb_x", str(bench), *map(str, design)]
    if planted:
        command.insert(1, "-DSTUB_PLANT_X")
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 0, f"iverilog failed:\n{run.stdout}{run.stderr}"
    run = subprocess.run(["vvp", "-n", str(folder / "tb_x")], capture_output=True, text=True, timeout=1800)
    (folder / "x_check.log").write_text(run.stdout + run.stderr)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("x_check: pass")
               or line.startswith("x_check: fail")]
    return run.stdout, verdict


def test_x_check():
    output, verdict = x_check(stub=STUB)
    assert verdict == ["x_check: pass"], output


def test_x_check_catches_planted_unknown():
    output, verdict = x_check(stub=True, planted=True)
    assert verdict == ["x_check: fail"], output


# coverage script

def test_coverage_script_rejects_bad_data(tmp_path):
    bad = tmp_path / "coverage.dat"
    bad.write_text("not coverage data\n")
    run = subprocess.run(["python3", str(harness.BENCH / "coverage.py"), "--data", str(bad)],
                         capture_output=True, text=True)
    assert run.returncode != 0, run.stdout + run.stderr
