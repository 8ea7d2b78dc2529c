import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import smoke_netlist  # noqa: E402

HERE = Path(__file__).resolve().parent
SYNTHESIZE = os.environ.get("SMOKE_SYNTH", "1") == "1"
PARALLEL = int(os.environ.get("SMOKE_PARALLEL", "4"))

# one case for each grid, offsets 21 and 23
CASES = [("a_preambles", 21), ("v_uneven_queues", 23)]

# Each fault inverts one LUT4. In search.search it is the LUT that loads the flop
# holding the clock enable of the drain's round-robin pointer, so the pointer stays at
# zero and the eight candidate queues are drained in fixed priority, residual 0 first.
# The same entries reach the candidate table and the reports keep their contents, but
# in v_uneven_queues the queues of the later residuals fill up, the reads stall longer
# and every report leaves later than on the RTL. In extract.transform it is the first
# LUT4 by name. The last field is a failure that must be among those of the run.
PLANTED = [("search.search", "v_uneven_queues", 23, "on the netlist"),
           ("extract.transform", "a_preambles", 21, "")]


def record(result, label):
    text = f"{label}: {result.summary()}"
    print(text)
    return text


@pytest.fixture(scope="session")
def runs():
    """Every netlist run of the session side by side, each test waiting for its own."""
    grids = sorted({offsets for _, offsets in CASES} | {offsets for _, _, offsets, _ in PLANTED})
    for offsets in grids:
        smoke_netlist.synthesized(offsets, SYNTHESIZE)
    pool = ThreadPoolExecutor(max_workers=PARALLEL)
    futures = {(name, offsets, None): pool.submit(smoke_netlist.smoke, name, offsets, False)
               for name, offsets in CASES}
    for instance, name, offsets, _ in PLANTED:
        futures[(name, offsets, instance)] = pool.submit(smoke_netlist.smoke, name, offsets, False, instance)
    yield futures
    pool.shutdown(wait=True)


# the cases on the netlist

@pytest.mark.parametrize("name, offsets", CASES)
def test_case_on_netlist(runs, name, offsets):
    result, _ = runs[(name, offsets, None)].result()
    text = record(result, f"netlist {offsets}")
    assert not result.failures, text
    assert result.reports >= 1, text


@pytest.mark.parametrize("instance, name, offsets, expected", PLANTED)
def test_planted_fault_is_caught(runs, instance, name, offsets, expected):
    result, planted = runs[(name, offsets, instance)].result()
    text = record(result, f"netlist {offsets} with {planted} inverted")
    # a fault is caught only against a good RTL run
    assert not any(failure.startswith("RTL run") for failure in result.failures), text
    assert any(expected in failure for failure in result.failures), text


# the checks of the runs themselves

FRAMES = [(1000.0, "00", "aa55"), (2000.0, "00", "aa56")]


def test_equal_frames_pass():
    assert smoke_netlist.frame_differences(list(FRAMES), list(FRAMES)) == []


@pytest.mark.parametrize("netlist", [
    [(1000.0, "00", "aa55"), (2008.0, "00", "aa56")],
    [(1000.0, "00", "aa55"), (2000.0, "00", "aa57")],
    [(1000.0, "00", "aa55"), (2000.0, "02", "aa56")],
    [(1000.0, "00", "aa55")],
])
def test_frame_difference_is_found(netlist):
    assert smoke_netlist.frame_differences(netlist, list(FRAMES))


def drain_netlist(held=True, loader="LUT4", shared=True, other_load=False):
    # the drain pointer of a small netlist, two live bits and one constant, and its
    # enable held in a flop (net 6) that a LUT loads through net 5
    def cell(kind, connections, outputs, init="1100111111111111"):
        parameters = {"INIT": init} if kind != "TRELLIS_FF" else {}
        directions = {port: "output" if port in outputs else "input" for port in connections}
        return {"type": kind, "parameters": parameters, "port_directions": directions, "connections": connections}

    enable = 6 if held else 5
    cells = {
        "search.search.a_LUT4_Z": cell("LUT4", {"A": [2], "Z": [7]}, ["Z"], "0000000000000001"),
        "search.search.load_LUT4_Z": cell(loader, {"A": [3], "Z": [5]}, ["Z"]),
        "search.search.above_1": cell("TRELLIS_FF", {"CE": [enable], "DI": [8], "Q": [2]}, ["Q"]),
        "search.search.above_2": cell("TRELLIS_FF", {"CE": [enable if shared else 7], "DI": [9], "Q": [3]}, ["Q"]),
    }
    if held:
        cells["search.search.above_load_TRELLIS_FF_Q"] = cell("TRELLIS_FF", {"DI": [5], "Q": [6]}, ["Q"])
    if other_load:
        cells["search.search.b_LUT4_Z"] = cell("LUT4", {"A": [5], "Z": [10]}, ["Z"])
    netnames = {"search.search.above": {"bits": ["0", 2, 3]}}
    return {"modules": {smoke_netlist.TOP: {"cells": cells, "netnames": netnames}}}


def test_drain_fault_inverts_the_lut_that_loads_the_enable():
    design = drain_netlist()
    assert smoke_netlist.plant_fault(design, "search.search") == "search.search.load_LUT4_Z"
    cell = design["modules"][smoke_netlist.TOP]["cells"]["search.search.load_LUT4_Z"]
    assert cell["parameters"]["INIT"] == "0011000000000000"


@pytest.mark.parametrize("design", [
    drain_netlist(shared=False),
    drain_netlist(held=False),
    drain_netlist(loader="CCU2C"),
    drain_netlist(other_load=True),
    {"modules": {smoke_netlist.TOP: {"cells": {}, "netnames": {}}}},
])
def test_drain_fault_without_its_lut_is_refused(design):
    with pytest.raises(smoke_netlist.SmokeError):
        smoke_netlist.plant_fault(design, "search.search")


