import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import threading
import time
import zlib
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "host"))

from prach import detector, generator, report  # noqa: E402
from prach.frontend import frontend_fixed  # noqa: E402
from prach_host import beams as host_beams, board as host_board, datagrams as host_datagrams, registers  # noqa: E402

BUILD = Path(os.environ.get("TOP_TB_BUILD", ROOT / "build" / "top-tb"))
CASES = Path(os.environ.get("TOP_TB_CASES", ROOT / "tests" / "cases" / "top"))
BENCH = Path(__file__).resolve().parent

LINK_MS = 30720
DECIMATED_MS = 2560
WINDOW = 2048
CP_SAMPLES = 3168
DECIMATOR_DELAY = 48
LEAD_IN = 3072
FIRST_B_MARKER = 0
QUARTER_NS = 1000.0 / 245.76 / 4.0
SAMPLE_TICKS = 32
DECIMATION_LINK = 12
LATENCY_LIMIT_NS = 2.0e6
RESYNC_LIMIT_NS = 10.0e6
# with no link running, occasion_ms steps every 112,500 dsp_clk cycles
FREE_MS_NS = 1.0e6
STEP_WAIT_NS = 2.0e6
TOLERANCE = 0.02

# the host module's register map, with each array under its name at its first address
REGISTERS = {name: address for name, (address, _) in registers.REGISTERS.items()}
REGISTERS.update({name: base for name, (base, *_) in registers.ARRAYS.items()})
ID_VALUE = registers.ID_VALUE
# identity ROM contents the bench builds in: release 1.2, a commit, golden with uncommitted changes
IDENTITY_VERSION = 0x0102
IDENTITY_COMMIT = 0xA5C35A3C
IDENTITY_FLAGS = 0x03
DOMAIN_DSP = 5
DOMAIN_LINK = {"a": 0, "b": 1}
VALID_BIT = {"a": 2, "b": 3}
COUNTERS = ("LINK_A_ERRORS", "LINK_A_RESYNCS", "LINK_B_ERRORS", "LINK_B_RESYNCS", "REPORTS_SENT", "DROPPED")
RX_COUNTERS = ("RX_FRAMES", "RX_ERRORS", "RX_DROPPED", "ARP_REPLIES")
CHECK_CODES = {"order": 1, "spacing": 2, "settling": 3, "record": 4, "beam": 5}

NETWORK = {
    "board_mac": 0x02A0B0C0D0E1, "host_mac": 0x02A0B0C0D0F2, "board_ip": 0xC0A80A02,
    "host_ip": 0xC0A80A01, "report_port": 0x5043, "readout_port": 0x5044,
}
NETWORK_SETTINGS = host_board.Network(**NETWORK)

# readout datagrams and their pacing
READOUT_MAGIC = host_datagrams.READOUT_MAGIC
BLOCK_SAMPLES = 2560
DATAGRAM_WORDS = 364
READOUT_RATE = 50e6
BUCKET_BYTES = 4096
RATE_WINDOW = 4
# two blocks of all eight streams take 3.3 ms at the cap
READOUT_WAIT_NS = 6e6

# An ARP reply may wait for a readout frame in progress (12.3 us) and a report offered with it
# (at most 6.8 us for 64 entries), and the request crosses from eth_rx_clk first.
ARP_REPLY_LIMIT_NS = 20e3
ARP_PENDING_MARGIN_NS = 500.0
RX_SPACING_NS = 25e3

# parts on the board, as the models are set up in tb_top.sv
PHY_ADDRESS = host_board.PHY_ADDRESS
PHY_RESET_VALUES = [0 if i in (13, 14) else 0x1000 + 0x0101 * i for i in range(32)]
MDIO_FRAME_LIMIT_NS = 100e3
FLASH_SIZE = 1 << 24
FLASH_SLOT = (0x000000, 0x7FFFFF)
FLASH_PAGE = 256
FLASH_SECTOR = 1 << 16
FLASH_EXECUTED = 0
FLASH_WAIT_NS = 2e6

# start-up sequence of the interface document
TRAINING_WORD = host_board.TRAINING_WORD
SCHEDULE_LEAD_MS = host_board.SCHEDULE_LEAD_MS
SCHEDULE_WRITES_NS = 1e6
PHY_LINK_BIT = host_board.PHY_LINK_BIT
COMMIT_LIMIT_NS = 2e6
# the decimating filter reads 119 link samples, so a window must start this long after the pattern
PATTERN_MARGIN_NS = 20e3


class CaseError(Exception):
    pass


class PhyRegisters:
    """Clause 22 registers of the PHY model, with REGCR and ADDAR reaching the extended registers."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = list(PHY_RESET_VALUES)
        self.extended = {}

    def _extended_key(self):
        return self.words[13] & 0x1F, self.words[14]

    def _function(self):
        return self.words[13] >> 14

    def read(self, register):
        if register == 14 and self._function():
            device, address = self._extended_key()
            value = self.extended.get((device, address), (device & 0xF) << 12 | address & 0xFFF)
            if self._function() == 2:
                self.words[14] = (address + 1) & 0xFFFF
            return value
        if register == 1:
            return self.words[1] | PHY_LINK_BIT
        return self.words[register]

    def write(self, register, data):
        if register == 14 and self._function():
            self.extended[self._extended_key()] = data
            if self._function() >= 2:
                self.words[14] = (self.words[14] + 1) & 0xFFFF
        else:
            self.words[register] = data


# case description

@dataclass
class Timing:
    ppm: dict
    skew_ms: float
    start_ns: float = 1000.0

    def quarter(self, group):
        return QUARTER_NS / (1.0 + self.ppm[group] * 1e-6)

    def b_pairing(self):
        # link b marker j pairs with the nearest link a marker
        if abs(self.skew_ms - 0.5) < 0.02:
            return [FIRST_B_MARKER, FIRST_B_MARKER + 1]
        return [FIRST_B_MARKER + (1 if self.skew_ms > 0.5 else 0)]


def spec_constant(name, offsets):
    text = "\n".join(path.read_text() for path in sorted((ROOT / "doc" / "spec").glob("*.rst")))
    match = re.search(rf"^``{name}``[ \t]+(\d[\d,]*)(?:[ \t]+samples)?(?:[ \t]+\(?(\d[\d,]*)\)?)?", text,
                      re.MULTILINE)
    if not match:
        raise CaseError(f"{name} is not given in doc/spec, so the case cannot be set up")
    value = match.group(2) if offsets == 23 and match.group(2) else match.group(1)
    return int(value.replace(",", ""))


def phy_delay_writes():
    """(register, value) of the PHY's receive delay set-up, from the table of the specification."""
    text = (ROOT / "doc" / "spec" / "ethernet.rst").read_text()
    rows = re.findall(r"^([1-8])[ \t]+(1[34])[ \t]+0x([0-9A-Fa-f]{4})[ \t]", text, re.MULTILINE)
    if [int(step) for step, _, _ in rows] != list(range(1, 9)):
        raise CaseError("the PHY's receive delay writes are not given in doc/spec, so the case cannot be set up")
    return [(int(register), int(value, 16)) for _, register, value in rows]


def case_names():
    return sorted(path.stem for path in CASES.glob("*.json"))


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        raise CaseError(f"case description {path} not found")
    case = json.loads(path.read_text())
    case["name"] = name
    case.setdefault("offsets", 21)
    case.setdefault("seed", 1)
    case.setdefault("events", [])
    case.setdefault("checks", {})
    case.setdefault("lane_delays", {})
    case.setdefault("allow_ambiguous_timing", False)
    if not isinstance(case["allow_ambiguous_timing"], bool):
        raise CaseError("allow_ambiguous_timing must be true or false")
    if not isinstance(case.get("links", {}).get("idle", False), bool):
        raise CaseError("links idle must be true or false")
    return case


def links_idle(case):
    return case.get("links", {}).get("idle", False)


def parse_mask(value):
    if isinstance(value, list):
        return sum(1 << p for p in value)
    return int(str(value), 0)


def resolve_delays(case):
    for description in case["beams"].values():
        rule = description.get("delay_after")
        if rule:
            spacing = spec_constant("WINDOW_SPACING_MIN", case["offsets"]) + rule.get("plus", 0)
            other = case["beams"][str(rule["beam"])]["delay"]
            description["delay"] = other + spacing - DECIMATED_MS * rule.get("period", 1)
            if not 0 <= description["delay"] < DECIMATED_MS:
                raise CaseError(f"derived delay {description['delay']} is out of range")


def beam_from(description, reference_index):
    doppler = generator.Doppler(description.get("doppler_hz", 0.0), description.get("drift_hz_s", 0.0))
    freq, drift = doppler.words(reference_index)
    return detector.Beam(
        delay=description["delay"], root0=description["root0"], root1=description["root1"],
        ncs=description.get("ncs", 0), step=description.get("step", 1),
        repetitions=description.get("repetitions", 1), threshold=description.get("threshold", 1024),
        mask=parse_mask(description.get("mask", 0)), freq=description.get("freq", freq),
        drift=description.get("drift", drift))


def preamble_shift(beam, index):
    zones = 839 // beam.ncs if beam.ncs else 1
    slot, zone = divmod(index, zones)
    if slot > 1:
        raise CaseError(f"preamble {index} does not exist for ncs {beam.ncs}")
    return (beam.root0, beam.root1)[slot], zone * beam.ncs


# stimulus

