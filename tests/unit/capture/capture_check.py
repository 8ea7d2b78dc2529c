import math
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent
MODEL = ROOT / "tests" / "models" / "sdram_model.sv"
RTL = ROOT / "rtl"
SUPPORT_RTL = [RTL / name for name in ("sdram_ctrl.v", "async_fifo.v", "cdc_handshake.v", "sync_bits.v",
                                       "reset_sync.v")]
PRIMITIVES = sorted((ROOT / "sim" / "primitives").glob("*.v"))

# the simulation is two-state, and the model's read drive needs z to tell a
# released line from a driven one. Its build copy never drives dq, and
# sdram_board.sv puts the read words the model schedules on the board with its
# T_AC, T_OH and DQM rules. Each known form of the model source has its own
# edits, and every edit of the chosen form must match exactly once.
MODEL_FORMS = {
    "tristate value": [
        ("    assign dq = dq_drive;\n", "    assign dq = 32'bz;\n"),
        ("        if (dq_drive !== 32'bz || value !== 32'bz)\n"
         "            dq_drive <= #(T_OH) 32'bx;\n"
         "        dq_drive <= #(T_AC) value;\n", ""),
        ("        if (dq_drive !== 32'bz)\n            for (int i = 0; i < 32; i++)",
         "        if (dq_drive != 32'd0)\n            for (int i = 0; i < 32; i++)"),
        ("            if (dq_drive !== 32'bz)\n                violation(\"contention\"",
         "            if (dq_drive != 32'd0)\n                violation(\"contention\""),
    ],
    "drive enable": [
        ("            dq_enable <= #(T_OH) dq_enable | driving;\n", ""),
        ("        dq_enable <= #(T_AC) driving;\n", ""),
    ],
}

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "4", "--x-assign", "0", "--x-initial", "0", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY", "-Wno-ZERODLY", "-Wno-MULTITOP",
                   "-Wno-TIMESCALEMOD", "-MAKEFLAGS", "OPT_FAST=-O1"]

# times in ns
SDRAM_PERIOD = 10.0
ETH_PERIOD = 8.0
ROW_LATENCY = 1000.0
ROW_WAIT_LIMIT = 1049 * SDRAM_PERIOD + ROW_LATENCY
COMPLETE_LATENCY = {"data": 150e3, "zero": 300e3}
TAG_CHANGE_LATENCY = 150e3
FREEZE_MARGIN = 50e3
SDRAM_RESUME = 300e3
TAG_SWEEP = 2048 * SDRAM_PERIOD + 10e3
BUSY_RISE_LIMIT = 200.0
CUT_LIMIT = 500e3

SAMPLES = 2560
RING = 819
LARGEST_WORDS = 364
BUCKET_SIZE = 4096
BUCKET_GAIN = 2 / 5
READOUT_CAP = 50.0


def capture_rtl():
    return sorted(RTL.glob("capture*.v")) + sorted(RTL.glob("readout*.v"))


def two_state_model(folder):
    text = MODEL.read_text()
    for form, edits in MODEL_FORMS.items():
        if all(text.count(old) == 1 for old, _ in edits):
            for old, new in edits:
                text = text.replace(old, new)
            path = folder / "sdram_model_two_state.sv"
            path.write_text(text)
            return None, path
    return f"{MODEL} matches none of the known forms of its dq driver ({', '.join(MODEL_FORMS)})", None


