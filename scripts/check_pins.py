#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
BALL_COUNT = 127

# frozen bank plan
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 7: "2.5", 8: "3.3"}
BANK_PORTS = {
    7: ["link_a_fclk", "link_a_frame", "link_a_data"],
    2: ["link_b_fclk", "link_b_frame", "link_b_data"],
    1: ["sdram_dq", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd",
        "rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd"],
    8: ["flash_cs_n", "flash_mosi", "flash_miso", "flash_clk"],
}
DEFAULT_BANK = 0

# balls that a port must take, by iodb function
REQUIRED_FUNCTION = {
    "link_a_fclk": "PCLKT7_0",
    "link_b_fclk": "PCLKT2_0",
    "ref_clk": "ULC_GPLL1T_IN",
    "rgmii_rxc": "PCLKT1_0",
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
}

CLOCKS = {"link_a_fclk": 245.76, "link_b_fclk": 245.76, "ref_clk": 25.0, "rgmii_rxc": 125.0}

STANDARDS = {
    "LVDS25": ("LVDS", "2.5"),
    "LVCMOS33": ("LVCMOS33", "3.3"),
}
DIFFERENTIAL_BANKS = {2, 3, 6, 7}
CONFLICTING_FUNCTION = re.compile(r"GPLL\d[TC]_IN|VREF")

SETTINGS = {
    "LVDS": {"DIFFRESISTOR": {"100"}},
    "LVCMOS33": {
        "DRIVE": {"4", "8", "12", "16"},
        "SLEWRATE": {"SLOW", "FAST"},
        "PULLMODE": {"UP", "DOWN", "NONE"},
        "OPENDRAIN": {"ON", "OFF"},
    },
}
OUTPUT_SETTINGS = {"DRIVE", "SLEWRATE", "OPENDRAIN"}
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}


class PlanError(Exception):
    pass


def simple_tables(text):
    lines = text.splitlines()
    tables = []
    i = 0
    while i < len(lines):
        if not re.fullmatch(r"=+( +=+)+ *", lines[i]):
            i += 1
            continue
        border = lines[i]
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
        borders = [i]
        j = i + 1
        while j < len(lines) and len(borders) < 3:
            if lines[j].strip() and re.fullmatch(r"=+( +=+)+ *", lines[j]):
                borders.append(j)
            elif not lines[j].strip():
                break
            j += 1
        if len(borders) < 3:
            i = j
            continue

        def cells(line):
            out = []
            for k, (start, end) in enumerate(spans):
                stop = spans[k + 1][0] if k + 1 < len(spans) else len(line)
                out.append(line[start:stop].strip())
            return out

        header = cells(lines[borders[0] + 1])
        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            if not line.strip():
                continue
            row = cells(line)
            if row[0] == "" and rows:
                rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((header, rows))
        i = borders[2] + 1
    return tables


def find_table(text, first_columns, where):
    for header, rows in simple_tables(text):
        if header[:len(first_columns)] == first_columns:
            return header, rows
    raise PlanError(f"{where}: no table with columns {', '.join(first_columns)}")


def literal(cell):
    return cell.replace("``", "").strip()


def interface_ports(path):
    if not path.is_file():
        raise PlanError(f"interface description {path} not found")
    header, rows = find_table(path.read_text(), ["Port", "Width", "Dir", "Standard"], path)
    ports = {}
    for row in rows:
        name, width, direction, standard, function = (literal(c) for c in row[:5])
        differential = standard.startswith("LVDS")
        base = name
        if not re.fullmatch(r"[a-z][a-z0-9_]*", base) or not width.isdigit():
            raise PlanError(f"{path}: port row '{' '.join(row)}' does not parse")
        names = [base] if int(width) == 1 else [f"{base}[{i}]" for i in range(int(width))]
        for port in names:
            ports[port] = {
                "base": base,
                "dir": direction,
                "standard": standard,
                "differential": differential,
                "open_drain": "open drain" in function,
                "dedicated": standard.startswith("("),
            }
    return ports


def load_iodb(path):
    if not path.is_file():
        raise PlanError(f"Trellis iodb {path} not found")
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"{path}: no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    width = max(m["col"] for m in data["pio_metadata"])
    height = max(m["row"] for m in data["pio_metadata"])
    balls = {}
    for ball, place in data["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        if key not in metadata:
            raise PlanError(f"{path}: ball {ball} has no PIO metadata")
        meta = metadata[key]
        if place["row"] == 0:
            side = "top"
        elif place["row"] == height:
            side = "bottom"
        elif place["col"] == 0:
            side = "left"
        elif place["col"] == width:
            side = "right"
        else:
            raise PlanError(f"{path}: ball {ball} is on no edge")
        balls[ball] = {
            "row": place["row"],
            "col": place["col"],
            "pio": place["pio"],
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "side": side,
            "site": f"R{place['row']}C{place['col']}{place['pio']}",
        }
    return balls


STATEMENTS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;')),
    ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHz\s*;')),
    ("sysconfig", re.compile(r'SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;')),
]


