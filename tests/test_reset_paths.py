import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/resets"
BUILD = ROOT / "build/resets/test"
SCRIPT = ROOT / "scripts/reset_paths.py"
GLOBALS = ROOT / "scripts/check_globals.py"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def routed(name, global_reset):
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    netlist = folder / "resets.json"
    script = (f"read_verilog {CASES / 'resets.v'} {ROOT / 'rtl/reset_sync.v'}; "
              f"chparam -set GLOBAL_RESET {int(global_reset)} resets_top; "
              f"synth_ecp5 -nowidelut -top resets_top -json {netlist}")
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    tool("nextpnr-ecp5")
    command = [sys.executable, str(ROOT / "scripts/pnr_seeds.py"), "--json", str(netlist),
               "--lpf", str(CASES / "resets.lpf"), "--device", "85k", "--package", "CABGA756",
               "--out", str(folder / "run"), "--seeds", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    seed = folder / "run/seed1"
    assert (seed / "routed_delays.json").exists(), result.stdout + result.stderr
    return seed


@pytest.fixture(scope="module")
def local_seed():
    return routed("local", False)


@pytest.fixture(scope="module")
def global_seed():
    return routed("global", True)


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script)] + [str(a) for a in arguments],
                          capture_output=True, text=True, timeout=300)


def test_tree_release_is_timed(local_seed):
    result = run(SCRIPT, local_seed, "--domains", "dsp_clk")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 reset nets" in result.stdout
    assert "dsp_clk     period 10.000 ns" in result.stdout
    assert " met " in result.stdout


def test_reset_on_global_network_fails(global_seed):
    result = run(SCRIPT, global_seed, "--domains", "dsp_clk")
    assert result.returncode == 1
    assert "FAIL dsp_rst[0] is driven by a DCCA" in result.stdout


def test_domain_without_reset_fails(local_seed):
    result = run(SCRIPT, local_seed, "--domains", "dsp_clk", "sdram_clk")
    assert result.returncode == 1
    assert "FAIL sdram_clk: no timed reset release" in result.stdout


def test_globals_check_on_routed_designs(local_seed, global_seed):
    assert run(GLOBALS, local_seed / "routed.json").returncode == 0
    result = run(GLOBALS, global_seed / "routed.json")
    assert result.returncode == 1
    assert "not a clock, reaches" in result.stdout
