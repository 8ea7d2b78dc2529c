from dataclasses import dataclass

from .registers import BEAM_FIELDS, RegisterError, address_of, beam_address

SEQUENCE_LENGTH = 839
PREAMBLES = 64
BEAMS = 16
DELAY_MAX = 2559
ROOT_MAX = 838
NCS_MAX = 419
STEP_MAX = 8
REPETITIONS_MAX = 16
PERIOD_MAX = 1024
SEQUENCE_MAX = 16
COMMIT_LIMIT_S = 100e-6

# field: (lowest, highest), from the beam table of the specification
RANGES = {
    "freq": (-(1 << 31), (1 << 31) - 1),
    "drift": (-(1 << 31), (1 << 31) - 1),
    "delay": (0, DELAY_MAX),
    "root0": (1, ROOT_MAX),
    "root1": (1, ROOT_MAX),
    "ncs": (0, NCS_MAX),
    "step": (1, STEP_MAX),
    "repetitions": (1, REPETITIONS_MAX),
    "threshold": (0, 0xFFFF),
    "mask": (0, (1 << PREAMBLES) - 1),
}

# register field: (beam fields it holds, width of each)
WIDTHS = {"freq": 32, "drift": 32, "delay": 12, "root0": 10, "root1": 10, "ncs": 10, "step": 4,
          "repetitions": 5, "threshold": 16, "mask": 64}

FIELD_REGISTERS = {"freq": ("FREQ",), "drift": ("DRIFT",), "delay": ("DELAY",), "root0": ("ROOTS",),
                   "root1": ("ROOTS",), "ncs": ("NCS",), "step": ("STEP",), "repetitions": ("REPETITIONS",),
                   "threshold": ("THRESHOLD",), "mask": ("MASK_LO", "MASK_HI")}

CHECKS = {1: "order", 2: "spacing", 3: "settling", 4: "record", 5: "beam", 6: "schedule"}


class BeamError(ValueError):
    pass


class AmbiguousTimingError(BeamError):
    """A beam that fails the unique-timing or the apart point of the host's rule.

    points holds the names of the failed points and reasons the text of each.
    """

    def __init__(self, number, offsets, failures):
        self.number = number
        self.offsets = offsets
        self.points = tuple(point for point, _ in failures)
        self.reasons = tuple(reason for _, reason in failures)
        name = "beam" if number is None else f"beam {number}"
        super().__init__(f"{name} refused at {offsets} offsets: " + "; ".join(self.reasons)
                         + ". allow_ambiguous_timing=True writes it anyway")


def shifts_per_root(ncs):
    return SEQUENCE_LENGTH // ncs if ncs else 1


