import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/reset_strobes"
BUILD = ROOT / "build/reset_strobes/test"
SCRIPT = ROOT / "scripts/check_reset_strobes.py"


def run(netlist):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True, timeout=120)


def edited(name, change):
    data = json.loads((CASES / "good.json").read_text())
    change(data["modules"]["strobe_top"]["cells"])
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / name
    path.write_text(json.dumps(data))
    return path


def test_good_netlist_passes():
    result = run(CASES / "good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 findings" in result.stdout
    for accepted in ("inputs of registers cleared asynchronously", "inputs of registers cleared synchronously",
                     "inputs on the clock of every source", "synchronizer inputs"):
        assert accepted in result.stdout, accepted


def test_gated_strobes_fail():
    result = run(CASES / "gated_strobe.json")
    assert result.returncode == 1, result.stdout + result.stderr
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert len(lines) == 3, result.stdout
    assert any(line.startswith("FAIL b_clk: kept (strobes.v:") and " CE, 4 bits, from b_rst[0] with take_pin" in line
               and line.endswith("asserted by request (a_clk)") for line in lines), result.stdout
    assert any(line.startswith("FAIL b_clk: ram ") and " WRE, " in line for line in lines), result.stdout
    assert any(line.startswith("FAIL a_clk: a_taken ") and line.endswith("asserted by pll LOCK (async)")
               for line in lines), result.stdout
    assert "por_count" not in result.stdout


def test_register_of_another_reset_fails():
    result = run(CASES / "other_reset.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL b_clk: cleared (strobes.v:" in result.stdout
    assert result.stdout.count("FAIL") == 1


def test_missing_netlist_fails():
    result = run(BUILD / "absent.json")
    assert result.returncode == 2
    assert "No such file" in result.stderr


def test_unparsable_netlist_fails():
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / "cut.json"
    path.write_text((CASES / "good.json").read_text()[:5000])
    result = run(path)
    assert result.returncode == 2
    assert "check_reset_strobes:" in result.stderr


def test_netlist_without_reset_fails():
    def synchronous(cells):
        for cell in cells.values():
            if cell["type"] == "TRELLIS_FF":
                cell["parameters"]["SRMODE"] = "LSR_OVER_CE"

    result = run(edited("no_reset.json", synchronous))
    assert result.returncode == 2
    assert "no reset to follow" in result.stderr


def test_unknown_cell_fails():
    def renamed(cells):
        next(cell for cell in cells.values() if cell["type"] == "LUT4")["type"] = "LUT5"

    result = run(edited("unknown_cell.json", renamed))
    assert result.returncode == 2
    assert "which the check does not know" in result.stderr
