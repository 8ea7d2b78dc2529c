import copy
import functools
import json
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/local_constants"
BUILD = ROOT / "build/constants-test"
PASS = ROOT / "flow/local_constants.py"
MULTIPLIER_MODEL = ROOT / "sim/primitives/MULT18X18D.v"

CYCLES = 3000
RESET_CYCLES = 4
SETTLE_CYCLES = 200
GROUP_LIMIT = 32

# probability of a one on each bit of an input, where it is not one half
DESIGNS = {
    "shallow_memories": {},
    "delay_line": {"in_valid": 0.8},
    "initial_table": {"write_enable": 1 / 16},
    "multiplier": {},
    "counter": {"enable": 0.75},
    "constant_flop": {"low_set": 1 / 64, "high_set": 1 / 64},
}

# inputs that must not stay on the device-wide constant nets
ROUTED_PORTS = {
    "TRELLIS_DPR16X4": lambda port: True,
    "MULT18X18D": lambda port: port.startswith(("CLK", "CE", "RST", "SOURCE", "SIGNED")),
    "TRELLIS_FF": lambda port: port in ("DI", "M"),
    "CCU2C": lambda port: port == "CIN",
}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed"
    return path


def run(command, timeout=120):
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


def is_constant(bit):
    return bit in ("0", "1")


def top_module(path, top):
    return json.loads(Path(path).read_text())["modules"][top]


def run_pass(original, rewritten, top):
    return run([sys.executable, PASS, original, rewritten, "--top", top])


@functools.cache
def flow(design):
    folder = BUILD / design
    folder.mkdir(parents=True, exist_ok=True)
    original = folder / "a.json"
    rewritten = folder / "b.json"
    rewritten.unlink(missing_ok=True)

    script = f"read_verilog {CASES / design}.v; synth_ecp5 -top {design} -nowidelut -json {original}"
    result = run([tool("yosys"), "-q", "-p", script], timeout=300)
    assert result.returncode == 0, result.stderr

    result = run_pass(original, rewritten, design)
    assert result.returncode == 0, result.stdout + result.stderr
    return original, rewritten


# simulation

def write_bench(folder, design, module):
    inputs = [(name, len(port["bits"])) for name, port in module["ports"].items()
              if port["direction"] == "input" and name not in ("clk", "rst")]
    outputs = [(name, len(port["bits"])) for name, port in module["ports"].items()
               if port["direction"] == "output"]
    width = sum(size for _, size in inputs)

    bias = DESIGNS[design]
    generator = random.Random(f"{design}-stimulus")
    with open(folder / "stimulus.hex", "w") as stimulus:
        for _ in range(CYCLES):
            word = 0
            for name, size in inputs:
                for _ in range(size):
                    word = word << 1 | (generator.random() < bias.get(name, 0.5))
            stimulus.write(f"{word:x}\n")

    connections = [".clk(clk)", ".rst(rst)"]
    low = width
    for name, size in inputs:
        connections.append(f".{name}(inputs[{low - 1}:{low - size}])")
        low -= size
    declarations = [f"  wire [{size - 1}:0] {name};" for name, size in outputs]
    connections += [f".{name}({name})" for name, _ in outputs]
    fields = " ".join("%b" for _ in outputs)
    values = ", ".join(name for name, _ in outputs)

    bench = folder / "bench.v"
    bench.write_text(f"""`timescale 1ns/1ps
module bench;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg [{width - 1}:0] inputs;
  reg [{width - 1}:0] stimulus [0:{CYCLES - 1}];
{chr(10).join(declarations)}
  integer cycle;
  integer trace;

  {design} dut ({", ".join(connections)});

  initial begin
    $readmemh("{folder / 'stimulus.hex'}", stimulus);
    trace = $fopen("{folder / 'trace.txt'}", "w");
    for (cycle = 0; cycle < {CYCLES}; cycle = cycle + 1) begin
      rst = cycle < {RESET_CYCLES};
      inputs = stimulus[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fdisplay(trace, "%0d {fields}", cycle, {values});
    end
    $fclose(trace);
    $finish;
  end

endmodule
""")
    return bench, [name for name, _ in outputs]


def name_clashes(module):
    return sorted(set(module["cells"]) & set(module["netnames"]))


