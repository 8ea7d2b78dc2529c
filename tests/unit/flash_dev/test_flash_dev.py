import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "flash" / "unit"
BRIDGE = ROOT / "rtl" / "flash_bridge.v"
SUPPORT = [ROOT / "rtl" / "crc32_d8.v"]
BENCH = [HERE / "tb_flash_bridge.sv", HERE / "flash_stub.sv"]
RUN_TIMEOUT = 300

# planted faults, each found by its text exactly once, each of which the bench must report
MUTANTS = {
    "page_check_dropped": ("program_ok <= length_ok && in_slot && in_page;",
                           "program_ok <= length_ok && in_slot;"),
    "slot_check_dropped": ("program_ok <= length_ok && in_slot && in_page;",
                           "program_ok <= length_ok && in_page;"),
    "any_sector_erased": ("erase_ok   <= sector_in_slot;", "erase_ok   <= 1'b1;"),
    "reset_waits_for_clock": ("assign flash_cs_n = cs_n_q | rst;", "assign flash_cs_n = cs_n_q;"),
    "busy_refusal_uncounted": ("wire refuse = request && (busy || !allowed);", "wire refuse = request && !allowed;"),
    "short_deselect": ("if (quiet == 4'd8) begin", "if (quiet >= 4'd2) begin"),
    "byte_lanes_swapped": ("buffer_we    = 4'b1000 >> rx_index[1:0];", "buffer_we    = 4'b0001 << rx_index[1:0];"),
    "crc_not_inverted": ("crc_result <= ~crc;", "crc_result <= crc;"),
    "buffer_open_while_busy": ("wire        host_write = write_strobe && write_area && !busy;",
                               "wire        host_write = write_strobe && write_area;"),
    "zero_length_crc": ("crc_ok     <= crc_length != 24'd0;", "crc_ok     <= 1'b1;"),
}


def run_bench(name, bridge):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp is not installed")
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "tb_flash_bridge"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), *map(str, BENCH), str(bridge),
                    *map(str, SUPPORT)], check=True)
    result = subprocess.run(["vvp", "-n", str(binary)], cwd=folder, capture_output=True, text=True,
                            timeout=RUN_TIMEOUT)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    passed = [line for line in lines if line.startswith("PASS tb_flash_bridge")]
    failed = [line for line in lines if line.startswith("FAIL")]
    return result.returncode, passed, failed, result.stdout


def test_bridge():
    code, passed, failed, stdout = run_bench("bridge", BRIDGE)
    assert code == 0, stdout
    assert not failed, "\n".join(failed)
    assert len(passed) == 1, stdout


@pytest.mark.parametrize("mutant", MUTANTS)
def test_planted_fault_is_caught(mutant):
    original, planted = MUTANTS[mutant]
    text = BRIDGE.read_text()
    assert text.count(original) == 1, f"line for {mutant} not found in {BRIDGE.name}"
    folder = BUILD / f"mutant_{mutant}"
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / BRIDGE.name
    mutated.write_text(text.replace(original, planted))
    code, passed, failed, stdout = run_bench(f"mutant_{mutant}", mutated)
    assert code == 0, stdout
    assert failed and not passed, f"{mutant} was not caught"
