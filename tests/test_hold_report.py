import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/hold"
BUILD = ROOT / "build/hold/report"

sys.path.insert(0, str(ROOT / "scripts"))
import hold_report  # noqa: E402


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def routed(variant):
    out = BUILD / variant
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    netlist = out / "netlist.json"
    define = {"gated": "-DGATED ", "global": "-DGLOBAL ", "tile": "-DGLOBAL "}.get(variant, "")
    script = f"read_verilog {define}{CASES / 'hold.v'}; synth_ecp5 -top hold_top -json {netlist}"
    result = subprocess.run([tool("yosys"), "-q", "-p", script], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr

    tool("nextpnr-ecp5")
    command = [sys.executable, str(ROOT / "scripts/pnr_seeds.py"), "--json", str(netlist),
               "--lpf", str(CASES / "hold.lpf"), "--pre-place", str(CASES / "place.py"),
               "--device", "85k", "--package", "CABGA756", "--out", str(out), "--seeds", "1", "--allow-fail"]
    environment = dict(os.environ, HOLD_CASE_PLACE=variant)
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)
    folder = out / "seed1"
    assert (folder / "routed.json").exists(), result.stdout + result.stderr

    result = reload(folder, folder)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


def reload(folder, out, database=None):
    environment = dict(os.environ, HOLD_CELLS_JSON=str(out / "hold_cells.json"))
    if database:
        environment["TRELLIS_DB"] = str(database)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--json", str(folder / "routed.json"), "--lpf", str(CASES / "hold.lpf"),
               "--run", str(ROOT / "scripts/nextpnr_hold_cells.py"),
               "--sdf", str(out / "hold.sdf"), "--log", str(out / "hold.log")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)


@pytest.fixture(scope="module")
def clean():
    return routed("clean")


@pytest.fixture(scope="module")
def primary():
    return routed("global")


@pytest.fixture(scope="module")
def gated():
    return routed("gated")


@pytest.fixture(scope="module")
def one_tile():
    return routed("tile")


def sdf_figure(folder, pattern, column):
    match = re.search(pattern + r" \((\d+):(\d+):(\d+)\)", (folder / "hold.sdf").read_text())
    assert match, pattern
    return int(match.group(column)) / 1000.0


def interconnect(folder, source, sink, column):
    return sdf_figure(folder, rf"\(INTERCONNECT {re.escape(source)} {re.escape(sink)}", column)


CLOCK_TO_OUT = r"\(INSTANCE launch_TRELLIS_FF_Q\)\s+\(DELAY\s+\(ABSOLUTE\s+\(IOPATH CLK Q"
HOLD = r"\(INSTANCE capture_TRELLIS_FF_Q\)[\s\S]*?\(SETUPHOLD \(posedge M\) \(posedge CLK\) \(\d+:\d+:\d+\)"


def copy_with(folder, name, change):
    target = BUILD / "edited" / name
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(folder, target)
    change(target)
    return target


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def only_clock(result):
    timed = {clock: entry for clock, entry in result["clocks"].items() if entry["timed"]}
    assert len(timed) == 1, result["clocks"]
    return next(iter(timed.items()))


# slack from the tool's own figures

def test_primary_slack_is_the_sum_of_the_minimum_delays(primary):
    result = hold_report.analyse(primary)
    clock, entry = only_clock(result)
    worst = entry["smallest"][0]
    assert (worst["cell"], worst["port"], worst["launch"]) == ("capture_TRELLIS_FF_Q", "M", "launch_TRELLIS_FF_Q")
    expected = (sdf_figure(primary, CLOCK_TO_OUT, 1)
                + interconnect(primary, "launch_TRELLIS_FF_Q/Q", "capture_TRELLIS_FF_Q/M", 1)
                - sdf_figure(primary, HOLD, 3))
    assert worst["slack"] == pytest.approx(expected, abs=0.0005)
    assert entry["primary"]
    assert result["check"]["endpoints"] >= 1


def test_skew_decides_the_primary_clock(primary):
    worst = only_clock(hold_report.analyse(primary))[1]["worst"]
    covered = hold_report.analyse(primary, skew=worst - 0.01)
    assert hold_report.show(covered, open(os.devnull, "w")) == 0
    short = hold_report.analyse(primary, skew=worst + 0.01)
    assert hold_report.show(short, open(os.devnull, "w")) == 1
    entry = only_clock(short)[1]
    assert [e["cell"] for e in entry["short"]] == ["capture_TRELLIS_FF_Q"]
    assert "does not cover" in entry["short"][0]["problem"]


# clock branches