def readable_copy(netlist_json, design, folder):
    netlist = json.loads(Path(netlist_json).read_text())
    module = netlist["modules"][design]
    clashes = name_clashes(module)
    if not clashes:
        return netlist_json
    for name in clashes:
        module["netnames"][f"{name}_net"] = module["netnames"].pop(name)
    path = folder / "renamed.json"
    path.write_text(json.dumps(netlist))
    return path


def simulate(netlist_json, design, name):
    folder = BUILD / design / name
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"

    # yosys keeps cells and wires in one namespace, so a net named after a
    # cell is renamed before reading; test_rewritten_names covers the clash
    readable = readable_copy(netlist_json, design, folder)
    result = run([tool("yosys"), "-q", "-p", f"read_json {readable}; write_verilog -noattr {netlist}"])
    assert result.returncode == 0, result.stderr

    bench, outputs = write_bench(folder, design, top_module(netlist_json, design))
    library = cell_library()
    program = folder / "bench.vvp"
    result = run([tool("iverilog"), "-g2005-sv", "-DNO_INCLUDES", "-I", library.parent, "-s", "bench",
                  "-o", program, bench, netlist, library, MULTIPLIER_MODEL])
    assert result.returncode == 0, result.stderr
    trace = folder / "trace.txt"
    trace.unlink(missing_ok=True)
    result = run([tool("vvp"), "-n", program])
    assert result.returncode == 0, result.stdout + result.stderr
    assert trace.is_file(), f"{name} simulation wrote no trace"
    return read_trace(trace.read_text(), len(outputs)), outputs


def read_trace(text, fields):
    rows = []
    for number, line in enumerate(text.splitlines()):
        parts = line.split()
        assert len(parts) == fields + 1 and parts[0] == str(number), f"trace line {number + 1}: {line!r}"
        assert all(set(value) <= set("01xz") for value in parts[1:]), f"trace line {number + 1}: {line!r}"
        rows.append(parts[1:])
    assert len(rows) == CYCLES, f"trace has {len(rows)} of {CYCLES} cycles"
    return rows


def first_difference(reference, candidate, outputs):
    for cycle in range(RESET_CYCLES, CYCLES):
        for name, expected, seen in zip(outputs, reference[cycle], candidate[cycle]):
            if expected != seen:
                return f"cycle {cycle}: {name} is {seen}, expected {expected}"
    return None


def unknown_outputs(rows, outputs):
    for cycle in range(SETTLE_CYCLES, len(rows)):
        for name, value in zip(outputs, rows[cycle]):
            if set(value) & set("xz"):
                return f"cycle {cycle}: {name} is {value}"
    return None


@functools.cache
def reference_trace(design):
    original, _ = flow(design)
    return simulate(original, design, "original")


# netlist structure

def scope_of(name, cell, scopes):
    path = cell.get("attributes", {}).get("hdlname")
    if path:
        return ".".join(path.split(" ")[:-1])
    prefixes = [scope for scope in scopes if name.startswith(scope + ".")]
    return max(prefixes, key=len, default="")


def untied_address_bits(module):
    problems = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_DPR16X4":
            continue
        read = cell["connections"]["RAD"]
        write = cell["connections"]["WAD"]
        live = [i for i in range(4) if not is_constant(read[i]) and not is_constant(write[i])]
        for i in range(4):
            if live and is_constant(read[i]) and read[i] == write[i]:
                problems.append(f"{name}: address bit {i} still tied to {read[i]}")
    return problems


def new_drivers(original, rewritten):
    drivers = {}
    for name, cell in rewritten["cells"].items():
        if name in original["cells"]:
            continue
        if cell["type"] != "LUT4":
            continue
        init = cell["parameters"].get("INIT")
        value = init[0] if isinstance(init, str) and len(init) == 16 and len(set(init)) == 1 else None
        drivers[cell["connections"]["Z"][0]] = (name, value, cell)
    return drivers


def sinks_of(module, bits):
    sinks = {bit: [] for bit in bits}
    for name, cell in module["cells"].items():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for index, bit in enumerate(connected):
                    if bit in sinks:
                        sinks[bit].append((name, port, index))
    return sinks


