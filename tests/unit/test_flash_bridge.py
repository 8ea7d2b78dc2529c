import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

import icarus_run

ROOT = Path(__file__).resolve().parents[2]
BENCH_DIR = Path(__file__).resolve().parent / "flash"
BENCH = BENCH_DIR / "tb_flash_bridge.sv"
MODEL_BENCH = BENCH_DIR / "tb_flash_model.sv"
MODEL = ROOT / "tests" / "models" / "flash_model.sv"
BUILD = ROOT / "build" / "periph-test" / "flash"
BRIDGE = ROOT / "rtl" / "flash_bridge.v"
LIBRARIES = [ROOT / "rtl", ROOT / "sim" / "primitives"]
RUN_TIMEOUT = 150

CASES = ("reset_values", "read", "write_enable_and_status", "program", "erase", "refusals_layout",
         "refusals_rules", "busy_refusal", "crc", "reset_mid_program", "reset_mid_erase", "read_after_reset",
         "final")
MODEL_CASES = ("program_and_read", "write_enable_needed", "page_wrap", "cut_program", "erase",
               "protection_and_chip_erase", "setup_violation", "hold_violation", "clock_high_at_select",
               "short_deselect", "fast_clock")
CRC_RUNS = 6

# planted faults: each line is found by its text and must occur exactly once
FAULTS = {
    "program_past_the_slot": [
        ("last_byte <= {1'b0, SLOT_LAST};", "last_byte <= 25'h0FFFFFF;"),
    ],
    "erase_anywhere": [
        ("erase_ok   <= sector_in_slot;", "erase_ok   <= 1'b1;"),
    ],
    "page_crossing_allowed": [
        ("program_ok <= length_ok && in_slot && in_page;", "program_ok <= length_ok && in_slot;"),
    ],
    "length_257_allowed": [
        ("length != 9'd0 && length <= 9'd256;", "length != 9'd0 && length <= 9'd257;"),
    ],
    "other_opcodes_pass": [
        ("default:         opcode_rule = RULE_NONE;", "default:         opcode_rule = RULE_FREE;"),
    ],
    "refusal_not_counted": [
        ("refused_count <= refused_count + 32'd1;", "refused_count <= refused_count;"),
    ],
    "crc_not_inverted": [
        ("crc_result <= ~crc;", "crc_result <= crc;"),
    ],
    "select_waits_for_clock": [
        ("assign flash_cs_n = cs_n_q | rst;", "assign flash_cs_n = cs_n_q;"),
    ],
    "short_deselect": [
        ("if (quiet == 4'd8) begin", "if (quiet >= 4'd5) begin"),
    ],
    "mosi_moves_at_rising_edge": [
        ("if (phase == 3'd0)\n                        mosi_q <= shift[7];",
         "if (phase == 3'd3)\n                        mosi_q <= shift[7];"),
    ],
    "data_written_while_busy": [
        ("wire        host_write = write_strobe && write_area && !busy;",
         "wire        host_write = write_strobe && write_area;"),
    ],
}


# build and run

def build(folder, top, sources, includes=()):
    return icarus_run.build(folder, top, sources, includes, LIBRARIES)


def simulate(image, arguments=()):
    return icarus_run.simulate(image, RUN_TIMEOUT, arguments)


def build_and_run(folder, top, sources, includes=(), arguments=()):
    problem, image = build(folder, top, sources, includes)
    if problem:
        return problem, None
    problem, text = simulate(image, arguments)
    if problem:
        return problem, None
    try:
        return None, parse(text, str(image.parent / "bench.log"))
    except ValueError as error:
        return str(error), None


# log

class Run:
    def __init__(self):
        self.cases = []
        self.errors = {}
        self.measures = {}
        self.crcs = []
        self.end_errors = None