def build(folder, top, bench_files, rtl_files, timeout=600):
    verilator = shutil.which("verilator")
    if verilator is None:
        return "verilator not found", None
    folder.mkdir(parents=True, exist_ok=True)
    problem, model = two_state_model(folder)
    if problem:
        return problem, None
    sources = list(bench_files) + [BENCH / "sdram_board.sv", model] + list(rtl_files) + SUPPORT_RTL + PRIMITIVES
    missing = [str(path) for path in sources if not Path(path).exists()]
    if missing:
        return f"sources missing: {missing}", None
    command = [verilator] + VERILATOR_FLAGS + ["--top-module", top, f"-I{BENCH}", "--Mdir",
                                               str(folder / "obj"), "-o", top]
    command += [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{folder.name}: verilator build timed out after {timeout} s", None
    (folder / "build.log").write_text(result.stdout + result.stderr)
    binary = folder / "obj" / top
    if result.returncode != 0 or not binary.exists():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        return f"{folder.name}: verilator build failed:\n{tail}", None
    return None, binary


def simulate(binary, folder, name, arguments, timeout):
    log = folder / f"{name}.log"
    log.unlink(missing_ok=True)
    command = [str(binary), f"+log={log}"] + arguments
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: simulation timed out after {timeout} s", None
    output = result.stdout + result.stderr
    (folder / f"{name}.out").write_text(output)
    if result.returncode != 0:
        return f"{name}: simulation exited with {result.returncode}", None
    if not log.exists():
        return f"{name}: no log written", None
    try:
        run = parse(log.read_text(), str(log))
    except ValueError as error:
        return str(error), None
    run.model_messages = [line for line in output.splitlines() if line.startswith("SDRAM_ERROR")]
    return None, run


# log

@dataclass
class Version:
    number: int
    time: float
    group: int
    block: int
    kind: str
    complete: float = None


@dataclass
class Request:
    number: int
    time: float
    first: int
    count: int
    mask: int
    busy: int
    in_reset: int

    @property
    def taken(self):
        return self.busy == 0 and self.in_reset == 0


@dataclass
class Datagram:
    offer: float
    end: float
    offer_cycle: int
    block: int
    first: int
    mask: int
    flags: int
    words: int
    beats: int
    match: tuple
    status: str
    request: Request = None
    last_read: float = None


@dataclass
class Row:
    group: int
    version: int
    row: int
    ready: float
    taken: float
    kind: str
    expected: int


@dataclass
class Run:
    errors: list = field(default_factory=list)
    results: dict = field(default_factory=dict)
    versions: dict = field(default_factory=dict)
    freezes: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    busy: list = field(default_factory=list)
    cut: list = field(default_factory=list)
    dones: list = field(default_factory=list)
    datagrams: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    priority: list = field(default_factory=list)
    unmatched: list = field(default_factory=list)
    phases: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    ready: float = None
    progress: list = field(default_factory=list)
    model_messages: list = field(default_factory=list)
    end_errors: int = None


def parse(text, name):
    run = Run()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        where = f"{name}:{number}"
        if run.end_errors is not None:
            raise ValueError(f"{where}: line after END: {line!r}")
        try:
            kind = fields[0]
            if kind == "ERROR":
                run.errors.append(line)
            elif kind == "RESULT" and len(fields) == 3:
                run.results[fields[1]] = int(fields[2])
            elif kind == "HEADER" and len(fields) == 6 and fields[4] in ("data", "zero"):
                version = Version(int(fields[5]), float(fields[1]), int(fields[2]), int(fields[3]), fields[4])
                run.versions[version.number] = version
            elif kind == "COMPLETE" and len(fields) == 4:
                run.versions[int(fields[3])].complete = float(fields[1])
            elif kind == "FREEZE" and len(fields) == 3:
                run.freezes.append((float(fields[1]), int(fields[2])))
            elif kind == "RESET" and len(fields) == 4 and fields[1] in ("sdram", "dsp", "eth"):
                run.resets.append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == "REQUEST" and len(fields) == 8:
                run.requests.append(Request(int(fields[1]), float(fields[2]), *map(int, fields[3:])))
            elif kind == "BUSY" and len(fields) == 3:
                run.busy.append((float(fields[1]), int(fields[2])))
            elif kind == "CUT" and len(fields) == 3:
                run.cut.append((float(fields[1]), int(fields[2])))
            elif kind == "DONE" and len(fields) == 2:
                run.dones.append(float(fields[1]))
            elif kind == "DATAGRAM" and len(fields) == 13 and fields[12] in ("whole", "cut", "dropped"):
                run.datagrams.append(Datagram(float(fields[1]), float(fields[2]), *map(int, fields[3:10]),
                                              (int(fields[10]), int(fields[11])), fields[12]))
            elif kind == "ROW" and len(fields) == 8 and fields[6] in ("data", "zero"):
                run.rows.append(Row(int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4]),
                                    float(fields[5]), fields[6], int(fields[7])))
            elif kind == "PRIORITY" and len(fields) == 6:
                run.priority.append(line)
            elif kind == "UNMATCHED" and len(fields) == 5:
                run.unmatched.append(line)
            elif kind == "PHASE" and len(fields) == 3:
                run.phases[fields[2]] = float(fields[1])
            elif kind in ("SYNC", "LOST") and len(fields) == 3:
                run.events.append((kind, float(fields[1]), int(fields[2])))
            elif kind == "VALID" and len(fields) == 5:
                run.events.append((kind, float(fields[1]), int(fields[2])))
            elif kind == "READY" and len(fields) == 2:
                run.ready = float(fields[1])
            elif kind == "READ" and len(fields) == 6:
                run.reads.append((float(fields[1]), *map(int, fields[2:])))
            elif kind == "BURST" and len(fields) == 7:
                pass
            elif kind == "PROGRESS" and len(fields) == 7:
                run.progress.append(tuple(float(value) for value in fields[1:]))
            elif kind == "END" and fields[1] == "errors" and len(fields) == 3:
                run.end_errors = int(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError, KeyError):
            raise ValueError(f"{where}: unparsed log line {line!r}") from None
    if run.end_errors is None:
        raise ValueError(f"{name}: log ends without END")
    return run