def parse_lpf(path):
    if not path.is_file():
        raise PlanError(f"constraint file {path} not found")
    plan = {"locate": {}, "iobuf": {}, "frequency": {}, "sysconfig": {}}
    errors = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = re.split(r"#|//", raw, maxsplit=1)[0].strip()
        if not line:
            continue
        where = f"{path.name}:{number}"
        for kind, pattern in STATEMENTS:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            errors.append(f"{where}: line does not parse: {raw.strip()}")
            continue

        if kind == "sysconfig":
            for item in match.group(1).split():
                key, value = item.split("=")
                if key not in SYSCONFIG_KEYS:
                    errors.append(f"{where}: SYSCONFIG {key} is not a key that nextpnr-ecp5 knows")
                plan["sysconfig"][key] = value
            continue

        port = match.group(1)
        if port in plan[kind]:
            errors.append(f"{where}: second {kind.upper()} for {port}")
            continue
        if kind == "locate":
            plan["locate"][port] = match.group(2)
        elif kind == "frequency":
            plan["frequency"][port] = float(match.group(2))
        else:
            settings = {}
            for item in match.group(2).split():
                key, value = item.split("=")
                if key in settings:
                    errors.append(f"{where}: {key} given twice for {port}")
                settings[key] = value
            plan["iobuf"][port] = settings
    return plan, errors


def planned_bank(base):
    for bank, bases in BANK_PORTS.items():
        if base in bases:
            return bank
    return DEFAULT_BANK


def complement_of(ball, balls, by_site):
    info = balls[ball]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return by_site.get((info["row"], info["col"], other))


