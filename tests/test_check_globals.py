import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "globals"
SCRIPT = ROOT / "scripts" / "check_globals.py"


def run(*names):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(CASES / name) for name in names],
                          capture_output=True, text=True)


def test_clock_only_passes():
    result = run("clocks_only.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 nets on global networks" in result.stdout


def test_reset_on_global_fails():
    result = run("reset_on_global.json")
    assert result.returncode == 1
    assert "FAIL dsp_rst: driven by reset_global (DCCA), not a clock, reaches 1 TRELLIS_FF.LSR" in result.stdout


def test_unrouted_global_fails():
    result = run("clock_unrouted.json")
    assert result.returncode == 1
    assert "no routed wires" in result.stdout


def test_design_without_globals_fails():
    result = run("no_global.json")
    assert result.returncode == 1
    assert "not a routed image" in result.stderr


def test_missing_file_fails():
    result = run("missing.json")
    assert result.returncode == 1
    assert "globals:" in result.stderr


def test_one_bad_netlist_fails_the_run():
    result = run("clocks_only.json", "reset_on_global.json")
    assert result.returncode == 1