def basic_problems(run):
    problems = list(run.errors)
    if run.end_errors != len(run.errors):
        problems.append(f"END reports {run.end_errors} errors, the log holds {len(run.errors)}")
    if run.results.get("model_errors") != 0:
        problems.append(f"the SDRAM model counted {run.results.get('model_errors')} violations")
    problems += run.model_messages[:10]
    if run.ready is None:
        problems.append("the controller never became ready")
    return problems


# datagrams of a request

def samples_per_datagram(streams):
    size = 1
    while size * 2 * streams <= LARGEST_WORDS and size * 2 <= SAMPLES:
        size *= 2
    return size


def expected_datagrams(request):
    streams = bin(request.mask).count("1")
    if request.count == 0 or streams == 0:
        return [(request.first, 0, request.mask, 0, True)]
    size = samples_per_datagram(streams)
    items = []
    for index in range(request.count):
        block = (request.first + index) & 0xFFFFFFFF
        for first in range(0, SAMPLES, size):
            items.append((block, first, request.mask, size * streams, False))
    items[-1] = items[-1][:4] + (True,)
    return items


def sdram_resets(run):
    return [(start, end) for domain, start, end in run.resets if domain == "sdram"]


def match_sequence(run):
    """Pairs each whole datagram with its request, in the order of the taken requests."""
    problems = []
    taken = [request for request in run.requests if request.taken]
    queue = []
    for request in taken:
        for item in expected_datagrams(request):
            queue.append((request, item))
    position = 0
    cut_resets = sdram_resets(run)

    def cut_by_reset(request, when):
        return any(request.time < start <= when for start, _ in cut_resets)

    def header(datagram):
        return (datagram.block, datagram.first, datagram.mask, datagram.words)

    pending_repeat = None
    for datagram in run.datagrams:
        if datagram.status == "dropped":
            continue
        while True:
            if position >= len(queue):
                problems.append(f"datagram at {datagram.offer:.0f} ns (block {datagram.block}, sample "
                                f"{datagram.first}, mask {datagram.mask:#x}) belongs to no taken request")
                break
            request, item = queue[position]
            if header(datagram) == item[:4] and datagram.status == "cut":
                datagram.request = request
                if datagram.beats == 0:
                    pending_repeat = position
                position += 1
                break
            if header(datagram) == item[:4]:
                datagram.request = request
                if (datagram.flags >> 1) & 1 != item[4]:
                    problems.append(f"datagram of block {datagram.block} sample {datagram.first}: last flag "
                                    f"{(datagram.flags >> 1) & 1}, expected {int(item[4])}")
                position += 1
                pending_repeat = None
                break
            if pending_repeat is not None and header(datagram) == queue[pending_repeat][1][:4]:
                datagram.request = queue[pending_repeat][0]
                pending_repeat = None
                break
            if cut_by_reset(request, datagram.offer):
                rest = position
                while rest < len(queue) and queue[rest][0] is request:
                    rest += 1
                position = rest
                continue
            ahead = next((index for index in range(position + 1, len(queue))
                          if queue[index][1][:4] == header(datagram)), None)
            problems.append(f"datagram at {datagram.offer:.0f} ns is block {datagram.block} sample "
                            f"{datagram.first} mask {datagram.mask:#x} with {datagram.words} words, expected block "
                            f"{item[0]} sample {item[1]} mask {item[2]:#x} with {item[3]} words")
            if ahead is not None:
                position = ahead
                continue
            break
    while position < len(queue):
        request, item = queue[position]
        if cut_by_reset(request, math.inf):
            position += 1
            continue
        problems.append(f"request {request.number} ({request.first}, {request.count}, {request.mask:#x}) is missing "
                        f"block {item[0]} sample {item[1]}")
        position += 1
    return problems


