#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "smoke"
TOP = "prach_top"

# the top-level bench keeps its runs in our own folder
os.environ["TOP_TB_BUILD"] = str(BUILD)
sys.path[:0] = [str(ROOT / "tests" / "top"), str(ROOT / "scripts"), str(ROOT / "model")]

import harness  # noqa: E402
import stage  # noqa: E402

PRIMITIVES = ROOT / "sim" / "primitives"
OWN_MODELS = ROOT / "tests" / "smoke"
DEFAULT_CASE = "a_preambles"

# cells taken from the synthesis tool's own simulation library
LIBRARY_CELLS = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "$_TBUF_"}
# models that instantiate another model
NEEDS = {"TRELLIS_IO": ["BB"]}
BUILD_JOBS = int(os.environ.get("SMOKE_JOBS", "3"))
# the netlist takes about 100 s of wall time per simulated millisecond
SIMULATION_LIMIT_S = 2 * 3600
# simulations running at once, netlist and RTL together
SIMULATIONS = threading.BoundedSemaphore(int(os.environ.get("SMOKE_PARALLEL", "4")))


class SmokeError(Exception):
    pass


# synthesized netlist

def synthesis_key(root, offsets):
    previous = os.getcwd()
    os.chdir(root)
    try:
        inputs = sorted(glob.glob("rtl/*.v")) + sorted(glob.glob("rtl/ecp5/*.v"))
        inputs += ["rtl/generated/prach_params.vh", "flow/synth.tcl"]
        command = ["yosys", "-q", "-l", f"build/synth-{offsets}/yosys.log", "-c", "flow/synth.tcl"]
        return stage.digest(inputs, command)
    except SystemExit as error:
        raise SmokeError(f"synthesis inputs: {error}")
    finally:
        os.chdir(previous)


def netlist_problem(root, offsets):
    json_path = root / "build" / f"synth-{offsets}" / f"{TOP}.json"
    stamp = root / "build" / "stamps" / f"synth-{offsets}.sha256"
    if not json_path.exists():
        return f"{json_path} is missing"
    if not stamp.exists():
        return f"{stamp} is missing, so the netlist cannot be matched to its sources"
    if stamp.read_text().strip() != synthesis_key(root, offsets):
        return f"{json_path} is stale: its sources or flow/synth.tcl changed since it was written"
    return None