@dataclass(frozen=True)
class Beam:
    delay: int = 0
    root0: int = 1
    root1: int = 2
    ncs: int = 0
    step: int = 1
    repetitions: int = 1
    threshold: int = 1024
    mask: int = 0b11
    freq: int = 0
    drift: int = 0

    def problems(self):
        found = []
        for name, (low, high) in RANGES.items():
            value = getattr(self, name)
            if not isinstance(value, int) or isinstance(value, bool):
                found.append(f"{name} {value!r} is not an integer")
            elif not low <= value <= high:
                found.append(f"{name} {value} is outside {low} to {high}")
        if not found:
            existing = min(2 * shifts_per_root(self.ncs), PREAMBLES)
            if self.mask >> existing:
                found.append(f"mask {self.mask:#018x} enables preambles beyond the {existing} of ncs {self.ncs}")
        return found

    def check(self):
        found = self.problems()
        if found:
            raise BeamError("; ".join(found))
        return self

    def words(self, check=True):
        """Register values at offsets 0 to 9.

        Without the check the fields are cut to their register widths, as the register
        file cuts them, so a bench can write a beam that the commit's beam check rejects.
        """
        if check:
            self.check()
        value = {name: getattr(self, name) & ((1 << width) - 1) for name, width in WIDTHS.items()}
        return [value["freq"], value["drift"], value["delay"], value["root0"] | value["root1"] << 16,
                value["ncs"], value["step"], value["repetitions"], value["threshold"],
                value["mask"] & 0xFFFFFFFF, value["mask"] >> 32]

    @classmethod
    def from_words(cls, words):
        if len(words) != len(BEAM_FIELDS):
            raise BeamError(f"a beam is {len(BEAM_FIELDS)} words, not {len(words)}")

        def signed(word):
            return word - (1 << 32) if word & 1 << 31 else word

        return cls(freq=signed(words[0]), drift=signed(words[1]), delay=words[2] & 0xFFF,
                   root0=words[3] & 0x3FF, root1=words[3] >> 16 & 0x3FF, ncs=words[4] & 0x3FF,
                   step=words[5] & 0xF, repetitions=words[6] & 0x1F, threshold=words[7] & 0xFFFF,
                   mask=words[8] | words[9] << 32)

    def preamble(self, index):
        """(root, cyclic shift) of preamble index."""
        shifts = shifts_per_root(self.ncs)
        slot, zone = divmod(index, shifts)
        if not 0 <= index < PREAMBLES or slot > 1:
            raise BeamError(f"preamble {index} does not exist for ncs {self.ncs}")
        return (self.root0, self.root1)[slot], zone * self.ncs

    def aliases(self, offsets):
        """Alias table of the enabled preambles at OFFSETS frequency hypotheses."""
        from . import alias
        return alias.alias_table((self.root0, self.root1), self.ncs, self.step, self.mask, offsets)

    def timing_unique(self, offsets):
        from . import alias
        return alias.timing_unique((self.root0, self.root1), self.ncs, self.step, self.mask, offsets)

    def aliases_apart(self, offsets):
        from . import alias
        return alias.aliases_apart((self.root0, self.root1), self.ncs, self.step, self.mask, offsets)

    def ambiguities(self, offsets):
        """(point, reason) for each of the unique-timing and apart points that the beam fails."""
        from . import alias
        roots = (self.root0, self.root1)
        table = self.aliases(offsets)
        span = offsets * self.step
        grid = f"step {self.step}, W {span}"
        found = []

        # nearest reading other than d = 0 in an own zone
        own = [(abs(r.d), -r.d, entry.preamble, r, entry) for entry in table.values() for r in entry.own
               if r.d != 0]
        if own:
            *_, reading, entry = min(own)
            root = roots[entry.root]
            ridge = alias.ridge_distance(root, self.step, offsets)
            if self.ncs == 0:
                cause = f"ncs 0 never gives a unique timing (root {root}, v {alias.inverse(root)})"
            elif self.ncs > ridge:
                cause = f"ncs {self.ncs} is above R(u) {ridge} of root {root} (v {alias.inverse(root)})"
            else:
                cause = f"ncs {self.ncs}, R(u) {ridge} of root {root} (v {alias.inverse(root)})"
            found.append(("unique timing",
                          f"unique timing fails, {cause} at {grid}, so reading d {reading.d} of preamble "
                          f"{entry.preamble} falls in its own zone {reading.shift:+d} samples from its "
                          f"timing ({len(own)} such readings)"))

        # nearest alias of an enabled preamble in the zone of another
        others = [(abs(a.shift), abs(a.d), -a.d, entry.preamble, a.preamble, a, entry)
                  for entry in table.values() for a in entry.others]
        if others:
            *_, hit, entry = min(others)
            root = roots[entry.root]
            shifts = shifts_per_root(self.ncs)
            found.append(("aliases apart",
                          f"aliases apart fails, reading d {hit.d} of preamble {entry.preamble} (root {root}, "
                          f"v {alias.inverse(root)}, zone {entry.zone}) falls in the zone of preamble "
                          f"{hit.preamble} (zone {hit.preamble % shifts}) at an alias distance of "
                          f"{abs(hit.shift)} samples, within ncs {self.ncs} at {grid} ({len(others)} such "
                          f"aliases)"))
        return found

    def check_rule(self, offsets, number=None):
        """Raises AmbiguousTimingError unless the beam meets both points of the rule."""
        found = self.ambiguities(offsets)
        if found:
            raise AmbiguousTimingError(number, offsets, found)
        return self


def beam_number(number):
    if not isinstance(number, int) or not 0 <= number < BEAMS:
        raise BeamError(f"beam number {number!r} is outside 0 to {BEAMS - 1}")
    return number