def driver_problems(original, rewritten):
    problems = []
    drivers = new_drivers(original, rewritten)
    scopes = [name for name, cell in original["cells"].items() if cell["type"] == "$scopeinfo"]
    for bit, pins in sinks_of(rewritten, drivers).items():
        name, value, cell = drivers[bit]
        if not pins:
            problems.append(f"{name} drives nothing")
        if len(pins) > GROUP_LIMIT:
            problems.append(f"{name} drives {len(pins)} pins")
        instances = {scope_of(sink, rewritten["cells"][sink], scopes) for sink, _, _ in pins}
        if len(instances) > 1:
            problems.append(f"{name} drives pins in {sorted(instances)}")
        for sink, port, index in pins:
            if not ROUTED_PORTS.get(rewritten["cells"][sink]["type"], lambda _: False)(port):
                problems.append(f"{name} drives {sink}.{port}[{index}], which is not a routed input")
    return problems


def structure_problems(original, rewritten):
    problems = []
    drivers = new_drivers(original, rewritten)
    if rewritten["ports"] != original["ports"]:
        problems.append("ports changed")
    old_bits = {bit for cell in original["cells"].values() for bits in cell["connections"].values()
                for bit in bits}
    for name, cell in rewritten["cells"].items():
        if name in original["cells"]:
            continue
        if cell["type"] != "LUT4" or cell["connections"]["Z"][0] not in drivers:
            problems.append(f"{name}: new {cell['type']} cell")
            continue
        if drivers[cell["connections"]["Z"][0]][1] is None:
            problems.append(f"{name}: INIT {cell['parameters'].get('INIT')!r} is not a constant")
        if cell["connections"]["Z"][0] in old_bits:
            problems.append(f"{name}: output joins an existing net")
        if not all(is_constant(cell["connections"][pin][0]) for pin in "ABCD"):
            problems.append(f"{name}: inputs are not constant")

    for name, before in original["cells"].items():
        after = rewritten["cells"].get(name)
        if after is None:
            problems.append(f"{name}: removed")
            continue
        if after["type"] != before["type"] or after["port_directions"] != before["port_directions"]:
            problems.append(f"{name}: type or ports changed")
            continue
        parameters = {key: value for key, value in after["parameters"].items() if key != "INITVAL"}
        if parameters != {key: value for key, value in before["parameters"].items() if key != "INITVAL"}:
            problems.append(f"{name}: parameters changed")
        routed = ROUTED_PORTS.get(before["type"], lambda _: False)
        lutram = before["type"] == "TRELLIS_DPR16X4"
        if lutram:
            read, write = before["connections"]["RAD"], before["connections"]["WAD"]
            live = [i for i in range(4) if not is_constant(read[i]) and not is_constant(write[i])]
        elif after["parameters"].get("INITVAL") != before["parameters"].get("INITVAL"):
            problems.append(f"{name}: INITVAL changed")

        for port, bits in before["connections"].items():
            if len(after["connections"].get(port, [])) != len(bits):
                problems.append(f"{name}.{port}: width changed")
                continue
            for index, (old, new) in enumerate(zip(bits, after["connections"][port])):
                pin = f"{name}.{port}[{index}]"
                address = lutram and port in ("RAD", "WAD") and live and \
                    is_constant(read[index]) and read[index] == write[index]
                if address:
                    if not any(after["connections"]["RAD"][index] == read[j] and
                               after["connections"]["WAD"][index] == write[j] for j in live):
                        problems.append(f"{pin}: not moved to a live address bit of both ports")
                elif old == new:
                    if is_constant(old) and routed(port) and before["port_directions"][port] == "input":
                        problems.append(f"{pin}: still on constant {old}")
                elif not is_constant(old):
                    problems.append(f"{pin}: signal {old} replaced by {new}")
                elif new not in drivers:
                    problems.append(f"{pin}: constant {old} replaced by {new}, which is no new driver")
                elif drivers[new][1] != old:
                    problems.append(f"{pin}: constant {old} replaced by a driver of {drivers[new][1]}")
    return problems


# equivalence