# netlist freshness, on a copy of the synthesis inputs

@pytest.fixture
def inputs(tmp_path):
    for name in ("rtl/unit.v", "rtl/ecp5/prach_top.v", "rtl/generated/prach_params.vh", "flow/synth.tcl"):
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"// {name}\n")
    netlist = tmp_path / "build" / "synth-21" / "prach_top.json"
    netlist.parent.mkdir(parents=True)
    netlist.write_text("{}")
    stamp = tmp_path / "build" / "stamps" / "synth-21.sha256"
    stamp.parent.mkdir(parents=True)
    stamp.write_text(smoke_netlist.synthesis_key(tmp_path, 21) + "\n")
    return tmp_path


def test_current_netlist_is_taken(inputs):
    assert smoke_netlist.netlist_problem(inputs, 21) is None


def test_changed_source_makes_netlist_stale(inputs):
    (inputs / "rtl" / "unit.v").write_text("// changed\n")
    assert "stale" in smoke_netlist.netlist_problem(inputs, 21)


def test_new_source_makes_netlist_stale(inputs):
    (inputs / "rtl" / "added.v").write_text("// added\n")
    assert "stale" in smoke_netlist.netlist_problem(inputs, 21)


def test_missing_netlist_or_stamp_is_refused(inputs):
    (inputs / "build" / "stamps" / "synth-21.sha256").unlink()
    assert "cannot be matched" in smoke_netlist.netlist_problem(inputs, 21)
    (inputs / "build" / "synth-21" / "prach_top.json").unlink()
    assert "missing" in smoke_netlist.netlist_problem(inputs, 21)


def test_stale_netlist_fails_without_synthesis(inputs, monkeypatch):
    (inputs / "flow" / "synth.tcl").write_text("# changed\n")
    monkeypatch.setattr(smoke_netlist, "ROOT", inputs)
    with pytest.raises(smoke_netlist.SmokeError, match="stale"):
        smoke_netlist.synthesized(21, synthesize=False)


def test_unknown_cell_is_refused():
    share, _ = smoke_netlist.yosys_share()
    with pytest.raises(smoke_netlist.SmokeError, match="no simulation model for cell PCSCLKDIV"):
        smoke_netlist.cell_models({"LUT4": 1, "PCSCLKDIV": 1}, share)


# the block memory model against the synthesis tool's memory mapping

def memory_trace(folder, sources, libraries=()):
    share, _ = smoke_netlist.yosys_share()
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_memory_shapes",
               "-I" + str(share / "ecp5"), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--Mdir", str(folder / "obj"), "-o", "tb"]
    command += [str(HERE / "tb_memory_shapes.sv")] + [str(path) for path in sources]
    for library in libraries:
        command += ["-v", str(library)]
    build = subprocess.run(command, capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([str(folder / "obj" / "tb")], cwd=folder, capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr
    return (folder / "trace.txt").read_text().splitlines()


@pytest.fixture(scope="module")
def memory_netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("memory_shapes")
    json_path = folder / "memory_shapes.json"
    synthesis = subprocess.run(["yosys", "-q", "-p", f"read_verilog {HERE / 'memory_shapes.v'}; "
                                f"synth_ecp5 -top memory_shapes -nowidelut -json {json_path}"],
                               capture_output=True, text=True)
    assert synthesis.returncode == 0, synthesis.stdout + synthesis.stderr
    verilog = folder / "memory_shapes_netlist.v"
    environment = dict(os.environ, NETLIST_JSON=str(json_path), NETLIST_VERILOG=str(verilog), TOP="memory_shapes")
    written = subprocess.run(["yosys", "-q", "-c", str(ROOT / "flow" / "netlist.tcl")], env=environment,
                             capture_output=True, text=True)
    assert written.returncode == 0, written.stdout + written.stderr
    reference = folder / "rtl"
    reference.mkdir()
    return folder, verilog, memory_trace(reference, [HERE / "memory_shapes.v"])


def netlist_trace(folder, verilog, model):
    _, libraries = smoke_netlist.yosys_share()
    folder.mkdir()
    return memory_trace(folder, [verilog, model], libraries)


def first_difference(got, want):
    assert len(got) == len(want)
    return next((g for g, w in zip(got, want) if g != w), None)


def test_block_memory_model_matches_rtl(memory_netlist, tmp_path):
    _, verilog, reference = memory_netlist
    got = netlist_trace(tmp_path / "netlist", verilog, ROOT / "sim" / "primitives" / "DP16KD.v")
    assert first_difference(got, reference) is None


# each fault edits one line of the model, which the memory trace must notice
MODEL_FAULTS = {
    "swapped_halves": ("wire [17:0] read_a = WIDE ? out_wide[17:0] : out_a;",
                       "wire [17:0] read_a = WIDE ? out_wide[35:18] : out_a;"),
    "missing_output_register": ("wire [17:0] result_b = OUTREG_B ? held_b : read_b;",
                                "wire [17:0] result_b = read_b;"),
    "wrong_narrow_layout": ("data_bits = {value[16:9], value[7:0]};", "data_bits = value[15:0];"),
}


@pytest.mark.parametrize("fault", MODEL_FAULTS)
def test_block_memory_check_sees_model_fault(memory_netlist, tmp_path, fault):
    _, verilog, reference = memory_netlist
    original, planted = MODEL_FAULTS[fault]
    text = (ROOT / "sim" / "primitives" / "DP16KD.v").read_text()
    wrong = text.replace(original, planted)
    assert wrong != text
    model = tmp_path / "DP16KD.v"
    model.write_text(wrong)
    got = netlist_trace(tmp_path / "netlist", verilog, model)
    assert first_difference(got, reference) is not None
