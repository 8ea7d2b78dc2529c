import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/endpoints"
BUILD = ROOT / "build/endpoints/test"

sys.path.insert(0, str(ROOT / "scripts"))
import routed_endpoints  # noqa: E402


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def route(case, top):
    build = BUILD / case
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    netlist = build / f"{case}.json"
    script = f"read_verilog {CASES / (case + '.v')}; synth_ecp5 -nowidelut -top {top} -json {netlist}"
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    tool("nextpnr-ecp5")
    command = [sys.executable, str(ROOT / "scripts/pnr_seeds.py"), "--json", str(netlist),
               "--lpf", str(CASES / (case + ".lpf")), "--device", "85k", "--package", "CABGA756",
               "--out", str(build / "run"), "--seeds", "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    folder = build / "run/seed1"
    assert (folder / "routed_delays.json").exists(), result.stdout + result.stderr
    return folder


@pytest.fixture(scope="module")
def seed():
    return route("endpoints", "endpoints_top")


@pytest.fixture(scope="module")
def global_clear():
    return route("global_clear", "global_clear_top")


def copy_with(folder, name, change):
    target = BUILD / name
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(folder, target)
    change(target)
    return target


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def critical_net(folder):
    report = json.loads((folder / "report.json").read_text())
    steps = [step for step in report["critical_paths"][0]["path"] if step["type"] == "routing"]
    return max(steps, key=lambda step: step["delay"])["net"]


def test_agrees_with_nextpnr(seed):
    clocks = routed_endpoints.analyse(seed, depth=3)
    report = json.loads((seed / "report.json").read_text())
    assert set(clocks) == set(report["fmax"])
    for name, figures in report["fmax"].items():
        assert abs(clocks[name]["worst"] - 1000.0 / figures["achieved"]) <= routed_endpoints.TOLERANCE_NS
        assert clocks[name]["failing"] == []


def test_path_through_a_global_buffer_agrees(global_clear):
    report = json.loads((global_clear / "report.json").read_text())
    cells = {step["from"]["cell"] for path in report["critical_paths"] for step in path["path"]}
    assert "clear_buffer" in cells, "the critical path no longer runs through the DCCA"
    clocks = routed_endpoints.analyse(global_clear, depth=3)
    for name, figures in report["fmax"].items():
        assert abs(clocks[name]["worst"] - 1000.0 / figures["achieved"]) <= routed_endpoints.TOLERANCE_NS


def test_tight_period_lists_the_endpoints(seed):
    def tighten(folder):
        edit_json(folder / "report.json",
                  lambda report: [figures.update(constraint=figures["achieved"] * 1.5)
                                  for figures in report["fmax"].values()])
    clocks = routed_endpoints.analyse(copy_with(seed, "tight", tighten), depth=3)
    failing = [endpoint for entry in clocks.values() for _arrival, _source, _sink, endpoint in entry["failing"]]
    assert "flag_TRELLIS_FF_Q.DI" in failing


def test_margin_lists_near_endpoints(seed):
    clocks = routed_endpoints.analyse(seed, depth=3, margin=100.0)
    assert all(entry["failing"] for entry in clocks.values())


def test_changed_delay_is_refused(seed):
    net = critical_net(seed)

    def slow(folder):
        def change(data):
            for entry in data["nets"]:
                if entry["net"] == net:
                    for user in entry["users"]:
                        user[2] += 1.0
        edit_json(folder / "routed_delays.json", change)
    with pytest.raises(routed_endpoints.Disagreement, match="by nextpnr"):
        routed_endpoints.analyse(copy_with(seed, "slow", slow), depth=3)


def test_missing_delays_are_refused(seed):
    folder = copy_with(seed, "missing", lambda folder: (folder / "routed_delays.json").unlink())
    with pytest.raises(routed_endpoints.Disagreement):
        routed_endpoints.analyse(folder, depth=3)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/routed_endpoints.py"), str(folder)],
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_block_ram_ports_take_their_own_clocks():
    # a crossing FIFO's memory: port A written on one clock, port B read on another
    nets = [
        {"net": "clock_a", "driver": ["pll", "CLKOP"], "users": [["write_flop", "CLK", 0.0], ["ram", "CLKA", 0.0]]},
        {"net": "clock_b", "driver": ["pll", "CLKOS"], "users": [["read_flop", "CLK", 0.0], ["ram", "CLKB", 0.0]]},
        {"net": "write_enable", "driver": ["write_flop", "Q"], "users": [["ram", "WEA", 1.0]]},
        {"net": "read_enable", "driver": ["read_flop", "Q"], "users": [["ram", "CEB", 2.0]]},
    ]
    cells = {"pll": "EHXPLLL", "write_flop": "TRELLIS_FF", "read_flop": "TRELLIS_FF", "ram": "DP16KD"}
    analysis = routed_endpoints.Analysis({"cells": cells, "nets": nets}, {"critical_paths": []})
    found = {(pin, clock) for _arrival, clock, _cell, pin, _net in analysis.endpoints()}
    assert found == {("WEA", "clock_a"), ("CEB", "clock_b")}


def test_wide_block_ram_reads_every_output_on_port_b():
    # 36 bits wide, the memory writes through port A and reads all 36 outputs through port B
    nets = [
        {"net": "write_clock", "driver": ["pll", "CLKOP"], "users": [["ram", "CLKA", 0.0], ["writer", "CLK", 0.0]]},
        {"net": "read_clock", "driver": ["pll", "CLKOS"], "users": [["ram", "CLKB", 0.0], ["reader", "CLK", 0.0]]},
        {"net": "word", "driver": ["ram", "DOA11"], "users": [["reader", "M", 2.0]]},
        {"net": "data", "driver": ["writer", "Q"], "users": [["ram", "DIB3", 1.0]]},
    ]
    cells = {"pll": "EHXPLLL", "ram": "DP16KD", "reader": "TRELLIS_FF", "writer": "TRELLIS_FF"}
    wide = {"ram": {"DATA_WIDTH_A": "00000000000000000000000000100100", "DATA_WIDTH_B": "36"}}
    analysis = routed_endpoints.Analysis({"cells": cells, "nets": nets}, {"critical_paths": []}, wide)
    found = {(cell, pin, clock) for _arrival, clock, cell, pin, _net in analysis.endpoints()}
    assert found == {("reader", "M", "read_clock"), ("ram", "DIB3", "write_clock")}


def test_global_buffer_passes_its_input_only():
    # a reset flop through a DCCA into a LUT, with the buffer's enable tied high
    nets = [
        {"net": "clock", "driver": ["pll", "CLKOP"], "users": [["clear_flop", "CLK", 0.0], ["total_flop", "CLK", 0.0],
                                                            ["enable_flop", "CLK", 0.0]]},
        {"net": "clear_local", "driver": ["clear_flop", "Q"], "users": [["buffer", "CLKI", 1.5]]},
        {"net": "enable", "driver": ["enable_flop", "Q"], "users": [["buffer", "CE", 4.0]]},
        {"net": "clear", "driver": ["buffer", "CLKO"], "users": [["gate", "C", 0.0], ["total_flop", "LSR", 0.0]]},
        {"net": "gated", "driver": ["gate", "F"], "users": [["total_flop", "DI", 0.5]]},
    ]
    cells = {"pll": "EHXPLLL", "clear_flop": "TRELLIS_FF", "enable_flop": "TRELLIS_FF", "buffer": "DCCA",
             "gate": "TRELLIS_COMB", "total_flop": "TRELLIS_FF"}
    analysis = routed_endpoints.Analysis({"cells": cells, "nets": nets}, {"critical_paths": []})
    found = {(cell, pin): arrival for arrival, _clock, cell, pin, _net in analysis.endpoints()}
    assert found[("total_flop", "DI")] == pytest.approx(0.395 + 1.5 + 0.18 + 0.5)
    assert found[("total_flop", "LSR")] == pytest.approx(0.395 + 1.5 + 0.287)
    assert analysis.source_of("gated", "clock") == "clear_flop"