@pytest.mark.parametrize("design", DESIGNS)
def test_rewritten_netlist_matches_original(design):
    reference, outputs = reference_trace(design)
    _, rewritten = flow(design)
    candidate, _ = simulate(rewritten, design, "rewritten")
    assert unknown_outputs(reference, outputs) is None
    assert first_difference(reference, candidate, outputs) is None


@pytest.mark.parametrize("design", DESIGNS)
def test_rewritten_names(design):
    original, rewritten = flow(design)
    assert name_clashes(top_module(rewritten, design)) == []
    result = run([tool("yosys"), "-q", "-p", f"read_json {rewritten}"])
    assert result.returncode == 0, result.stderr
    before = top_module(original, design)["netnames"]
    after = top_module(rewritten, design)["netnames"]
    assert {name: after.get(name) for name in before} == before


@pytest.mark.parametrize("design", DESIGNS)
def test_rewrite_structure(design):
    original, rewritten = (top_module(path, design) for path in flow(design))
    assert structure_problems(original, rewritten) == []
    assert untied_address_bits(rewritten) == []
    assert driver_problems(original, rewritten) == []


def test_cases_cover_every_rewrite():
    kinds = set()
    for design in DESIGNS:
        original, rewritten = (top_module(path, design) for path in flow(design))
        if any(cell["type"] == "TRELLIS_DPR16X4" for cell in original["cells"].values()):
            assert untied_address_bits(original), f"{design} has no address bit to tie"
        added = new_drivers(original, rewritten)
        for bit, pins in sinks_of(rewritten, added).items():
            kinds |= {(rewritten["cells"][sink]["type"], added[bit][1]) for sink, _, _ in pins}
            if len(pins) == GROUP_LIMIT:
                kinds.add("full group")
    for kind in [("TRELLIS_FF", "1"), ("CCU2C", "0"), ("CCU2C", "1"), ("MULT18X18D", "0"),
                 ("MULT18X18D", "1"), "full group"]:
        assert kind in kinds, kind

    original = top_module(flow("initial_table")[0], "initial_table")
    assert any(cell["type"] == "TRELLIS_DPR16X4" and cell["connections"]["RAD"][3] == "1" and
               set(cell["parameters"]["INITVAL"]) == {"0", "1"} for cell in original["cells"].values())


# checkers on bad input

@pytest.mark.parametrize("design", ["shallow_memories", "constant_flop", "counter", "multiplier"])
def test_structure_check_rejects_unrewritten_netlist(design):
    original = top_module(flow(design)[0], design)
    assert structure_problems(original, original)


def test_address_check_rejects_unrewritten_netlist():
    original = top_module(flow("shallow_memories")[0], "shallow_memories")
    assert len(untied_address_bits(original)) == 2 * (3 + 2 + 1)


def test_fanout_check_rejects_merged_drivers():
    original, rewritten = (top_module(path, "constant_flop") for path in flow("constant_flop"))
    merged = copy.deepcopy(rewritten)
    sinks = sinks_of(merged, new_drivers(original, merged))
    first, second = sorted(sinks, key=lambda bit: len(sinks[bit]))[-2:]
    for cell in merged["cells"].values():
        for bits in cell["connections"].values():
            bits[:] = [first if bit == second else bit for bit in bits]
    count = len(sinks[first]) + len(sinks[second])
    assert count > GROUP_LIMIT
    assert any(problem.endswith(f"drives {count} pins") for problem in driver_problems(original, merged))


def test_trace_checks_reject_bad_traces():
    good = "".join(f"{cycle} 01 1\n" for cycle in range(CYCLES))
    rows = read_trace(good, 2)
    with pytest.raises(AssertionError):
        read_trace(good[:good.rindex("2999")], 2)
    with pytest.raises(AssertionError):
        read_trace(good.replace("17 01 1", "17 01"), 2)
    changed = [row[:] for row in rows]
    changed[CYCLES - 1][0] = "0x"
    assert first_difference(rows, changed, ["value", "flag"]) is not None
    assert unknown_outputs(changed, ["value", "flag"]) is not None


def mutated(design, name, change):
    original_path, rewritten_path = flow(design)
    original = top_module(original_path, design)
    netlist = json.loads(rewritten_path.read_text())
    change(original["cells"], netlist["modules"][design]["cells"])
    path = BUILD / design / f"{name}.json"
    path.write_text(json.dumps(netlist))
    return path


