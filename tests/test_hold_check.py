import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/hold"
BUILD = ROOT / "build/hold/test"
SEEDS = ROOT / "scripts/pnr_seeds.py"

sys.path.insert(0, str(ROOT / "scripts"))
import pnr_seeds  # noqa: E402


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def synthesize(variant):
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / f"{variant}.json"
    define = "-DGATED " if variant == "gated" else ""
    script = f"read_verilog {define}{CASES / 'hold.v'}; synth_ecp5 -top hold_top -json {netlist}"
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    return netlist


def place_and_route(variant, *extra):
    tool("nextpnr-ecp5")
    out = BUILD / (variant + "".join(extra).replace("-", "_"))
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = [sys.executable, str(SEEDS), "--json", str(synthesize(variant)),
               "--lpf", str(CASES / "hold.lpf"), "--pre-place", str(CASES / "place.py"),
               "--device", "85k", "--package", "CABGA756", "--out", str(out), "--seeds", "1", "2", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    summary = json.loads((out / "summary.json").read_text())
    return result, summary, out


@pytest.fixture(scope="module")
def gated():
    return place_and_route("gated")


@pytest.fixture(scope="module")
def clean():
    return place_and_route("clean")


def edited_log(out, name, change):
    text = (out / "seed1/nextpnr.log").read_text()
    path = BUILD / name
    path.write_text(change(text))
    return path


# nextpnr

def test_nextpnr_reports_the_violation(gated):
    _result, _summary, out = gated
    log = (out / "seed1/nextpnr.log").read_text()
    assert "Info: 1 Hold/min time violations (showing 10 worst paths):" in log
    assert "ERROR: Hold/min time violation for path 'posedge clk$TRELLIS_IO_IN' -> 'posedge capture_clock':" in log


def test_clean_log_says_nothing_about_hold(clean):
    _result, _summary, out = clean
    assert "Hold/min" not in (out / "seed1/nextpnr.log").read_text()


# pnr_seeds.py

def test_gated_clock_fails(gated):
    result, summary, _out = gated
    assert result.returncode == 1, result.stdout + result.stderr
    for seed in summary:
        assert seed["exit"] == 1
        assert not seed["hold_met"]
        assert seed["hold_violations"] == 1
        worst = seed["worst_hold"][0]
        assert worst["to"] == "capture_clock"
        assert worst["endpoint"] == "capture_TRELLIS_FF_Q.M"
        assert worst["slack"] < -1.0
    assert "hold NOT MET" in result.stdout
    assert "capture_clock" in result.stdout


def test_violation_fails_with_allow_fail():
    result, summary, out = place_and_route("gated", "--allow-fail")
    assert "Warning: Hold/min time violation" in (out / "seed1/nextpnr.log").read_text()
    assert result.returncode == 1
    assert all(seed["exit"] == 0 and not seed["hold_met"] for seed in summary)


def test_clean_design_met(clean):
    result, summary, out = clean
    assert result.returncode == 0, result.stdout + result.stderr
    assert all(seed["hold_met"] and seed["setup_met"] for seed in summary)
    assert "setup met, hold met" in result.stdout
    assert (out / "seed1/routed_delays.json").exists()


def test_log_cut_after_routing(clean):
    path = edited_log(clean[2], "cut.log", lambda text: text[:text.index("Info: Routing complete.") + 24])
    result = pnr_seeds.read_log(path, 0)
    assert result["problem"] == "no timing analysis after routing in the log"


def test_log_missing():
    result = pnr_seeds.read_log(BUILD / "absent.log", 0)
    assert result["problem"].startswith("no log")


def test_crash_with_a_clean_log(clean):
    result = pnr_seeds.read_log(clean[2] / "seed1/nextpnr.log", 134)
    assert result["problem"] == "nextpnr exited with 134"


def before_routed_fmax(line):
    def change(text):
        head, tail = text.rsplit("Info: Max frequency", 1)
        return f"{head}{line}\nInfo: Max frequency{tail}"
    return change


def test_unparsed_hold_line(clean):
    path = edited_log(clean[2], "unparsed.log", before_routed_fmax("Info: 3 Hold/min violations found"))
    result = pnr_seeds.read_log(path, 0)
    assert result["problem"].startswith("log not understood")


def test_count_without_paths(clean):
    path = edited_log(clean[2], "count_only.log",
                      before_routed_fmax("Info: 2 Hold/min time violations (showing 10 worst paths):"))
    result = pnr_seeds.read_log(path, 0)
    assert result["problem"] == "log not understood: 2 violations counted, 0 listed"
