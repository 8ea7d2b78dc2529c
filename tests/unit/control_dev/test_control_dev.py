"""Register port, register file and occasion control: lint, inverse table, spacing model, testbench."""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "rtl-control")
RTL = [
    "rtl/spi_slave.v", "rtl/regfile.v", "rtl/occasion_ctrl.v", "rtl/occasion_numbering.v",
    "rtl/occasion_check.v", "rtl/occasion_replay.v", "rtl/modinv839.v",
]


def run(command, timeout):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def test_lint():
    code, output = run(["verilator", "--lint-only", "-Wall", "-Irtl/generated", "--top-module", "control_block"]
                       + RTL + ["tests/unit/control_dev/control_block.v"], 300)
    assert code == 0, output


def test_modinv():
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "modinv.vvp")
    code, output = run(["iverilog", "-g2012", "-o", binary, "tests/unit/control_dev/tb_modinv.v",
                        "rtl/modinv839.v"], 120)
    assert code == 0, output
    code, output = run(["vvp", "-n", binary], 300)
    assert code == 0 and "RESULT PASS modinv" in output, output


def test_spacing_model():
    code, output = run([sys.executable, "tests/unit/control_dev/spacing_model.py"], 600)
    assert code == 0 and "RESULT PASS" in output, output


def test_scenarios():
    code, output = run([sys.executable, "tests/unit/control_dev/run_tests.py"], 3600)
    assert code == 0 and "RESULT PASS" in output, output