def remapped_lutrams(cells, live_bits):
    names = []
    for name, cell in sorted(cells.items()):
        if cell["type"] == "TRELLIS_DPR16X4":
            read, write = cell["connections"]["RAD"], cell["connections"]["WAD"]
            live = [i for i in range(4) if not is_constant(read[i]) and not is_constant(write[i])]
            if len(live) >= live_bits and len(live) < 4:
                names.append(name)
    assert names, f"no LUT RAM with {live_bits} live address bits and a tied one"
    return names


def swap_read_bits(original, cells):
    read = cells[remapped_lutrams(original, 2)[0]]["connections"]["RAD"]
    read[0], read[1] = read[1], read[0]


def tie_write_only(original, cells):
    name = remapped_lutrams(original, 1)[-1]
    read = original[name]["connections"]["RAD"]
    index = next(i for i in range(4) if is_constant(read[i]))
    cells[name]["connections"]["RAD"][index] = read[index]


def keep_initval(original, cells):
    for name in remapped_lutrams(original, 1):
        cells[name]["parameters"]["INITVAL"] = original[name]["parameters"]["INITVAL"]


@pytest.mark.parametrize("design, change", [
    ("shallow_memories", swap_read_bits),
    ("shallow_memories", tie_write_only),
    ("initial_table", keep_initval),
], ids=["swapped_read_bits", "write_only_tie", "unmoved_initval"])
def test_comparison_detects_wrong_rewrite(design, change):
    reference, outputs = reference_trace(design)
    candidate, _ = simulate(mutated(design, change.__name__, change), design, change.__name__)
    assert first_difference(reference, candidate, outputs) is not None


# error handling

def failed_cleanly(result, output, words):
    message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
    assert result.returncode != 0, result.stdout
    assert "Traceback" not in result.stderr, result.stderr
    assert message.startswith("local_constants:"), result.stderr
    for word in words:
        assert word in message, message
    assert not output.exists(), "output written after an error"


def test_error_check_rejects_success():
    original, _ = flow("delay_line")
    output = BUILD / "delay_line/success.json"
    output.unlink(missing_ok=True)
    with pytest.raises(AssertionError):
        failed_cleanly(run_pass(original, output, "delay_line"), output, [])


@pytest.mark.parametrize("top", ["absent_top", None])
def test_missing_top_module(top):
    original, _ = flow("delay_line")
    output = BUILD / "delay_line/missing_top.json"
    output.unlink(missing_ok=True)
    command = [sys.executable, PASS, original, output] + (["--top", top] if top else [])
    failed_cleanly(run(command), output, [top or "prach_top"])


@pytest.mark.parametrize("value", [
    "0" * 63,
    "0" * 65,
    "0" * 62 + "12",
    "0x" + "0" * 16,
    "x" * 63 + " ",
    0,
], ids=["short", "long", "digit", "hex", "space", "integer"])
def test_malformed_initval(value):
    original, _ = flow("initial_table")
    netlist = json.loads(original.read_text())
    cells = netlist["modules"]["initial_table"]["cells"]
    target = next(name for name, cell in sorted(cells.items()) if cell["type"] == "TRELLIS_DPR16X4")
    cells[target]["parameters"]["INITVAL"] = value
    broken = BUILD / "initial_table/malformed.json"
    broken.write_text(json.dumps(netlist))
    output = BUILD / "initial_table/malformed_out.json"
    output.unlink(missing_ok=True)
    failed_cleanly(run_pass(broken, output, "initial_table"), output, ["INITVAL"])


def test_short_address():
    original, _ = flow("delay_line")
    netlist = json.loads(original.read_text())
    cells = netlist["modules"]["delay_line"]["cells"]
    target = next(name for name, cell in sorted(cells.items()) if cell["type"] == "TRELLIS_DPR16X4")
    cells[target]["connections"]["RAD"] = cells[target]["connections"]["RAD"][:3]
    broken = BUILD / "delay_line/short_address.json"
    broken.write_text(json.dumps(netlist))
    output = BUILD / "delay_line/short_address_out.json"
    output.unlink(missing_ok=True)
    failed_cleanly(run_pass(broken, output, "delay_line"), output, ["RAD"])
