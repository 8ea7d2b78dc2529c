"""Build and run the engine development testbenches with Icarus Verilog."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import cases
import reference

HERE = Path(__file__).resolve().parent
REPO = cases.REPO
RTL = REPO / "rtl"
BUILD = Path(os.environ.get("ENGINE_DEV_BUILD", REPO / "build" / "rtl-engine"))
ROOTS = [1, 129, 700, 838]


def fft_sources(fft):
    # the engine instantiates the multiplier itself, so it comes with either core
    multipliers = [RTL / "multiplier.v", RTL.parent / "sim" / "primitives" / "MULT18X18D.v"]
    if fft == "standin":
        return [HERE / "fft_standin.v"] + multipliers
    core = RTL / "fft_r22sdf.v"
    if not core.exists():
        raise FileNotFoundError(f"{core} does not exist")
    return sorted(RTL.glob("fft_*.v")) + multipliers


def run(command, folder):
    print("+", " ".join(str(c) for c in command), flush=True)
    result = subprocess.run(command, cwd=folder)
    if result.returncode:
        raise RuntimeError(f"{command[0]} failed with status {result.returncode}")


def simulate(folder, top, sources, parameters=(), plusargs=()):
    command = ["iverilog", "-g2012", "-o", "tb", "-s", top, "-I", str(folder)]
    command += [f"-P{top}.{name}={value}" for name, value in parameters]
    run(command + [str(s) for s in sources], folder)
    run(["vvp", "-n", "tb"] + list(plusargs), folder)


def lint():
    """verilator -Wall on the three modules with the transform core, both grids."""
    sources = [RTL / "root_gen.v", RTL / "corr_engine.v", RTL / "engine_array.v"] + fft_sources("rtl")
    status = 0
    for top, parameters in [("root_gen", []), ("corr_engine", ["-GENGINE=3", "-GOFFSETS=23"]),
                            ("engine_array", ["-GOFFSETS=21"]), ("engine_array", ["-GOFFSETS=23"])]:
        command = (["verilator", "--lint-only", "-Wall", f"-I{RTL / 'generated'}", "--top-module", top]
                   + parameters + [str(s) for s in sources])
        result = subprocess.run(command, capture_output=True, text=True)
        print(f"lint {top} {' '.join(parameters)}: status {result.returncode}")
        if result.returncode:
            print(result.stderr[-3000:])
            status = 1
    return status


def test_root_gen(seed=1):
    folder = BUILD / "root_gen"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "roots.txt").write_text(" ".join(str(reference.modular_inverse(u)) for u in ROOTS))
    simulate(folder, "tb_root_gen", [HERE / "tb_root_gen.v", RTL / "root_gen.v"],
             plusargs=[f"+seed={seed}"])
    return subprocess.run([sys.executable, str(HERE / "check_root_gen.py"), "root_gen.out",
                           "--roots"] + [str(u) for u in ROOTS], cwd=folder).returncode


def test_engine(engine=0, offsets=21, fft="standin", seed=1):
    folder = BUILD / f"engine_e{engine}_o{offsets}_{fft}"
    case = cases.engine_case(seed, offsets)
    cases.write_case(folder, case)
    sources = [HERE / "tb_engine.v", RTL / "corr_engine.v", RTL / "root_gen.v"] + fft_sources(fft)
    simulate(folder, "tb_engine", sources, [("ENGINE", engine), ("OFFSETS", offsets), ("SETS", len(case["sets"]))],
             [f"+seed={seed}"])
    return subprocess.run([sys.executable, str(HERE / "check_engine.py"), str(folder),
                           "--engines", str(engine)]).returncode


def test_array(offsets=21, fft="standin", seed=1, short=False):
    folder = BUILD / f"array_o{offsets}_{fft}{'_short' if short else ''}"
    case = cases.array_case(seed, offsets, short)
    cases.write_case(folder, case)
    sources = ([HERE / "tb_array.v", RTL / "engine_array.v", RTL / "corr_engine.v",
                RTL / "root_gen.v"] + fft_sources(fft))
    simulate(folder, "tb_array", sources, [("OFFSETS", offsets), ("SETS", len(case["sets"]))],
             [f"+seed={seed}"])
    return subprocess.run([sys.executable, str(HERE / "check_array.py"), str(folder)]).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=["lint", "root_gen", "engine", "array"])
    parser.add_argument("--engine", type=int, default=0)
    parser.add_argument("--offsets", type=int, default=21)
    parser.add_argument("--fft", choices=["standin", "rtl"], default="standin")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--short", action="store_true")
    args = parser.parse_args()
    if args.test == "lint":
        return lint()
    if args.test == "root_gen":
        return test_root_gen(args.seed)
    if args.test == "engine":
        return test_engine(args.engine, args.offsets, args.fft, args.seed)
    return test_array(args.offsets, args.fft, args.seed, args.short)


if __name__ == "__main__":
    sys.exit(main())