# tags: when a half surely or possibly holds block b with its complete bit set

class TagModel:
    def __init__(self, run):
        self.run = run
        self.freezes = []
        start = None
        for time, level in run.freezes:
            if level and start is None:
                start = time
            elif not level and start is not None:
                self.freezes.append((start, time))
                start = None
        if start is not None:
            self.freezes.append((start, math.inf))
        self.sdram = sdram_resets(run)
        self.dsp = [(start, end) for domain, start, end in run.resets if domain == "dsp"]
        self.by_slot = {}
        for version in sorted(run.versions.values(), key=lambda item: item.time):
            self.by_slot.setdefault((version.group, version.block % RING), []).append(version)

    def surely_processed(self, version):
        for start, end in self.freezes:
            if start <= version.time <= end + FREEZE_MARGIN:
                return False
        for start, end in self.sdram:
            if start <= version.time <= end + SDRAM_RESUME:
                return False
        return True

    def surely_dropped(self, version):
        for start, end in self.freezes:
            if start + FREEZE_MARGIN <= version.time <= end:
                return True
        for start, end in self.sdram:
            if start <= version.time <= end:
                return True
        return False

    def disturbances(self):
        return [start for start, _ in self.freezes] + [start for start, _ in self.sdram] + \
               [start for start, _ in self.dsp]

    def surely_complete(self, version):
        if version.complete is None or not self.surely_processed(version):
            return False
        limit = version.complete + COMPLETE_LATENCY[version.kind]
        return not any(version.time <= time <= limit for time in self.disturbances())

    def maybe_complete(self, version):
        if version.complete is None or self.surely_dropped(version):
            return False
        for start, _ in self.freezes:
            if version.time < start and start + FREEZE_MARGIN <= version.complete:
                return False
        for start, _ in self.sdram + self.dsp:
            if version.time <= start <= version.complete:
                return False
        return True

    def ends(self, version):
        """Earliest and latest time at which the complete tag of a version is replaced."""
        earliest = math.inf
        latest = math.inf
        reason = None
        for other in self.by_slot[(version.group, version.block % RING)]:
            if other.time <= version.time or self.surely_dropped(other):
                continue
            earliest = min(earliest, other.time)
            if self.surely_processed(other) and other.time + TAG_CHANGE_LATENCY < latest:
                latest = other.time + TAG_CHANGE_LATENCY
                reason = "overwritten"
        for start, end in self.sdram:
            if start >= version.time:
                earliest = min(earliest, start)
                if end + TAG_SWEEP < latest:
                    latest = end + TAG_SWEEP
                    reason = "reset"
        return earliest, latest, reason

    def classify(self, group, block, low, high, checked=None):
        # The tag is compared again after the last row is read, so a tag that
        # has surely changed by the last read burst (checked) must be flagged.
        if checked is None:
            checked = low
        versions = [version for version in self.by_slot.get((group, block % RING), []) if version.block == block]
        if not versions:
            return "flag", "never written"
        for version in versions:
            if self.surely_complete(version) and version.complete + COMPLETE_LATENCY[version.kind] <= low:
                earliest, _, _ = self.ends(version)
                if earliest > high:
                    return "clean", None
        reasons = []
        for version in versions:
            if not self.maybe_complete(version):
                reasons.append("frozen" if self.surely_dropped(version) else "incomplete")
                continue
            if version.complete > high:
                reasons.append("being written")
                continue
            _, latest, reason = self.ends(version)
            if latest <= checked:
                reasons.append(reason)
                continue
            return "either", None
        return "flag", reasons[-1]


@dataclass
class Tally:
    must_clean: int = 0
    must_flag: int = 0
    either: int = 0
    flagged: int = 0
    empty: int = 0
    reasons: dict = field(default_factory=dict)
    by_request: dict = field(default_factory=dict)