def synthesized(offsets, synthesize=True, log=print):
    json_path = ROOT / "build" / f"synth-{offsets}" / f"{TOP}.json"
    problem = netlist_problem(ROOT, offsets)
    if problem and synthesize:
        log(f"smoke: {problem}, running make synth")
        began = time.time()
        run = subprocess.run(["make", "-s", "synth", f"OFFSETS={offsets}"], cwd=ROOT, capture_output=True,
                             text=True)
        BUILD.mkdir(parents=True, exist_ok=True)
        (BUILD / f"synth-{offsets}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise SmokeError(f"make synth failed, see {BUILD / f'synth-{offsets}.log'}")
        log(f"smoke: synthesis took {time.time() - began:.0f} s")
        problem = netlist_problem(ROOT, offsets)
    if problem:
        raise SmokeError(problem)
    return json_path


def read_netlist(json_path):
    design = json.loads(Path(json_path).read_text())
    if TOP not in design["modules"]:
        raise SmokeError(f"{json_path} holds no module {TOP}")
    return design


def synthesized_offsets(design):
    value = design["modules"][TOP].get("parameter_default_values", {}).get("OFFSETS")
    if value is None:
        raise SmokeError("the netlist does not record OFFSETS")
    return int(value, 2)


def file_digest(*paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(Path(path).read_bytes()).digest())
    return digest.hexdigest()


def write_verilog(json_path, design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    verilog = folder / f"{TOP}.v"
    stamp = folder / "netlist.sha256"
    script = ROOT / "flow" / "netlist.tcl"
    key = file_digest(json_path, script)
    if verilog.exists() and stamp.exists() and stamp.read_text() == key:
        return verilog
    stamp.unlink(missing_ok=True)
    environment = dict(os.environ, NETLIST_JSON=str(json_path), NETLIST_VERILOG=str(verilog), TOP=TOP)
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "netlist.log"), "-c", str(script)],
                         cwd=ROOT, env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not verilog.exists():
        raise SmokeError(f"yosys could not write the netlist, see {folder / 'netlist.log'}")

    # write_verilog drops the parameters of the top, and the bench sets OFFSETS, so
    # they are declared again with the values the netlist was synthesized with
    text = verilog.read_text()
    header = re.search(rf"^module {TOP}\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise SmokeError(f"no module {TOP} in {verilog}")
    lines = "".join(f"  parameter {name} = {int(value, 2)};\n" for name, value in
                    design["modules"][TOP].get("parameter_default_values", {}).items())
    verilog.write_text(text[:header.end()] + lines + text[header.end():])
    stamp.write_text(key)
    return verilog


# simulation models

def yosys_share():
    run = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if run.returncode != 0:
        raise SmokeError("yosys-config --datdir failed, so the cell library cannot be found")
    share = Path(run.stdout.strip())
    libraries = [share / "ecp5" / "cells_sim.v", share / "simcells.v"]
    for path in libraries:
        if not path.exists():
            raise SmokeError(f"cell library {path} is missing")
    return share, libraries


def cell_counts(design):
    counts = {}
    for cell in design["modules"][TOP]["cells"].values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    # write_verilog leaves out the scope records
    counts.pop("$scopeinfo", None)
    return counts


def library_modules(share):
    text = "".join(path.read_text() for path in sorted((share / "ecp5").glob("*.v*")))
    text += (share / "simcells.v").read_text()
    return set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#]", text, re.MULTILINE))


def cell_models(counts, share):
    # the project's models come first, the library serves only the plain logic cells
    known = library_modules(share)
    models = {}
    for kind in sorted(counts):
        if (PRIMITIVES / f"{kind}.v").exists():
            models[kind] = PRIMITIVES / f"{kind}.v"
        elif (OWN_MODELS / f"{kind}.v").exists():
            models[kind] = OWN_MODELS / f"{kind}.v"
        elif kind in LIBRARY_CELLS and kind in known:
            models[kind] = "yosys library"
        else:
            raise SmokeError(f"no simulation model for cell {kind} ({counts[kind]} in the netlist)")
    return models


def model_files(models):
    files = set()
    for kind, model in models.items():
        if isinstance(model, Path):
            files.add(model)
            for other in NEEDS.get(kind, []):
                if not (PRIMITIVES / f"{other}.v").exists():
                    raise SmokeError(f"the model of {kind} needs sim/primitives/{other}.v")
                files.add(PRIMITIVES / f"{other}.v")
    return sorted(files)


def bench_sources():
    # everything the top-level bench compiles except the design and its primitives
    design = (ROOT / "rtl", ROOT / "sim")
    return [path for path in harness.sources(False)
            if not any(path.is_relative_to(folder) for folder in design)]


def build(verilog, models, offsets, folder, log=print):
    share, libraries = yosys_share()
    files = bench_sources() + [verilog] + model_files(models)
    for path in files:
        if not path.exists():
            raise SmokeError(f"source {path} is missing")

    # The cell libraries are read with -v, so a module of the project with the same
    # name takes precedence over the library's, which only declares some hard blocks.
    # Functions are split at 2000 statements, because the compiler otherwise spends
    # half an hour on the netlist's evaluation functions.
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "--top-module", "tb_top", "-DNETLIST_SMOKE",
               f"-GOFFSETS={offsets}", "-I" + str(ROOT / "rtl" / "generated"), "-I" + str(share / "ecp5"),
               "--output-split-cfuncs", "2000", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "-Wno-MODDUP", "-Wno-SPECIFYIGN",
               "-MAKEFLAGS", "OPT_FAST=-O2", "--Mdir", str(folder), "-o", "tb"]
    command += [str(path) for path in files]
    for library in libraries:
        command += ["-v", str(library)]

    binary = folder / "tb"
    stamp = folder / "sources.sha256"
    key = hashlib.sha256(("\0".join(command)).encode() + file_digest(*files, *libraries).encode()).hexdigest()
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary, 0.0
    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    log(f"smoke: building the netlist bench in {folder}")
    began = time.time()
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not binary.exists():
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-30:])
        raise SmokeError(f"verilator build failed (see {folder / 'build.log'}):\n{tail}")
    stamp.write_text(key)
    return binary, time.time() - began


# one case on the netlist

def simulate(prepared, binary, timeout_s):
    with SIMULATIONS:
        return harness.simulate(prepared, binary, timeout_s=timeout_s)


def run_case(name, binary, offsets, folder, build_time=0.0, timeout_s=SIMULATION_LIMIT_S):
    began = time.time()
    try:
        prepared = harness.prepare(name, False, folder)
    except harness.CaseError as error:
        result = harness.Result(name)
        result.failures.append(str(error))
        return result
    if prepared["case"]["offsets"] != offsets:
        result = harness.Result(name)
        result.failures.append(f"case {name} is for {prepared['case']['offsets']} offsets, the netlist for {offsets}")
        return result
    model_time = time.time() - began
    code, output, wall = simulate(prepared, binary, timeout_s)
    mark = time.time()
    result = harness.evaluate(prepared, code, output, {"build": build_time, "simulation": wall})
    result.wall["model"] = model_time + time.time() - mark
    result.wall["total"] = time.time() - began + build_time
    return result


