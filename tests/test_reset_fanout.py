import functools
import json
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/reset_fanout/branches.v"
BUILD = ROOT / "build/reset-fanout-test"
PASS = ROOT / "flow/reset_fanout.py"
MAX_LOADS = 12
CYCLES = 400

# cycles at which the asynchronous reset is raised, and for how many half cycles
RESETS = {0: 6, 131: 1, 260: 5}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def run(command, timeout=300):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=timeout)


@functools.cache
def cell_library():
    result = run([tool("yosys-config"), "--datdir"])
    assert result.returncode == 0, result.stderr
    datdir = Path(result.stdout.strip())
    for relative in ("ecp5/cells_sim.v", "lattice/cells_sim_ecp5.v"):
        if (datdir / relative).is_file():
            return datdir / relative
    raise AssertionError(f"no ECP5 simulation library under {datdir}")


@functools.cache
def netlists():
    BUILD.mkdir(parents=True, exist_ok=True)
    original = BUILD / "original.json"
    rewritten = BUILD / "rewritten.json"
    rewritten.unlink(missing_ok=True)
    result = run([tool("yosys"), "-q", "-p", f"read_verilog {CASE}; synth_ecp5 -top branches -nowidelut -json {original}"])
    assert result.returncode == 0, result.stderr
    result = run([sys.executable, PASS, original, rewritten, "--top", "branches", "--max-loads", MAX_LOADS])
    assert result.returncode == 0, result.stdout + result.stderr
    return original, rewritten


def module_of(path):
    return json.loads(Path(path).read_text())["modules"]["branches"]


def loads_of(module, bit):
    return [(name, port) for name, cell in module["cells"].items()
            for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "input" and bit in bits]


def reset_nets(module):
    return {name: net["bits"][0] for name, net in module["netnames"].items()
            if name == "dsp_rst" or name.startswith("dsp_rst$fanout")}


def test_loads_split_between_equal_flops():
    original, rewritten = netlists()
    before, after = module_of(original), module_of(rewritten)
    total = len(loads_of(before, reset_nets(before)["dsp_rst"]))
    assert total > 2 * MAX_LOADS

    nets = reset_nets(after)
    assert len(nets) == -(-total // MAX_LOADS)
    counts = [len(loads_of(after, bit)) for bit in nets.values()]
    assert sum(counts) == total and max(counts) <= MAX_LOADS

    drivers = [cell for cell in after["cells"].values()
               if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in nets.values()]
    assert len(drivers) == len(nets)
    for cell in drivers[1:]:
        assert cell["parameters"] == drivers[0]["parameters"]
        assert {port: bits for port, bits in cell["connections"].items() if port != "Q"} == \
            {port: bits for port, bits in drivers[0]["connections"].items() if port != "Q"}


def simulate(netlist_json, name):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    result = run([tool("yosys"), "-q", "-p", f"read_json {netlist_json}; write_verilog -noattr {netlist}"])
    assert result.returncode == 0, result.stderr

    generator = random.Random("reset-fanout")
    steps = []
    for cycle in range(CYCLES):
        steps.append(f"    data = 32'h{generator.getrandbits(32):08x};")
        if cycle in RESETS:
            steps.append(f"    #2 arst = 1'b1; #{5 * RESETS[cycle]} arst = 1'b0;")
        steps.append(f"    #5 clk = 1'b1; #5 clk = 1'b0; $fdisplay(trace, \"%0d %h\", {cycle}, sums);")
    bench = folder / "bench.v"
    bench.write_text("`timescale 1ns/1ps\nmodule bench;\n  reg clk = 1'b0;\n  reg arst = 1'b0;\n"
                     "  reg [31:0] data;\n  wire [63:0] sums;\n  integer trace;\n"
                     "  branches dut (.clk(clk), .arst(arst), .data(data), .sums(sums));\n"
                     f"  initial begin\n    trace = $fopen(\"{folder / 'trace.txt'}\", \"w\");\n"
                     + "\n".join(steps) + "\n    $fclose(trace);\n    $finish;\n  end\nendmodule\n")

    library = cell_library()
    program = folder / "bench.vvp"
    result = run([tool("iverilog"), "-g2005-sv", "-DNO_INCLUDES", "-I", library.parent, "-s", "bench",
                  "-o", program, bench, netlist, library])
    assert result.returncode == 0, result.stderr
    trace = folder / "trace.txt"
    trace.unlink(missing_ok=True)
    result = run([tool("vvp"), "-n", program])
    assert result.returncode == 0, result.stdout + result.stderr
    lines = trace.read_text().splitlines()
    assert len(lines) == CYCLES
    return lines


def test_rewritten_netlist_matches_original():
    original, rewritten = netlists()
    reference = simulate(original, "original")
    assert not any("x" in line for line in reference[8:]), "the original netlist leaves unknown outputs"
    assert simulate(rewritten, "rewritten") == reference


def test_netlist_without_reset_net_fails():
    original, _ = netlists()
    design = json.loads(original.read_text())
    module = design["modules"]["branches"]
    module["netnames"]["unrelated_name"] = module["netnames"].pop("dsp_rst")
    bad = BUILD / "no_reset.json"
    bad.write_text(json.dumps(design))
    result = run([sys.executable, PASS, bad, BUILD / "no_reset_out.json", "--top", "branches"])
    assert result.returncode != 0 and "no reset release net" in result.stderr


def test_reset_net_from_logic_fails():
    original, _ = netlists()
    design = json.loads(original.read_text())
    module = design["modules"]["branches"]
    bit = module["netnames"]["dsp_rst"]["bits"][0]
    driver = next(cell for cell in module["cells"].values() if cell["connections"].get("Q") == [bit])
    driver["type"] = "LUT4"
    bad = BUILD / "logic_reset.json"
    bad.write_text(json.dumps(design))
    result = run([sys.executable, PASS, bad, BUILD / "logic_reset_out.json", "--top", "branches"])
    assert result.returncode != 0 and "not a flop output" in result.stderr