def test_branch_follows_the_routed_clock(primary, one_tile):
    branches = json.loads((primary / "hold_cells.json").read_text())["branches"]
    launch, capture = branches["launch_TRELLIS_FF_Q"]["CLK"], branches["capture_TRELLIS_FF_Q"]["CLK"]
    assert re.fullmatch(r"X0/Y0/G_(UL|UR|LL|LR)PCLK\d+", launch[0])
    assert launch[:2] == capture[:2] and launch[2] != capture[2]
    branches = json.loads((one_tile / "hold_cells.json").read_text())["branches"]
    assert branches["launch_TRELLIS_FF_Q"]["CLK"] == branches["capture_TRELLIS_FF_Q"]["CLK"]


def test_pair_in_one_tile_takes_the_local_skew(one_tile):
    entry = only_clock(hold_report.analyse(one_tile))[1]
    worst = entry["smallest"][0]
    assert worst["class"] == "tile" and set(entry["by_class"]) == {"tile"}
    slack = worst["slack"]
    local = hold_report.analyse(one_tile, skew=slack + 0.01, local_skew=slack - 0.01)
    assert hold_report.show(local, open(os.devnull, "w")) == 0
    short = hold_report.analyse(one_tile, skew=slack - 0.01, local_skew=slack + 0.01)
    assert hold_report.show(short, open(os.devnull, "w")) == 1


def test_pair_on_two_row_branches_takes_the_device_skew(primary):
    entry = only_clock(hold_report.analyse(primary))[1]
    worst = entry["smallest"][0]
    assert worst["class"] == "spine"
    slack = worst["slack"]
    short = hold_report.analyse(primary, skew=slack + 0.01, local_skew=slack - 0.01)
    assert hold_report.show(short, open(os.devnull, "w")) == 1
    assert "(spine)" in only_clock(short)[1]["short"][0]["problem"]


def test_class_and_skew_at_the_release_slack():
    quadrant, spine, row = "X0/Y0/G_ULPCLK7", "X30/Y22/G_VPTX0700", "X31/Y30/R_HPBX0700"
    tile = [quadrant, spine, row, "X33/Y30/G_HPBX0700"]
    beside = [quadrant, spine, row, "X35/Y30/G_HPBX0700"]
    next_row = [quadrant, spine, "X31/Y31/R_HPBX0700", "X33/Y31/G_HPBX0700"]
    next_spine = [quadrant, "X12/Y22/G_VPTX0700", "X13/Y30/R_HPBX0700", "X20/Y30/G_HPBX0700"]
    other = ["X0/Y0/G_URPCLK7", "X77/Y22/G_VPTX0700", "X78/Y30/L_HPBX0700", "X70/Y30/G_HPBX0700"]
    cases = [(tile, tile, True, True, "tile"), (tile, beside, True, True, "row branch"),
             (tile, next_row, True, True, "spine"), (tile, next_spine, True, True, "quadrant"),
             (tile, other, True, True, "quadrants"), (tile, tile, False, True, "clocks"),
             (None, None, True, False, "fabric")]
    for launch, capture, same_net, primary, kind in cases:
        assert hold_report.pair_class(launch, capture, same_net, primary) == kind
    skew = {kind: hold_report.class_skew(kind, 0.5, 0.1) for kind in hold_report.CLASSES}
    assert 0.359 >= skew["tile"] and 0.359 >= skew["row branch"]
    assert all(0.359 < skew[kind] for kind in ("spine", "quadrant", "quadrants", "clocks"))
    assert skew["fabric"] == 0.0


def test_fabric_clock_counts_its_routes(clean):
    result = hold_report.analyse(clean)
    clock, entry = only_clock(result)
    assert not entry["primary"]
    expected = (interconnect(clean, "clk\\$tr_io/O", "launch_TRELLIS_FF_Q/CLK", 1)
                + sdf_figure(clean, CLOCK_TO_OUT, 1)
                + interconnect(clean, "launch_TRELLIS_FF_Q/Q", "capture_TRELLIS_FF_Q/M", 1)
                - interconnect(clean, "clk\\$tr_io/O", "capture_TRELLIS_FF_Q/CLK", 3)
                - sdf_figure(clean, HOLD, 3))
    assert entry["worst"] == pytest.approx(expected, abs=0.0005)