def check(plan, ports, balls):
    errors = []
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    used = {}
    rows = {}

    # ports against the interface
    for port in plan["locate"]:
        if port not in ports:
            errors.append(f"LOCATE for {port}, which is not a port of the interface")
    for port in plan["iobuf"]:
        if port not in ports:
            errors.append(f"IOBUF for {port}, which is not a port of the interface")

    for port, spec in ports.items():
        if spec["dedicated"]:
            if port in plan["locate"] or port in plan["iobuf"]:
                errors.append(f"{port} leaves through a dedicated ball and must not be located")
            continue
        ball = plan["locate"].get(port)
        settings = plan["iobuf"].get(port)
        if ball is None:
            errors.append(f"{port} has no LOCATE")
        if settings is None:
            errors.append(f"{port} has no IOBUF")
        if ball is None or settings is None:
            continue
        if ball not in balls:
            errors.append(f"{port} on {ball}, which is not a ball of {PACKAGE}")
            continue
        info = balls[ball]

        # standard and settings
        io_type, vccio = STANDARDS.get(spec["standard"], (None, None))
        if io_type is None:
            errors.append(f"{port}: interface standard {spec['standard']} is not in the plan")
            continue
        if settings.get("IO_TYPE") != io_type:
            errors.append(f"{port} has IO_TYPE={settings.get('IO_TYPE')}, "
                          f"the interface gives {spec['standard']} (IO_TYPE={io_type})")
        allowed = SETTINGS.get(settings.get("IO_TYPE"), {})
        for key, value in settings.items():
            if key == "IO_TYPE":
                continue
            if key not in allowed or value not in allowed[key]:
                errors.append(f"{port}: {key}={value} is not a valid setting for "
                              f"IO_TYPE={settings.get('IO_TYPE')}")
            if key in OUTPUT_SETTINGS and spec["dir"] == "in":
                errors.append(f"{port}: {key} set on an input")
        if spec["open_drain"] and settings.get("OPENDRAIN") != "ON":
            errors.append(f"{port} is open drain and needs OPENDRAIN=ON")

        # differential pair
        complement = None
        if spec["differential"]:
            if settings.get("DIFFRESISTOR") != "100":
                errors.append(f"{port} needs DIFFRESISTOR=100")
            if info["bank"] not in DIFFERENTIAL_BANKS:
                errors.append(f"{port} on {ball} in bank {info['bank']}, "
                              f"LVDS inputs with termination need bank 2, 3, 6 or 7")
            if info["pio"] not in ("A", "C"):
                errors.append(f"{port} on {ball} ({info['site']}), a complement PIO; "
                              f"the true ball of a pair is PIO A or C")
            else:
                complement = complement_of(ball, balls, by_site)
                if complement is None:
                    errors.append(f"{port} on {ball}: complement PIO of {info['site']} "
                                  f"is not bonded in {PACKAGE}")

        # bank
        bank = planned_bank(spec["base"])
        if info["bank"] != bank:
            errors.append(f"{port} on {ball} is in bank {info['bank']}, the plan puts it in bank {bank}")

        # functions
        required = REQUIRED_FUNCTION.get(spec["base"])
        tokens = info["function"].split("/")
        if required is not None and required not in tokens:
            errors.append(f"{port} on {ball} ({info['function'] or 'plain I/O'}), "
                          f"it must be on {required}")
        for taken in [ball] + ([complement] if complement else []):
            function = balls[taken]["function"]
            if required is None and CONFLICTING_FUNCTION.search(function):
                errors.append(f"{port} takes {taken}, which is reserved as {function}")
            if required is None and balls[taken]["bank"] == 8:
                errors.append(f"{port} takes configuration ball {taken} ({function})")
            used.setdefault(taken, []).append(port if taken == ball else f"{port} (complement)")

        rows[port] = {
            "port": port,
            "dir": spec["dir"],
            "ball": ball,
            "complement": complement or "",
            "bank": str(info["bank"]),
            "pio": info["site"],
            "function": info["function"],
            "standard": spec["standard"],
            "settings": " ".join(f"{k}={v}" for k, v in settings.items() if k != "IO_TYPE"),
        }

    for ball, users in sorted(used.items()):
        if len(users) > 1:
            errors.append(f"ball {ball} is used by {' and '.join(users)}")

    # bank capacity and vccio
    capacity = {}
    for info in balls.values():
        capacity[info["bank"]] = capacity.get(info["bank"], 0) + 1
    load = {}
    for ball, users in used.items():
        load[balls[ball]["bank"]] = load.get(balls[ball]["bank"], 0) + len(users)
    for bank, count in sorted(load.items()):
        if count > capacity[bank]:
            errors.append(f"bank {bank} over capacity: {count} balls placed, "
                          f"{capacity[bank]} in {PACKAGE}")
    voltages = {}
    for port, row in rows.items():
        vccio = STANDARDS[ports[port]["standard"]][1]
        voltages.setdefault(int(row["bank"]), set()).add(vccio)
    for bank, found in sorted(voltages.items()):
        if len(found) > 1:
            errors.append(f"bank {bank} mixes VCCIO {' and '.join(sorted(found))} V")
        elif bank not in BANK_VCCIO:
            errors.append(f"bank {bank} has no VCCIO in the plan")
        elif found != {BANK_VCCIO[bank]}:
            errors.append(f"bank {bank} at VCCIO {found.pop()} V, the plan gives {BANK_VCCIO[bank]} V")
    config_voltage = plan["sysconfig"].get("CONFIG_IOVOLTAGE")
    if config_voltage != BANK_VCCIO[8]:
        errors.append(f"SYSCONFIG CONFIG_IOVOLTAGE={config_voltage}, bank 8 is at {BANK_VCCIO[8]} V")

    # clocks
    for port, frequency in CLOCKS.items():
        if port not in plan["frequency"]:
            errors.append(f"{port} has no FREQUENCY")
        elif abs(plan["frequency"][port] - frequency) > 1e-6:
            errors.append(f"{port} FREQUENCY {plan['frequency'][port]:g} MHz, "
                          f"the plan needs {frequency:g} MHz")
    for port in plan["frequency"]:
        if port not in CLOCKS:
            errors.append(f"FREQUENCY on {port}, which is not a clock input of the plan")

    # ball count
    expected = sum(2 if s["differential"] else 1 for s in ports.values())
    placed = len(used) + sum(1 for s in ports.values() if s["dedicated"])
    if expected != BALL_COUNT:
        errors.append(f"the interface needs {expected} balls, the plan has {BALL_COUNT}")
    if placed != BALL_COUNT:
        errors.append(f"{placed} balls placed, the plan has {BALL_COUNT}")

    for port, spec in ports.items():
        if spec["dedicated"]:
            rows[port] = {"port": port, "dir": spec["dir"], "ball": "CCLK", "complement": "",
                          "bank": "8", "pio": "", "function": "MCLK", "standard": spec["standard"],
                          "settings": ""}

    banks = []
    for bank in sorted(BANK_VCCIO):
        sides = {b["side"] for b in balls.values() if b["bank"] == bank}
        banks.append({
            "bank": str(bank),
            "side": "/".join(sorted(sides)),
            "vccio": f"{BANK_VCCIO[bank]} V",
            "used": str(sum(1 for b in used if balls[b]["bank"] == bank)),
            "total": str(capacity.get(bank, 0)),
        })
    return errors, rows, banks


