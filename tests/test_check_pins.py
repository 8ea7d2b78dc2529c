import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/check_pins.py"
LPF = ROOT / "constraints/prach.lpf"
DOC = ROOT / "doc/pins.rst"
CASES = sorted((ROOT / "tests/cases/pins").glob("*.edit"))
BUILD = ROOT / "build/pins/test"

sys.path.insert(0, str(ROOT / "scripts"))
import check_pins  # noqa: E402


def run_checker(*args):
    command = [sys.executable, str(SCRIPT), *(str(a) for a in args)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def apply_edit(case):
    lines = LPF.read_text().splitlines()
    cursor = len(lines)
    expect = None
    for raw in case.read_text().splitlines():
        if not raw.strip() or raw.startswith("#"):
            continue
        if raw.startswith("expect: "):
            expect = raw[len("expect: "):]
        elif raw.startswith("- "):
            hits = [i for i, line in enumerate(lines) if line == raw[2:]]
            assert len(hits) == 1, f"{case.name}: '{raw[2:]}' found {len(hits)} times in {LPF.name}"
            cursor = hits[0]
            del lines[cursor]
        elif raw.startswith("+ "):
            lines.insert(cursor, raw[2:])
            cursor += 1
        else:
            pytest.fail(f"{case.name}: line does not parse: {raw}")
    assert expect, f"{case.name}: no expect line"
    path = BUILD / "cases" / f"{case.stem}.lpf"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path, expect


# good plan

def test_plan_passes():
    result = run_checker(LPF)
    assert result.returncode == 0, result.stderr
    assert f"passed, 107 ports on {check_pins.BALL_COUNT} balls" in result.stdout


def test_doc_tables_are_the_printed_tables():
    result = run_checker(LPF, "--rst")
    assert result.returncode == 0, result.stderr
    text = DOC.read_text()
    for table in result.stdout.strip().split("\n\n"):
        assert table in text, "doc/pins.rst tables differ from check_pins.py --rst"


def test_interface_needs_127_balls():
    ports = check_pins.interface_ports(ROOT / "doc/interface.rst")
    balls = sum(2 if p["differential"] else 1 for p in ports.values())
    assert balls == 127


# bad plans

def test_cases_cover_the_required_faults():
    names = {case.stem for case in CASES}
    for required in ("bank_overflow", "wrong_bank", "clock_off_pclk", "duplicate_ball",
                     "unparsed_line", "missing_port"):
        assert required in names


@pytest.mark.parametrize("case", CASES, ids=[c.stem for c in CASES])
def test_bad_plan_fails(case):
    path, expect = apply_edit(case)
    result = run_checker(path)
    assert result.returncode != 0, f"{case.name} passed the checker"
    assert "FAILED" in result.stderr
    assert expect in result.stderr, result.stderr


def test_missing_iodb_fails():
    result = run_checker(LPF, "--iodb", BUILD / "no_such_iodb.json")
    assert result.returncode != 0
    assert "Trellis iodb" in result.stderr and "not found" in result.stderr


def test_doc_row_differing_from_lpf_fails():
    text = DOC.read_text()
    row = next(line for line in text.splitlines() if line.startswith("``led[1]``"))
    changed = BUILD / "pins_changed.rst"
    changed.parent.mkdir(parents=True, exist_ok=True)
    changed.write_text(text.replace(row, row.replace(" E10 ", " E11 ")))
    result = run_checker(LPF, "--doc", changed)
    assert result.returncode != 0
    assert "pins_changed.rst: led[1] is" in result.stderr


def test_doc_without_port_table_fails():
    text = DOC.read_text()
    cut = BUILD / "pins_cut.rst"
    cut.parent.mkdir(parents=True, exist_ok=True)
    cut.write_text(text[:text.index("Port assignment")])
    result = run_checker(LPF, "--doc", cut)
    assert result.returncode != 0
    assert "no table with columns Port" in result.stderr


# nextpnr on a stub with every port

def stub_verilog(ports):
    groups = {}
    for spec in ports.values():
        groups.setdefault(spec["base"], []).append(spec)
    declarations, inputs, outputs, inouts, dedicated = [], [], [], [], []
    for base, specs in groups.items():
        direction = specs[0]["dir"]
        if specs[0]["dedicated"]:
            dedicated.append(base)
            continue
        width = len(specs)
        kind = {"in": "input", "out": "output", "inout": "inout"}[direction]
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"    {kind} wire {bits}{base}")
        {"input": inputs, "output": outputs, "inout": inouts}[kind].append((base, width))

    body = ["    reg sample = 1'b0;", "    reg enable = 1'b0;"]
    sources = ", ".join(name for name, _ in inputs + inouts)
    body.append(f"    always @(posedge ref_clk) sample <= ^{{{sources}}};")
    body.append("    always @(posedge ref_clk) enable <= ~enable;")
    for name, width in outputs:
        body.append(f"    assign {name} = {{{width}{{sample}}}};")
    for name, width in inouts:
        body.append(f"    assign {name} = enable ? {{{width}{{sample}}}} : {{{width}{{1'bz}}}};")
    if dedicated:
        body.append("    USRMCLK mclk (.USRMCLKI(sample), .USRMCLKTS(1'b0));")
    return "module pins_stub (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def place_stub(lpf, name):
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        assert shutil.which(tool), f"{tool} not found"
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    ports = check_pins.interface_ports(ROOT / "doc/interface.rst")
    (work / "pins_stub.v").write_text(stub_verilog(ports))
    subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
                    f"read_verilog {work / 'pins_stub.v'}; "
                    f"synth_ecp5 -top pins_stub -json {work / 'pins_stub.json'}"],
                   check=True, capture_output=True, timeout=300)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", str(work / "pins_stub.json"), "--lpf", str(lpf),
                             "--textcfg", str(work / "pins_stub.config"),
                             "--log", str(work / "nextpnr.log")],
                            capture_output=True, text=True, timeout=600)
    return work, result


def test_nextpnr_accepts_plan():
    work, result = place_stub(LPF, "stub")
    log = (work / "nextpnr.log").read_text()
    assert result.returncode == 0, log[-2000:]
    assert "Warning" not in log, [line for line in log.splitlines() if "Warning" in line]
    config = (work / "pins_stub.config").read_text()
    assert config.count("DIFFRESISTOR 100") == 20
    assert config.count("OPENDRAIN ON") == 1
    assert ".sysconfig CONFIG_IOVOLTAGE 3.3" in config
    packed = subprocess.run(["ecppack", str(work / "pins_stub.config"), str(work / "pins_stub.bit")],
                            capture_output=True, text=True, timeout=300)
    assert packed.returncode == 0, packed.stderr


def test_nextpnr_rejects_unplaced_port():
    path, _ = apply_edit(ROOT / "tests/cases/pins/missing_port.edit")
    work, result = place_stub(path, "stub_missing_port")
    assert result.returncode != 0
    assert "'spi_miso' is unconstrained" in (work / "nextpnr.log").read_text()