def parse(text, name):
    """Model bench errors carry no time or case and are filed under "model"."""
    run = Run()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        where = f"{name}:{number}"
        if run.end_errors is not None:
            raise ValueError(f"{where}: line after END: {line!r}")
        try:
            if fields[0] == "CASE" and len(fields) == 2:
                run.cases.append(fields[1])
            elif fields[0] == "ERROR" and len(fields) >= 4 and fields[1].replace(".", "", 1).isdigit():
                run.errors.setdefault(fields[2], []).append(" ".join(fields[3:]))
            elif fields[0] == "ERROR" and len(fields) >= 2 and not fields[1][0].isdigit():
                run.errors.setdefault("model", []).append(" ".join(fields[1:]))
            elif fields[0] == "MEASURE" and len(fields) == 3:
                run.measures[fields[1]] = float(fields[2])
            elif fields[0] == "CRC" and len(fields) == 5:
                address, length, result = int(fields[1], 16), int(fields[2]), int(fields[3], 16)
                data = bytes.fromhex(fields[4])
                if len(data) != length:
                    raise ValueError
                run.crcs.append((address, length, result, data))
            elif fields[0] == "END" and fields[1] == "errors" and len(fields) == 3:
                run.end_errors = int(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{where}: unparsed log line {line[:120]!r}") from None
    if run.end_errors is None:
        raise ValueError(f"{name}: log ends without END")
    return run


def case_problems(run, case, cases):
    problems = []
    total = sum(len(messages) for messages in run.errors.values())
    if run.end_errors != total:
        problems.append(f"END reports {run.end_errors} errors, the log holds {total}")
    if case not in run.cases:
        problems.append(f"case {case} did not run")
    for name in run.errors:
        if name not in cases:
            problems += [f"{name}: {message}" for message in run.errors[name]]
    problems += run.errors.get(case, [])
    return problems


def crc_problems(run):
    problems = []
    if len(run.crcs) != CRC_RUNS:
        problems.append(f"{len(run.crcs)} CRC runs logged, expected {CRC_RUNS}")
    for address, length, result, data in run.crcs:
        if result != zlib.crc32(data):
            problems.append(f"CRC of {length} bytes from {address:06x}: {result:08x}, zlib.crc32 gives "
                            f"{zlib.crc32(data):08x}")
    return problems


def run_problems(run):
    problems = crc_problems(run)
    for case in CASES:
        problems += case_problems(run, case, CASES)
    return sorted(set(problems))


# real design

@pytest.fixture(scope="module")
def bench_run():
    return build_and_run(BUILD / "design", "tb_flash_bridge", [BENCH, MODEL, BRIDGE], includes=[BENCH_DIR])


@pytest.mark.parametrize("case", CASES)
def test_bridge_case(bench_run, case):
    problem, run = bench_run
    assert problem is None, problem
    problems = case_problems(run, case, CASES)
    assert not problems, "\n".join(problems)


def test_crc_equals_zlib(bench_run):
    problem, run = bench_run
    assert problem is None, problem
    problems = crc_problems(run)
    assert not problems, "\n".join(problems)


# the bench check on access spacing fires on a read straight after a write

@pytest.fixture(scope="module")
def close_access_run():
    return build_and_run(BUILD / "close_access", "tb_flash_bridge", [BENCH, MODEL, BRIDGE],
                         includes=[BENCH_DIR], arguments=["+close_access"])


def test_access_after_write_reported(close_access_run):
    problem, run = close_access_run
    assert problem is None, problem
    assert "close_access" in run.cases
    assert any("cycles after a write" in message for message in run.errors.get("close_access", [])), run.errors


# flash model on its own: every check it makes is seen to fire

@pytest.fixture(scope="module")
def model_run():
    return build_and_run(BUILD / "model", "tb_flash_model", [MODEL_BENCH, MODEL])


def model_problems(run):
    problems = list(run.errors.get("model", []))
    if run.end_errors != len(problems):
        problems.append(f"END reports {run.end_errors} errors, the log holds {len(problems)}")
    missing = [case for case in MODEL_CASES if case not in run.cases]
    if missing:
        problems.append(f"cases not run: {missing}")
    return problems


def test_flash_model_behaves_as_the_part(model_run):
    problem, run = model_run
    assert problem is None, problem
    problems = model_problems(run)
    assert not problems, "\n".join(problems)


# planted faults

def plant(fault):
    text = BRIDGE.read_text()
    for old, new in FAULTS[fault]:
        count = text.count(old)
        if count != 1:
            return f"{fault}: line {old!r} found {count} times in {BRIDGE}", None
        text = text.replace(old, new)
    folder = BUILD / "faults" / fault
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / BRIDGE.name
    copy.write_text(text)
    return None, copy


def run_fault(fault):
    problem, copy = plant(fault)
    if problem:
        return problem, None
    return build_and_run(BUILD / "faults" / fault, "tb_flash_bridge", [BENCH, MODEL, copy], includes=[BENCH_DIR])


@pytest.fixture(scope="module")
def fault_runs():
    with ThreadPoolExecutor(8) as pool:
        jobs = {fault: pool.submit(run_fault, fault) for fault in FAULTS}
        return {fault: job.result() for fault, job in jobs.items()}


@pytest.mark.parametrize("fault", FAULTS)
def test_planted_fault_caught(fault_runs, bench_run, fault):
    problem, run = fault_runs[fault]
    assert problem is None, f"{fault} did not run to completion: {problem}"
    problems = run_problems(run)

    # a failure the design itself shows does not count as catching the fault
    problem, design = bench_run
    assert problem is None, problem
    new = [item for item in problems if item not in run_problems(design)]
    assert new, f"{fault} passed the bench"


def test_log_parser_rejects_bad_logs():
    good = "CASE crc\nCRC 800003 2 b6cc4292 0102\nEND errors 0\n"
    run = parse(good, "good")
    assert run.crcs == [(0x800003, 2, 0xB6CC4292, b"\x01\x02")]
    assert crc_problems(run) == [f"1 CRC runs logged, expected {CRC_RUNS}"]
    assert any("zlib" in item for item in crc_problems(parse(good.replace("b6cc4292", "b6cc4293"), "bad")))
    for text in ("CASE crc\n", "CRC 800003 3 b6cc4292 0102\nEND errors 0\n", "NOTE x\nEND errors 0\n",
                 "END errors 0\nCASE crc\n", "CRC 800003 2 zz 0102\nEND errors 0\n"):
        with pytest.raises(ValueError):
            parse(text, "bad")
    failed = parse("CASE read\nERROR 7.5 read 3 of 200 bytes wrong\nEND errors 1\n", "failed")
    assert case_problems(failed, "read", CASES) == ["3 of 200 bytes wrong"]
    model = parse("CASE erase\nERROR byte after erase 0, expected 255\nEND errors 1\n", "model")
    assert model_problems(model)