# the same case on the RTL, whose frames the netlist must repeat

def frames_of(folder):
    log = harness.read_log(folder / "events.log")
    path = folder / "frames.hex"
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()] if path.exists() else []
    if len(lines) != len(log.frames):
        raise harness.CaseError(f"{len(lines)} frames in {path} but {len(log.frames)} frame events in the log")
    return [(event[0], words[0], words[1] if len(words) > 1 else "") for event, words in zip(log.frames, lines)]


def frame_differences(netlist, rtl, limit=4):
    # The netlist is cycle for cycle the RTL, so every frame must end at the same
    # time with the same bytes. Only the first differences are listed.
    problems = []
    if len(netlist) != len(rtl):
        problems.append(f"{len(netlist)} frames on the netlist, {len(rtl)} on the RTL")
    for number, (got, want) in enumerate(zip(netlist, rtl)):
        if got[1:] != want[1:]:
            problems.append(f"frame {number} differs from the RTL's in status or bytes")
        elif got[0] != want[0]:
            problems.append(f"frame {number} ends at {got[0] / 1e3:.3f} us on the netlist, "
                            f"{want[0] / 1e3:.3f} us on the RTL")
        if len(problems) >= limit:
            break
    return problems


REFERENCES = {}
REFERENCES_LOCK = threading.Lock()


def rtl_reference(name):
    # one RTL run per case and session, shared by the netlist runs of that case
    with REFERENCES_LOCK:
        if name not in REFERENCES:
            REFERENCES[name] = [threading.Lock(), None]
        entry = REFERENCES[name]
    with entry[0]:
        if entry[1] is None:
            entry[1] = _rtl_reference(name)
        return entry[1]


def _rtl_reference(name):
    folder = BUILD / f"rtl-{name}"
    began = time.time()
    try:
        prepared = harness.prepare(name, False, folder)
        binary, build_time = harness.build(prepared["case"]["offsets"])
    except harness.CaseError as error:
        return None, [f"RTL run: {error}"], 0.0
    code, output, wall = simulate(prepared, binary, SIMULATION_LIMIT_S)
    result = harness.evaluate(prepared, code, output, {"build": build_time, "simulation": wall})
    (BUILD / f"summary-rtl-{name}.txt").write_text(result.summary() + "\n")
    if result.failures:
        return None, [f"RTL run: {failure}" for failure in result.failures], time.time() - began
    try:
        return frames_of(folder), [], time.time() - began
    except harness.CaseError as error:
        return None, [f"RTL run: {error}"], time.time() - began


# a planted fault

def drivers(module, bit):
    return [(name, cell) for name, cell in module["cells"].items()
            if any(bit in cell["connections"][port]
                   for port, direction in cell.get("port_directions", {}).items() if direction == "output")]


def loads(module, bit):
    return [(name, port) for name, cell in module["cells"].items()
            for port, direction in cell.get("port_directions", {}).items()
            if direction == "input" and bit in cell["connections"][port]]


def drain_pointer_enable(design, instance):
    # The round-robin pointer of the drain (above) loads only while a queue is
    # picked. Its flops share one clock enable, held in a flop of its own, and the
    # LUT that loads that flop is the one inverted. The pointer then loads only
    # while no queue is picked, when its next value is zero, so it stays at zero and
    # the drain always serves the lowest eligible residual first.
    #
    # An enable made by a LUT is refused. The look-ahead pick reads the enable as
    # well, and synthesis is free to rebuild a LUT's function from its inputs there,
    # so inverting that LUT can leave the look-ahead untouched. No logic can see
    # through a flop, so every reader takes the inverted value.
    module = design["modules"][TOP]
    pointer = module["netnames"].get(f"{instance}.above")
    if pointer is None:
        raise SmokeError(f"the netlist has no net {instance}.above, the drain pointer")
    bits = {bit for bit in pointer["bits"] if isinstance(bit, int)}
    flops = [cell for cell in module["cells"].values()
             if cell["type"] == "TRELLIS_FF" and set(cell["connections"]["Q"]) & bits]
    if len(flops) != len(bits):
        raise SmokeError(f"{len(flops)} flops hold the {len(bits)} live bits of {instance}.above")
    enables = {tuple(cell["connections"].get("CE", ["1"])) for cell in flops}
    if len(enables) != 1 or not isinstance(next(iter(enables))[0], int):
        raise SmokeError(f"the flops of {instance}.above do not share one clock enable net")

    found = drivers(module, next(iter(enables))[0])
    if len(found) != 1 or found[0][1]["type"] != "TRELLIS_FF" or not found[0][0].startswith(instance + "."):
        raise SmokeError(f"the clock enable of {instance}.above is not held in one flop under {instance}")
    enable_input = found[0][1]["connections"]["DI"][0]
    found = drivers(module, enable_input) if isinstance(enable_input, int) else []
    if len(found) != 1 or found[0][1]["type"] != "LUT4" or not found[0][0].startswith(instance + "."):
        raise SmokeError(f"the enable flop of {instance}.above is not loaded by one LUT4 under {instance}")
    if len(loads(module, enable_input)) != 1:
        raise SmokeError(f"the LUT4 that loads the enable of {instance}.above drives other logic as well")
    return found[0][0]