def write_beam(port, number, beam, offsets, fields=None, check=True, *, allow_ambiguous_timing=False):
    """Writes the beam's ten registers, or only those holding the named fields.

    The whole beam is checked at the grid of offsets before the first write, so a refused
    beam leaves the registers alone. check=False skips the range check, and the rule too for
    a beam out of range, where it cannot be computed.
    """
    beam_number(number)
    words = beam.words(check)
    if not allow_ambiguous_timing and not beam.problems():
        beam.check_rule(offsets, number)
    registers = set(BEAM_FIELDS)
    if fields is not None:
        unknown = set(fields) - set(FIELD_REGISTERS)
        if unknown:
            raise BeamError(f"no beam field {', '.join(sorted(unknown))}")
        registers = {register for name in fields for register in FIELD_REGISTERS[name]}
    for offset, register in enumerate(BEAM_FIELDS):
        if register in registers:
            port.write(beam_address(number, register), words[offset])


def read_beam(port, number):
    base = address_of("BEAM", beam_number(number))
    return Beam.from_words([port.read(base + offset) for offset in range(len(BEAM_FIELDS))])


@dataclass(frozen=True)
class Schedule:
    period: int
    sequence: tuple
    start: int = None

    def check(self):
        if not isinstance(self.period, int) or not 1 <= self.period <= PERIOD_MAX:
            raise BeamError(f"period {self.period!r} is outside 1 to {PERIOD_MAX}")
        if len(self.sequence) > SEQUENCE_MAX:
            raise BeamError(f"sequence of {len(self.sequence)} beams, at most {SEQUENCE_MAX}")
        for number in self.sequence:
            beam_number(number)
        if self.start is not None and not 0 <= self.start < 1 << 32:
            raise BeamError(f"start millisecond {self.start} does not fit 32 bits")
        return self


def write_schedule(port, schedule):
    """Period, start (when given), sequence and length, the length last.

    A sequence of no beams writes length 0, which stops the schedule.
    """
    schedule.check()
    port.write("SCHED_PERIOD", schedule.period)
    if schedule.start is not None:
        port.write("SCHED_START", schedule.start)
    for index, number in enumerate(schedule.sequence):
        port.write("SEQUENCE", number, index)
    port.write("SCHED_LENGTH", len(schedule.sequence))


@dataclass(frozen=True)
class CommitStatus:
    word: int

    @property
    def busy(self):
        return bool(self.word & 0x1)

    @property
    def accepted(self):
        return bool(self.word & 0x2)

    @property
    def rejected(self):
        return bool(self.word & 0x4)

    @property
    def refused_write(self):
        return bool(self.word & 0x8)

    @property
    def check_code(self):
        return self.word >> 4 & 0xF

    @property
    def check(self):
        """Name of the failed check, None when no check failed."""
        if not self.rejected:
            return None
        return CHECKS.get(self.check_code, f"unknown check {self.check_code}")

    @property
    def beam(self):
        return self.word >> 8 & 0xF

    @property
    def occasion(self):
        return self.word >> 16

    @property
    def good(self):
        """Accepted with no refused shadow write, bits 3:0 reading 0010."""
        return self.word & 0xF == 0x2

    def __str__(self):
        if self.busy:
            return "commit checks running"
        if self.rejected:
            return (f"rejected by the {self.check} check at occasion {self.occasion} (beam {self.beam})"
                    + (", a shadow write was refused" if self.refused_write else ""))
        if self.accepted:
            return (f"accepted from occasion {self.occasion} (beam {self.beam})"
                    + (", a shadow write was refused" if self.refused_write else ""))
        return "no commit"


class CommitError(RuntimeError):
    def __init__(self, status):
        super().__init__(f"commit {status}")
        self.status = status


def commit(port, limit=COMMIT_LIMIT_S):
    """Starts the commit checks and returns their decoded status once they end."""
    port.write("COMMIT", 1)
    port.poll("COMMIT_STATUS", 0x1, 0x0, limit)
    return CommitStatus(port.read("COMMIT_STATUS"))


def write_lane_delays(port, taps):
    """taps maps a group ("a" or "b") to the taps of its lanes, data lanes 0 to 7 then frame."""
    for group, values in taps.items():
        if group not in ("a", "b"):
            raise RegisterError(f"no link group {group!r}")
        for lane, tap in enumerate(values):
            if not 0 <= tap <= 127:
                raise RegisterError(f"tap {tap} of link {group} lane {lane} is outside 0 to 127")
            port.write(f"LANE_DELAY_{group.upper()}", tap, lane)