PORT_COLUMNS = ["Port", "Dir", "Ball", "Complement", "Bank", "PIO", "Function", "Standard", "Settings"]
PORT_KEYS = ["port", "dir", "ball", "complement", "bank", "pio", "function", "standard", "settings"]
BANK_COLUMNS = ["Bank", "Side", "VCCIO", "Used", "Total"]
BANK_KEYS = ["bank", "side", "vccio", "used", "total"]


def check_doc(path, rows, banks):
    if not path.is_file():
        raise PlanError(f"pin plan document {path} not found")
    text = path.read_text()
    errors = []

    _, doc_banks = find_table(text, BANK_COLUMNS, path)
    found = {literal(r[0]): [literal(c) for c in r[:len(BANK_KEYS)]] for r in doc_banks}
    for bank in banks:
        want = [bank[k] for k in BANK_KEYS]
        have = found.pop(bank["bank"], None)
        if have is None:
            errors.append(f"{path.name}: bank {bank['bank']} missing from the bank table")
        elif have != want:
            errors.append(f"{path.name}: bank {bank['bank']} is {' | '.join(have)}, "
                          f"the constraint file gives {' | '.join(want)}")
    for extra in found:
        errors.append(f"{path.name}: bank {extra} has no VCCIO in the plan")

    _, doc_rows = find_table(text, PORT_COLUMNS, path)
    found = {}
    for row in doc_rows:
        cells = [literal(c) for c in row[:len(PORT_KEYS)]]
        if cells[0] in found:
            errors.append(f"{path.name}: port {cells[0]} listed twice")
        found[cells[0]] = cells
    for port, row in rows.items():
        want = [row[k] for k in PORT_KEYS]
        have = found.pop(port, None)
        if have is None:
            errors.append(f"{path.name}: port {port} missing from the port table")
        elif have != want:
            errors.append(f"{path.name}: {port} is {' | '.join(have)}, "
                          f"the constraint file gives {' | '.join(want)}")
    for extra in found:
        errors.append(f"{path.name}: lists {extra}, which the constraint file does not place")
    return errors


def rst_table(columns, records, keys, literal_first=False):
    cells = [[(f"``{r[k]}``" if literal_first and i == 0 else r[k]) for i, k in enumerate(keys)]
             for r in records]
    widths = [max([len(c)] + [len(row[i]) for row in cells]) for i, c in enumerate(columns)]
    border = "  ".join("=" * w for w in widths)
    lines = [border, "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), border]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells]
    lines.append(border)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the Trellis database.")
    parser.add_argument("lpf", nargs="?", type=Path, default=ROOT / "constraints/prach.lpf")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc/interface.rst")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc/pins.rst")
    parser.add_argument("--iodb", type=Path, default=IODB)
    parser.add_argument("--rst", action="store_true", help="print the document tables and stop")
    args = parser.parse_args()

    try:
        ports = interface_ports(args.interface)
        balls = load_iodb(args.iodb)
        plan, errors = parse_lpf(args.lpf)
        plan_errors, rows, banks = check(plan, ports, balls)
        errors += plan_errors
        if args.rst:
            order = list(plan["locate"]) + [p for p in rows if p not in plan["locate"]]
            print(rst_table(BANK_COLUMNS, banks, BANK_KEYS))
            print()
            print(rst_table(PORT_COLUMNS, [rows[p] for p in order if p in rows],
                            PORT_KEYS, literal_first=True))
        else:
            errors += check_doc(args.doc, rows, banks)
    except PlanError as error:
        errors = [str(error)]
    except (OSError, ValueError, KeyError) as error:
        errors = [f"{type(error).__name__}: {error}"]

    if errors:
        for error in errors:
            print(f"check_pins: error: {error}", file=sys.stderr)
        count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
        print(f"check_pins: {args.lpf} FAILED with {count}", file=sys.stderr)
        return 1
    if not args.rst:
        for bank in banks:
            print(f"bank {bank['bank']:>2}  {bank['side']:<7} {bank['vccio']:<6} "
                  f"{bank['used']:>3} of {bank['total']}")
        print(f"check_pins: {args.lpf} passed, {len(rows)} ports on {BALL_COUNT} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