def half_reads(run):
    """Read bursts by group and slot, as times with the range of words of the half."""
    spans = {}
    for time, bank, row, column, length in run.reads:
        slot, group = divmod(row // 5, 2)
        first = 512 * ((row % 5) * 4 + bank) + column
        spans.setdefault((group, slot), []).append((time, first, first + length))
    return spans


def read_problems(run):
    """Last read burst of every whole datagram with samples, before its offer and before the next request."""
    problems = []
    spans = half_reads(run)
    starts = sorted(request.time for request in run.requests if request.taken)
    for datagram in run.datagrams:
        if datagram.status != "whole" or datagram.request is None or datagram.words == 0:
            continue
        following = next((time for time in starts if time > datagram.request.time), math.inf)
        limit = min(datagram.offer, following)
        size = datagram.words // bin(datagram.mask & 0xFF).count("1")
        low, high = 4 * datagram.first, 4 * (datagram.first + size)
        found = []
        for group in (0, 1):
            if not (datagram.mask >> (4 * group)) & 0xF:
                continue
            times = [time for time, first, last in spans.get((group, datagram.block % RING), [])
                     if datagram.request.time < time <= limit and first < high and low < last]
            if not times:
                problems.append(f"datagram of block {datagram.block} sample {datagram.first} mask "
                                f"{datagram.mask:#x} at {datagram.offer:.0f} ns: no SDRAM read of group {group} "
                                f"found")
            found += times
        if found:
            datagram.last_read = max(found)
    return problems


def flag_problems(run):
    """Overwritten flags against the tag model, and the samples of every unflagged datagram."""
    problems = read_problems(run)
    tally = Tally()
    model = TagModel(run)
    for datagram in run.datagrams:
        if datagram.status != "whole" or datagram.request is None:
            continue
        low, high = datagram.request.time, datagram.offer
        where = f"datagram of block {datagram.block} sample {datagram.first} mask {datagram.mask:#x} at " \
                f"{high:.0f} ns"
        counts = tally.by_request.setdefault(datagram.request.number, Tally())
        if datagram.words == 0:
            tally.empty += 1
            if datagram.flags & 1:
                problems.append(f"{where}: empty datagram flagged as overwritten")
            continue
        halves = [group for group in (0, 1) if (datagram.mask >> (4 * group)) & 0xF]
        verdicts = [model.classify(group, datagram.block, low, high, datagram.last_read) for group in halves]
        flagged = datagram.flags & 1
        tally.flagged += flagged
        counts.flagged += flagged
        if any(verdict == "flag" for verdict, _ in verdicts):
            reason = next(reason for verdict, reason in verdicts if verdict == "flag")
            tally.must_flag += 1
            counts.must_flag += 1
            tally.reasons[reason] = tally.reasons.get(reason, 0) + 1
            counts.reasons[reason] = counts.reasons.get(reason, 0) + 1
            if not flagged:
                problems.append(f"{where}: not flagged, but the half is {reason}")
        elif all(verdict == "clean" for verdict, _ in verdicts):
            tally.must_clean += 1
            counts.must_clean += 1
            if flagged:
                problems.append(f"{where}: flagged, but every half it reads was captured whole before the request "
                                f"and not written since")
        else:
            tally.either += 1
            counts.either += 1
        if not flagged:
            for group in halves:
                version = datagram.match[group]
                if version < 0:
                    problems.append(f"{where}: not flagged, but the samples of group {group} match no capture of "
                                    f"block {datagram.block}")
                elif run.versions[version].complete is None or run.versions[version].complete > high:
                    problems.append(f"{where}: not flagged, but group {group} holds capture {version}, which was "
                                    f"not complete when the datagram was offered")
    return problems, tally


# readout state in dsp_clk

def level_at(changes, time):
    level = 0
    for when, value in changes:
        if when <= time:
            level = value
    return level


def status_problems(run):
    problems = []
    taken = [request for request in run.requests if request.taken]
    resets = sdram_resets(run)
    for index, request in enumerate(taken):
        following = taken[index + 1].time if index + 1 < len(taken) else math.inf
        rises = [time for time, level in run.busy if level and request.time - 1 <= time <= request.time +
                 BUSY_RISE_LIMIT]
        if not rises:
            problems.append(f"request {request.number}: readout_busy did not rise within {BUSY_RISE_LIMIT:.0f} ns")
            continue
        falls = [time for time, level in run.busy if not level and request.time < time < following]
        if not falls:
            problems.append(f"request {request.number}: readout_busy never fell before the next request")
            continue
        fall = falls[0]
        cuts = [(start, end) for start, end in resets if request.time < start < fall + 1]
        dones = [time for time in run.dones if request.time < time <= following]
        if cuts:
            start, end = cuts[0]
            if fall > end + CUT_LIMIT:
                problems.append(f"request {request.number}: readout_busy fell {fall - end:.0f} ns after the reset")
            if not any(level and start <= time <= fall + 30 for time, level in run.cut):
                problems.append(f"request {request.number}: cut by the sdram_clk reset, but readout_cut did not rise")
            cleared = [time for time, level in run.cut if not level and time > fall]
            if cleared and cleared[0] < following:
                problems.append(f"request {request.number}: readout_cut cleared at {cleared[0]:.0f} ns, before the "
                                f"next request")
        else:
            if len(dones) != 1:
                problems.append(f"request {request.number}: {len(dones)} readout_done strobes, expected 1")
            elif abs(dones[0] - fall) > 30:
                problems.append(f"request {request.number}: readout_done at {dones[0]:.0f} ns, readout_busy fell at "
                                f"{fall:.0f} ns")
            if level_at(run.cut, fall + 1):
                problems.append(f"request {request.number}: readout_cut still set when the readout ended whole")
    if run.busy and run.busy[-1][1]:
        problems.append("readout_busy still set at the end of the run")
    return problems


# token bucket, row waits and capture priority

def read_cost(datagram):
    """Bytes the bucket takes for a datagram: whole sample times of every half its mask touches."""
    if datagram.words == 0:
        return 16
    streams = bin(datagram.mask & 0xFF).count("1")
    times = 256 if streams == 1 else 128 if streams == 2 else 64 if streams <= 5 else 32
    halves = int(bool(datagram.mask & 0x0F)) + int(bool(datagram.mask & 0xF0))
    return 16 * times * halves


def bucket_problems(run):
    problems = []
    cuts = sorted(start for domain, start, _ in run.resets if domain == "eth")
    segments = {}
    for datagram in run.datagrams:
        segment = sum(1 for start in cuts if start < datagram.offer)
        segments.setdefault(segment, []).append(datagram)
    worst = 0.0
    for offers in segments.values():
        offers.sort(key=lambda item: item.offer_cycle)
        lowest = math.inf
        total = 0
        for datagram in offers:
            lowest = min(lowest, total - BUCKET_GAIN * datagram.offer_cycle)
            total += read_cost(datagram)
            excess = total - BUCKET_GAIN * datagram.offer_cycle - lowest
            worst = max(worst, excess)
    if worst > BUCKET_SIZE + 2:
        problems.append(f"readout reads ran {worst:.0f} bytes ahead of the bucket rate, limit {BUCKET_SIZE}")
    return problems, worst


def read_rate(run, start, end, mask=None):
    """SDRAM reads charged to the bucket, in MB/s, between the first and the last datagram offered inside a phase."""
    offers = sorted((datagram.offer, read_cost(datagram)) for datagram in run.datagrams
                    if start <= datagram.offer <= end and mask in (None, datagram.mask))
    if len(offers) < 3:
        return None
    span = offers[-1][0] - offers[0][0]
    return sum(size for _, size in offers[1:]) / span * 1e3


def window_rate(run, window):
    """Highest rate of charged SDRAM reads in MB/s over any window of the given length that starts at an offer."""
    offers = sorted((datagram.offer, read_cost(datagram)) for datagram in run.datagrams)
    best = 0.0
    head = 0
    total = 0
    for tail in range(len(offers)):
        total += offers[tail][1]
        while offers[tail][0] - offers[head][0] > window:
            total -= offers[head][1]
            head += 1
        if offers[tail][0] - offers[0][0] >= window:
            best = max(best, total / window * 1e3)
    return best


def row_problems(run):
    problems = list(run.priority[:10]) + list(run.unmatched[:10])
    if len(run.priority) > 10 or len(run.unmatched) > 10:
        problems.append(f"{len(run.priority)} priority faults and {len(run.unmatched)} unmatched writes in all")
    worst = 0.0
    for row in run.rows:
        if not row.expected:
            continue
        if row.taken < 0:
            problems.append(f"row {row.row} of capture {row.version} (group {row.group}) was never written")
            continue
        if row.kind == "data":
            worst = max(worst, row.taken - row.ready)
    if worst > ROW_WAIT_LIMIT:
        problems.append(f"a capture row waited {worst:.0f} ns for its burst, limit {ROW_WAIT_LIMIT:.0f}")
    for group in (0, 1):
        if run.results.get(f"fifo_full_cycles_{group}", 1) != 0:
            problems.append(f"capture FIFO {group} was full in {run.results.get(f'fifo_full_cycles_{group}')} "
                            f"cycles of running capture")
    return problems, worst