def test_gated_clock_counts_its_whole_route(gated):
    result = hold_report.analyse(gated)
    clock, entry = only_clock(result)
    assert clock == "capture_clock" and not entry["primary"]
    launch_clock = interconnect(gated, "clk\\$tr_io/O", "launch_TRELLIS_FF_Q/CLK", 1)
    capture_clock = (interconnect(gated, "clk\\$tr_io/O", "capture_clock_LUT4_Z/D", 3)
                     + sdf_figure(gated, r"\(IOPATH D F", 3)
                     + interconnect(gated, "capture_clock_LUT4_Z/F", "capture_TRELLIS_FF_Q/CLK", 3))
    expected = (launch_clock + sdf_figure(gated, CLOCK_TO_OUT, 1)
                + interconnect(gated, "launch_TRELLIS_FF_Q/Q", "capture_TRELLIS_FF_Q/M", 1)
                - capture_clock - sdf_figure(gated, HOLD, 3))
    assert entry["worst"] == pytest.approx(expected, abs=0.0005)

    # nextpnr leaves out the route from the pad to the clock gate
    summary = json.loads((gated.parent / "summary.json").read_text())
    assert entry["worst"] < summary[0]["worst_hold"][0]["slack"] - 1.0
    assert hold_report.show(result, open(os.devnull, "w")) == 1


# refusals

def test_missing_sdf_fails(clean):
    folder = copy_with(clean, "no_sdf", lambda target: (target / "hold.sdf").unlink())
    with pytest.raises(hold_report.HoldError, match="sdf"):
        hold_report.analyse(folder)


def test_unparsed_sdf_line_fails(clean):
    def change(target):
        path = target / "hold.sdf"
        path.write_text(path.read_text().replace("(TIMINGCHECK", "(TIMINGCHECK\n      (RECREM (posedge LSR) (posedge CLK) (1:1:1) (1:1:1))", 1))
    with pytest.raises(hold_report.HoldError, match="not understood"):
        hold_report.analyse(copy_with(clean, "unparsed", change))


def test_changed_routing_fails(clean):
    def change(target):
        def bump(data):
            net = next(net for net in data["nets"] if net["users"] and net["driver"])
            net["users"][0][2] += 0.1
        edit_json(target / "routed_delays.json", bump)
    with pytest.raises(hold_report.HoldError, match="differs"):
        hold_report.analyse(copy_with(clean, "rerouted", change))


def test_failed_reload_fails(clean):
    def change(target):
        with open(target / "hold.log", "a") as log:
            log.write("ERROR: Error occurred while executing Python script\n")
    with pytest.raises(hold_report.HoldError, match="reload"):
        hold_report.analyse(copy_with(clean, "crashed", change))


def test_known_clock_without_endpoints_fails(clean):
    def change(target):
        edit_json(target / "report.json",
                  lambda report: report["fmax"].update({"absent_clock": {"achieved": 200.0, "constraint": 100.0}}))
    result = hold_report.analyse(copy_with(clean, "absent_clock", change))
    assert result["clocks"]["absent_clock"]["timed"] == 0
    assert hold_report.show(result, open(os.devnull, "w")) >= 1


def test_cell_list_without_branches_fails(primary):
    def change(target):
        edit_json(target / "hold_cells.json", lambda cells: cells.pop("branches"))
    with pytest.raises(hold_report.HoldError, match="no clock branches"):
        hold_report.analyse(copy_with(primary, "no_branches", change))


def test_clock_pin_without_branch_fails(primary):
    def change(target):
        edit_json(target / "hold_cells.json", lambda cells: cells["branches"].pop("launch_TRELLIS_FF_Q"))
    with pytest.raises(hold_report.HoldError, match="branch is not known"):
        hold_report.analyse(copy_with(primary, "no_launch_branch", change))


def test_route_off_the_device_layout_fails(primary):
    # taps moved by one column no longer match the routed tap wires
    database = BUILD / "edited/database"
    layout_path = hold_report.TRELLIS_DB / "ECP5/LFE5U-85F/globals.json"
    layout = json.loads(layout_path.read_text())
    layout["taps"] = {f"C{int(name[1:]) + 1}": tap for name, tap in layout["taps"].items()}
    layout["spines"] = {re.sub(r"\d+$", lambda m: str(int(m.group()) + 1), name): spine
                        for name, spine in layout["spines"].items()}
    target = database / "ECP5/LFE5U-85F"
    target.mkdir(parents=True, exist_ok=True)
    (target / "globals.json").write_text(json.dumps(layout))
    out = BUILD / "edited/off_layout"
    out.mkdir(parents=True, exist_ok=True)
    result = reload(primary, out, database)
    assert result.returncode != 0
    assert "not routed on the net" in result.stdout + result.stderr + (out / "hold.log").read_text()


def test_command_line_refuses_an_empty_folder():
    empty = BUILD / "edited/empty"
    empty.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/hold_report.py"), str(empty)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "hold_report:" in result.stderr