def first_lut(design, instance):
    for name in sorted(design["modules"][TOP]["cells"]):
        if design["modules"][TOP]["cells"][name]["type"] == "LUT4" and name.startswith(instance + "."):
            return name
    raise SmokeError(f"no lookup table under {instance} in the netlist")


# the search's LUT follows the drain logic, any other instance takes its first LUT by name
FAULT_RULES = {"search.search": drain_pointer_enable}


def plant_fault(design, instance):
    name = FAULT_RULES.get(instance, first_lut)(design, instance)
    cell = design["modules"][TOP]["cells"][name]
    width = len(cell["parameters"]["INIT"])
    value = int(cell["parameters"]["INIT"], 2) ^ ((1 << width) - 1)
    cell["parameters"]["INIT"] = format(value, f"0{width}b")
    return name


def smoke(name=DEFAULT_CASE, offsets=21, synthesize=True, fault=None, log=print):
    json_path = synthesized(offsets, synthesize, log)
    design = read_netlist(json_path)
    if synthesized_offsets(design) != offsets:
        raise SmokeError(f"{json_path} was synthesized for {synthesized_offsets(design)} offsets")
    tag = "netlist"
    planted = None
    if fault:
        tag = "fault-" + re.sub(r"[^A-Za-z0-9]+", "_", fault).strip("_")
        planted = plant_fault(design, fault)
        (BUILD / f"{tag}-{offsets}").mkdir(parents=True, exist_ok=True)
        json_path = BUILD / f"{tag}-{offsets}" / f"{TOP}.json"
        json_path.write_text(json.dumps(design))
        log(f"smoke: the lookup table {planted} is inverted")

    began = time.time()
    folder = BUILD / f"{tag}-{offsets}"
    verilog = write_verilog(json_path, design, folder)
    share, _ = yosys_share()
    counts = cell_counts(design)
    models = cell_models(counts, share)
    for kind, model in models.items():
        where = model if isinstance(model, str) else model.relative_to(ROOT)
        log(f"smoke: {counts[kind]:6d} {kind:16s} {where}")
    netlist_time = time.time() - began

    with ThreadPoolExecutor(max_workers=1) as pool:
        reference = pool.submit(rtl_reference, name)
        binary, build_time = build(verilog, models, offsets, folder / "obj", log)
        result = run_case(name, binary, offsets, BUILD / f"{tag}-{name}", build_time + netlist_time)
        rtl_frames, problems, rtl_time = reference.result()
    result.wall["rtl"] = rtl_time

    if not problems:
        try:
            problems = frame_differences(frames_of(BUILD / f"{tag}-{name}"), rtl_frames)
        except harness.CaseError as error:
            problems = [str(error)]
        if not problems:
            result.lines.append(f"  {len(rtl_frames)} frames at the RTL's times and with its bytes")
    result.failures += problems
    key = (ROOT / "build" / "stamps" / f"synth-{offsets}.sha256").read_text().strip()
    result.lines.append(f"  netlist of sources {key[:16]}" + (f", {planted} inverted" if planted else ""))
    (BUILD / f"summary-{tag}-{name}.txt").write_text(result.summary() + "\n")
    return result, planted


def main():
    parser = argparse.ArgumentParser(description="Run a top-level case on the synthesized netlist.")
    parser.add_argument("case", nargs="?", default=DEFAULT_CASE)
    parser.add_argument("--offsets", type=int, default=21)
    parser.add_argument("--no-synth", action="store_true", help="fail on a missing or stale netlist")
    parser.add_argument("--fault", metavar="INSTANCE", help="invert a lookup table under INSTANCE (search.search)")
    args = parser.parse_args()
    try:
        result, _ = smoke(args.case, args.offsets, not args.no_synth, args.fault)
    except (SmokeError, harness.CaseError) as error:
        print(f"smoke: {error}", file=sys.stderr)
        return 1
    print(result.summary())
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
