import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/crossings"
BUILD = ROOT / "build/crossings/test"
CHECK = ROOT / "scripts/check_crossings.py"
DELAYS = ROOT / "scripts/crossing_delays.py"
ROUTED_DELAYS = ROOT / "scripts/nextpnr_routed_delays.py"
SPEC = CASES / "clocks.rst"
IMPLEMENTATION = CASES / "implementation.rst"
SOURCES = [CASES / "crossings.v", *(ROOT / "rtl" / name for name in
                                    ("sync_bits.v", "reset_sync.v", "cdc_handshake.v", "async_fifo.v"))]


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def synthesize(variant):
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / f"{variant or 'good'}.json"
    define = f"-D{variant} " if variant else ""
    files = " ".join(str(f) for f in SOURCES)
    script = f"read_verilog {define}{files}; synth_ecp5 -top crossing_top -nowidelut -json {netlist}"
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr
    return netlist


def check(netlist, spec=SPEC, implementation=IMPLEMENTATION, json_out=None):
    command = [sys.executable, str(CHECK), str(netlist), "--spec", str(spec),
               "--implementation", str(implementation)]
    if json_out:
        command += ["--json", str(json_out)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def delays(crossings, routed_delays, report):
    command = [sys.executable, str(DELAYS), str(crossings), str(routed_delays), str(report)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def edited(source, name, old, new):
    text = source.read_text()
    assert old in text, f"{old!r} not in {source.name}"
    path = BUILD / name
    path.write_text(text.replace(old, new))
    return path


@pytest.fixture(scope="module")
def good():
    return synthesize(None)


@pytest.fixture(scope="module")
def routed(good):
    report = BUILD / "good_report.json"
    plain = BUILD / "good_plain_report.json"
    delays_json = BUILD / "good_routed_delays.json"
    common = [tool("nextpnr-ecp5"), "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(good),
              "--lpf", str(CASES / "crossings.lpf"), "--lpf-allow-unconstrained", "--seed", "1",
              "--post-route", str(ROUTED_DELAYS)]
    environment = dict(os.environ, ROUTED_DELAYS_JSON=str(delays_json))
    for extra in (["--report", str(plain)], ["--report", str(report), "--detailed-timing-report"]):
        result = subprocess.run(common + extra + ["--log", str(BUILD / "nextpnr.log")],
                                capture_output=True, text=True, timeout=600, env=environment)
        assert result.returncode == 0, result.stderr[-2000:]
    return report, plain, delays_json


# structure

def test_good_design_passes(good):
    result = check(good)
    assert result.returncode == 0, result.stdout + result.stderr
    for kind in ("synchronizer", "handshake data", "fifo read", "gray pointer", "quasi-static",
                 "reset synchronizer"):
        assert f"pass a_clk -> b_clk  {kind}" in result.stdout, kind
    assert "FAIL" not in result.stdout


def test_missing_second_flop():
    result = check(synthesize("MISSING_SECOND_FLOP"))
    assert result.returncode == 1
    assert "first capture flop has no second flop in b_clk" in result.stdout


def test_logic_before_capture():
    result = check(synthesize("LOGIC_BEFORE_CAPTURE"))
    assert result.returncode == 1
    assert "before the first capture flop" in result.stdout


def test_crossing_absent_from_table():
    result = check(synthesize("UNLISTED_CROSSING"))
    assert result.returncode == 1
    assert "no crossing b_clk to a_clk of this kind in the specification" in result.stdout


def test_binary_count_synchronized_bit_by_bit():
    result = check(synthesize("BINARY_BUS"))
    assert result.returncode == 1
    assert "4-bit register count is synchronized bit by bit and is not Gray-coded" in result.stdout


def test_gated_clock_cannot_be_checked():
    result = check(synthesize("GATED_CLOCK"))
    assert result.returncode == 2
    assert "not by a PLL, a CLKDIVF or a clock pin" in result.stderr


def test_row_missing_from_netlist(good):
    implementation = edited(IMPLEMENTATION, "row_missing.rst", "``flag_sync``", "``flag_bridge``")
    result = check(good, implementation=implementation)
    assert result.returncode == 1
    assert "crossing 'flag' (a_clk to b_clk) is not found in the netlist" in result.stdout


def test_not_built_row_present(good):
    implementation = edited(IMPLEMENTATION, "not_built.rst", "``value_cross``", "not built")
    result = check(good, implementation=implementation)
    assert result.returncode == 1
    assert "crossing of 'value', which is marked not built" in result.stdout


def test_row_without_implementation_entry(good):
    implementation = edited(IMPLEMENTATION, "no_entry.rst", "setting      ``settings``\n", "")
    result = check(good, implementation=implementation)
    assert result.returncode == 1
    assert "crossing 'setting' of the specification has no entry in the implementation table" in result.stdout


def test_too_few_flops_for_the_row(good):
    spec = edited(SPEC, "three_flops.rst", "flag         two-flop synchronizer",
                  "flag         three-flop synchronizer")
    result = check(good, spec=spec)
    assert result.returncode == 1
    assert "2 flops where the specification asks for 3" in result.stdout


def test_unparsed_method(good):
    spec = edited(SPEC, "bad_method.rst", "two-flop synchronizer", "carried by pigeon")
    result = check(good, spec=spec)
    assert result.returncode == 2
    assert "crossing method not understood" in result.stderr


def test_missing_section(good):
    implementation = edited(IMPLEMENTATION, "no_section.rst", "Clock crossings\n---------------",
                            "Clock nets\n----------")
    result = check(good, implementation=implementation)
    assert result.returncode == 2
    assert "no section titled 'Clock crossings'" in result.stderr


def test_unknown_cell(good):
    data = json.loads(good.read_text())
    cells = data["modules"]["crossing_top"]["cells"]
    cell = next(c for c in cells.values() if c["type"] == "LUT4")
    cell["type"] = "LUT5"
    netlist = BUILD / "unknown_cell.json"
    netlist.write_text(json.dumps(data))
    result = check(netlist)
    assert result.returncode == 2
    assert "which the check does not know" in result.stderr


# routed delays

def crossing_list(good, spec=SPEC, name="good_crossings.json"):
    path = BUILD / name
    result = check(good, spec=spec, json_out=path)
    assert result.returncode == 0, result.stdout
    return path


def edited_json(path, name, change):
    data = json.loads(Path(path).read_text())
    change(data)
    out = BUILD / name
    out.write_text(json.dumps(data))
    return out


def test_delays_within_bounds(good, routed):
    result = delays(crossing_list(good), routed[2], routed[0])
    assert result.returncode == 0, result.stdout + result.stderr
    assert ", 0 failed" in result.stdout
    assert "pass a_clk        b_clk        synchronizer" in result.stdout
    assert "pass async        b_clk        synchronizer" in result.stdout
    assert "static asynchronous level, routed and not bounded" in result.stdout


def test_delay_over_bound(good, routed):
    spec = edited(SPEC, "fast_clock.rst", "125 MHz", "5000 MHz")
    result = delays(crossing_list(good, spec, "fast_crossings.json"), routed[2], routed[0])
    assert result.returncode == 1
    assert "ns is not below 0.200 ns" in result.stdout


def test_report_without_net_timings(good, routed):
    result = delays(crossing_list(good), routed[2], routed[1])
    assert result.returncode == 2
    assert "--detailed-timing-report" in result.stderr


def test_routed_delays_missing(good, routed):
    result = delays(crossing_list(good), BUILD / "absent_routed_delays.json", routed[0])
    assert result.returncode == 2
    assert "routed delays" in result.stderr and "No such file" in result.stderr


def test_routed_delays_entry_not_understood(good, routed):
    def spoil(data):
        net = next(n for n in data["nets"] if n["users"] and n["driver"])
        net["users"][0][2] = "fast"

    path = edited_json(routed[2], "spoilt_routed_delays.json", spoil)
    result = delays(crossing_list(good), path, routed[0])
    assert result.returncode == 2
    assert "routed delays entry not understood" in result.stderr


def test_crossing_missing_from_routed_delays(good, routed):
    def rename(data):
        target = next(c for c in data["crossings"] if c["class"] == "synchronizer")
        target["capture"] += "_renamed"

    path = edited_json(crossing_list(good), "renamed_crossings.json", rename)
    result = delays(path, routed[2], routed[0])
    assert result.returncode == 1
    assert "no routed path from the launch to the capture input in the routed delays" in result.stdout


def test_crossing_missing_from_report(good, routed):
    crossings = json.loads(crossing_list(good).read_text())
    target = next(c for c in crossings["crossings"] if c["class"] == "handshake data")

    def drop(data):
        for net in data["detailed_net_timings"]:
            net["endpoints"] = [e for e in net["endpoints"]
                                if not (e["cell"] == target["capture"] and e["port"] in ("DI", "M"))]

    path = edited_json(routed[0], "dropped_report.json", drop)
    result = delays(crossing_list(good), routed[2], path)
    assert result.returncode == 1
    assert "no arrival at the capture input in the timing report" in result.stdout


def test_report_below_routed_delay(good, routed):
    def shrink(data):
        for net in data["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                endpoint["delay"] = [0.0, 0.0]

    path = edited_json(routed[0], "shrunk_report.json", shrink)
    result = delays(crossing_list(good), routed[2], path)
    assert result.returncode == 1
    assert "is below the routed delay" in result.stdout


def test_lock_without_static_level_rule(good, routed):
    def bound(data):
        for crossing in data["crossings"]:
            if crossing["bound"] == "static level":
                crossing["bound"] = "destination"

    path = edited_json(crossing_list(good), "lock_bounded_crossings.json", bound)
    result = delays(path, routed[2], routed[0])
    assert result.returncode == 1
    assert "no arrival at the capture input in the timing report" in result.stdout


def test_static_level_rule_on_a_flop(good, routed):
    def bound(data):
        target = next(c for c in data["crossings"] if c["class"] == "synchronizer" and c["launch_kind"] == "flop")
        target["bound"] = "static level"

    path = edited_json(crossing_list(good), "flop_static_crossings.json", bound)
    result = delays(path, routed[2], routed[0])
    assert result.returncode == 1
    assert "static level rule on a launch that is not an asynchronous level" in result.stdout


def test_crossing_list_without_launch_kind(good, routed):
    def strip(data):
        for crossing in data["crossings"]:
            del crossing["launch_kind"]

    path = edited_json(crossing_list(good), "old_crossings.json", strip)
    result = delays(path, routed[2], routed[0])
    assert result.returncode == 2
    assert "older check_crossings.py" in result.stderr


def test_domain_without_frequency(good, routed):
    def clear(data):
        data["domains"]["b_clk"]["frequency"] = None

    path = edited_json(crossing_list(good), "no_frequency_crossings.json", clear)
    result = delays(path, routed[2], routed[0])
    assert result.returncode == 1
    assert "no frequency for b_clk in the specification" in result.stdout
