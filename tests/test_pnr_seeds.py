import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SEEDS = ROOT / "scripts/pnr_seeds.py"
SLOW = ROOT / "tests/cases/pnr/slow_nextpnr.py"


def test_seed_past_its_time_limit_is_stopped_and_not_met(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir()
    (tools / "nextpnr-ecp5").symlink_to(SLOW)
    environment = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}")
    out = tmp_path / "pnr"

    start = time.monotonic()
    result = subprocess.run([sys.executable, str(SEEDS), "--json", "design.json", "--lpf", "design.lpf",
                             "--out", str(out), "--seeds", "3", "1", "--time-limit", "0.05"],
                            capture_output=True, text=True, env=environment, timeout=50)
    elapsed = time.monotonic() - start

    assert result.returncode == 1, result.stdout + result.stderr
    assert elapsed < 30
    summary = json.loads((out / "summary.json").read_text())
    for line in summary:
        assert line["exit"] == "stopped"
        assert not line["met"]
        assert "stopped after 0.05 min" in line["problem"]
        assert "iter=2 wires=12 overused=6" in line["problem"]
    assert "not met on the committed seed" in result.stderr
