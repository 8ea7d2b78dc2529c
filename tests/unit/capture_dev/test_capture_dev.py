import os
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "capture" / "bench"

RTL_FILES = ["capture.v", "capture_feed.v", "capture_store.v", "capture_writer.v", "capture_slot.v",
             "readout_reader.v", "readout_command.v", "readout_tx.v",
             "async_fifo.v", "cdc_handshake.v", "sync_bits.v", "reset_sync.v"]
BENCH = [HERE / "tb_capture.sv", HERE / "ctrl_standin.sv"]

# simulated time limit of each scenario in us, about twice what it takes
SCENARIOS = {"capture": 2000, "readout": 40000, "overwritten": 18000, "freeze": 18000, "rate": 30000,
             "reset_dsp": 15000, "reset_sdram": 21000, "reset_eth": 6000}

# planted faults: file, original line, planted line, scenario that must fail
MUTANTS = {
    "zero_header_while_numbered": (
        "capture_feed.v", "wire zero_header = ms_tick && !numbered[g];",
        "wire zero_header = ms_tick;", "capture"),
    "row_bank": (
        "capture_writer.v", "assign burst_bank  = row_index[1:0];",
        "assign burst_bank  = row_index[2:1];", "capture"),
    "high_half_offset": (
        "readout_reader.v",
        "wire [9:0]  location = {time_index, stream[1:0]} + (stream[2] ? high_base : 10'd0);",
        "wire [9:0]  location = {time_index, stream[1:0]};", "readout"),
    "complete_bit_ignored": (
        "readout_reader.v", "wire        tag_wrong = tag_clash || tag_data != {1'b1, block};",
        "wire        tag_wrong = tag_clash || tag_data[31:0] != block;", "overwritten"),
    "bucket_gain_fast": (
        "readout_tx.v", "wire        gain = tick == 3'd4;",
        "wire        gain = tick == 3'd3;", "rate"),
    "cut_rest_kept": (
        "readout_tx.v",
        "wire        stale = !offered && head_here && head_words != 9'd0 && word_here && !word_matches;",
        "wire        stale = 1'b0;", "reset_eth"),
    "descriptor_taken_at_offer": (
        "readout_tx.v", "assign head_drop = !paused && (spare_copy || (beat && first_beat));",
        "assign head_drop = !paused && (spare_copy || offer);", "reset_eth"),
    "three_descriptor_copies": (
        "readout_reader.v", "localparam [2:0] LAST_COPY = 3'd4;",
        "localparam [2:0] LAST_COPY = 3'd2;", "rate"),
    "freeze_ignored": (
        "capture_store.v", "wire        capture_run  = enabled && !freeze;",
        "wire        capture_run  = enabled;", "freeze"),
    "no_tag_sweep": (
        "capture_store.v",
        "wire        tag_enable  = !rst && (!swept || tag_taken0 || tag_taken1);",
        "wire        tag_enable  = !rst && (tag_taken0 || tag_taken1);", "reset_sdram"),
    "cut_not_reported": (
        "readout_command.v", "if (readout_busy && !request_due) begin",
        "if (1'b0) begin", "reset_sdram"),
    "orphan_done_reported": (
        "capture_store.v", "if (!orphan)\n                    done_due <= 1'b1;",
        "done_due <= 1'b1;", "reset_dsp"),
    "request_during_readout_queued": (
        "readout_command.v", "if (readout_req && !readout_busy) begin",
        "if (readout_req) begin", "readout"),
    "freeze_held_during_readout": (
        "readout_command.v", "freeze <= capture_freeze;",
        "if (!readout_busy) freeze <= capture_freeze;", "freeze"),
    "read_chosen_during_burst": (
        "capture_store.v", "assign pick_read = !request && port_idle && read_ready && !wants0 && !wants1;",
        "assign pick_read = free && read_ready && !wants0 && !wants1;", "rate"),
}


