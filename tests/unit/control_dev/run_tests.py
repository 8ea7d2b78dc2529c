#!/usr/bin/env python3
"""Build the control testbench in Verilator and run its scenarios; every one must report a pass."""
import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = [
    "rtl/spi_slave.v", "rtl/regfile.v", "rtl/occasion_ctrl.v", "rtl/occasion_numbering.v",
    "rtl/occasion_check.v", "rtl/occasion_replay.v", "rtl/modinv839.v",
    "tests/unit/control_dev/control_block.v",
]
SCENARIOS = ["registers", "resets", "accept", "reject", "settling", "transition", "relock", "relock_phase", "late_arm",
             "records", "record_rule", "retune"]
CONFIGURATIONS = {
    "offsets21": {"OFFSETS": 21, "SETTLE_OVERRIDE": 0, "tests": SCENARIOS},
    "offsets23": {"OFFSETS": 23, "SETTLE_OVERRIDE": 0, "tests": ["reject", "record_rule", "settling", "accept", "transition"]},
    "settle300": {"OFFSETS": 21, "SETTLE_OVERRIDE": 300, "tests": ["settling"]},
}


def build(name, config, build_root):
    target = os.path.join(build_root, name)
    os.makedirs(target, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Irtl/generated", "-Itests/unit/control_dev", "--top-module", "tb_control",
        f"-GOFFSETS={config['OFFSETS']}", f"-GSETTLE_OVERRIDE={config['SETTLE_OVERRIDE']}",
        "-Mdir", target, "-o", "tb", "-j", "8", "--output-split", "4000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "tests/unit/control_dev/tb_control.sv",
    ] + RTL
    with open(os.path.join(target, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(target, "tb")
    return result.returncode == 0 and os.path.exists(binary), binary


def run(binary, test, log_path):
    try:
        result = subprocess.run([binary, f"+test={test}"], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESULT ")]
    if result.returncode != 0:
        return False, f"exit code {result.returncode}"
    if len(lines) != 1:
        return False, "no result line"
    return lines[0].startswith(f"RESULT PASS {test} "), lines[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl-control", "sim"))
    parser.add_argument("--only", nargs="*", help="configurations to run")
    args = parser.parse_args()

    names = args.only if args.only else list(CONFIGURATIONS)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        builds = {name: pool.submit(build, name, CONFIGURATIONS[name], args.build) for name in names}
        runs = []
        for name in names:
            built, binary = builds[name].result()
            if not built:
                print(f"FAIL {name} build, see {os.path.join(args.build, name, 'build.log')}")
                failures += 1
                continue
            for test in CONFIGURATIONS[name]["tests"]:
                log_path = os.path.join(args.build, name, f"{test}.log")
                runs.append((name, test, pool.submit(run, binary, test, log_path)))
        for name, test, future in runs:
            passed, detail = future.result()
            failures += 0 if passed else 1
            print(f"{'PASS' if passed else 'FAIL'} {name} {test}: {detail}")
    print("RESULT", "PASS" if failures == 0 else f"FAIL {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