def stream_preambles(case, beams, offset_ms):
    result = []
    for item in case.get("preambles", []):
        beam = beams[str(item["beam"])]
        root, shift = preamble_shift(beam, item["preamble"])
        start = DECIMATION_LINK * (beam.delay - CP_SAMPLES // DECIMATION_LINK) - DECIMATOR_DELAY
        start += item.get("timing_us", 0.0) * 30.72
        milliseconds = tuple(m - offset_ms for m in item["ms"] if m - offset_ms >= 0)
        result.append(generator.Preamble(
            root=root, cyclic_shift=shift, snr_db=item.get("snr_db", -10.0), delay=start,
            frequency_offset=item.get("frequency_hz", 0.0), milliseconds=milliseconds))
    return result


def generate_streams(case, beams, pairing):
    doppler = case.get("doppler", {})
    shift = {"a": 0, "b": pairing}
    streams = {}
    for index, group in enumerate("ab"):
        capture = generator.generate(
            stream_preambles(case, beams, shift[group]), milliseconds=case["ms"] + 1,
            doppler=generator.Doppler(doppler.get("frequency_hz", 0.0), doppler.get("drift_hz_s", 0.0)),
            seed=case["seed"] * 2 + index)
        if capture.clipped:
            raise CaseError(f"stimulus of group {group} clips {capture.clipped} samples")
        streams[group] = capture.group(index)
    return streams


# command script

class Script:
    def __init__(self, idle=False):
        self.lines = []
        self.idle = idle
        self.port = ScriptPort(self)

    def add(self, *words):
        self.lines.append(" ".join(str(w) for w in words))

    def write(self, name, value):
        self.add("write", f"{REGISTERS[name] if isinstance(name, str) else name:04x}", f"{value & 0xFFFFFFFF:08x}")

    def expect(self, address, mask, value):
        self.add("expect", f"{address:04x}", f"{mask:08x}", f"{value:08x}")

    def poll(self, address, mask, value, timeout_ns):
        self.add("poll", f"{address:04x}", f"{mask:08x}", f"{value:08x}", int(timeout_ns))

    def mark(self, *words):
        self.add("mark", *words)

    def text(self):
        return "\n".join(self.lines) + "\n"


# The bench numbers milliseconds from the OCCASION_MS value it captures, so the host
# module's read of OCCASION_MS becomes that capture and writes of a millisecond become
# write_ms lines relative to it.
MILLISECOND_REGISTERS = (REGISTERS["SCHED_START"], REGISTERS["READOUT_FIRST"])


class ScriptTransport(registers.Transport):
    """Turns the host module's SPI frames into lines of the command script.

    A script cannot return what the device will read, so a read returns the value in
    answers (zero when none is set) and the real value is judged from the event log.
    """

    def __init__(self, script):
        self.script = script
        self.answers = {}

    def exchange(self, frame):
        read, address, data = registers.decode_frame(frame)
        if not read:
            if address in MILLISECOND_REGISTERS:
                self.script.add("write_ms", f"{address:04x}", data)
            else:
                self.script.write(address, data)
            return bytes(registers.FRAME_BYTES)
        if address == REGISTERS["OCCASION_MS"]:
            self.script.mark("epoch")
            if self.script.idle:
                self.script.add("capture_step", int(STEP_WAIT_NS))
            else:
                self.script.add("capture_ms")
            return bytes(registers.FRAME_BYTES)
        self.script.add("read", f"{address:04x}")
        return self.answers.get(address, 0).to_bytes(registers.FRAME_BYTES, "big")


class ScriptPort(registers.RegisterPort):
    """The host module's register port, with polls, checks and waits left to tb_top.sv."""

    def __init__(self, script):
        super().__init__(ScriptTransport(script), clock=lambda: 0.0, sleep=self.wait)
        self.script = script

    @property
    def answers(self):
        return self.transport.answers

    def expect(self, register, mask, value, index=None):
        self.script.expect(registers.address_of(register, index), mask, value)
        return value

    def poll(self, register, mask, value, limit, index=None):
        self.script.poll(registers.address_of(register, index), mask, value, round(limit * 1e9))
        return value

    def wait(self, seconds):
        self.script.add("wait", round(seconds * 1e9))


def host_beam(beam):
    return host_beams.Beam(**{name: getattr(beam, name) for name in host_beams.RANGES})


def network_setup(script, read_back=False):
    host_board.write_network(script.port, NETWORK_SETTINGS, read_back)


def write_beam(script, case, number, beam, fields=None, unchecked=False):
    # a beam out of range is written cut to the register widths only for a case that
    # expects the commit's beam check to reject it
    beam = host_beam(beam)
    problems = beam.problems()
    if problems and not unchecked:
        raise CaseError(f"beam {number}: " + "; ".join(problems))
    try:
        host_beams.write_beam(script.port, number, beam, case["offsets"], fields, check=not problems,
                              allow_ambiguous_timing=case["allow_ambiguous_timing"])
    except host_beams.AmbiguousTimingError as error:
        raise CaseError(f"case {case['name']}: {error}") from error


def write_schedule(script, schedule):
    host_beams.write_schedule(script.port, host_beams.Schedule(schedule["period"], tuple(schedule["sequence"]),
                                                               schedule["start"]))


def commit(script, label):
    script.mark("commit", label)
    status = host_beams.commit(script.port, COMMIT_LIMIT_NS * 1e-9)
    script.mark("commit_done", label)
    return status


def lane_delays(script, case):
    host_beams.write_lane_delays(script.port, case["lane_delays"])


def initial_setup(script, case, state, schedule=None):
    schedule = schedule or case["schedule"]
    network_setup(script)
    lane_delays(script, case)
    if script.idle:
        # both PLLs locked and neither link locked nor valid
        script.poll(REGISTERS["STATUS"], 0x3F, 0x30, 4e6)
    else:
        script.poll(REGISTERS["STATUS"], 0xF, 0xF, 4e6)
    script.port.read("OCCASION_MS")
    for number, beam in state.shadow_beams.items():
        write_beam(script, case, int(number), beam, unchecked=state.beam_check_expected)
    write_schedule(script, schedule)
    state.shadow_schedule = {k: schedule[k] for k in ("period", "start", "sequence")}
    if "commit_at" in schedule:
        at(script, schedule["commit_at"])
    state.request_commit(script, f"setup{len(state.commits)}", case.get("initial_expect", "accepted")
                         if not state.commits else "accepted")
    script.mark("baseline")
    for name in counters_of(case):
        script.add("read", f"{REGISTERS[name]:04x}")


class Radio:
    """The radio boards of the bench, switched to the training pattern and back by script lines."""

    def __init__(self, script):
        self.script = script

    def training(self, on):
        for group in "ab":
            self.script.add("pattern", group, int(on), f"{TRAINING_WORD:04x}")


class BenchBoard(host_board.Board):
    """The host module's board with the bench's records: the PHY model, commits and marks."""

    def __init__(self, script, case, state):
        super().__init__(script.port, case["offsets"], PHY_ADDRESS, self.note)
        self.script = script
        self.case = case
        self.state = state
        self.commit_limit = COMMIT_LIMIT_NS * 1e-9
        for name, value in identity_words(case["offsets"]).items():
            script.port.answers[REGISTERS[name]] = value

    def note(self, *words):
        if words[0] in ("mdio", "mdio_done", "lane_check", "lane_check_done"):
            self.script.mark(*words)
            return
        schedule = self.case["schedule"]
        if words[0] == "timing":
            self.script.expect(REGISTERS["COMMIT_STATUS"], 0xFFFF0F0F, 0x2 | schedule["sequence"][0] << 8)
        if words[0] == "mac":
            self.script.mark("baseline")
            for name in counters_of(self.case):
                self.script.add("read", f"{REGISTERS[name]:04x}")
        if words[0] == "done":
            self.script.expect(REGISTERS["IRQ_STATUS"], 0x1, 0x0)
        self.script.mark("bringup", *words)

    def mdio(self, register, data=0, read=False, want=None, label=None):
        phy = self.state.phy
        value = phy.read(register) if read else data
        if not read:
            phy.write(register, data)
        self.port.answers[REGISTERS["MDIO_STATUS"]] = value << 16 if read else 0
        self.state.mdio.append(dict(event=label, read=read, phy=self.phy_address, register=register, data=value,
                                    refused=False, want=want))
        return super().mdio(register, data, read, want, label)

    def reset_phy(self):
        super().reset_phy()
        self.state.phy.reset()

    def commit(self):
        schedule = self.case["schedule"]
        self.state.shadow_schedule = dict(schedule)
        self.port.answers[REGISTERS["COMMIT_STATUS"]] = 0x2 | schedule["sequence"][0] << 8
        return self.state.request_commit(self.script, "setup0", "accepted")


def bringup_setup(script, case, state):
    # the start-up sequence of the interface document, as the host module runs it
    if phy_delay_writes() != list(host_board.PHY_DELAY_WRITES):
        raise CaseError("the host module's PHY delay writes differ from the table of the specification")
    schedule = case["schedule"]
    beams = {int(number): host_beam(beam) for number, beam in state.shadow_beams.items()}
    board = BenchBoard(script, case, state)
    try:
        board.startup(beams, host_beams.Schedule(schedule["period"], tuple(schedule["sequence"])), NETWORK_SETTINGS,
                      case["lane_delays"], Radio(script), lead_ms=schedule["start"],
                      allow_ambiguous_timing=case["allow_ambiguous_timing"])
    except host_beams.AmbiguousTimingError as error:
        raise CaseError(f"case {case['name']}: {error}") from error


def counters_of(case):
    kinds = {event["do"] for event in case["events"]}
    names = list(COUNTERS)
    if kinds & {"rx", "rx_reset"}:
        names += RX_COUNTERS
    if "flash" in kinds:
        names.append("FLASH_REFUSED")
    names += [name for name in case["checks"].get("counter_deltas", {}) if name not in names]
    return names


def at(script, point):
    group, ms, offset_us = point
    if script.idle:
        script.add("at_ms", int(ms), int(round(offset_us * 1e6)))
    else:
        script.add("at_marker", group, int(ms), int(round(offset_us * 1e6)))


@dataclass
class Commit:
    label: str
    schedule: dict
    beams: dict
    expect: object = "accepted"


class State:
    def __init__(self, beams, events=()):
        self.events = list(events)
        self.shadow_beams = dict(beams)
        self.shadow_schedule = None
        self.commits = []
        self.readouts = []
        self.received = []
        self.mac_enabled = True
        self.mdio = []
        self.phy = PhyRegisters()
        self.flash = FlashPlan()
        self.beam_check_expected = any(isinstance(event.get("expect"), dict) and event["expect"].get("check") == "beam"
                                       for event in self.events if event["do"] == "commit")

    def request_commit(self, script, label, expect="accepted"):
        self.commits.append(Commit(label, dict(self.shadow_schedule),
                                   {k: replace(v) for k, v in self.shadow_beams.items()}, expect))
        return commit(script, label)


def identity_words(offsets):
    return {"VERSION": IDENTITY_VERSION, "SOURCE": IDENTITY_COMMIT, "IMAGE": (offsets << 8) | IDENTITY_FLAGS}


LINK_EVENTS = ("stop", "resume", "dropout", "resync", "flip", "slip")


def build_script(case, beams):
    timing = case_timing(case)
    idle = links_idle(case)
    if idle:
        # A dsp_clk reset is refused as well, because the time line follows the first capture only.
        refused = [event["do"] for event in case["events"] if event["do"] in LINK_EVENTS
                   or event["do"] in ("reset", "reset_sweep") and event["domain"] in (0, 1, DOMAIN_DSP)]
        if refused or case.get("bringup"):
            raise CaseError(f"case {case['name']}: {', '.join(refused) or 'bringup'} needs a running link")
    script = Script(idle)
    state = State(beams, case["events"])
    initial = case.get("initial_expect")
    state.beam_check_expected |= isinstance(initial, dict) and initial.get("check") == "beam"
    for group in "ab":
        script.add("config", group, f"link_{group}.hex", int(round(timing.ppm[group] * 1000)),
                   int(round(case.get("links", {}).get(f"{group}_swing_ppm", 0.0) * 1000)))
    for event in case["events"]:
        if event["do"] in ("flip", "slip"):
            sample = LEAD_IN + LINK_MS * event["ms"] + event["sample"]
            extra = event.get("mask", "0008") if event["do"] == "flip" else event.get("bits", 2)
            script.add(event["do"], event["group"], sample, extra)
    if not idle:
        script.add("start", "a", int(timing.start_ns * 1000))
        script.add("start_after", "b", FIRST_B_MARKER, int(round(timing.skew_ms * 1e9)), LEAD_IN,
                   int(round(timing.ppm["b"] * 1000)))
    if case.get("bringup"):
        bringup_setup(script, case, state)
    else:
        script.poll(REGISTERS["ID"], 0xFFFFFFFF, ID_VALUE, 1e6)
        script.expect(REGISTERS["BUILD"], 0xFFFF, 0x0100 | case["offsets"])
        initial_setup(script, case, state)

    for number, event in enumerate(case["events"]):
        kind = event["do"]
        if kind in ("flip", "slip"):
            continue
        if "at" in event:
            at(script, event["at"])
        script.mark("event", number, kind)
        if kind == "write_beam" and str(event["beam"]) not in state.shadow_beams:
            beam = beam_from(event["fields"], LINK_MS * (case["schedule"]["start"] - 1))
            state.shadow_beams[str(event["beam"])] = beam
            write_beam(script, case, event["beam"], beam, unchecked=state.beam_check_expected)
        elif kind == "write_beam":
            beam = state.shadow_beams[str(event["beam"])]
            changes = dict(event["fields"])
            if "delay_plus" in changes:
                changes["delay"] = beam.delay + changes.pop("delay_plus")
            if "mask" in changes:
                changes["mask"] = parse_mask(changes["mask"])
            state.shadow_beams[str(event["beam"])] = replace(beam, **changes)
            write_beam(script, case, event["beam"], state.shadow_beams[str(event["beam"])], changes,
                       unchecked=state.beam_check_expected)
        elif kind == "schedule":
            state.shadow_schedule = {k: event[k] for k in ("period", "start", "sequence")}
            write_schedule(script, state.shadow_schedule)
        elif kind == "commit":
            state.request_commit(script, f"event{number}", event.get("expect", "accepted"))
        elif kind in ("stop", "resume"):
            script.add(kind, event["group"])
            if kind == "stop":
                invalid_poll(script, event["group"])
            else:
                resync_poll(script, event["group"])
        elif kind == "dropout":
            script.add("dropout", event["group"], int(event.get("ns", 500)))
            invalid_poll(script, event["group"])
            resync_poll(script, event["group"])
        elif kind == "resync":
            invalid_poll(script, event["group"])
            resync_poll(script, event["group"])
        elif kind == "reset":
            domain = event["domain"]
            script.write("RESET", 1 << domain)
            if domain in DOMAIN_LINK.values():
                invalid_poll(script, "ab"[domain])
                resync_poll(script, "ab"[domain])
            if domain == DOMAIN_DSP:
                dsp_restart(script, case, state, event)
        elif kind == "reset_on_frame":
            script.add("write_on_frame", f"{REGISTERS['RESET']:04x}", f"{1 << event['domain']:08x}",
                       int(event.get("delay_ns", 300) * 1000))
        elif kind == "reset_sweep":
            domain = event["domain"]
            address = REGISTERS[event.get("register", "IRQ_ENABLE")]
            script.add("reset_sweep", domain, f"{address:04x}", f"{event.get('value', 0xF):08x}",
                       int(event.get("start_ns", 150) * 1000), int(event.get("step_ns", 4.444) * 1000),
                       event.get("count", 8))
            if domain in DOMAIN_LINK.values():
                invalid_poll(script, "ab"[domain])
                resync_poll(script, "ab"[domain])
            if domain == DOMAIN_DSP:
                dsp_restart(script, case, state, event)
        elif kind == "expect":
            address = event["address"]
            address = REGISTERS[address] if isinstance(address, str) else address
            script.expect(address, int(str(event.get("mask", "0xFFFFFFFF")), 0), int(str(event["value"]), 0))
        elif kind == "read":
            script.add("read", f"{REGISTERS[event['register']]:04x}")
        elif kind == "identity":
            for name, value in identity_words(case["offsets"]).items():
                script.expect(REGISTERS[name], 0xFFFFFFFF, value)
        elif kind == "readout":
            readout_requests(script, state, event, number)
        elif kind == "freeze":
            script.write("READOUT_CTRL", int(event.get("on", True)))
        elif kind == "mac":
            script.write("MAC_CTRL", int(event.get("enable", True)))
            state.mac_enabled = event.get("enable", True)
        elif kind == "write":
            script.write(event["register"], int(str(event["value"]), 0))
        elif kind == "rx":
            receive_frame(script, state, event, number)
        elif kind == "rx_reset":
            receive_resets(script, state, event, number)
        elif kind == "mdio":
            mdio_command(script, state, event, number)
        elif kind == "phy_reset":
            script.write("PHY_CTRL", 1)
            script.expect(REGISTERS["PHY_CTRL"], 0x1, 0x1)
            script.write("PHY_CTRL", 0)
            state.phy.reset()
        elif kind == "phy_interrupt":
            script.add("phy_interrupt", int(event.get("level", 1)))
        elif kind == "flash":
            flash_operation(script, state, event)
        else:
            raise CaseError(f"unknown event {kind}")
        script.mark("event_done", number, kind)

    at(script, ("a", case["ms"], 0))
    script.mark("final")
    final = ["LINK_A_ERRORS", "LINK_A_RESYNCS", "LINK_B_ERRORS", "LINK_B_RESYNCS", "REPORTS_SENT", "DROPPED"]
    for name in final + [n for n in counters_of(case) if n not in final] + ["STATUS"]:
        script.add("read", f"{REGISTERS[name]:04x}")
    script.add("end")
    return script, state


# readout requests

@dataclass
class Request:
    label: str
    event: int
    first: int
    count: int
    mask: int
    flagged: str = "none"
    expect: str = "accepted"


def datagram_samples(mask):
    streams = bin(mask & 0xFF).count("1")
    if streams == 0:
        return 0
    size = 1
    while size * 2 * streams <= DATAGRAM_WORDS:
        size *= 2
    return size


def readout_requests(script, state, event, number):
    # The registers of a request are written while the readout before it runs, since a
    # request carries their values at the write to READOUT_START. A request that is to be
    # refused is started at once.
    firsts = event["first"] if isinstance(event["first"], list) else [event["first"]]
    masks = event.get("mask", 0xFF)
    masks = [parse_mask(m) for m in masks] if isinstance(masks, list) else [parse_mask(masks)] * len(firsts)
    count = event.get("count", 1)
    for index, (first, mask) in enumerate(zip(firsts, masks)):
        request = Request(f"{number}.{index}", number, first, count, mask, event.get("flagged", "none"),
                          event.get("expect", "accepted"))
        state.readouts.append(request)
        script.mark("readout", request.label)
        script.port.write("READOUT_FIRST", first)
        script.port.write("READOUT_COUNT", count)
        script.port.write("READOUT_MASK", mask)
        if request.expect != "refused":
            script.port.poll("READOUT_STATE", 0x1, 0x0, READOUT_WAIT_NS * 1e-9)
        script.port.write("READOUT_START", 1)
        script.add("read", f"{REGISTERS['READOUT_STATE']:04x}")
        script.mark("readout_started", request.label)
    if event.get("wait", True):
        script.poll(REGISTERS["READOUT_STATE"], 0x1, 0x0, READOUT_WAIT_NS)
        script.add("read", f"{REGISTERS['READOUT_STATE']:04x}")


# frames for the receive pins

FCS_MODES = {"good": 0, "bad": 1, "none": 2}


def mac_bytes(value):
    return int(value).to_bytes(6, "big")


def ip_bytes(value):
    return int(value).to_bytes(4, "big")


def arp_request_frame(sender_mac, sender_ip, target_ip, destination=0xFFFFFFFFFFFF):
    frame = mac_bytes(destination) + mac_bytes(sender_mac) + b"\x08\x06"
    frame += bytes([0, 1, 8, 0, 6, 4, 0, 1]) + mac_bytes(sender_mac) + ip_bytes(sender_ip)
    frame += bytes(6) + ip_bytes(target_ip)
    return frame + bytes(60 - len(frame))


def udp_frame(sender_mac, sender_ip, length, port=0x1234):
    payload = bytes((7 * i + 3) & 0xFF for i in range(length))
    total = 28 + length
    header = bytearray([0x45, 0, *total.to_bytes(2, "big"), 0, 0, 0x40, 0, 64, 17, 0, 0])
    header += ip_bytes(sender_ip) + ip_bytes(NETWORK["board_ip"])
    checksum = 0xFFFF - ones_sum(bytes(header))
    header[10:12] = checksum.to_bytes(2, "big")
    frame = mac_bytes(NETWORK["board_mac"]) + mac_bytes(sender_mac)
    frame += b"\x08\x00" + bytes(header) + port.to_bytes(2, "big") * 2 + (8 + length).to_bytes(2, "big")
    frame += b"\x00\x00" + payload
    return frame + bytes(max(0, 60 - len(frame)))


def ones_sum(data):
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def frame_of(description):
    sender_mac = int(str(description.get("sender_mac", "0x02C0FFEE0001")), 0)
    sender_ip = int(str(description.get("sender_ip", "0xC0A80A05")), 0)
    kind = description.get("frame", "arp")
    if kind == "arp":
        target = description.get("target_ip", "board")
        target = NETWORK["board_ip"] if target == "board" else int(str(target), 0)
        destination = description.get("destination", "broadcast")
        named = {"broadcast": 0xFFFFFFFFFFFF, "board": NETWORK["board_mac"]}
        destination = named[destination] if destination in named else int(str(destination), 0)
        return arp_request_frame(sender_mac, sender_ip, target, destination)
    if kind == "udp":
        return udp_frame(sender_mac, sender_ip, description.get("length", 64))
    raise CaseError(f"unknown frame kind {kind}")


@dataclass
class Received:
    event: int
    frame: bytes
    fcs: str = "good"
    error_byte: int = -1
    trial: int = -1
    role: str = ""
    mac_enabled: bool = True

    def arp_target(self):
        if len(self.frame) >= 42 and self.frame[12:14] == b"\x08\x06" and self.frame[20:22] == b"\x00\x01":
            return int.from_bytes(self.frame[38:42], "big")
        return None

    def error(self):
        # check sequence, RX_ER, or fewer than 64 bytes with the check sequence
        size = len(self.frame) + (0 if self.fcs == "none" else 4)
        return self.fcs != "good" or self.error_byte >= 0 or size < 64 or size > 1522


def receive_frame(script, state, event, number):
    frame = frame_of(event)
    if "truncate" in event:
        frame = frame[:event["truncate"]]
    item = Received(number, frame, event.get("fcs", "good"), event.get("error_byte", -1),
                    mac_enabled=state.mac_enabled)
    state.received.append(item)
    options = (1 if event.get("queue_only") else 0) | (2 if event.get("on_tx_frame") else 0)
    script.add("rx_frame", FCS_MODES[item.fcs], item.error_byte, options, frame.hex())
    # frames that are not queued together are spaced so that a reply is never pending by chance
    if not event.get("queue_only"):
        script.add("wait", int(RX_SPACING_NS))


def receive_resets(script, state, event, number):
    # Each trial cuts a frame with the reset and sends an ARP request a set number of
    # receive clock cycles after the pulse, then reads the counters for its outcome.
    domain = event.get("domain", 3)
    lead = event.get("lead_bytes", 12)
    script.mark("rx_trials", number)
    for name in RX_COUNTERS:
        script.add("read", f"{REGISTERS[name]:04x}")
    starts = [(cycles, 1) for cycles in event.get("in_reset", [])] + [(cycles, 0) for cycles in event["cycles"]]
    for trial, (cycles, in_reset) in enumerate(starts):
        cut = udp_frame(0x02C0FFEE0100 + trial, 0xC0A80A40 + trial, event.get("cut_length", 200))
        request = arp_request_frame(0x02C0FFEE0200 + trial, 0xC0A80A80 + trial, NETWORK["board_ip"])
        state.received.append(Received(number, cut, trial=trial, role="cut"))
        state.received.append(Received(number, request, trial=trial, role="after"))
        script.mark("rx_trial", number, trial)
        script.add("rx_reset", domain, lead, cycles, in_reset, cut.hex(), request.hex())
        script.mark("rx_trial_done", number, trial)
        for name in RX_COUNTERS:
            script.add("read", f"{REGISTERS[name]:04x}")


# management interface

def mdio_command(script, state, event, number):
    """One MDIO frame; number labels it in the log and may be an event number or a word."""
    read = event["op"] == "read"
    phy = event.get("phy", PHY_ADDRESS)
    register = event["register"]
    data = int(str(event.get("data", 0)), 0) & 0xFFFF
    word = host_board.mdio_word(register, data, phy, read)
    script.mark("mdio", number)
    script.write("MDIO_COMMAND", word)
    refused = event.get("then_refused", False)
    if refused:
        script.write("MDIO_COMMAND", word ^ 0x1)
    script.poll(REGISTERS["MDIO_STATUS"], 0x1, 0x0, MDIO_FRAME_LIMIT_NS)
    script.add("read", f"{REGISTERS['MDIO_STATUS']:04x}")
    script.mark("mdio_done", number)
    if phy != PHY_ADDRESS:
        value = 0xFFFF if read else data
    elif read:
        value = state.phy.read(register)
    else:
        value = data
        state.phy.write(register, data)
    state.mdio.append(dict(event=number, read=read, phy=phy, register=register, data=value, refused=refused,
                           want=event.get("want")))


# flash update

class FlashPlan:
    def __init__(self):
        self.image = bytearray(b"\xff" * FLASH_SIZE)
        self.pins = []
        self.refused = 0


def flash_bytes(event):
    length = event.get("length", FLASH_PAGE)
    if "data" in event:
        return bytes.fromhex(event["data"])
    seed = event.get("seed", 1)
    return bytes((seed * 73 + 11 * i + (i >> 8)) & 0xFF for i in range(length))


def flash_operation(script, state, event):
    plan = state.flash
    op = event["op"]
    address = int(str(event.get("address", 0)), 0)
    status = REGISTERS["FLASH_STATUS"]
    if op == "program":
        data = flash_bytes(event)
        flash_write_enable(script, plan)
        flash_buffer(script, data)
        script.write("FLASH_ADDRESS", address)
        script.write("FLASH_LENGTH", len(data))
        script.write("FLASH_COMMAND", 0x02)
        flash_finish(script, accepted=True)
        for offset, value in enumerate(data):
            where = (address & ~0xFF) | ((address + offset) & 0xFF)
            plan.image[where] &= value
        plan.pins.append((0x02, address, 32 + 8 * len(data)))
        flash_wait_ready(script)
    elif op == "erase":
        flash_write_enable(script, plan)
        script.write("FLASH_ADDRESS", address)
        script.write("FLASH_COMMAND", 0xD8)
        flash_finish(script, accepted=True)
        base = address & ~(FLASH_SECTOR - 1)
        plan.image[base:base + FLASH_SECTOR] = b"\xff" * FLASH_SECTOR
        plan.pins.append((0xD8, address, 32))
        flash_wait_ready(script)
    elif op == "read":
        length = event.get("length", 16)
        script.write("FLASH_ADDRESS", address)
        script.write("FLASH_LENGTH", length)
        script.write("FLASH_COMMAND", 0x03)
        flash_finish(script, accepted=True)
        plan.pins.append((0x03, address, 32 + 8 * length))
        for index in range(length // 4):
            word = int.from_bytes(plan.image[address + 4 * index:address + 4 * index + 4], "big")
            script.expect(REGISTERS["FLASH_DATA"] + index, 0xFFFFFFFF, word)
    elif op == "crc":
        length = event["length"]
        value = zlib.crc32(bytes(plan.image[address:address + length])) & 0xFFFFFFFF
        script.write("CRC_LENGTH", length)
        script.write("FLASH_ADDRESS", address)
        script.write("CRC_EXPECT", value)
        script.write("CRC_START", 1)
        script.poll(status, 0x5, 0x0, FLASH_WAIT_NS)
        script.expect(status, 0xA, 0x8)
        script.expect(REGISTERS["CRC_RESULT"], 0xFFFFFFFF, value)
        plan.pins.append((0x03, address, 32 + 8 * length))
    elif op == "refused":
        # a write enable goes first, so that a command that leaked to the pins would act
        if event.get("enable", True):
            flash_write_enable(script, plan)
        if "length" in event:
            script.write("FLASH_LENGTH", event["length"])
        script.write("FLASH_ADDRESS", address)
        script.write("FLASH_COMMAND", int(str(event["opcode"]), 0))
        flash_finish(script, accepted=False)
        plan.refused += 1
    elif op == "crc_refused":
        script.write("CRC_LENGTH", 0)
        script.write("CRC_START", 1)
        flash_finish(script, accepted=False)
        plan.refused += 1
    else:
        raise CaseError(f"unknown flash operation {op}")


def flash_buffer(script, data):
    padded = data + bytes(-len(data) % 4)
    for index in range(len(padded) // 4):
        script.write(REGISTERS["FLASH_DATA"] + index, int.from_bytes(padded[4 * index:4 * index + 4], "big"))


def flash_write_enable(script, plan):
    script.write("FLASH_COMMAND", 0x06)
    flash_finish(script, accepted=True)
    plan.pins.append((0x06, None, 8))


def flash_finish(script, accepted):
    status = REGISTERS["FLASH_STATUS"]
    script.poll(status, 0x1, 0x0, FLASH_WAIT_NS)
    script.expect(status, 0x2, 0x0 if accepted else 0x2)


def flash_wait_ready(script):
    # read status until the part's write in progress bit clears
    script.add("command_poll", f"{REGISTERS['FLASH_COMMAND']:04x}", "00000005", f"{REGISTERS['FLASH_STATUS']:04x}",
               "00000001", "00000100", "00000000", int(FLASH_WAIT_NS))


def invalid_poll(script, group):
    script.poll(REGISTERS["STATUS"], 1 << VALID_BIT[group], 0, 1e6)


def resync_poll(script, group):
    script.mark("resync_wait", group)
    script.poll(REGISTERS["STATUS"], 1 << VALID_BIT[group], 1 << VALID_BIT[group], 12e6)
    script.mark("resync_done", group)


def dsp_restart(script, case, state, event):
    # registers return to their reset values, so the host sets everything up again
    script.poll(REGISTERS["ID"], 0xFFFFFFFF, ID_VALUE, 1e6)
    script.expect(REGISTERS["SCHED_LENGTH"], 0xFFFFFFFF, 0)
    schedule = {k: case["schedule"][k] for k in ("period", "sequence")}
    schedule["start"] = event["restart_start"]
    initial_setup(script, case, state, schedule)


def case_timing(case):
    links = case.get("links", {})
    return Timing(ppm={"a": links.get("a_ppm", 0.0), "b": links.get("b_ppm", 0.0)},
                  skew_ms=links.get("skew_ms", 0.0))


# event log

@dataclass
class Log:
    lines: list
    markers: dict = field(default_factory=lambda: {"a": {}, "b": {}})
    periods: dict = field(default_factory=dict)
    frames: list = field(default_factory=list)
    transforms: list = field(default_factory=list)
    ended: bool = False
    errors: list = field(default_factory=list)
    received: list = field(default_factory=list)
    rx_resets: list = field(default_factory=list)
    mdio_frames: list = field(default_factory=list)
    parts: dict = field(default_factory=dict)
    flash_record: list = field(default_factory=list)
    patterns: list = field(default_factory=list)


def read_log(path):
    if not path.exists():
        raise CaseError("the simulation wrote no event log")
    log = Log(lines=[])
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            stamp = float(words[0])
        except ValueError:
            raise CaseError(f"events.log:{number}: unparsed line {line!r}") from None
        kind = words[1] if len(words) > 1 else ""
        entry = (stamp, kind, words[2:])
        log.lines.append(entry)
        try:
            read_entry(log, stamp, kind, words, line)
        except (ValueError, IndexError, KeyError):
            raise CaseError(f"events.log:{number}: unparsed line {line!r}") from None
    return log


def read_entry(log, stamp, kind, words, line):
    if kind == "marker":
        log.markers[words[2]][int(words[3])] = (stamp, int(words[4]), words[5] == "1")
    elif kind == "start":
        log.periods[words[2]] = float(words[3])
    elif kind == "frame":
        log.frames.append((stamp, *[int(w) for w in words[2:6]]))
    elif kind == "transform":
        log.transforms.append((stamp, words[2]))
    elif kind == "rx_dv":
        log.received.append((float(words[2]), stamp))
    elif kind == "rx_reset":
        log.rx_resets.append((int(words[2]), float(words[3]), float(words[4]), float(words[5]), int(words[6])))
    elif kind == "mdio_frame":
        log.mdio_frames.append((stamp, words[2] == "1", int(words[3]), int(words[4]), int(words[5], 16)))
    elif kind in ("sdram", "mdio_phy", "flash_model"):
        log.parts[kind] = [int(w) for w in words[2:]]
    elif kind == "pattern":
        log.patterns.append((stamp, words[2], words[3] == "1", int(words[4]), int(words[5], 16)))
    elif kind == "flash_record":
        log.flash_record.append((stamp, int(words[3], 16), int(words[4], 16), int(words[5]), int(words[6])))
    elif kind == "end":
        log.ended = True
    elif kind in ("error", "timeout", "mismatch", "late"):
        log.errors.append(line)
    elif kind == "poll" and words[2] == "timeout":
        log.errors.append(line)


def marks(log, *prefix):
    result = []
    for stamp, kind, words in log.lines:
        if kind == "mark" and tuple(words[:len(prefix)]) == prefix:
            result.append((stamp, words))
    return result


def reads_between(log, address, start, stop):
    result = []
    for stamp, kind, words in log.lines:
        if kind == "read" and int(words[0], 16) == address and start <= stamp <= stop:
            result.append((stamp, int(words[1], 16)))
    return result


def pattern_spans(log):
    """Per group, (start, end, first sample, end sample, word) of every stretch of training pattern."""
    spans = {"a": [], "b": []}
    begun = {}
    for stamp, group, on, sample, word in log.patterns:
        if on:
            begun[group] = (stamp, sample, word)
        elif group in begun:
            start, first, word = begun.pop(group)
            spans[group].append((start, stamp, first, sample, word))
    for group, (start, first, word) in begun.items():
        spans[group].append((start, float("inf"), first, None, word))
    return spans


def pattern_overlap(spans, group, start, stop):
    return any(start < end + PATTERN_MARGIN_NS and stop > begin for begin, end, *_ in spans[group])


class Timeline:
    def __init__(self, log, timing, idle=False):
        self.log = log
        self.quarter = {g: log.periods.get(g, 4 * timing.quarter(g)) / 4.0 for g in "ab"}
        # with no link running, millisecond 0 starts at the step of occasion_ms that the capture saw
        self.origin = None
        if idle:
            steps = [stamp for stamp, kind, _ in log.lines if kind == "base"]
            if not steps:
                raise CaseError("no step of occasion_ms was captured")
            self.origin = steps[0]

    def sample_time(self, group, ms, index):
        if self.origin is not None:
            return self.origin + ms * FREE_MS_NS + index * SAMPLE_TICKS * QUARTER_NS
        markers = self.log.markers[group]
        if not markers:
            raise CaseError(f"no marker of link {group} was sent")
        known = [j for j in markers if j <= ms] or [min(markers)]
        reference = max(known)
        stamp = markers[reference][0]
        return stamp + (LINK_MS * (ms - reference) + index) * SAMPLE_TICKS * self.quarter[group]

    def marker(self, group, ms):
        return self.sample_time(group, ms, 0)


# expected reports

@dataclass
class Expected:
    occasion: detector.Occasion
    epoch: int
    required: bool
    window_end: float
    alternatives: list = field(default_factory=list)
    tolerant: bool = False
    invalid_note: str = ""


@dataclass
class Epoch:
    index: int
    start: float
    stop: float
    first_ms: dict
    commits: list
    first_occasion: dict = field(default_factory=dict)
    samples: list = None


def epochs_from_log(log, state, timing, pairing_choice):
    starts = [stamp for stamp, _ in marks(log, "epoch")]
    bases = [(stamp, int(words[0]), int(words[1])) for stamp, kind, words in log.lines if kind == "base"]
    if len(bases) != len(starts) or not bases:
        raise CaseError(f"{len(starts)} set-ups but {len(bases)} millisecond captures in the log")
    done = {words[1]: stamp for stamp, words in marks(log, "commit_done")}
    end = log.lines[-1][0]
    epochs = []
    commits = list(state.commits)
    resets = [stamp for stamp, words in marks(log, "event")
              if words[2] in ("reset", "reset_sweep") and state.events[int(words[1])].get("domain") == DOMAIN_DSP]
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else end
        stop = min([stop] + [r for r in resets if r > start])
        base = bases[index][1] - bases[index][2]
        first_ms = {"a": base, "b": base + pairing_choice}
        mine = []
        for item in commits:
            if item.label not in done:
                raise CaseError(f"commit {item.label} did not finish")
            if start <= done[item.label] < stop:
                mine.append((done[item.label], item))
        epochs.append(Epoch(index, start, stop, first_ms, mine))
    return epochs


def commit_outcomes(log, state):
    failures = []
    accepted = {}
    done = {words[1]: stamp for stamp, words in marks(log, "commit_done")}
    begun = {words[1]: stamp for stamp, words in marks(log, "commit")}
    for item in state.commits:
        if item.label not in done:
            failures.append(f"commit {item.label}: no status was read")
            continue
        reads = reads_between(log, REGISTERS["COMMIT_STATUS"], begun[item.label], done[item.label])
        if not reads:
            failures.append(f"commit {item.label}: no status was read")
            continue
        status = reads[-1][1]
        if item.expect == "accepted":
            ok = status & 0x7 == 0x2
            accepted[item.label] = ok
            if not ok:
                failures.append(f"commit {item.label}: status {status:#010x}, expected accepted")
        else:
            check = CHECK_CODES[item.expect["check"]]
            occasions = item.expect.get("occasion")
            occasions = occasions if isinstance(occasions, list) else [occasions]
            beam = item.expect.get("beam")
            ok = status & 0x7 == 0x4 and (status >> 4) & 0xF == check and (status >> 16) in occasions
            ok = ok and (beam is None or (status >> 8) & 0xF == beam)
            accepted[item.label] = False
            if not ok:
                failures.append(f"commit {item.label}: status {status:#010x}, expected rejected by check "
                                f"{check} at occasion {' or '.join(map(str, occasions))}"
                                + ("" if beam is None else f" with beam {beam}"))
    return accepted, failures


def occasions_of_epoch(epoch, accepted, timeline, end_time, fill_margin=30e3):
    live = [(stamp, item) for stamp, item in epoch.commits if accepted.get(item.label)]
    result = []
    for position, (stamp, item) in enumerate(live):
        successor = live[position + 1][0] if position + 1 < len(live) else None
        schedule = item.schedule
        start = epoch.first_ms["a"] + schedule["start"]
        q = 0
        while True:
            start_ms = start + q * schedule["period"]
            # records are filled when the group that runs ahead reaches the millisecond before
            fill = min(timeline.marker(g, start_ms - 1 - epoch.first_ms[g]) for g in "ab")
            if fill > end_time:
                break
            if abs(fill - stamp) < fill_margin or (successor and abs(fill - successor) < fill_margin):
                raise CaseError(f"commit {item.label} lands within {fill_margin / 1e3:.0f} us of the record "
                                f"fill of occasion {q}, so the case is ambiguous")
            if fill > stamp and (successor is None or fill < successor):
                number = schedule["sequence"][q % len(schedule["sequence"])]
                beam = item.beams[str(number)]
                result.append(detector.Occasion(q, start_ms, number, beam))
                epoch.first_occasion.setdefault(item.label, (q, number))
            q += 1
            if q > 10000:
                raise CaseError("schedule enumeration ran away")
    result.sort(key=lambda o: o.start_ms)
    return result


def window_times(timeline, epoch, occasion, group, repetition):
    beam = occasion.beam
    ms = occasion.start_ms + repetition - epoch.first_ms[group]
    start = timeline.sample_time(group, ms, DECIMATION_LINK * beam.delay)
    stop = timeline.sample_time(group, ms, DECIMATION_LINK * (beam.delay + WINDOW))
    return start, stop


@dataclass
class Outage:
    group: str
    begin: float
    valid: float


def outages_from_log(log, case):
    result = []
    returns = {g: [stamp for stamp, words in marks(log, "resync_done") if words[1] == g] for g in "ab"}

    def valid_after(group, stamp, what):
        later = [s for s in returns[group] if s > stamp]
        if not later:
            raise CaseError(f"no return of group {group} was seen after {what}")
        return later[0]

    for stamp, words in marks(log, "event"):
        number, kind = int(words[1]), words[2]
        event = case["events"][number]
        if kind in ("stop", "dropout"):
            group = event["group"]
        elif kind in ("reset", "reset_sweep") and event["domain"] in DOMAIN_LINK.values():
            group = "ab"[event["domain"]]
        else:
            continue
        result.append(Outage(group, stamp, valid_after(group, stamp, f"event {number}")))
    for stamp, kind, words in log.lines:
        if kind == "slip":
            result.append(Outage(words[0], stamp, valid_after(words[0], stamp, "the slip")))
    return result


def expected_reports(case, log, state, timing, streams, pairing_choice, accepted):
    idle = links_idle(case)
    timeline = Timeline(log, timing, idle)
    end_time = log.lines[-1][0]
    epochs = epochs_from_log(log, state, timing, pairing_choice)
    outages = outages_from_log(log, case)
    spans = pattern_spans(log)
    margin = 20e3
    expected = []
    for epoch in epochs:
        occasions = occasions_of_epoch(epoch, accepted, timeline, epoch.stop)
        decimated = []
        for group in "ab":
            tunes = detector.retunes(occasions, epoch.first_ms[group])
            decimated.append(frontend_fixed(streams[group], tunes, streams[group].shape[1]))
        epoch.samples = decimated
        if not occasions:
            continue
        first = (epoch.first_ms["a"], epoch.first_ms["b"])
        for index, occasion in enumerate(occasions):
            beam = occasion.beam
            reps = range(beam.repetitions)
            ends = []
            fixed, maybe = set(), {}
            tolerant = False
            # a replayed oscillator lags the running one, except at zero frequency and drift
            lagging = beam.freq != 0 or beam.drift != 0
            for group_index, group in enumerate("ab"):
                retune_ms, retune_n = detector.retune_index(
                    [replace(o, start_ms=o.start_ms - epoch.first_ms[group]) for o in occasions], index)
                retune_time = timeline.sample_time(group, retune_ms, DECIMATION_LINK * retune_n)
                for repetition in reps:
                    start, stop = window_times(timeline, epoch, occasion, group, repetition)
                    ends.append(stop)
                    if pattern_overlap(spans, group, start, stop):
                        raise CaseError(f"a window of occasion {occasion.number} on link {group} meets the "
                                        "training pattern, which the model does not see")
                    ms = occasion.start_ms + repetition
                    # a window is armed, with the streams valid then, after the marker before it
                    armed = timeline.marker(group, ms - 1 - epoch.first_ms[group])
                    windows = {(ms, 4 * group_index + s) for s in range(4)}
                    if idle:
                        fixed |= windows
                        continue
                    for number, outage in enumerate(outages):
                        if outage.group != group:
                            continue
                        if stop < outage.begin - margin or armed > outage.valid + margin:
                            if armed > outage.valid and retune_time < outage.begin:
                                tolerant = tolerant or lagging
                            continue
                        # a window that starts after the group is valid again must be used
                        if stop > outage.begin + margin and start < outage.valid - margin:
                            fixed |= windows
                        elif start > outage.valid + margin:
                            tolerant = tolerant or (lagging and retune_time < outage.begin)
                        else:
                            maybe.setdefault(number, []).append((start, windows))
                            tolerant = tolerant or (lagging and retune_time < outage.begin)
            if sum(len(v) for v in maybe.values()) > 8:
                raise CaseError(f"occasion {occasion.number} has too many uncertain windows")
            window_end = max(ends)
            if idle:
                # no window is taken, so the controller closes the occasion two milliseconds after its last
                window_end = timeline.marker("a", occasion.start_ms + beam.repetitions + 1 - epoch.first_ms["a"])
            deadline = window_end + LATENCY_LIMIT_NS
            if window_end > epoch.stop:
                continue
            required = deadline < epoch.stop - 50e3
            # an uncertain stretch after one fault can only turn valid once, so its choices are prefixes
            stretches = [[w for _, w in sorted(v, key=lambda item: item[0])] for v in maybe.values()]
            alternatives = []
            for cuts in itertools.product(*[range(len(w) + 1) for w in stretches]):
                invalid = set(fixed)
                for cut, windows in zip(cuts, stretches):
                    for item in windows[:cut]:
                        invalid |= item
                groups = detector.Groups(samples=decimated, first_ms=first, invalid=invalid)
                alternatives.append(detector.run_occasion(groups, occasion, case["offsets"])[0])
            expected.append(Expected(occasion, epoch.index, required, window_end, alternatives, tolerant,
                                     f"{len(fixed) // 4} invalid windows, {len(stretches)} uncertain"))
    return expected, epochs, timeline


# frames on the RGMII pins

@dataclass
class Datagram:
    time: float
    status: int
    payload: bytes
    kind: str
    problems: list
    size: int = 0

    @property
    def start(self):
        # the receiver model logs a frame one byte time after its last byte
        return self.time - 8.0 * (self.size + 8 + 1)


def parse_frames(path, log):
    if not path.exists():
        return []
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != len(log.frames):
        raise CaseError(f"{len(lines)} frames in frames.hex but {len(log.frames)} frame events in the log")
    result = []
    for line, event in zip(lines, log.frames):
        words = line.split()
        status = int(words[0], 16)
        data = bytes.fromhex(words[1]) if len(words) > 1 else b""
        problems = []
        kind = "bad"
        payload = b""
        if status == 0:
            kind, payload, problems = check_headers(data)
        elif is_arp(status, data):
            kind, payload = "arp", data[:-4]
        result.append(Datagram(event[0], status, payload, kind, problems, len(data)))
    return result


# The receiver model checks every frame as IPv4 and UDP, so an ARP frame fails only those checks
# (format, checksum, length) and its check sequence is checked here.
ARP_MODEL_STATUS = 0x02 | 0x04 | 0x08


def is_arp(status, data):
    if status & ~ARP_MODEL_STATUS or len(data) < 18 or data[12:14] != b"\x08\x06":
        return False
    return zlib.crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


def check_headers(data):
    problems = []
    mac = lambda b: int.from_bytes(b, "big")  # noqa: E731
    if mac(data[0:6]) != NETWORK["host_mac"] or mac(data[6:12]) != NETWORK["board_mac"]:
        problems.append("MAC addresses differ from the registers")
    if data[12:14] != b"\x08\x00":
        return "other", b"", [f"ethertype {data[12:14].hex()}"]
    header = data[14:34]
    if header[4:6] != b"\x00\x00" or header[6] & 0x40 == 0 or header[8] != 64 or header[9] != 17:
        problems.append(f"IPv4 identification {header[4:6].hex()}, flags {header[6]:#04x}, TTL {header[8]}, "
                        f"protocol {header[9]}")
    if mac(header[12:16]) != NETWORK["board_ip"] or mac(header[16:20]) != NETWORK["host_ip"]:
        problems.append("IPv4 addresses differ from the registers")
    udp = data[34:42]
    source, destination, length, checksum = (mac(udp[0:2]), mac(udp[2:4]), mac(udp[4:6]), mac(udp[6:8]))
    if checksum != 0:
        problems.append("UDP checksum is not zero")
    payload = data[42:34 + length]
    if destination == NETWORK["report_port"]:
        kind = "report"
    elif destination == NETWORK["readout_port"]:
        kind = "readout"
    else:
        kind = "other"
    if source != destination:
        problems.append(f"UDP source port {source:#06x} differs from destination {destination:#06x}")
    return kind, payload, problems


# comparison

FIELDS = ("occasion", "start_ms", "beam", "repetitions", "streams", "flags", "offsets", "step")


def differences(got, want, tolerant):
    found = []
    for name in FIELDS:
        if getattr(got, name) != getattr(want, name):
            found.append(f"{name} {getattr(got, name)} != {getattr(want, name)}")
    for slot in range(2):
        if not close(got.noise[slot], want.noise[slot], tolerant):
            found.append(f"noise[{slot}] {got.noise[slot]} != {want.noise[slot]}")
    if len(got.entries) != len(want.entries):
        found.append(f"{len(got.entries)} entries != {len(want.entries)}")
    for index, (a, b) in enumerate(zip(got.entries, want.entries)):
        for name in ("preamble", "root", "frequency", "residual", "timing", "t"):
            if getattr(a, name) != getattr(b, name):
                found.append(f"entry {index} {name} {getattr(a, name)} != {getattr(b, name)}")
        if not close(a.peak, b.peak, tolerant):
            found.append(f"entry {index} peak {a.peak} != {b.peak}")
    return found


def close(got, want, tolerant):
    if not tolerant:
        return got == want
    return abs(got - want) <= TOLERANCE * max(abs(want), 1)


@dataclass
class Result:
    name: str
    failures: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    wall: dict = field(default_factory=dict)
    simulated_ms: float = 0.0
    reports: int = 0
    latencies: list = field(default_factory=list)
    load: str = ""

    def summary(self):
        head = (f"case {self.name}: {self.reports} reports, {self.simulated_ms:.2f} ms simulated, "
                + ", ".join(f"{k} {v:.1f} s" for k, v in self.wall.items()))
        return "\n".join([head] + self.lines + [f"FAIL {f}" for f in self.failures])


def compare(result, expected, datagrams, epochs, cut=0):
    reports = [d for d in datagrams if d.kind == "report"]
    for datagram in datagrams:
        if datagram.kind == "bad":
            result.failures.append(f"frame with status {datagram.status:#04x} at {datagram.time / 1e3:.1f} us")
        elif datagram.kind not in ("report", "readout", "arp"):
            result.failures.append(f"unexpected {datagram.kind} frame at {datagram.time / 1e3:.1f} us")
        for problem in datagram.problems:
            result.failures.append(f"frame at {datagram.time / 1e3:.1f} us: {problem}")
    matched = set()
    for datagram in reports:
        try:
            got = host_datagrams.decode_report(datagram.payload)
        except host_datagrams.DatagramError as error:
            result.failures.append(f"report at {datagram.time / 1e3:.1f} us does not decode: {error}")
            continue
        epoch = max((e for e in epochs if e.start <= datagram.time), key=lambda e: e.start, default=None)
        candidates = [i for i, item in enumerate(expected)
                      if epoch is not None and item.epoch == epoch.index
                      and item.occasion.number == got.occasion and item.occasion.start_ms == got.start_ms]
        if not candidates:
            result.failures.append(f"unexpected report of occasion {got.occasion} (start {got.start_ms}) at "
                                   f"{datagram.time / 1e3:.1f} us")
            continue
        index = candidates[0]
        if index in matched:
            result.failures.append(f"second report of occasion {got.occasion}")
            continue
        matched.add(index)
        item = expected[index]
        found = [differences(got, want, item.tolerant) for want in item.alternatives]
        latency = datagram.time - item.window_end
        result.latencies.append(latency)
        best = min(found, key=len)
        verdict = "ok" if not best else "MISMATCH"
        result.lines.append(
            f"  occasion {got.occasion:3d} start {got.start_ms:6d} beam {got.beam:2d} entries "
            f"{len(got.entries):2d} streams {got.streams:02x} flags {got.flags} latency "
            f"{latency / 1e6:.3f} ms {verdict}" + (" (tolerant)" if item.tolerant else ""))
        if best:
            result.failures.append(f"occasion {got.occasion}: " + "; ".join(best[:8]))
        if latency > LATENCY_LIMIT_NS:
            result.failures.append(f"occasion {got.occasion}: report latency {latency / 1e6:.3f} ms exceeds 2 ms")
    missing = [item for index, item in enumerate(expected) if item.required and index not in matched]
    if cut:
        result.lines.append(f"  {len(missing)} reports lost with {cut} frames cut by a reset")
        missing = missing[cut:]
    for item in missing:
        result.failures.append(f"no report of occasion {item.occasion.number} (start {item.occasion.start_ms})")
    result.reports = len(reports)


def check_report_fields(result, datagrams, case):
    # fields of named reports, checked besides the model comparison
    wanted = case["checks"].get("reports", [])
    if not wanted:
        return
    decoded = []
    for datagram in datagrams:
        if datagram.kind == "report":
            try:
                decoded.append(host_datagrams.decode_report(datagram.payload))
            except host_datagrams.DatagramError:
                pass
    for want in wanted:
        number = want["occasion"]
        found = [r for r in decoded if r.occasion == number]
        if not found:
            result.failures.append(f"report of occasion {number}: not received, so its fields were not checked")
            continue
        got = found[0]
        problems = []
        if "streams" in want and got.streams != parse_mask(want["streams"]):
            problems.append(f"streams {got.streams:#04x}, expected {parse_mask(want['streams']):#04x}")
        if "flags" in want:
            mask = parse_mask(want.get("flags_mask", "0xFF"))
            if got.flags & mask != parse_mask(want["flags"]):
                problems.append(f"flags {got.flags:#04x}, expected {parse_mask(want['flags']):#04x} in bits "
                                f"{mask:#04x}")
        if "entries" in want and len(got.entries) != want["entries"]:
            problems.append(f"{len(got.entries)} entries, expected {want['entries']}")
        if "noise" in want and list(got.noise) != list(want["noise"]):
            problems.append(f"noise sums {list(got.noise)}, expected {list(want['noise'])}")
        result.lines.append(f"  report of occasion {number}: fields {'MISMATCH' if problems else 'ok'}")
        result.failures += [f"report of occasion {number}: {problem}" for problem in problems]


def engine_load(result, log, timeline, case, check):
    if not log.transforms:
        result.load = "transforms per millisecond: not measured (no correlation transform was seen)"
        result.lines.append("  " + result.load)
        if check:
            result.failures.append("engine load was to be checked but no transform was seen")
        return
    engines = {}
    for stamp, path in log.transforms:
        engines.setdefault(path, []).append(stamp)
    markers = sorted(t for t, _, _ in log.markers["a"].values())
    busiest = 0
    for stamps in engines.values():
        counts = np.histogram(stamps, bins=markers)[0] if len(markers) > 1 else [len(stamps)]
        busiest = max(busiest, int(max(counts)))
    totals = sorted((len(v) for v in engines.values()), reverse=True)
    result.load = (f"busiest engine: {busiest} transforms in one millisecond, totals "
                   f"{', '.join(map(str, totals))} over {len(engines)} engines")
    result.lines.append("  " + result.load)
    if check:
        hypotheses = 2 * case["offsets"]
        share = sorted(((hypotheses - e + 3) // 4 for e in range(4)), reverse=True)
        need = check.get("transforms_per_ms", share[0] * 8)
        if busiest < need:
            result.failures.append(f"busiest engine ran {busiest} transforms in a millisecond, {need} expected "
                                   "at full load")
        windows = check.get("stream_windows")
        if windows is not None and totals != [s * windows for s in share]:
            result.failures.append(f"engine totals {totals} differ from {[s * windows for s in share]}")


def check_resync(result, log):
    waits = {}
    for stamp, words in marks(log, "resync_wait"):
        waits.setdefault(words[1], []).append(stamp)
    for stamp, words in marks(log, "resync_done"):
        group = words[1]
        begin = max(t for t in waits[group] if t <= stamp)
        took = stamp - begin
        result.lines.append(f"  group {group} valid {took / 1e6:.3f} ms after its return")
        if took > RESYNC_LIMIT_NS:
            result.failures.append(f"group {group} took {took / 1e6:.3f} ms to resynchronize")


def check_sweeps(result, log, case):
    trials = {}
    for stamp, kind, words in log.lines:
        if kind == "sweep":
            trials.setdefault(int(words[0]), []).append((int(words[2]), int(words[3], 16)))
    for event in case["events"]:
        if event["do"] != "reset_sweep":
            continue
        domain = event["domain"]
        value = event.get("value", 0xF)
        found = trials.get(domain, [])
        if len(found) != event.get("count", 8):
            result.failures.append(f"reset sweep of domain {domain}: {len(found)} trials logged")
            continue
        outcome = "".join("1" if readback == value else "0" if readback == 0 else "x"
                          for _, readback in found)
        result.lines.append(f"  reset sweep of domain {domain}: {outcome} (1 accepted, 0 ignored)")
        if "x" in outcome:
            result.failures.append(f"reset sweep of domain {domain}: a read-back was neither the value "
                                   f"nor the reset value ({outcome})")
        if domain == DOMAIN_DSP:
            if "10" in outcome or not outcome.startswith("0") or not outcome.endswith("1"):
                result.failures.append(f"reset sweep of domain {domain}: expected ignored accesses during the "
                                       f"reset and accepted ones after it, got {outcome}")
        elif "0" in outcome:
            result.failures.append(f"reset sweep of domain {domain}: the register port dropped an access "
                                   f"({outcome})")


def check_counters(result, log, case):
    want = case["checks"].get("counter_deltas", {})
    if not want:
        return
    baseline = [stamp for stamp, _ in marks(log, "baseline")]
    final = [stamp for stamp, _ in marks(log, "final")]
    if not baseline or not final:
        result.failures.append("counters were not read at the start and the end")
        return
    for name, delta in want.items():
        first = reads_between(log, REGISTERS[name], baseline[-1], baseline[-1] + 100e3)
        last = reads_between(log, REGISTERS[name], final[-1], float("inf"))
        if not first or not last:
            result.failures.append(f"{name} was not read")
            continue
        got = (last[0][1] - first[0][1]) & 0xFFFFFFFF
        result.lines.append(f"  {name} changed by {got:#x}")
        if got != delta:
            result.failures.append(f"{name} changed by {got:#x}, expected {delta:#x}")


# readout datagrams

@dataclass
class ReadoutHeader:
    block: int
    first: int
    mask: int
    flags: int
    words: int
    problems: list


def readout_header(payload):
    try:
        datagram = host_datagrams.decode_readout(payload)
    except host_datagrams.DatagramError as error:
        return ReadoutHeader(0, 0, 0, 0, 0, [str(error)])
    return ReadoutHeader(datagram.block, datagram.first, datagram.mask, datagram.flags, len(datagram.samples), [])


def request_datagrams(block, count, mask):
    """(block, first sample, samples per stream, last) of every datagram of a request, in order."""
    size = datagram_samples(mask)
    if count == 0 or size == 0:
        return [(block & 0xFFFFFFFF, 0, 0, True)]
    result = [((block + b) & 0xFFFFFFFF, n, size, False) for b in range(count) for n in range(0, BLOCK_SAMPLES, size)]
    result[-1] = result[-1][:3] + (True,)
    return result


def request_outcomes(log, state):
    begun = {words[1]: stamp for stamp, words in marks(log, "readout")}
    started = {words[1]: stamp for stamp, words in marks(log, "readout_started")}
    outcomes = []
    for request in state.readouts:
        if request.label not in started:
            raise CaseError(f"readout {request.label} was not requested")
        window = (begun[request.label], started[request.label])
        writes = {}
        for stamp, kind, words in log.lines:
            if kind == "write" and window[0] <= stamp <= window[1]:
                writes.setdefault(int(words[0], 16), []).append((stamp, int(words[1], 16)))
        reads = reads_between(log, REGISTERS["READOUT_STATE"], *window)
        if REGISTERS["READOUT_FIRST"] not in writes or REGISTERS["READOUT_START"] not in writes or not reads:
            raise CaseError(f"readout {request.label}: request or state not logged")
        # a write is logged once its transaction has ended, shortly after it took effect
        start = writes[REGISTERS["READOUT_START"]][-1][0] - 1e3
        outcomes.append((request, writes[REGISTERS["READOUT_FIRST"]][-1][1], reads[-1][1], start))
    return outcomes


class Halves:
    """Model samples of the captured blocks, each half exact or possibly zero while its group was not valid."""

    def __init__(self, log, case, epochs, timeline, streams):
        self.epochs = epochs
        self.timeline = timeline
        self.streams = streams
        self.outages = outages_from_log(log, case)
        self.spans = pattern_spans(log)

    def words(self, group, block, first, size, when):
        # blocks are numbered as in the set-up in which the readout was requested
        epoch = max((e for e in self.epochs if e.start <= when), key=lambda e: e.start, default=self.epochs[0])
        ms = block - epoch.first_ms["ab"[group]]
        try:
            begin = self.timeline.marker("ab"[group], ms)
            end = self.timeline.marker("ab"[group], ms + 1)
        except CaseError:
            return np.zeros((4, size), dtype=np.uint32), False
        if pattern_overlap(self.spans, "ab"[group], begin, end):
            raise CaseError(f"block {block} of link {'ab'[group]} holds the training pattern, which the model "
                            "does not see")
        if epoch.samples is None:
            epoch.samples = [frontend_fixed(self.streams[g], [], self.streams[g].shape[1]) for g in "ab"]
        samples = epoch.samples[group]
        index = BLOCK_SAMPLES * ms + first
        if index < 0 or index + size > samples.shape[1]:
            return np.zeros((4, size), dtype=np.uint32), False
        part = samples[:, index:index + size]
        real = np.asarray(np.real(part), dtype=np.int64) & 0xFFFF
        imag = np.asarray(np.imag(part), dtype=np.int64) & 0xFFFF
        exact = begin > epoch.start and end < epoch.stop and not any(
            o.group == "ab"[group] and o.begin < end and o.valid > begin for o in self.outages)
        return np.asarray(real << 16 | imag, dtype=np.uint32), exact


def sample_problems(halves, header, payload, when):
    streams = [s for s in range(8) if header.mask >> s & 1]
    size = header.words // max(len(streams), 1)
    got = np.frombuffer(payload[16:16 + 4 * size * len(streams)], dtype=">u4").reshape(size, len(streams))
    problems = []
    for column, stream in enumerate(streams):
        want, exact = halves.words(stream // 4, header.block, header.first, size, when)
        want = want[stream % 4]
        wrong = got[:, column] != want
        if not exact:
            wrong &= got[:, column] != 0
        if wrong.any():
            row = int(np.flatnonzero(wrong)[0])
            problems.append(f"stream {stream} sample {header.first + row}: {int(got[row, column]):08x} != "
                            f"{int(want[row]):08x}, {int(wrong.sum())} of {size} differ")
    return problems


def check_readout(result, case, log, state, datagrams, halves):
    received = [d for d in datagrams if d.kind == "readout"]
    if not state.readouts:
        if received:
            result.failures.append(f"{len(received)} readout datagrams without a request")
        return
    headers = [readout_header(d.payload) for d in received]
    position = 0
    counts = {"flagged": 0, "equal": 0}
    for request, block, status, started in request_outcomes(log, state):
        accepted = not status & 0x2
        if request.expect == "refused":
            if accepted:
                result.failures.append(f"readout {request.label}: accepted during a readout (state {status:#x})")
            continue
        if not accepted:
            result.failures.append(f"readout {request.label}: refused (state {status:#x})")
            continue
        wanted = request_datagrams(block, request.count, request.mask)
        taken = 0
        wrong = []
        for want_block, want_first, size, last in wanted:
            if position >= len(received):
                break
            header, datagram = headers[position], received[position]
            if (header.block, header.first) != (want_block, want_first):
                break
            position += 1
            taken += 1
            where = f"readout {request.label} block {header.block} sample {header.first}"
            problems = list(header.problems)
            if header.mask != request.mask & 0xFF:
                problems.append(f"mask {header.mask:#04x}")
            if header.words != size * bin(request.mask & 0xFF).count("1"):
                problems.append(f"{header.words} words, {size * bin(request.mask & 0xFF).count('1')} expected")
            if bool(header.flags & 0x2) != (last and request.expect != "cut"):
                problems.append(f"last flag {header.flags >> 1 & 1}")
            if datagram.start < started:
                problems.append("sent before its request")
            if header.flags & 0x1:
                counts["flagged"] += 1
                if request.flagged == "none":
                    problems.append("flagged as overwritten")
            elif not problems:
                problems += sample_problems(halves, header, datagram.payload, started)
                if request.flagged == "all":
                    problems.append("not flagged as overwritten")
                counts["equal"] += not problems
            if problems:
                wrong.append(f"{where}: " + "; ".join(problems[:3]))
        result.failures += wrong[:4]
        if len(wrong) > 4:
            result.failures.append(f"readout {request.label}: {len(wrong) - 4} more datagrams are wrong")
        if request.expect == "cut":
            result.lines.append(f"  readout {request.label}: {taken} of {len(wanted)} datagrams before the cut")
            if taken == len(wanted):
                result.failures.append(f"readout {request.label}: every datagram was sent, a cut was expected")
        elif taken < len(wanted):
            want_block, want_first = wanted[taken][:2]
            result.failures.append(f"readout {request.label}: {len(wanted) - taken} of {len(wanted)} datagrams "
                                   f"missing from block {want_block} sample {want_first} on")
    for header in headers[position:position + 3]:
        result.failures.append(f"unexpected readout datagram of block {header.block} sample {header.first}")
    result.lines.append(f"  readout: {len(received)} datagrams, {counts['equal']} equal to the model, "
                        f"{counts['flagged']} flagged as overwritten")
    readout_rate(result, case, received, headers)


def read_cost(header):
    # SDRAM bytes a datagram reads: whole sample times of every half its mask touches
    halves = bool(header.mask & 0x0F) + bool(header.mask & 0xF0)
    samples = header.words // max(bin(header.mask).count("1"), 1)
    return 16 * samples * halves if header.words else 16


def readout_rate(result, case, received, headers):
    # the bucket's cost over any window of RATE_WINDOW or more datagrams
    if len(received) <= RATE_WINDOW:
        return
    starts = np.array([d.start for d in received]) * 1e-9
    costs = np.array([read_cost(h) for h in headers], dtype=float)
    sizes = np.array([len(d.payload) for d in received], dtype=float)
    total = np.concatenate([[0.0], np.cumsum(costs)])
    worst, worst_window = 0.0, None
    for i in range(len(received) - RATE_WINDOW):
        j = np.arange(i + RATE_WINDOW, len(received))
        excess = total[j + 1] - total[i + 1] - READOUT_RATE * (starts[j] - starts[i]) - BUCKET_BYTES
        k = int(np.argmax(excess))
        if excess[k] > worst:
            worst, worst_window = float(excess[k]), (i, int(j[k]))
    span = starts[-1] - starts[0]
    reads = (total[-1] - costs[0]) / span / 1e6 if span > 0 else 0.0
    payload = (sizes.sum() - sizes[0]) / span / 1e6 if span > 0 else 0.0
    result.lines.append(f"  readout {reads:.1f} MB/s of SDRAM reads and {payload:.1f} MB/s of payload from the "
                        "first datagram to the last")
    if worst > 8.0:
        i, j = worst_window
        result.failures.append(f"readout datagrams {i} to {j} read {worst:.0f} bytes more than 50 MB/s allows")
    least = case["checks"].get("readout_mb_s")
    if least is not None and reads < least:
        result.failures.append(f"readout reads {reads:.1f} MB/s, at least {least} MB/s expected")


# frames received from the PHY

def arp_reply_problems(frame, requester_mac, requester_ip):
    board_mac, board_ip = mac_bytes(NETWORK["board_mac"]), ip_bytes(NETWORK["board_ip"])
    want = (mac_bytes(requester_mac) + board_mac + b"\x08\x06" + bytes([0, 1, 8, 0, 6, 4, 0, 2]) + board_mac
            + board_ip + mac_bytes(requester_mac) + ip_bytes(requester_ip) + bytes(18))
    fields = [(0, "destination"), (6, "source"), (12, "type"), (14, "fixed fields"), (22, "sender hardware address"),
              (28, "sender protocol address"), (32, "target hardware address"), (38, "target protocol address"),
              (42, "padding")]
    if len(frame) != len(want):
        return [f"{len(frame) + 4} bytes with the check sequence, 64 expected"]
    for offset, (a, b) in enumerate(zip(frame, want)):
        if a != b:
            name = [n for o, n in fields if o <= offset][-1]
            return [f"{name} differs at byte {offset}: {frame[offset:offset + 6].hex()} != {want[offset:offset + 6].hex()}"]
    return []


def counter_reads(log, label, *words, names=RX_COUNTERS):
    stamps = [stamp for stamp, _ in marks(log, label, *words)]
    if not stamps:
        return {}
    values = {}
    for name in names:
        reads = reads_between(log, REGISTERS[name], stamps[-1], stamps[-1] + 100e3)
        if reads:
            values[name] = reads[0][1]
    return values


def counter_changes(first, last, names):
    if any(name not in first or name not in last for name in names):
        return None
    return {name: (last[name] - first[name]) & 0xFFFFFFFF for name in names}


@dataclass
class Trial:
    event: int
    number: int
    released: float
    rise: float
    fall: float
    cut: object
    request: object
    changes: dict

    @property
    def offset(self):
        return (self.request.start - self.fall) / 8.0

    @property
    def taken(self):
        return self.changes == dict(RX_FRAMES=1, RX_ERRORS=0, RX_DROPPED=0, ARP_REPLIES=1)


def reset_trials(log, frames):
    trials = []
    resets = iter(log.rx_resets)
    before = {}
    for item in frames:
        if item.role == "cut":
            cut = item
            continue
        if item.role != "after":
            continue
        reset = next(resets, None)
        if reset is None:
            raise CaseError("a reset trial was not logged")
        if item.trial == 0:
            before = counter_reads(log, "rx_trials", str(item.event))
        after = counter_reads(log, "rx_trial_done", str(item.event), str(item.trial))
        trials.append(Trial(item.event, item.trial, *reset[1:4], cut, item, counter_changes(before, after, RX_COUNTERS)))
        before = after
    return trials


def check_receive(result, log, state, datagrams):
    replies = [d for d in datagrams if d.kind == "arp"]
    frames = state.received
    if len(log.received) != len(frames):
        result.failures.append(f"{len(log.received)} frames seen on the receive pins, {len(frames)} sent")
        return
    for item, (start, end) in zip(frames, log.received):
        item.start, item.end = start, end
    trials = {id(t.request): t for t in reset_trials(log, frames)}

    expected = dict.fromkeys(RX_COUNTERS, 0)
    pending_until = -1.0
    used = set()
    for item in frames:
        if item.role == "cut":
            continue
        if item.role == "after":
            trial = trials[id(item)]
            answered = trial.changes is not None and trial.taken
            if trial.changes is None:
                result.failures.append(f"reset trial {trial.number}: counters not read")
            elif not answered and any(trial.changes.values()):
                result.failures.append(f"reset trial {trial.number}: counters changed by {trial.changes}, "
                                       "expected the request answered or not seen")
        elif item.error():
            expected["RX_ERRORS"] += 1
            continue
        else:
            request = item.arp_target() == NETWORK["board_ip"] and item.frame[0:6] in (
                b"\xff" * 6, mac_bytes(NETWORK["board_mac"]))
            if request and abs(pending_until - item.end) < ARP_PENDING_MARGIN_NS:
                raise CaseError(f"the ARP request that ends at {item.end / 1e3:.1f} us meets the end of the reply "
                                "before it, so the case is ambiguous")
            answered = request and item.mac_enabled and pending_until < item.end
            if not answered:
                expected["RX_FRAMES"] += 1
                expected["RX_DROPPED"] += 1
        if not answered:
            continue
        expected["RX_FRAMES"] += 1
        expected["ARP_REPLIES"] += 1
        reply = arp_reply_for(result, item, replies, used)
        # a reply that never came is taken as pending for the whole limit
        pending_until = reply.time if reply else item.end + ARP_REPLY_LIMIT_NS
    for number, reply in enumerate(replies):
        if number not in used:
            result.failures.append(f"ARP reply without a request at {reply.time / 1e3:.1f} us")

    check_reset_trials(result, list(trials.values()))
    if not frames:
        return
    changes = counter_changes(counter_reads(log, "baseline"), counter_reads(log, "final"), RX_COUNTERS)
    if changes is None:
        result.failures.append("the receive counters were not read at the start and the end")
        return
    result.lines.append("  receive counters changed by " + ", ".join(f"{n} {changes[n]}" for n in RX_COUNTERS))
    for name in RX_COUNTERS:
        if changes[name] != expected[name]:
            result.failures.append(f"{name} changed by {changes[name]}, expected {expected[name]}")


def arp_reply_for(result, item, replies, used):
    # the first reply after the request to its requester, or else the first reply after it at all
    requester_mac = int.from_bytes(item.frame[6:12], "big")
    requester_ip = int.from_bytes(item.frame[28:32], "big")
    later = [n for n, reply in enumerate(replies) if n not in used and reply.start > item.end - ARP_REPLY_LIMIT_NS
             and reply.start < item.end + ARP_REPLY_LIMIT_NS]
    mine = [n for n in later if replies[n].payload[0:6] == mac_bytes(requester_mac)]
    if not (mine or later):
        result.failures.append(f"no ARP reply to the request that ended at {item.end / 1e3:.1f} us")
        return None
    number = (mine or later)[0]
    used.add(number)
    reply = replies[number]
    latency = reply.start - item.end
    result.lines.append(f"  ARP reply to {requester_ip:#010x} {latency / 1e3:.2f} us after the request")
    for problem in arp_reply_problems(reply.payload, requester_mac, requester_ip):
        result.failures.append(f"ARP reply to {requester_ip:#010x}: {problem}")
    if not 0 < latency < ARP_REPLY_LIMIT_NS:
        result.failures.append(f"ARP reply to {requester_ip:#010x} started {latency / 1e3:.2f} us after the "
                               f"request ended, limit {ARP_REPLY_LIMIT_NS / 1e3:.0f} us")
    return reply


# A frame that starts during the reset pulse is ignored, and one that starts once the reset has
# left its two-flop synchronizer is taken whole. The pins have an input register as well, so a
# frame starting four cycles after the pulse must be taken, and one in between may go either way.
FIRST_TAKEN_CYCLES = 4


def check_reset_trials(result, trials):
    if not trials:
        return
    for trial in trials:
        if not trial.rise < trial.cut.end < trial.fall:
            result.failures.append(f"reset trial {trial.number}: the frame in progress ended at "
                                   f"{trial.cut.end:.1f} ns, outside the reset pulse ({trial.rise:.1f} to "
                                   f"{trial.fall:.1f} ns)")
    ordered = sorted(trials, key=lambda t: t.offset)
    pattern = "".join("1" if t.taken else "0" for t in ordered)
    offsets = ", ".join(f"{t.offset:.1f}" for t in ordered)
    result.lines.append(f"  receive reset trials: request {offsets} cycles after the pulse, taken {pattern}")
    if "10" in pattern:
        result.failures.append(f"receive reset trials: requests taken {pattern}, expected ignored ones followed "
                               "by taken ones")
    for trial in ordered:
        if trial.taken and trial.offset < 0:
            result.failures.append(f"reset trial {trial.number}: a request that started {-trial.offset:.1f} "
                                   "cycles before the end of the pulse was taken")
        if not trial.taken and trial.offset >= FIRST_TAKEN_CYCLES:
            result.failures.append(f"reset trial {trial.number}: a request that started {trial.offset:.1f} "
                                   "cycles after the pulse was not taken")


# management interface

def check_mdio(result, log, state):
    for item in state.mdio:
        begun = [stamp for stamp, words in marks(log, "mdio", str(item["event"]))]
        done = [stamp for stamp, words in marks(log, "mdio_done", str(item["event"]))]
        reads = reads_between(log, REGISTERS["MDIO_STATUS"], begun[0], done[0]) if begun and done else []
        if not reads:
            result.failures.append(f"MDIO command of event {item['event']}: status not read")
            continue
        status = reads[-1][1]
        what = f"MDIO {'read' if item['read'] else 'write'} of PHY {item['phy']} register {item['register']}"
        if status & 0x1 or bool(status & 0x2) != item["refused"]:
            result.failures.append(f"{what}: MDIO_STATUS {status:#010x}, refused bit expected "
                                   f"{int(item['refused'])}")
        if item["read"] and status >> 16 != item["data"]:
            result.failures.append(f"{what}: read {status >> 16:#06x}, the PHY holds {item['data']:#06x}")
        if item.get("want"):
            mask, value = item["want"]
            if (status >> 16) & mask != value:
                result.failures.append(f"{what}: read {status >> 16:#06x}, bits {mask:#06x} must read {value:#06x}")
    want = [(i["read"], i["phy"], i["register"], i["data"]) for i in state.mdio]
    got = [frame[1:] for frame in log.mdio_frames]
    result.lines.append(f"  MDIO: {len(got)} frames at the PHY, {len(want)} expected")
    if got != want:
        first = next((n for n, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
        result.failures.append(f"MDIO frames at the PHY differ from the commands from frame {first}: "
                               f"{got[first:first + 2]} != {want[first:first + 2]}")
    counts = log.parts.get("mdio_phy")
    if counts:
        ours = [w for w in want if w[1] == PHY_ADDRESS]
        expected = [len(ours), sum(1 for w in ours if w[0]), sum(1 for w in ours if not w[0]), len(want) - len(ours)]
        if counts[:4] != expected:
            result.failures.append(f"PHY model counted frames, reads, writes, other addresses {counts[:4]}, "
                                   f"expected {expected}")


# flash update

FORBIDDEN_OPCODES = {0x01: "status register write", 0xC7: "chip erase", 0x60: "chip erase"}


def check_flash(result, log, state):
    plan = state.flash
    record = [(opcode, address, bits, outcome) for _, opcode, address, bits, outcome in log.flash_record]
    counts = log.parts.get("flash_model")
    if counts and counts[0] != len(record):
        result.failures.append(f"flash model recorded {counts[0]} commands, {len(record)} logged")
    for opcode, address, bits, outcome in record:
        if opcode in FORBIDDEN_OPCODES:
            result.failures.append(f"{FORBIDDEN_OPCODES[opcode]} ({opcode:#04x}) reached the flash")
        if opcode in (0x02, 0xD8) and not FLASH_SLOT[0] <= address <= FLASH_SLOT[1]:
            result.failures.append(f"command {opcode:#04x} at {address:#08x}, outside the primary slot, reached "
                                   "the flash")
        if outcome != FLASH_EXECUTED:
            result.failures.append(f"flash command {opcode:#04x} at {address:#08x} ({bits} bits) ended with "
                                   f"outcome {outcome}")
    got = [(opcode, address if bits >= 32 else None, bits) for opcode, address, bits, _ in record if opcode != 0x05]
    want = plan.pins
    status_reads = sum(1 for r in record if r[0] == 0x05)
    result.lines.append(f"  flash: {len(got)} commands on the pins besides {status_reads} status reads, "
                        f"{len(want)} expected, {plan.refused} refused")
    if got != want:
        first = next((n for n, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
        show = lambda items: [(f"{o:#04x}", None if a is None else f"{a:#08x}", b) for o, a, b in items]  # noqa: E731
        result.failures.append(f"flash commands on the pins differ from command {first}: "
                               f"{show(got[first:first + 2])} != {show(want[first:first + 2])}")
    if plan.refused or plan.pins:
        changes = counter_changes(counter_reads(log, "baseline", names=("FLASH_REFUSED",)),
                                  counter_reads(log, "final", names=("FLASH_REFUSED",)), ("FLASH_REFUSED",))
        if changes is None:
            result.failures.append("FLASH_REFUSED was not read at the start and the end")
        elif changes["FLASH_REFUSED"] != plan.refused:
            result.failures.append(f"FLASH_REFUSED changed by {changes['FLASH_REFUSED']}, expected {plan.refused}")


# board parts

def check_parts(result, log, output):
    missing = [name for name in ("sdram", "mdio_phy", "flash_model") if name not in log.parts]
    if missing:
        result.failures.append(f"the testbench did not report the {', '.join(missing)} model results")
        return
    errors, refreshes, initialized = log.parts["sdram"][:3]
    result.lines.append(f"  SDRAM model: {'initialized' if initialized else 'not initialized'}, {refreshes} "
                        f"refreshes, {errors} errors")
    if errors:
        result.failures.append(f"SDRAM model counted {errors} errors")
        result.failures += [f"SDRAM model: {line.strip()}" for line in output.splitlines()
                            if line.startswith("SDRAM_ERROR")][:5]
    phy = log.parts["mdio_phy"]
    if phy[4]:
        result.failures.append(f"MDIO PHY model counted {phy[4]} protocol errors")
    flash = log.parts["flash_model"]
    if flash[4]:
        result.failures.append(f"flash model counted {flash[4]} protocol errors")
    if flash[3]:
        result.failures.append(f"flash model executed {flash[3]} status register writes")


# build and run

PART_MODELS = ("sdram_model.sv", "rgmii_source.sv", "mdio_phy_model.sv", "flash_model.sv")


def sources(stub):
    bench = [BENCH / "tb_top.sv", BENCH / "link_source.sv", BENCH / "spi_host.sv",
             ROOT / "tests" / "model_rgmii" / "rgmii_rx_model.v"]
    bench += [ROOT / "tests" / "models" / name for name in PART_MODELS]
    return bench + [BENCH / "probes.sv"] + design_sources(stub)


def design_sources(stub):
    if stub:
        return [BENCH / "stub" / "prach_top.v"] + [ROOT / "rtl" / name for name in (
            "fft_r22sdf.v", "fft_butterfly.v", "fft_delay.v", "fft_twiddle.v", "multiplier.v")] + [
            ROOT / "sim" / "primitives" / name for name in ("MULT18X18D.v", "USRMCLK.v")]
    top = ROOT / "rtl" / "ecp5" / "prach_top.v"
    if not top.exists():
        raise CaseError("the top level rtl/ecp5/prach_top.v does not exist yet")
    rtl = sorted((ROOT / "rtl").glob("*.v")) + sorted((ROOT / "rtl" / "ecp5").glob("*.v"))
    primitives = sorted((ROOT / "sim" / "primitives").glob("*.v"))
    if not primitives:
        raise CaseError("no primitive models in sim/primitives")
    return rtl + primitives


def identity_parameters(offsets):
    words = identity_words(offsets)
    return [f"-GIDENTITY_VERSION=16'h{words['VERSION']:04x}", f"-GIDENTITY_COMMIT=32'h{words['SOURCE']:08x}",
            f"-GIDENTITY_IMAGE=16'h{words['IMAGE']:04x}"]


BUILD_LOCK = threading.Lock()


def build(offsets, stub=False, coverage=False):
    with BUILD_LOCK:
        return _build(offsets, stub, coverage)


def _build(offsets, stub, coverage):
    files = sources(stub)
    for path in files:
        if not path.exists():
            raise CaseError(f"source {path} is missing")
    digest = hashlib.sha256()
    for path in files:
        digest.update(str(path).encode() + path.read_bytes())
    digest.update(" ".join(identity_parameters(offsets)).encode())
    kind = ("stub" if stub else "top") + f"-{offsets}" + ("-coverage" if coverage else "")
    folder = BUILD / f"obj-{kind}"
    binary = folder / "tb"
    stamp = folder / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, 0.0
    folder.mkdir(parents=True, exist_ok=True)
    jobs = os.environ.get("TOP_TB_BUILD_JOBS", "8")
    command = ["verilator", "--binary", "--timing", "-j", jobs, "--top-module", "tb_top",
               f"-GOFFSETS={offsets}", "-I" + str(ROOT / "rtl" / "generated"),
               *identity_parameters(offsets),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O2", "--Mdir", str(folder), "-o", "tb"]
    if coverage:
        command.append("--coverage-line")
    command += [str(path) for path in files]
    began = time.time()
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not binary.exists():
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-30:])
        raise CaseError(f"verilator build failed (see {folder / 'build.log'}):\n{tail}")
    stamp.write_text(digest.hexdigest())
    return binary, time.time() - began


def commit_statuses(folder, state, first=None):
    words = []
    for item in state.commits:
        if item.expect == "accepted":
            number, beam = (first or {}).get(item.label, (0, 0))
            words.append(0x2 | beam << 8 | (number & 0xFFFF) << 16)
        else:
            occasions = item.expect.get("occasion")
            occasion = occasions[0] if isinstance(occasions, list) else occasions
            words.append(0x4 | CHECK_CODES[item.expect["check"]] << 4 | item.expect.get("beam", 0) << 8
                         | occasion << 16)
    (folder / "stub_commits.txt").write_text("".join(f"{w:08x}\n" for w in words))


def stub_replay(prepared, latency_ms):
    # the stub replays the model's reports, timed from the log of a first run
    case = prepared["case"]
    log = read_log(prepared["folder"] / "events.log")
    accepted, _ = commit_outcomes(log, prepared["state"])
    pairing = prepared["timing"].b_pairing()[0]
    expected, epochs, _ = expected_reports(case, log, prepared["state"], prepared["timing"],
                                           prepared["streams"], pairing, accepted)
    first = {}
    for epoch in epochs:
        first.update(epoch.first_occasion)
    commit_statuses(prepared["folder"], prepared["state"], first)
    lines = []
    for item in expected:
        when = item.window_end + latency_ms * 1e6
        lines.append((int(when), report.encode(item.alternatives[0])))
    return lines


def write_stub_reports(folder, lines):
    text = "".join(f"{when} {len(payload)} {' '.join(f'{b:02x}' for b in payload)}\n"
                   for when, payload in lines)
    (folder / "stub_reports.txt").write_text(text)


def case_beams(case):
    resolve_delays(case)
    schedule_start = case["schedule"]["start"]
    return {number: beam_from(description, LINK_MS * (schedule_start - 1))
            for number, description in case["beams"].items()}


def prepare(name, stub=False, folder=None):
    case = load_case(name)
    timing = case_timing(case)
    folder = folder or BUILD / (("stub-" if stub else "") + name)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("events.log", "frames.hex", "payloads.hex", "stub_reports.txt", "stub_commits.txt",
                  "stub_link_a.txt", "stub_link_b.txt", "simulation.log", "coverage.dat"):
        (folder / stale).unlink(missing_ok=True)
    beams = case_beams(case)
    pairing = timing.b_pairing()[0]
    streams = generate_streams(case, beams, pairing)
    for group in "ab":
        generator.write_link_vectors(folder / f"link_{group}.hex", streams[group], lead_in=LEAD_IN,
                                     comments=[f"case {name}, link {group}"])
    script, state = build_script(case, beams)
    (folder / "commands.txt").write_text(script.text())
    if stub:
        commit_statuses(folder, state)
    return dict(case=case, timing=timing, folder=folder, streams=streams, state=state, beams=beams,
                stub=stub)


def simulate(prepared, binary, timeout_s=None, extra=()):
    case = prepared["case"]
    folder = prepared["folder"]
    limit = case.get("timeout_s", 1800) if timeout_s is None else timeout_s
    command = [str(binary), f"+timeout_ms={case['ms'] + 30}", "+verilator+rand+reset+2",
               f"+verilator+seed+{case['seed']}", *extra]
    began = time.time()
    try:
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=limit)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else \
            (error.stdout or "")
        code = None
    (folder / "simulation.log").write_text(output)
    return code, output, time.time() - began


def evaluate(prepared, code, output, wall):
    case = prepared["case"]
    folder = prepared["folder"]
    result = Result(case["name"], wall=dict(wall))
    if code is None:
        result.failures.append(f"simulation timed out after {wall.get('simulation', 0):.0f} s")
        return result
    if code != 0:
        tail = "\n".join(output.splitlines()[-10:])
        result.failures.append(f"simulation exited with code {code}:\n{tail}")
    try:
        log = read_log(folder / "events.log")
    except CaseError as error:
        result.failures.append(str(error))
        return result
    if not log.ended:
        result.failures.append("the simulation did not reach the end of its command script")
    result.failures += [f"testbench: {line}" for line in log.errors]
    if log.lines:
        result.simulated_ms = log.lines[-1][0] / 1e6
    if log.frames and (log.frames[-1][3] or log.frames[-1][4]):
        result.failures.append(f"RGMII model saw {log.frames[-1][3]} timing errors and {log.frames[-1][4]} "
                               "unknown values")
    datagrams = []
    try:
        accepted, commit_failures = commit_outcomes(log, prepared["state"])
        result.failures += commit_failures
        datagrams = parse_frames(folder / "frames.hex", log)
        best = None
        for pairing in prepared["timing"].b_pairing():
            expected, epochs, timeline = expected_reports(case, log, prepared["state"], prepared["timing"],
                                                          prepared["streams"], pairing, accepted)
            trial = Result(case["name"], wall=result.wall)
            kept = allowed(datagrams, case)
            cut = len(datagrams) - len(kept)
            low, high = cut_range(case)
            if not low <= cut <= high:
                trial.failures.append(f"{cut} frames were cut, {low} to {high} expected")
            compare(trial, expected, kept, epochs, cut)
            check_commit_occasions(trial, log, prepared["state"], epochs, accepted)
            try:
                check_readout(trial, case, log, prepared["state"], kept,
                              Halves(log, case, epochs, timeline, prepared["streams"]))
            except CaseError as error:
                trial.failures.append(f"readout: {error}")
            if best is None or len(trial.failures) < len(best[0].failures):
                best = (trial, timeline, pairing)
        trial, timeline, pairing = best
        result.failures += trial.failures
        result.lines += trial.lines
        result.reports = trial.reports
        result.latencies = trial.latencies
        if len(prepared["timing"].b_pairing()) > 1:
            result.lines.append(f"  group b paired with link a millisecond {pairing} at the tie")
        if not trial.reports:
            result.failures.append("no report was received")
        check_report_fields(result, allowed(datagrams, case), case)
        engine_load(result, log, timeline, case, case["checks"].get("engine_load"))
        check_resync(result, log)
        check_sweeps(result, log, case)
        check_counters(result, log, case)
    except CaseError as error:
        result.failures.append(str(error))
    units = [(check_receive, (result, log, prepared["state"], datagrams)),
             (check_mdio, (result, log, prepared["state"])), (check_flash, (result, log, prepared["state"])),
             (check_bringup, (result, log, case)),
             (check_parts, (result, log, output))]
    for check, arguments in units:
        try:
            check(*arguments)
        except CaseError as error:
            result.failures.append(str(error))
    if result.latencies:
        result.lines.append(f"  worst report latency {max(result.latencies) / 1e6:.3f} ms (limit 2 ms)")
    return result


def check_bringup(result, log, case):
    # rules of the start-up sequence that the command script cannot check by itself
    if not case.get("bringup"):
        return
    steps = [words[1] for _, words in marks(log, "bringup")]
    result.lines.append(f"  start-up steps reached: {' '.join(steps)}")
    if not steps or steps[-1] != "done":
        result.failures.append("the start-up sequence did not reach its end")
    check = marks(log, "lane_check")
    done = marks(log, "lane_check_done")
    if not check or not done:
        result.failures.append("the lane check was not run")
    else:
        for name in ("LINK_A_ERRORS", "LINK_B_ERRORS"):
            reads = reads_between(log, REGISTERS[name], check[0][0], done[0][0])
            if len(reads) != 2:
                result.failures.append(f"{name} was not read before and after the lane check")
            elif (reads[0][1] ^ reads[1][1]) & 0xFFFF:
                result.failures.append(f"{name} bits 15:0 moved from {reads[0][1] & 0xFFFF} to "
                                       f"{reads[1][1] & 0xFFFF} during the lane check")
    spans = pattern_spans(log)
    for group in "ab":
        if len(spans[group]) != 1 or spans[group][0][1] == float("inf"):
            result.failures.append(f"link {group} sent {len(spans[group])} stretches of training pattern, one "
                                   "that ends was expected")
        else:
            start, end, first, last, _ = spans[group][0]
            result.lines.append(f"  link {group}: training pattern on samples {first} to {last - 1} "
                                f"({start / 1e6:.3f} to {end / 1e6:.3f} ms)")
    bases = [(stamp, int(words[1])) for stamp, kind, words in log.lines if kind == "base"]
    commits = [stamp for stamp, words in marks(log, "commit_done")]
    if not bases or not commits:
        result.failures.append("the schedule start was not set from OCCASION_MS")
        return
    lead = case["schedule"]["start"] - bases[0][1]
    took = commits[0] - bases[0][0]
    result.lines.append(f"  schedule start {lead} ms after the OCCASION_MS read, commit done {took / 1e3:.0f} us "
                        "after it")
    if lead < SCHEDULE_LEAD_MS:
        result.failures.append(f"the schedule starts {lead} ms after the OCCASION_MS read, at least "
                               f"{SCHEDULE_LEAD_MS} ms are needed")
    if took > SCHEDULE_WRITES_NS:
        result.failures.append(f"the commit ended {took / 1e6:.3f} ms after the OCCASION_MS read, so the lead of "
                               f"{SCHEDULE_LEAD_MS} ms does not hold")


def cut_range(case):
    value = case["checks"].get("cut_frames", 0)
    return tuple(value) if isinstance(value, list) else (value, value)


def check_commit_occasions(result, log, state, epochs, accepted):
    status = {}
    begun = {words[1]: stamp for stamp, words in marks(log, "commit")}
    for stamp, words in marks(log, "commit_done"):
        reads = reads_between(log, REGISTERS["COMMIT_STATUS"], begun[words[1]], stamp)
        if reads:
            status[words[1]] = reads[-1][1]
    for epoch in epochs:
        for label, (number, beam) in epoch.first_occasion.items():
            word = status.get(label)
            if word is None or not accepted.get(label):
                continue
            if (word >> 16, (word >> 8) & 0xF) != (number & 0xFFFF, beam):
                result.failures.append(f"commit {label}: status names occasion {word >> 16} beam "
                                       f"{(word >> 8) & 0xF}, expected occasion {number} beam {beam}")


def allowed(datagrams, case):
    cut = cut_range(case)[1]
    result = []
    for datagram in datagrams:
        if datagram.kind == "bad" and cut > 0:
            cut -= 1
            continue
        result.append(datagram)
    return result


def run_case(name, stub=False, tamper=None, folder=None, coverage=False):
    # Against the stub a case runs twice. The first run gives the log from which the
    # replayed reports are made, and the second is checked.
    began = time.time()
    try:
        prepared = prepare(name, stub, folder)
        binary, build_time = build(prepared["case"]["offsets"], stub, coverage)
    except CaseError as error:
        result = Result(name)
        result.failures.append(str(error))
        return result
    model_time = time.time() - began - build_time
    extra = ["+stub_link_log"] if stub else []
    if stub:
        code, output, _ = simulate(prepared, binary, extra=extra + ["+stub_beacon"])
        if code != 0:
            result = Result(name)
            result.failures.append(f"first stub run exited with code {code}")
            return result
        mark = time.time()
        try:
            lines = stub_replay(prepared, prepared["case"].get("stub_latency_ms", 0.4))
        except CaseError as error:
            result = Result(name)
            result.failures.append(f"first stub run: {error}")
            return result
        if tamper:
            lines = tamper(lines)
        write_stub_reports(prepared["folder"], lines)
        model_time += time.time() - mark
    code, output, wall = simulate(prepared, binary, extra=extra)
    mark = time.time()
    result = evaluate(prepared, code, output, {"build": build_time, "simulation": wall})
    if stub and prepared["case"]["checks"].get("link_words", True) and not links_idle(prepared["case"]):
        check_link_words(result, prepared)
    result.wall["model"] = model_time + time.time() - mark
    result.wall["total"] = time.time() - began
    return result


# link words seen by the stub

def sent_rows(samples, spans=()):
    rows = np.zeros((LEAD_IN + samples.shape[1], 9), dtype=np.int64)
    index = np.arange(-LEAD_IN, samples.shape[1])
    rows[:, 0] = np.where((index >= 0) & (index % LINK_MS == 0), generator.MARKER_WORD, generator.FRAME_WORD)
    rows[LEAD_IN:, 1::2] = np.asarray(samples.real.T, dtype=np.int64) & 0xFFFF
    rows[LEAD_IN:, 2::2] = np.asarray(samples.imag.T, dtype=np.int64) & 0xFFFF
    # the training pattern replaces the data lanes
    for _, _, first, end, word in spans:
        rows[first:end, 1:] = word
    return rows


def check_link_words(result, prepared):
    folder = prepared["folder"]
    try:
        spans = pattern_spans(read_log(folder / "events.log"))
    except CaseError as error:
        result.failures.append(f"link words: {error}")
        return
    for group in "ab":
        path = folder / f"stub_link_{group}.txt"
        if not path.exists():
            result.failures.append(f"stub wrote no link log for group {group}")
            continue
        flips = sum(1 for e in prepared["case"]["events"] if e["do"] == "flip" and e["group"] == group)
        checked, bad, segments = compare_link_log(path, sent_rows(prepared["streams"][group], spans[group]),
                                                  flips)
        result.lines.append(f"  link {group}: {checked} words in {segments} locked stretches match the "
                            f"stimulus, {len(bad)} do not")
        result.failures += [f"link {group}: {b}" for b in bad[:5]]
        if checked == 0:
            result.failures.append(f"link {group}: no word was received")


def link_stretches(path):
    stretches, current = [], None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "lock":
            current = []
            stretches.append(current)
        elif words[0] == "unlock":
            current = None
        elif current is not None:
            current.append(words)
        else:
            raise CaseError(f"{path.name}: word logged outside a locked stretch")
    return [np.array([[int(w, 16) for w in row] for row in rows], dtype=np.int64).reshape(-1, 9)
            for rows in stretches]


def compare_link_log(path, sent, flips=0):
    # Every locked stretch must be a run of consecutive stimulus lines. Up to four
    # words at the end of a stretch may differ, which are the misaligned words that
    # make the receiver drop lock after a slip.
    index = {}
    for position, row in enumerate(sent[LEAD_IN:, 1:3].tolist()):
        index.setdefault(tuple(row), []).append(position + LEAD_IN)
    checked, bad = 0, []
    stretches = link_stretches(path)
    for number, rows in enumerate(stretches):
        first = None
        busy = np.flatnonzero(np.any(rows[:, 1:] != 0, axis=1))
        for offset in busy[:64]:
            row = rows[offset]
            found = [p for p in index.get(tuple(row[1:3].tolist()), []) if np.array_equal(sent[p, 1:], row[1:])]
            if len(found) == 1:
                first = (int(offset), found[0])
                break
        if first is None:
            if len(rows) > 8:
                bad.append(f"stretch {number} of {len(rows)} words matches no stimulus line")
            continue
        offset, position = first
        count = min(len(rows) - offset, len(sent) - position)
        got = rows[offset:offset + count]
        want = sent[position:position + count]
        data_wrong = np.flatnonzero(np.any(got[:, 1:] != want[:, 1:], axis=1))
        frame_wrong = np.flatnonzero(got[:, 0] != want[:, 0])
        tail = count - 4
        data_wrong = data_wrong[data_wrong < tail]
        frame_only = np.setdiff1d(frame_wrong[frame_wrong < tail], data_wrong)
        if data_wrong.size:
            bad.append(f"stretch {number}: {data_wrong.size} words differ from the stimulus, first at line "
                       f"{position + data_wrong[0]}")
        flips -= frame_only.size
        checked += count - data_wrong.size - frame_only.size
    if flips != 0:
        bad.append(f"flipped frame words: {-flips if flips < 0 else flips} "
                   f"{'more' if flips < 0 else 'fewer'} than injected")
    return checked, bad, len(stretches)