def require(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        pytest.fail(f"{', '.join(missing)} not installed")


def build(folder, rtl, optimize):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_capture", "-Mdir", str(folder / "obj"), "-o", "tb_capture"]
    if not optimize:
        command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in BENCH] + [str(rtl / name) for name in RTL_FILES]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return folder / "obj" / "tb_capture"


def simulate(binary, scenario, folder):
    if binary is None:
        return None, "build failed"
    result = subprocess.run([str(binary), f"+test={scenario}", f"+limit={SCENARIOS[scenario]}"],
                            capture_output=True, text=True, timeout=1800, cwd=folder)
    output = result.stdout + result.stderr
    (folder / f"{scenario}.log").write_text(output)
    return result.returncode, output


def verdict(output, scenario):
    lines = output.splitlines()
    passed = [line for line in lines if line.strip() == f"PASS tb_capture {scenario}"]
    failed = [line for line in lines if line.startswith("FAIL")]
    return passed, failed


def workers():
    return max(1, min(8, (os.cpu_count() or 2) // 2))


@pytest.fixture(scope="module")
def scenario_runs():
    require("verilator")
    folder = BUILD / "verilator"
    binary = build(folder, ROOT / "rtl", optimize=True)
    with ThreadPoolExecutor(workers()) as pool:
        runs = dict(zip(SCENARIOS, pool.map(lambda name: simulate(binary, name, folder), SCENARIOS)))
    return runs


@pytest.fixture(scope="module")
def mutant_runs():
    require("verilator")

    def run(name):
        source, original, planted, scenario = MUTANTS[name]
        folder = BUILD / f"mutant_{name}"
        rtl = folder / "rtl"
        rtl.mkdir(parents=True, exist_ok=True)
        for file in RTL_FILES:
            text = (ROOT / "rtl" / file).read_text()
            if file == source:
                if text.count(original) != 1:
                    return scenario, None, f"line of {name} not found once in {source}"
                text = text.replace(original, planted)
            (rtl / file).write_text(text)
        binary = build(folder, rtl, optimize=False)
        code, output = simulate(binary, scenario, folder)
        return scenario, code, output

    with ThreadPoolExecutor(workers()) as pool:
        return dict(zip(MUTANTS, pool.map(run, MUTANTS)))


def test_lint():
    require("verilator")
    result = subprocess.run(["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "-Wno-PINCONNECTEMPTY",
                             "-Wno-SYNCASYNCNET", "--top-module", "capture"]
                            + [str(ROOT / "rtl" / name) for name in RTL_FILES],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("scenario", SCENARIOS)
def test_scenario(scenario_runs, scenario):
    code, output = scenario_runs[scenario]
    assert code is not None, output
    passed, failed = verdict(output, scenario)
    assert code == 0, output[-3000:]
    assert not failed, "\n".join(failed[:20])
    assert len(passed) == 1, output[-3000:]


def test_four_state():
    # unknown control outputs after a reset only show in a four-state simulator
    require("iverilog", "vvp")
    folder = BUILD / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "tb_capture.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_capture"]
                   + [str(path) for path in BENCH] + [str(ROOT / "rtl" / name) for name in RTL_FILES],
                   check=True, timeout=300)
    result = subprocess.run(["vvp", "-n", str(binary), "+test=capture", f"+limit={SCENARIOS['capture']}"],
                            capture_output=True, text=True, timeout=1800)
    (folder / "capture.log").write_text(result.stdout + result.stderr)
    passed, failed = verdict(result.stdout, "capture")
    assert result.returncode == 0 and not failed and len(passed) == 1, result.stdout[-3000:]


@pytest.mark.parametrize("mutant", MUTANTS)
def test_planted_fault_is_caught(mutant_runs, mutant):
    scenario, code, output = mutant_runs[mutant]
    assert code is not None, output
    passed, failed = verdict(output, scenario)
    assert failed and not passed, f"{mutant} was not caught by {scenario}:\n{output[-3000:]}"
